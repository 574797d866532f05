# Release 1.3 runs

Release 1.3 adds the board bring-up and margining work to release 1.2: the header check word of a
memory write, the link fixes, the SDRAM clock phase and the bridge input delay set at run time
(with trial, revert and delay search), the built-in memory test, the bring-up interlock, the
sequential mark rule and BUILD_ID. The whole-memory test, the phase and delay sweeps over every
board model and the unused-pin check on the routed bitstream are release items of their own.

Release 1.3 is not made. `make release` ran twice on the 15-core machine, from an export of
38cc7df and then from an export of 7ebba3d, which has the same RTL and constraints with two
testbench fixes. Neither run passed every item.

## Release run at 7ebba3d

| item | run | result | figure | minutes |
|---|---|---|---|---|
| synth | `make synth` | pass | LUT4 20,763, PFUMX 2,365, L6MUX21 229, CCU2C 6,523, TRELLIS_FF 41,414, TRELLIS_DPR16X4 170, DP16KD 112, MULT18X18D 61, EHXPLLL 1, TRELLIS_IO 68, ODDRX1F 2 | 3.8 |
| cases | `make cases` | pass | 20 of 20 cases written | 0.2 |
| memtest-full | `make memtest-full` | pass | whole 128 MB, result 2, 0 errors, 1,091.110 ms of card time | 330.8 |
| accuracy | `make accuracy` | pass | 99.9251 % of voxels within one step against 99.5 %, largest difference 1.958 steps | 1.0 |
| envelope | `make envelope` | pass | 25 checks passed, worst window 56 x 31 at the reference geometry | 1.5 |
| accuracy-shift | `make accuracy-shift` | pass | calibration-like 99.9288 %, largest 1.994 steps; extreme 99.8439 %, largest 1.939 steps | 3.6 |
| envelope-shift | `make envelope-shift` | pass | 6 checks passed, worst window 58 x 31 with shifts of up to 16 samples, full run without error or window miss | 1.2 |
| model | `make model` | pass | 32 of 32 model runs pass | 67.5 |
| sim-4state | `make sim-4state` | pass | four-state reset and register read | 0.2 |
| sim-cov | `make sim-cov` | FAIL | 95.1 % of the lines of `rtl/` against 90 %, CI tests 87 passed, 5 ran past 900 s | 129.5 |
| pnr | `make pnr` | FAIL | seed 1 meets every clock, seeds 2, 3 and 4 miss; seed 1 `bd_clk` 118.61, `clk_core` 119.83, `clk_ctrl` 84.13, `clk_sdram` 136.13 MHz | 83.9 |
| crossing-check | `make crossing-check` | pass | 1,716 crossing paths, 44 of 44 list rows matched, 16 Gray pointers, 0 violations | 0.2 |
| unused-pins | `make unused-pins` on the routed bitstream | pass | 93 of 205 pins unused, none driving, 93 with a pull-down | 0.1 |
| placement-png | `make placement-png` | pass | runs/release-1-3.png | 0.1 |
| bitstream | `ecppack` on seed 1 | pass | 1,250,568 bytes | 0.0 |
| netlist-smoke | `make netlist-smoke` | pass | `smoke_pacing_a` (871 s), `shift_calibration_pacing_a` (871 s), `frame_error_register_data` (813 s), `memtest_address_lines` (25 s) | 90.9 |
| rate | `make rate-full-shift` | FAIL | stopped at tile 911 of 1,024, no verdict | 334.7 |
| rate-views | `make rate-views-release` | pass | 8, 57 and 64 views, busiest one-step window 56.36 %, 57.92 % and 57.92 %, volume equal in all three | 75.9 |
| readback | `make readback-full` | pass | 8,388,608 words in 106.05 ms, 0.791 words per bridge clock, VOLUME_CRC 0xd21b7964 equal to the model and the host's walk, counters 0 | 185.3 |
| phase-sweep-full | `make phase-sweep-full` | pass | windows of 19, 8 and 19 positions, middles 0, -7 and -16 | 17.9 |
| delay-sweep-full | `make delay-sweep-full` | pass | 76 to 127, 104 to 127 and 0 to 120, values 116, 127 and 80 | 53.6 |

The release run took 335 minutes of wall time and ended with `18 passed, 3 failed`. Place and route
failed because only the committed seed met every clock. The coverage item failed because five tests
ran past its time limit in the overloaded first hour (see Simulation items). The full-length rate
run was stopped at tile 911 of 1,024 after 5 h 33 min, because the run had to end; it would have
needed about 6 h 15 min. Every other item passed.

### Place and route

nextpnr-ecp5 0.11.1 with the static placer, one thread per seed, the `sdram` region of the
floorplan and no allow-fail or allow-unconstrained option. Frequencies in MHz.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 | 38cc7df, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| `clk_core` | 100 | 119.83 | 112.65 | 115.69 | 117.19 | 116.36, 124.15, 116.93, 119.36 |
| `clk_sdram` | 125 | 136.13 | 125.02 | 111.56, misses | 124.55, misses | 131.10, 131.20, 132.82, 117.66 |
| `clk_ctrl` | 50 | 84.13 | 78.19 | 85.40 | 86.27 | 84.04, 86.24, 83.13, 86.90 |
| `bd_clk` | 100 | 118.61 | 97.05, misses | 106.60 | 109.27 | 119.22, 104.90, 110.29, 111.20 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| run time | | 75.1 min | 73.0 min | 75.7 min | 83.7 min | 25.8 to 45.9 min |

The committed seed 1 meets every clock with 0.65 ns of slack on `clk_sdram`, and no other seed
does, so the item fails. Synthesis gave LUT4 20,763 against 20,620 at 38cc7df from the same RTL,
because BUILD_ID enters the register read as a constant and every commit maps differently. The run
times are long because place and route shared the machine with the whole-memory test, the rate
runs, the netlist smoke test, the coverage run and, in its first hour, a CI run and the bring-up
negative tests, which were stopped when this was seen (see Not run).

| seed | worst `clk_sdram` path | worst `bd_clk` path |
|---|---|---|
| 1 | DMA write channel's fill slot loop, 7.35 ns (2.03 ns logic, 9 cells) | receive FIFO output to the delay search's pass flag, 8.43 ns (1.68 ns, 7 cells) |
| 2 | fill slot loop, 8.00 ns (2.03 ns, 9 cells) | `frozen` through `lost` and the pad LUT of `bd_oe_n_o` into `rx_issue` and the 18-bit budget adder, 10.30 ns (2.21 ns, 22 cells) |
| 3 | fill slot loop, 8.96 ns (2.03 ns, 9 cells) | parser's pause logic to the transmit drop flag, 9.38 ns |
| 4 | fill slot loop, 8.03 ns (2.03 ns, 9 cells) | `frozen` into the budget adder through the pad LUT, 9.15 ns (2.21 ns, 22 cells) |

The fill slot loop runs from `fill_slot` through `slot_full[fill_slot]`, the write data handshake,
the burst close compare (which holds the 17-bit `remaining == 1`) and back into the slot state. It
was already the worst `clk_sdram` path on seeds 1 and 2 at 38cc7df (7.62 ns). The `bd_clk` path
spends 3.23 and 2.10 ns of routing out to the LUT beside the `bd_oe_n_o` pad and back, because
synthesis shares the pad's gate (`oe_n_q | lost`) with the receive issue logic.

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  bd_clk               118.61 MHz against 100.00 MHz, slack   1.57 ns  pass
  clk_core             119.83 MHz against 100.00 MHz, slack   1.65 ns  pass
  clk_ctrl              84.13 MHz against  50.00 MHz, slack   8.11 ns  pass
  clk_sdram            136.13 MHz against 125.00 MHz, slack   0.65 ns  pass
seed 2: FAIL (nextpnr exit 1, 0 hold violations)
  bd_clk                97.05 MHz against 100.00 MHz, slack  -0.30 ns  FAIL
  clk_sdram            125.02 MHz against 125.00 MHz, slack   0.00 ns  pass
seed 3: FAIL (nextpnr exit 1, 0 hold violations)
  clk_sdram            111.56 MHz against 125.00 MHz, slack  -0.96 ns  FAIL
seed 4: FAIL (nextpnr exit 1, 0 hold violations)
  clk_sdram            124.55 MHz against 125.00 MHz, slack  -0.03 ns  FAIL
pnr: committed seed 1 meets timing, 0 of 3 other seeds meet it
crossing check: pass, 1716 crossing paths, 44 of 44 list rows matched, 16 gray pointers, 0 violations
unused pins: pass, 93 of 205 pins unused, banks 0:23 1:28 2:2 3:6 6:12 7:9 8:13, none driving, 93 pull down
```

The items that read the routed design of seed 1 passed. The crossing check matched 1,716 paths to
the 44 rows of the crossing list, with the 34 DELAYF of the bridge inputs as delay elements. The
largest Gray pointer bit skew is 0.89 ns, on the read pointer of the DMA write crossing, against
its 8 ns limit. The unused-pin check read the routed bitstream of seed 1: the 93 unused pins are
undriven with a pull-down. The bitstream of seed 1 packs to 1,250,568 bytes, and its placement is
in runs/release-1-3.png. The `sdram` region holds 3,564 cells, and 0 to 5 of them were placed
outside it.

### Model runs

| run | figure |
|---|---|
| `make accuracy` | 99.9251 % within one step, largest difference 1.958 steps, as at release 1.2 |
| `make accuracy-shift` | calibration-like 99.9288 %, largest 1.994 steps; extreme 99.8439 %, largest 1.939 steps |
| `make envelope` | worst window 56 x 31 at the reference geometry, every window fits 64 x 32 |
| `make envelope-shift` | worst window 58 x 31 with shifts of up to 16 samples, full run of 38,912 steps without a window miss |
| `make model` | 32 of 32 model runs as expected, the header check scenarios and planted bug 21 among them (67.5 min beside the other items) |

### Bring-up runs

`make memtest-full` ran the memory test over the whole 128 MB (range test of [0x0000000,
0x2000000) with seed 0xF0115EED) at the card's top level on the nominal board model. It passed with
result 2, 0 errors and no failing DQ line after 1,091.110 ms of card time, with FRAME_ERROR_COUNT,
LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT 0 at the end, in 19,749 s of wall time (62 us of card
time a second). Each part saw 8,388,608 reads, 8,388,608 writes and 139,761 refreshes with the
longest refresh gap 7.86 us. A run on a tree before c7a2336 gave the same result in 14,160 s.

```
[1091222610.0 ns] whole memory: memory test of [0x0000000, 0x2000000) ended with result 2 after 1091110.0 us: 0 errors, first at 0x0000000 reading 0x00000000, lines 0x00000000
[1091226610.0 ns] FRAME_ERROR_COUNT 0, LINK_TIMEOUT_COUNT 0, ENGINE_TIMEOUT_COUNT 0 at the end
PASS memtest_full
```

| run | board | window found | value set | wall time |
|---|---|---|---|---|
| `make phase-sweep-full` | nominal | 19 positions (4.75 ns) from -9 | middle 0 | 321 s |
| | late read | 8 positions (2.00 ns) from -10 | middle -7 | 189 s |
| | window across the wrap | 19 positions (4.75 ns) from 7, joined across the wrap | middle -16 | 466 s |
| `make delay-sweep-full` | nominal | 76 to 127, high side open and not measured | 116 | 2,762 s |
| | early | 104 to 127, high side open and not measured | 127 | 324 s |
| | late | 0 to 120, low side open and not measured | 80 | 132 s |

Each window equals the one its board model gives, and both sweeps found the same windows at
38cc7df. Each sweep ends with the value set, the fault counters at 0 and no sticky bit after
ERROR_CLEAR. The whole scans after a sweep are in the top-level tests `bringup_phase_sweep_*` and
`bringup_delay_sweep_*`, not in these runs. The nominal delay sweep took 2,762 s against 300 s at
38cc7df because it ran while the machine was overloaded.

### Simulation items

`make sim-cov` ran the 92 top-level tests of CI on a coverage build, three at a time. It counted
95.1 % of the lines of `rtl/` (3,524 of 3,707) against 90 %, but the item fails, because five
tests ran past its 900 s limit: `header_check_held_volume`, `bringup_delay_search`,
`bringup_reset_keeps_settings`, `bad_frame_header_bit_error` and `engine_bound_twice`. They ran in
the first hour, while a CI run and the bring-up negative tests shared the machine with the release
and `kswapd` was busy. Plain `nice` gave those extra runs no lower share, because each ran in its
own session and the kernel's autogroups share the processor between sessions, so they were
stopped, and the later runs beside the release were given a low autogroup priority
(`/proc/<pid>/autogroup`). Run again alone on the same coverage build after the release run, the
five passed in 149 to 441 s. The lines they reached before the limit are counted in the figure.

| file | lines | covered | % |
|---|---|---|---|
| `rtl/link/ctrl_regs.sv` | 401 | 369 | 92.0 |
| `rtl/link/link_parser.sv` | 569 | 487 | 85.6 |
| `rtl/sdram/sdram_ctrl.sv` | 261 | 257 | 98.5 |
| `rtl/sdram/sdram_memtest.sv` | 108 | 105 | 97.2 |
| `rtl/sdram/sdram_dma_write.sv` | 93 | 90 | 96.8 |
| all of `rtl/` | 3,707 | 3,524 | 95.1 |

`make netlist-smoke` passed `smoke_pacing_a` (871 s), `shift_calibration_pacing_a` (871 s),
`frame_error_register_data` (813 s) and `memtest_address_lines` (25 s) on the synthesized netlist
with BUILD_ID 7ebba3d9. `make sim-4state` passed with the delay and PLL phase controls among its
checked outputs.

### Whole-volume runs

`make rate-full-shift` runs the whole reconstruction of `model/full_size_calibration.cfg`, the
reference geometry with the calibration-like shift profile, with the next scan uploaded from step
5,472. It was stopped unfinished at tile 911 of 1,024, after 5 h 33 min of wall time,
because the run had to end; at about 3 tiles a minute it needs about 6 h 15 min on this machine,
against 3 h 23 min at release 1.2. Up to there its figures equal release 1.2's: the first tile took 625,503 core
cycles and every other tile 625,404 in 38 steps (16,458 cycles per step), and the upload of the
next scan took 18,759,854 bridge cycles (187.6 ms, 18,758,310 at release 1.2). The volume compare,
the volume checksum, the bus occupancy, the link wait and the engine bound are judged at the end
of the run and were not reached.

```
[900799816.3 ns] upload of the next scan started: 9831664 words in 153 writes to 0x0a00000
[1088360836.6 ns] upload finished: 9831664 words in 153 writes, 18759854 bridge cycles
[5704067105.0 ns] tile 911: 625404 cycles in 38 steps, 0 stall counted, sdram busy 34.12 %, engine 34.12 %, dma words 0, 911 tiles written back
```

The item `rate-views` ran the whole 256^3 volume at 8, 57 and 64 views side by side after place
and route (76 minutes). Every cycle count equals release 1.2's, so the memory test's port and the
crossing changes cost the engine nothing at these view counts.

| Figure | 8 views | 57 views | 64 views |
|---|---|---|---|
| core cycles, start to done | 104,877,457 | 134,851,876 | 134,851,900 |
| engine share of the bus, whole run | 13.44 % | 42.97 % | 47.52 % |
| busiest step interval | 25.44 % | 57.67 % | 57.66 % |
| busiest one-step window from the first step on | 56.36 % | 57.92 % | 57.92 % |
| volume words differing from the model, of 8,388,608 | 0 | 0 | 0 |
| volume checksum at run end, equal to model and read-back | 0xd21b7964 | 0x2d03861e | 0xb7770666 |
| wall time | 2,872 s | 4,417 s | 4,490 s |

The item `readback` ran `make readback-full` after the netlist smoke test, now on the card with
the nominal board model. Its figures equal release 1.2's within a few bridge clocks: 8,388,608
words in 256 reads of 32,768 in 106.05 ms from the first request to the last response (0.7910
words per bridge clock) against a chip model that refuses for at least five edges and starts a
refusal of 5 to 40 edges on 1 % of edges (86,342 refusals). All 256 reads have header and trailer
status 0 and a good count of 32,768, and their 256 response CRC words differ. VOLUME_CRC
0xd21b7964 over 8,388,608 words equals the model's and the host's walk. It took 11,017 s of wall
time against 5,004 s at release 1.2, because the board model's delay queues put many more events
into every clock period.

```
readback: 8388608 words in 256 reads of up to 32768, 106047.887 us from the first request to the last response, 10604789 bridge clocks
readback: 0.7910 words per bridge clock, 79.10 M words/s, 86342 refusals, 846396 words refused, the shortest 5 edges
readback: VOLUME_CRC 0xd21b7964 VOLUME_WORDS 8388608 VOLUME_RUN 1, model 0xd21b7964 over 8388608, host walk 0xd21b7964 over 8388608
readback: FRAME_ERROR_COUNT 0 LINK_TIMEOUT_COUNT 0 ENGINE_TIMEOUT_COUNT 0
PASS readback_full
```

## Timing changes after the run (e293574)

Two changes took the limiting paths of the 7ebba3d run out of their loops without changing any
port's behaviour.

- The DMA write channel keeps registered copies of `slot_full[fill_slot]` (`fill_full`) and of
  `remaining == 1` (`last_word`), reloaded in every cycle from the next state, and uses them in
  the write data handshake, the burst close and the last-word tests (6c5cc25).
- `bridge_if` forms the receive budget with and without a read strobe side by side, each as one
  carry chain from registered steps, and `rx_issue` only selects (b55f016, e293574). The
  `bd_oe_n_o` pad takes its own flop (`oe_pin`), held inverted because yosys merges two flops
  with the same input even when they are kept, so the LUT beside the pad drives the pad alone.

`make equiv-dma-write` proves `sdram_dma_write` equal to its version at 9641fbf (1,324 of 1,324
cells) and `make equiv-bridge-if` proves `bridge_if` equal (1,342 of 1,342), each by
`equiv_simple` and `equiv_induct` with four steps. With `EQUIV_PLANT=1` the first rejects a
`last_word` loaded with the wrong compare after a take (3 cells unproven) and the second the two
budget sums swapped (18 unproven). At e293574 the SDRAM unit testbench, the link unit testbenches
(9 planted faults caught), the lint and the 92 top-level tests of CI pass (1,596 s, eight at a
time beside the release run).

`make pnr` at e293574 (MHz, 7ebba3d in brackets, no hold violation on any seed):

| seed | `bd_clk` | `clk_core` | `clk_ctrl` | `clk_sdram` | run time |
|---|---|---|---|---|---|
| 1 | 114.65 (118.61) | 122.10 (119.83) | 83.04 (84.13) | 148.06 (136.13) | 14.7 min |
| 2 | 119.06 (97.05) | 129.38 (112.65) | 84.25 (78.19) | 126.76 (125.02) | 19.0 min |
| 3 | 119.55 (106.60) | 114.69 (115.69) | 77.74 (85.40) | 128.57 (111.56) | 16.0 min |
| 4 | 116.16 (109.27) | 122.06 (117.19) | 80.02 (86.27) | 131.46 (124.55) | 14.8 min |

Every seed meets every clock. Neither old path is the worst on any seed. The worst `clk_sdram`
paths now run between the SDRAM controller and the DMA read channel (the controller's init flag
into the read channel's abort logic, 7.89 ns on seed 2 with 0.11 ns of slack, and the read
channel's fault into the command address, 7.61 to 7.78 ns), and the worst `bd_clk` paths end in
the link's stream flag, the delay search's pass flag or the transmit drop flag (8.37 to 8.72 ns).
The crossing check on seed 1 passes (1,716 paths, 44 of 44 rows, 0 violations). These figures
hold for e293574 only, because BUILD_ID changes the netlist with every commit.

Out of context at e293574 the SDRAM subsystem reaches 176.65, 180.05 and 167.20 MHz against its
167 MHz unit target (174.46, 182.68 and 190.22 at 9641fbf), and the link subsystem's `clk_bridge`
147.17, 144.13 and 149.50 MHz against 133 MHz (137.48, 148.21 and 147.08). The first form of the
budget change (b55f016), with the two sums chained, gave the link subsystem 132.2 MHz on seed 3,
which e293574 mended. The netlist smoke test, the four-state run and the full-size runs were not
repeated at e293574.

## Release run at 38cc7df

The first release run went from an export of 38cc7df. Synthesis gave LUT4 20,620, PFUMX 2,185,
L6MUX21 213, CCU2C 6,524 and TRELLIS_FF 41,414. Place and route met every clock on seeds 1, 2 and
3, and seed 4 missed `clk_sdram` at 117.66 MHz on a path from the SDRAM controller's init flag into
the DMA read channel's abort logic (8.50 ns, 9 logic cells). The crossing check (1,716 paths, 44 of
44 rows, largest Gray bit skew 0.62 ns), the unused pins (93 of 205 from the routed bitstream), the
bitstream (1,242,112 bytes), the netlist smoke test, the accuracy and envelope runs, the protocol
model (32 of 32), the four-state run and both sweeps passed with the figures given above for
7ebba3d. Two items failed because the rate bench did not build: the testbench's SDRAM read-back of
`tb_top`'s parts had been included in every bench, and the rate bench has no card to read. 7ebba3d
leaves that read-back out of benches without the card and adds the rate bench's build to CI. The
whole-memory test, the coverage run and the streamed read-back were still running when the machine
was restarted, and left no result.

## Runs before the release runs

The RTL of c7a2336 met `clk_sdram` on seed 1 only (runs/release-1-3-work.md). Its worst paths ran
from the synchronized read pointer of the window response and DMA read crossings through the
Gray decode, the subtraction of the free count and the register of that count, 7.94 to 9.06 ns on
`clk_sdram`. Three changes followed:

- e156864 and the commit before it: every asynchronous FIFO decodes the synchronized read pointer
  into a register before the free count, so a pop shows as free space one cycle later and the
  count stays an upper bound; the memory test takes its error input a cycle later; and
  `ctrl_regs` writes the mark hull rule as one function and takes the bring-up answers from
  `bringup_accept`. yosys proves the new `ctrl_regs` equal to the old one by induction (1,301 of
  1,301 cells), and rejects a copy with the lower bound's compare reversed (64 cells unproven).
- 38cc7df changes only the release schedule and its summary, but its BUILD_ID differs, and
  synthesis maps the register read of BUILD_ID into a different netlist (LUT4 20,620 against
  20,703 at e156864).

| tree | clk_sdram, seeds 1 to 4 (MHz) | bd_clk, seeds 1 to 4 (MHz) | seeds meeting every clock |
|---|---|---|---|
| c7a2336 | 125.88, 121.21, 110.34, 123.75 | 108.45, 123.59, 99.49, 118.88 | 1 |
| e156864 | 126.21, 134.55, 135.81, 128.02 | 119.80, 98.34, 83.40, 106.99 | 1 and 4 |
| 38cc7df | 131.10, 131.20, 132.82, 117.66 | 119.22, 104.90, 110.29, 111.20 | 1, 2 and 3 |
| 7ebba3d (same RTL) | 136.13, 125.02, 111.56, 124.55 | 118.61, 97.05, 106.60, 109.27 | 1 |

No hold violation on any seed. At e156864 the free-count paths are gone from the worst lists;
the worst `clk_sdram` paths run from the DMA write command into the write channel's fill slot
(7.36 to 7.92 ns, 9 logic cells, 2.03 ns of logic). Seeds 2 and 3 missed `bd_clk` on paths that
go out to LUTs placed beside the bridge pins and back into the link (10.17 and 11.99 ns, of which
1.12 and 2.21 ns logic): on seed 2 through the LUT of `bridge_if`'s transmit push at X20, on seed
3 through the LUT of the output enable at X14, with the link logic at X66 to X102. At 38cc7df seed 4 misses
`clk_sdram` on a path from the controller's init flag into the DMA read channel's abort logic
(8.50 ns). The first release run synthesized 38cc7df to the same netlist as a run made before it,
byte for byte, and its place and route repeated that run's figures, so place and route is
repeatable for one commit and moves with every other.

Out of context, `make ooc UNIT=sdram_subsystem FREQ=167` at e156864 gives 174.46, 182.68 and
190.22 MHz on seeds 1 to 3, every seed above the 167 MHz unit target (c7a2336: 181.06, 172.29 and
162.89).

At e156864 the 91 top-level tests of CI passed, eight at a time beside place and route, in about
23 minutes, and `make sim-long` passed its five tests (`bringup_phase_sweep_late` 1,491 s,
`bringup_phase_sweep_wrap` 1,336 s, `bringup_delay_sweep_late` 431 s, `bringup_delay_sweep_early`
330 s, `header_check_free_volume` 239 s).

## Not run

The release runs no unit testbench, and the top-level tests of CI only in `sim-cov`. `.ci/run`
ran on a fresh clone of ec9de99, the RTL of 7ebba3d, with 25 of 25 checks and 92 of 92 top-level
tests in 42 min 41 s, and on a fresh clone of e293574 with 26 of 26 checks and 92 of 92 top-level tests in 32 min 24 s, beside this run's whole-memory test, rate run and read-back. A `.ci/run` started beside
this release run at 9641fbf timed out in three checks while the machine was overloaded and was
stopped; it is not counted. The full-length rate run did not finish (see above). Not repeated at
e293574: the release run as a whole, the netlist smoke test and the full-size runs. `make
crossing-check-planted`, `make rate-check`, `make readback-check` and the planted top-level
faults of the integrity work were not run on the release 1.3 RTL; their last runs are named in
the README. `make equiv-link-parser` fails since the release 1.3 work, because `link_parser` holds
the delay controller, which the proof does not read.
