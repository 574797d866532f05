# engine_core out of context

`engine_core` holds the run start, the tile and group sequencer, the window bound and fetch, the window broadcast into the lanes, the output scaler and the write-back. It was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5 -abc9`) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, speed grade 8, CABGA381, out of context at 133 MHz with the static placer. Two configurations were run.

- With register shells in place of `lane` and `acc_tree` (`make engine-core-ooc-shell`). Every shell input ends in a kept flip-flop and every output starts at one, so the figures are those of the engine's own logic.
- With the real lanes and accumulators, which is `make ooc UNIT=engine_core`. These runs were repeated with `--detailed-timing-report` so that the broadcast nets could be read from the report, by a one-off script that is not part of the repository.

## Results

| Run | Configuration | Change before the run | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | shells | first synthesis | 88.2, fails | corner v compare into the window hull, 74 carry levels |
| 2 | shells | bound pipeline, one carry chain per stage | 128.8, fails | scaler tile count through bank-free into the step cursor |
| 3 | shells | bank-free and lanes-idle registered | 139.8 | `nv` through the row limit into the lane plan memory |
| 4 | shells | lane plan in two stages | 145.6 | `run_clear` fanout into the lane plan memory, 6 levels |
| 5 | full, seed 1 | as run 4 | 124.1, fails | `acc_tree` EBR read port into its group register |
| 6 | full, seed 2 | as run 4 | 132.8, fails | `gather_unit` row check of lane 4, merged with lane 6 |
| 7 | shells | second column arithmetic, per-lane constant copies | 146.2 | view count through the group count into the completion counters |
| 8 | shells | last group and last tile indices registered | 154.8 | running minimum of v in the window hull |
| 9 | full, seed 1 | as run 7 | 111.7, fails | projection multiplier of the time-shared `column_math` in lane 5 |
| 10 | shells | shells committed with 23-bit terms, header check widened | 136.2 | write-back stream handshake into the ack count |
| 11 | shells | ack count and scaler credit a cycle after the handshake | 149.2 | term table EBR read port into the bound's per-lane terms |

Every run ended with no hold violation. Runs 5 and 6 are the first column arithmetic, before the lanes moved to the second one. Run 9 has the second arithmetic and the per-lane copies but not the change of run 8.

Run 1 was limited inside `window_bound`. The v of the bottom voxel of a corner column, its order against the top voxel and the running minimum were computed in one cycle, which chained a 40-bit add and two 34-bit compares. The bound now spends a stage on each carry chain (span, bottom, low and high, hull, margin, edges). The bound has 64 cycles per lane, so the extra stages cost nothing.

Run 2 ran from the scaler's tile count through the bank-free compare and the start condition into the registers of the step cursor. Bank-free changes only when a tile is read out or the cursor moves, and every start is followed by four cycles of holdoff, so it is now registered. The idle flags of the eight lanes are gathered through one register for the same reason.

Run 3 ended in the lane plan memories, where the last row of a window was computed from `nv` and the window origin and compared with 31 in the same cycle as the memory write. The plan now takes two registered stages (row and burst limits, then the view base and the row address). Run 7 went from the view count through the group count and its compare into the completion counters, and the last group and last tile indices are now registered once per run. Run 8 is limited by the running minimum of the hull, a 34-bit compare and select that must close in one cycle because it feeds itself. In run 10 `wb_ready` went through the header pop into the count of unacknowledged bursts, and the scaler's buffer credit had the same shape. Both now count the handshake a cycle later with one adder. The ack always follows the whole burst, and the credit only ever underestimates the free space, so neither can go wrong. Run 11 ends on the read port of the term table EBR (4.28 ns clock to out, no output register), which leaves 0.8 ns.

```
Info: Max frequency for clock 'clk': 88.20 MHz (FAIL at 133.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_fetch.u_bound.corner_v18_bottom_TRELLIS_FF_Q_4.Q
Info: Max frequency for clock 'clk': 145.58 MHz (PASS at 133.00 MHz)
```

## With the lanes included

Run 5 failed on the read port of an accumulator EBR, which the placer put 48 columns away from its group register (4.10 ns clock to out and 3.66 ns of routing). That path belongs to `acc_tree`, whose own record names the missing EBR output register as its limit.

Run 6 failed by 0.2 MHz on a path from lane 6 into lane 4. Yosys had merged logic that depends only on signals shared by all eight lanes (here `nv - 1` in the row check of `gather_unit`), so one copy fed lanes on both sides of the ring. The engine now hands every lane its own copy of the run constants and the tile bases, loaded with the lane's window plan. The copies are loaded under distinct enables because plain copies of one register are merged as well. This costs 1,048 flip-flops.

Run 9 fails at 111.7 MHz inside the coordinate unit of lane 5, on the projection multiplier of the time-shared `column_math` (8.95 ns, 3.46 ns of it logic). That path belongs to the lane. The engine's own logic reached 154.8 MHz alone (run 8), but a full run reports only its worst path, so the slack of the engine's paths inside the full design is not known beyond the broadcast nets below.

The window broadcast is the hard place that belongs to this unit. It runs from the routing stage of the fetch engine through one register per side of the lane ring, one register per lane and the lane's own register into the four window EBRs. Each hop is a single net between registers, except the last, which passes one LUT in the lane. The worst net delays of each hop were as follows, against a period of 7.52 ns, to which a clock to out of 0.40 ns and at most one LUT of 0.2 to 0.35 ns are added.

| Hop | Run 5 (ns) | Run 6 (ns) | Run 9 (ns) |
|---|---|---|---|
| fetch engine to side register | 4.22 | 3.38 | 2.50 |
| side register to lane register | 2.89 | 3.97 | 4.22 |
| lane register to the lane's own register | 2.35 | 2.26 | 1.79 |
| lane's own register to window EBR | 4.82 | 2.90 | 3.41 |

In run 5 the first net also fed the header registers, because yosys had merged the window data register with the header data register. The window copy now loads only on window words, so the two stay apart (run 9). No run had its worst path in the broadcast. The last hop includes the write decode of the lane, whose input net is not separated out in this table.

## Resources

From the shell run 11, less the shells (112 LUT4 and 271 flip-flops per lane shell, 90 and 247 for the accumulator shell, each synthesized alone). The figures are approximate, since yosys may merge a few shell registers that sample shared inputs.

| Cells | engine_core |
|---|---|
| LUT4 | about 2,740 |
| CCU2C | 1,134 |
| TRELLIS_FF | about 6,360 |
| TRELLIS_DPR16X4 | 51 |
| DP16KD | 3 |
| MULT18X18D | 5 |

The EBRs are the term table (512 views of two 23-bit terms, two blocks) and the seed table of the bound's `column_math`. Three multipliers belong to that `column_math` and two to the output scaler. The distributed RAM holds the lane plans and the 32-word write-back buffer.

## Output scaler alone

With the volume checksum in place, `make ooc UNIT=output_scaler FREQ=133` (synthesis without
`-abc9`) reaches 151.8, 152.7 and 150.4 MHz on seeds 1, 2 and 3, about 13 % over the 133 MHz target
of the 100 MHz core clock, with no hold violation. On every seed the worst path is the checksum's
own update, from the CRC register through `crc32_word` back into itself, with 7 to 11 logic cells.
The scaler takes 1,043 LUT4, 190 CCU2C, 135 PFUMX, 29 L6MUX21, 2 MULT18X18D and 791 flops.

```
  clk                  150.40 MHz against 133.00 MHz, slack   0.87 ns  pass
  worst clk: 6.65 ns (2.24 logic, 11 logic cells) volume_crc_LUT4_Z_13_D_TRELLIS_FF_Q [top] -> volume_crc_LUT4_Z_18_D_TRELLIS_FF_Q [top]
```

## Fetch time per step

For step s + 1 the fetch engine starts when step s starts. Its requests into the spare half wait until the accumulator tree reports step s - 1 done, which is a few tens of cycles into step s. The bound of lane 0 takes one term read and four corner columns at one every 16 cycles through the time-shared `column_math` (40 cycles of latency), then the hull, margin and plan stages. The simulation measured the first request 103 to 116 cycles after the fetch starts. The other lanes are bounded 64 cycles apart, well ahead of their requests.

A lane reads every row of its 32-row window that lies on the detector, and in each row the words from max(u_org, 0)/2 to min(u_org + 63, nu - 1)/2. That is at most 32 words, in four BL8 bursts when u_org/2 is a multiple of 8 and five otherwise. A step therefore reads at most 8 x 32 x 5 = 1,280 bursts, or 10,240 words, at every geometry whose windows lie on the detector. Requests are issued back to back, one per cycle while the port is ready.

The response FIFO is read one word per core cycle, so the words take at least 10,240 core cycles. The SDRAM moves them in 10,240 of its own cycles, 8,192 core cycles, so the core side is the limit as long as the window reads get at least 80 % of the SDRAM. With about 30 cycles of round trip the fetch ends about 10,400 cycles after the step starts, 63 % of the 16,384-cycle step. The remaining 6,000 cycles absorb refresh, activates and write-back bursts, which wait behind window reads at the controller. A stall appears only if the window reads receive less than about 62 M words/s, half the SDRAM's peak.

With the behavioural memory of the unit testbench (one word on 90 % of the cycles) and a 256 x 256 detector at the reference geometry (R = 832), every step read 1,280 bursts and the longest fetch took 11,709 cycles. That run used the first column arithmetic.

The lanes drain between steps, because a lane reports idle only when its gather has finished. On the smoke case the step-to-step period is 16,458 cycles, 74 over the ideal, against the allowance of 1,581. At full size that is 1,024 x 38 steps of 16,458 cycles, 640.4 M cycles, 6.40 s at 100 MHz if no fetch outlasts its step. With only three groups per tile a step can also wait for the accumulator bank, whose previous tile is still being written back. The late window-error case shows this at 17,429 cycles for its longest step. At 38 groups per tile the write-back has 37 steps to finish.

## Not checked

The full design has not been placed and routed with the changes of runs 8, 10 and 11, and it fails 133 MHz in every full run on paths inside `acc_tree` and the lanes. The behaviour of the fetch against the real SDRAM controller, with refresh and write-back competing, was not simulated here, so the fetch time above is derived and not measured. No full-size run was made. Seeds 1 and 2 were run for the first full design. For the second, seed 2 was still routing after 4,000 s with about 2,600 congested wires left and was stopped, so only seed 1 is reported. The shells were run with seed 1 only. Runs 1 to 8 used an earlier copy of the shells from the build folder, whose lane shell still took 18-bit angle terms in runs 7 and 8, so the upper five bits of each term copy were trimmed there.
