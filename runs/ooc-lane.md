# Lane and accumulator out of context

Each unit was synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -abc9`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA381, out of context at 133 MHz with the static placer and seed 1 (`make ooc UNIT=lane FREQ=133`, likewise `acc_tree` and `column_math`). The 133 MHz target leaves about a quarter of the 10 ns core period for the longer routes of the full device.

## Results

The figures below are for the second column arithmetic (23-bit angle terms, m22, v in units of 2^-23 sample). `window_bound` was run the same way (`make ooc UNIT=window_bound FREQ=133`).

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | MULT18X18D | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| `lane` | 1,179 | 559 | 2,479 | 2,511 | 5 | 7 | 175.0 | u interpolation multiplier in `gather_unit`, 3.07 ns logic and 2.25 ns routing |
| `acc_tree` | 1,038 | 115 | 1,306 | 2,359 | 64 | 0 | 166.2 | EBR read port (4.26 ns clock to out) into the group OR register |
| `column_math` | 932 | 325 | 1,668 | 1,219 | 1 | 3 | 173.0 | reciprocal multiplier, operand register to product register |
| `window_bound` | 1,165 | 593 | 2,595 | 2,051 | 1 | 3 | 159.1 | window fit compare (`v_end - v_org`) into `result_status`, 15 logic cells |

TRELLIS_COMB is the count that nextpnr reports and holds every LUT4 and each half of a CCU2C. Every run ended with nextpnr exit status 0 and no hold violation. `acc_tree` did not change and was not rerun.

`column_math` evaluates one column in any 16 cycles on three multipliers (projections, reciprocal, products of m22). Each of the 23 partial products of a column has its own slot, and every register is loaded once per column and read within the next 16 cycles. The coordinate unit is a column sequencer around one `column_math`, so its multiplier count is three against an estimate of seven, and the lane holds seven with the four of `gather_unit`. The window bound uses the same module for its 32 corner columns per step, one every 16 cycles, so its multiplier count fell from 12 to 3 against an estimate of four for the whole fetch engine. The bound of a step now takes about 560 cycles instead of about 50, which is small against the 16,384 cycles of the step.

Lines from the lane run:

```
Info: Max frequency for clock 'clk': 175.01 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gather.u_difference_6[0]_TRELLIS_FF_Q_20.Q
Info:    routing  1.26  1.65 Net gather.u_difference_6[0][3] (73,37) -> (74,34)
Info:      logic  3.07  4.72 Source gather.fraction_u[6]_MULT18X18D_B9.P11
Info:    routing  0.99  5.71 Net gather.fraction_u[6]_MULT18X18D_B9_P9[11] (74,34) -> (74,40)
```

## Second column arithmetic

The first arithmetic had a fully pipelined `column_math` (one column per cycle, 12 multipliers) in the window bound and its own time-multiplexed chain on two multipliers in `coord_unit`. Both now use the time-multiplexed `column_math`, so the lanes and the bound cannot disagree by construction.

| Unit | Arithmetic | LUT4 | CCU2C | FF | EBR | MULT18X18D | Fmax seed 1 (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| `lane` | first | 1,060 | 521 | 2,449 | 5 | 6 | 168.6 | u interpolation multiplier |
| `lane` | second | 1,179 | 559 | 2,511 | 5 | 7 | 175.0 | u interpolation multiplier |
| `column_math` | first | 320 | 188 | 1,697 | 1 | 12 | 165.0 | `m17` through the z product multiplier |
| `column_math` | second | 932 | 325 | 1,219 | 1 | 3 | 173.0 | reciprocal multiplier |
| `window_bound` | first | 559 | 449 | 2,557 | 1 | 12 | 156.2 | v hull compare (`v_high_c` to `v_max`), 38 logic cells |
| `window_bound` | second | 1,165 | 593 | 2,051 | 1 | 3 | 159.1 | window fit compare into `result_status` |

The first-arithmetic `window_bound` figure comes from the sources of the commit before the change, run with the same flow. The wider products did not lower the clock, because every partial product sits between an operand register and a product register and every sum of partial products has its own stage. The LUT count of `column_math` rose mostly from the operand multiplexers and the staged additions, which the time sharing trades for multipliers.

The fetch engine's term store is now 46 bits wide instead of 36. Synthesized alone it maps to two DP16KD, as the 36-bit store did, because yosys builds a 512-word store from 18-bit wide blocks.

## Runs

| Run | Change | `lane` | `acc_tree` |
|---|---|---|---|
| 1 | first synthesis | 124.4 MHz, fails, window banks in 1,024 TRELLIS_DPR16X4 | 162.5 MHz, 3,975 LUT4, 4,983 FF |
| 2 | read registers declared inside each memory's generate block | 151.1 MHz, 5 EBR | 166.2 MHz, 1,038 LUT4, 2,359 FF |
| 3 | signed prologue term registered in `coord_unit` | 168.6 MHz | unchanged |
| 4 | second column arithmetic, `coord_unit` around the shared `column_math` | 175.0 MHz, 7 MULT18X18D | not rerun |

In run 1 the read registers of the window banks and of the accumulator blocks were unpacked arrays. Yosys took each array for a memory of its own and mapped it to flip-flops, so the window memories were left with an asynchronous read port and went to distributed RAM, and the accumulator blocks kept their read registers and output clear in the fabric. Each read register is now a plain variable inside the generate block of its memory, and yosys folds it into the DP16KD, output clear included.

After that fix the lane was limited by the prologue of `coord_unit`, where the product was negated and added in one cycle (29 carry levels, 6.62 ns). The signed term now has its own register. The prologue still ends within its 16 cycles, so `LANE_LATENCY` did not change. The lane is now limited by a multiplier with its input and output registers in the fabric, which is the floor for this flow.

## Seeds

The same netlists were placed and routed again with seeds 2 and 3. Every run passed with no hold violation. The lane row of the first arithmetic is kept for comparison.

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `lane`, second arithmetic | 175.0 MHz | 158.5 MHz | 174.3 MHz |
| `lane`, first arithmetic | 168.6 MHz | 173.2 MHz | 168.7 MHz |
| `acc_tree` | 166.2 MHz | 150.9 MHz | 163.9 MHz |

The lane at seed 2 is limited by the projection multiplier of `column_math` (3.07 ns logic, 2.85 ns routing), again a multiplier with both registers in the fabric.

The slowest run (`acc_tree`, seed 2) has the same path as seed 1 with a longer route.

```
Info:   clk-to-q  4.26  4.26 Source accumulator_bank[1].block_group[0].block_ram[0].memory.0.0.DOB11
Info:    routing  2.06  6.33 Net accumulator_bank[1].block_group[0].block_data_3[29] (87,46) -> (87,69)
Info:      logic  0.18  6.51 Source accumulator_bank[1].group_data_4_TRELLIS_FF_Q_54_DI_LUT4_Z_29.F
```

## Spread accumulator banks

The out-of-context placer packs the 64 EBRs together, which hides the distances of the full device. For one run the 64 EBR cells of `acc_tree` were fixed by BEL attributes in the netlist to every third four-EBR block of the die, over all four EBR rows, the two banks interleaved. The run reached 165.3 MHz at 133 MHz. The critical path stayed the EBR read port (4.26 ns) with 1.49 ns of routing to its group register, so the registered trees absorb the distance. The script that wrote the attributes was a one-off and is not part of the repository.

The accumulator trees are built from group registers that load only when their group is addressed. Plain copies of one register were merged by yosys in this flow, with or without a `keep` attribute, and the distinct enables keep them apart.

## Not checked

`column_math` and `window_bound` were run with seed 1 only, `engine_core` was not run out of context with the second arithmetic, and the spread run is the only test of placement across the die. Congestion with the other units around the lanes is not measured. The EBR output register is not used, so the 4.26 ns clock to out of the DP16KD remains the limit of `acc_tree`. Yosys maps these memories with REGMODE NOREG only, so the register would need a DP16KD instantiated by hand, or a fabric register next to each EBR (2,048 flip-flops). Either adds one cycle to the read-modify-write loop and to the read port latency.
