# Lane and accumulator out of context

Each unit was synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -abc9`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA381, out of context at 133 MHz with the static placer and seed 1 (`make ooc UNIT=lane FREQ=133`, likewise `acc_tree` and `column_math`). The 133 MHz target leaves about a quarter of the 10 ns core period for the longer routes of the full device.

## Results

The figures below are for the second column arithmetic (23-bit angle terms, m22, v in units of 2^-23 sample). `window_bound` was run the same way (`make ooc UNIT=window_bound FREQ=133`).

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | MULT18X18D | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| `lane` | 1,181 | 559 | 2,481 | 3,182 | 5 | 7 | 175.4 | m22 product multiplier in `column_math`, 3.07 ns logic and 2.24 ns routing |
| `acc_tree` | 1,038 | 115 | 1,306 | 2,359 | 64 | 0 | 166.2 | EBR read port (4.26 ns clock to out) into the group OR register |
| `column_math` | 928 | 325 | 1,664 | 1,460 | 1 | 3 | 174.1 | m22 product multiplier, register to register |
| `window_bound` | 1,160 | 593 | 2,590 | 2,297 | 1 | 3 | 169.1 | running minimum of v in the hull (`v_low_c` to `v_min`), 36 logic cells |

TRELLIS_COMB is the count that nextpnr reports and holds every LUT4 and each half of a CCU2C. Every run ended with nextpnr exit status 0 and no hold violation. `acc_tree` did not change and was not rerun.

`column_math` evaluates one column in any 16 cycles on three multipliers (projections, reciprocal, products of m22), with a latency of 50 cycles. Each of the 23 partial products of a column has its own slot, and every register is loaded in fixed stages of a column and read within 16 cycles of its last load. Every multiplier has two registers on each side (see the full engine below). The coordinate unit is a column sequencer around one `column_math`, so its multiplier count is three against an estimate of seven, and the lane holds seven with the four of `gather_unit`. The window bound uses the same module for its 32 corner columns per step, one every 16 cycles, so its multiplier count fell from 12 to 3 against an estimate of four for the whole fetch engine. In the engine testbench the first window request of a step now comes at most 114 cycles after the fetch starts instead of 40, and the other lanes are bounded 64 cycles apart, well ahead of their window reads.

Lines from the lane run:

```
Info: Max frequency for clock 'clk': 175.35 MHz (PASS at 133.00 MHz)
Info:    routing  1.09  1.48 Net coordinates.arithmetic.output_a_near[12] (73,35) -> (74,34)
Info:      logic  3.07  4.55 Source coordinates.arithmetic.output_a_near_MULT18X18D_A9.P22
Info:    routing  1.15  5.70 Net coordinates.arithmetic.output_a_near_MULT18X18D_A9_P9[22] (74,34) -> (74,38)
```

## Second column arithmetic

The first arithmetic had a fully pipelined `column_math` (one column per cycle, 12 multipliers) in the window bound and its own time-multiplexed chain on two multipliers in `coord_unit`. Both now use the time-multiplexed `column_math`, so the lanes and the bound cannot disagree by construction.

| Unit | Arithmetic | LUT4 | CCU2C | FF | EBR | MULT18X18D | Fmax seed 1 (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| `lane` | first | 1,060 | 521 | 2,449 | 5 | 6 | 168.6 | u interpolation multiplier |
| `lane` | second | 1,181 | 559 | 3,182 | 5 | 7 | 175.4 | m22 product multiplier |
| `column_math` | first | 320 | 188 | 1,697 | 1 | 12 | 165.0 | `m17` through the z product multiplier |
| `column_math` | second | 928 | 325 | 1,460 | 1 | 3 | 174.1 | m22 product multiplier |
| `window_bound` | first | 559 | 449 | 2,557 | 1 | 12 | 156.2 | v hull compare (`v_high_c` to `v_max`), 38 logic cells |
| `window_bound` | second | 1,160 | 593 | 2,297 | 1 | 3 | 169.1 | v hull compare (`v_low_c` to `v_min`), 36 logic cells |

The first-arithmetic `window_bound` figure comes from the sources of the commit before the change, run with the same flow. The wider products did not lower the clock, because every partial product sits between an operand register and a product register and every sum of partial products has its own stage. The LUT count of `column_math` rose mostly from the operand multiplexers and the staged additions, which the time sharing trades for multipliers.

The fetch engine's term store is now 46 bits wide instead of 36. Synthesized alone it maps to two DP16KD, as the 36-bit store did, because yosys builds a 512-word store from 18-bit wide blocks.

## Full engine

With the lanes inside `engine_core` (`make ooc UNIT=engine_core FREQ=133`, seed 1, 61 MULT18X18D) the placer cannot keep a lane's seven multipliers beside its logic, because the DSP sites lie in a few rows of the die. With one register on each side of a multiplier, both registers stayed with the lane logic and the multiplier path carried more than 5 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[5].u_lane.coordinates.arithmetic.project_b_TRELLIS_FF_Q_1.Q
Info:    routing  2.79  3.19 Net g_lane[5].u_lane.coordinates.arithmetic.project_b[17] (84,93) -> (87,58)
Info:      logic  3.07  6.25 Source g_lane[5].u_lane.coordinates.arithmetic.project_a_MULT18X18D_B9.P24
Info:    routing  2.70  8.95 Net g_lane[5].u_lane.coordinates.arithmetic.project_a_MULT18X18D_B9_P9[24] (87,58) -> (87,86)
```

Every multiplier of `column_math` and then of `gather_unit` now has two registers on each side, so that one of each pair can sit next to the DSP site. This adds 10 cycles to `column_math` and 6 to `gather_unit` (`LANE_LATENCY` 56 to 72) and about 240 flip-flops to `column_math` and 430 to `gather_unit`. The step period of the smoke case grew from 16,442 to 16,458 cycles, because the lanes drain between steps (16,446 with the first arithmetic, against an allowance of 1,581 cycles over 16,384).

| Run | Change | `engine_core` Fmax (MHz) | Worst path |
|---|---|---|---|
| 1 | second arithmetic | 111.7, fails | projection multiplier of `column_math`, lane 5, 5.49 ns routing |
| 2 | two registers per side in `column_math` | 110.6, fails | v interpolation multiplier of `gather_unit`, lane 7, 5.58 ns routing |
| 3 | two registers per side in `gather_unit` | 128.0, fails | u interpolation multiplier of `gather_unit`, lane 2, 4.35 ns routing |

The first-arithmetic runs of the full engine reached 124.1 and 132.8 MHz on seeds 1 and 2, limited by an accumulator EBR read port and a merged row check.

Run 3 is above the 100 MHz core clock but still misses the 133 MHz target. The static placer left the register meant to sit beside the multiplier (`u_difference_7`) in row 84, 26 rows from the DSP site in row 58, and its product register in the same row, so the extra register helps only where the placer moves it. Every run ended with no hold violation.

```
Info:    routing  2.06  2.46 Net g_lane[2].u_lane.gather.u_difference_7[0][3] (69,84) -> (69,58)
Info:      logic  3.07  5.52 Source g_lane[2].u_lane.gather.fraction_u_7_MULT18X18D_B9_1.P22
Info:    routing  2.29  7.81 Net g_lane[2].u_lane.gather.fraction_u_7_MULT18X18D_B9_1_P9[22] (69,58) -> (69,84)
```

The remaining fix is at the multiplier itself: a hand-instantiated MULT18X18D with its input and output registers enabled removes the fabric register from both ends of the DSP path, at the cost of a simulation model for the unit testbenches. It has not been tried.

## Runs

| Run | Change | `lane` | `acc_tree` |
|---|---|---|---|
| 1 | first synthesis | 124.4 MHz, fails, window banks in 1,024 TRELLIS_DPR16X4 | 162.5 MHz, 3,975 LUT4, 4,983 FF |
| 2 | read registers declared inside each memory's generate block | 151.1 MHz, 5 EBR | 166.2 MHz, 1,038 LUT4, 2,359 FF |
| 3 | signed prologue term registered in `coord_unit` | 168.6 MHz | unchanged |
| 4 | second column arithmetic, `coord_unit` around the shared `column_math` | 175.0 MHz, 7 MULT18X18D | not rerun |
| 5 | two registers on each side of every lane multiplier | 175.4 MHz, 3,182 FF | not rerun |

In run 1 the read registers of the window banks and of the accumulator blocks were unpacked arrays. Yosys took each array for a memory of its own and mapped it to flip-flops, so the window memories were left with an asynchronous read port and went to distributed RAM, and the accumulator blocks kept their read registers and output clear in the fabric. Each read register is now a plain variable inside the generate block of its memory, and yosys folds it into the DP16KD, output clear included.

After that fix the lane was limited by the prologue of `coord_unit`, where the product was negated and added in one cycle (29 carry levels, 6.62 ns). The signed term now has its own register. The prologue still ends within its 16 cycles, so `LANE_LATENCY` did not change. The lane is now limited by a multiplier with its input and output registers in the fabric, which is the floor for this flow.

## Seeds

The same netlists were placed and routed again with seeds 2 and 3. Every run passed with no hold violation. The lane row of the first arithmetic is kept for comparison.

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `lane`, second arithmetic | 175.4 MHz | 172.4 MHz | 171.1 MHz |
| `lane`, first arithmetic | 168.6 MHz | 173.2 MHz | 168.7 MHz |
| `acc_tree` | 166.2 MHz | 150.9 MHz | 163.9 MHz |

Every lane run of the second arithmetic is limited by a multiplier with both of its registers in the fabric (`gather_unit` at seed 2, the reciprocal multiplier of `column_math` at seed 3). Seeds 2 and 3 were run before the extra registers of `gather_unit`, and seed 1 after. Before the extra registers of `column_math`, the lane reached 175.0, 158.5 and 174.3 MHz on the same seeds.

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

`column_math`, `window_bound` and the full `engine_core` were run with seed 1 only, the full engine misses 133 MHz (128.0 MHz), and the spread run is the only test of placement across the die. Congestion with the other units around the lanes is not measured. The EBR output register is not used, so the 4.26 ns clock to out of the DP16KD remains the limit of `acc_tree`. Yosys maps these memories with REGMODE NOREG only, so the register would need a DP16KD instantiated by hand, or a fabric register next to each EBR (2,048 flip-flops). Either adds one cycle to the read-modify-write loop and to the read port latency.
