# Lane and accumulator out of context

Each unit was synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -abc9`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA381, out of context at 133 MHz with the static placer and seed 1 (`make ooc UNIT=lane FREQ=133`, likewise `acc_tree` and `column_math`). The 133 MHz target leaves about a quarter of the 10 ns core period for the longer routes of the full device.

## Results

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | MULT18X18D | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| `lane` | 1,060 | 521 | 2,288 | 2,449 | 5 | 6 | 168.6 | u interpolation multiplier in `gather_unit`, 3.46 ns logic and 2.47 ns routing |
| `acc_tree` | 1,038 | 115 | 1,306 | 2,359 | 64 | 0 | 166.2 | EBR read port (4.26 ns clock to out) into the group OR register |
| `column_math` | 320 | 188 | 754 | 1,697 | 1 | 12 | 165.0 | `m17` through the z product multiplier |

TRELLIS_COMB is the count that nextpnr reports and holds every LUT4 and each half of a CCU2C. All three runs ended with nextpnr exit status 0 and no hold violation. The lane splits as follows after synthesis alone.

| Unit | LUT4 | CCU2C | FF | EBR | MULT18X18D | Estimate (LUTs, RAMs, multipliers) |
|---|---|---|---|---|---|---|
| `coord_unit` | 801 | 303 | 1,236 | 1 | 2 | 2,400, 1, 7 |
| `gather_unit` | 256 | 221 | 1,175 | 4 | 4 | 1,200, 4, 4 |
| `acc_tree` | 1,038 | 115 | 2,359 | 64 | 0 | 2,600, 64, 0 |

The coordinate unit meets its multiplier estimate with two blocks because its chain is shared by phase over the 16 cycles of a column. The `column_math` instance of the fetch engine accepts a column every cycle and needs 12 blocks, since every product has its own multiplier (four projection products, two Newton products, two halves of `R6*y1`, the square, two halves of `m17*tq` and `m17*Z2`).

Lines from the last lane run:

```
Info: Max frequency for clock 'clk': 168.61 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gather.u_difference_6[0]_TRELLIS_FF_Q_16.Q
Info:    routing  1.28  1.67 Net gather.u_difference_6[0][20] (78,50) -> (79,58)
Info:      logic  3.07  4.74 Source gather.fraction_u[6]_MULT18X18D_B9_1.P21
Info:    routing  1.19  5.93 Net gather.fraction_u[6]_MULT18X18D_B9_1_P9[21] (79,58) -> (79,48)
```

## Runs

| Run | Change | `lane` | `acc_tree` |
|---|---|---|---|
| 1 | first synthesis | 124.4 MHz, fails, window banks in 1,024 TRELLIS_DPR16X4 | 162.5 MHz, 3,975 LUT4, 4,983 FF |
| 2 | read registers declared inside each memory's generate block | 151.1 MHz, 5 EBR | 166.2 MHz, 1,038 LUT4, 2,359 FF |
| 3 | signed prologue term registered in `coord_unit` | 168.6 MHz | unchanged |

In run 1 the read registers of the window banks and of the accumulator blocks were unpacked arrays. Yosys took each array for a memory of its own and mapped it to flip-flops, so the window memories were left with an asynchronous read port and went to distributed RAM, and the accumulator blocks kept their read registers and output clear in the fabric. Each read register is now a plain variable inside the generate block of its memory, and yosys folds it into the DP16KD, output clear included.

After that fix the lane was limited by the prologue of `coord_unit`, where the product was negated and added in one cycle (29 carry levels, 6.62 ns). The signed term now has its own register. The prologue still ends within its 16 cycles, so `LANE_LATENCY` did not change. The lane is now limited by a multiplier with its input and output registers in the fabric, which is the floor for this flow.

## Seeds

The same netlists were placed and routed again with seeds 2 and 3. Every run passed with no hold violation.

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `lane` | 168.6 MHz | 173.2 MHz | 168.7 MHz |
| `acc_tree` | 166.2 MHz | 150.9 MHz | 163.9 MHz |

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

`column_math` was run with seed 1 only, and the spread run is the only test of placement across the die. Congestion with the other units around the lanes is not measured. The EBR output register is not used, so the 4.26 ns clock to out of the DP16KD remains the limit of `acc_tree`. Yosys maps these memories with REGMODE NOREG only, so the register would need a DP16KD instantiated by hand, or a fabric register next to each EBR (2,048 flip-flops). Either adds one cycle to the read-modify-write loop and to the read port latency.
