# Per-view detector shifts out of context

The four units changed for the per-view detector shifts were synthesized and placed alone, as for the lane and the engine core: yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA381, out of context at 133 MHz with the static placer and seed 1 (`make ooc UNIT=column_math FREQ=133`, likewise `lane`, `window_bound` and `fetch_engine`). The sources after the change are those of 0d849e6. The sources before are the `rtl/` of 8a46edb, which no later commit changed until 0d849e6, run the same way from a copy.

## Results

| Unit | Fmax before (MHz) | Fmax after (MHz) | Critical path after |
|---|---|---|---|
| `column_math` | 174.1 | 176.7 | m22 product multiplier, register to register, 5.66 ns with 3.46 ns of logic |
| `lane` | 175.4 | 175.4 | m22 product multiplier in the `column_math` of the coordinate unit |
| `window_bound` | 169.1 | 166.9 | running minimum of v in the hull (`v_low_c` to `v_min`), 34 logic cells |
| `fetch_engine` | 151.1 | 150.6 | term store EBR read port into the origin input register of the bound's `column_math` |

Every run ended with nextpnr exit status 0 and no hold violation. The slowest unit, `fetch_engine`, is 50 % above the 100 MHz core clock and 0.88 ns inside the 133 MHz target.

| Unit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `column_math` before | 928 | 325 | 1,460 | 0 | 1 | 3 |
| `column_math` after | 916 | 318 | 1,566 | 0 | 1 | 3 |
| `lane` before | 1,181 | 559 | 3,182 | 0 | 5 | 7 |
| `lane` after | 1,159 | 547 | 3,321 | 0 | 5 | 7 |
| `window_bound` before | 1,160 | 593 | 2,297 | 12 | 1 | 3 |
| `window_bound` after | 1,193 | 578 | 2,448 | 22 | 1 | 3 |
| `fetch_engine` before | 1,559 | 745 | 4,719 | 28 | 3 | 3 |
| `fetch_engine` after | 1,644 | 775 | 5,010 | 38 | 4 | 3 |

The column pipeline carries two 20-bit origins in its input, middle and late registers, and the coordinate unit holds them in its step registers, so the lane gained about 140 flip-flops. The multiplier paths did not change, and the column arithmetic and the lane keep their clock. The per-lane origins of `window_bound` went to distributed RAM beside its per-lane terms.

In the fetch engine the 33-bit sum of each du or dv word and the axis has its own register stage, and the compare against nu and nv the next one, so neither is among the worst paths. The term store grew from two DP16KD to three. The worst path now starts at the store's read port (4.26 ns clock to out, no output register) and passes one LUT at the store's output and the corner column's origin select before the origin register of `column_math`. Before the change the fetch engine was limited by the hull compare of `window_bound` (6.62 ns), and the term store read port was the limit of the engine core shell run at 149.2 MHz.

```
Info: Max frequency for clock 'clk': 150.63 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  4.26  4.26 Source u_terms.terms.0.0.DOB7
Info:    routing  0.90  5.17 Net u_terms.terms.0.0_DOB7[0] (64,46) -> (63,44)
Info:      logic  0.18  5.35 Source u_terms.read_u_origin_LUT4_Z_7.F
Info:    routing  1.00  6.34 Net term_read_u_origin[5] (63,44) -> (63,38)
Info:      logic  0.18  6.52 Source u_bound.u_column.u_origin_LUT4_Z_5.F
```

## Engine core with shells

`make engine-core-ooc-shell` places the engine core with register shells in place of the lanes and the accumulator tree, so its figure is that of the engine's own logic. Before the change it reached 151.6 MHz and after it 144.9 MHz, both limited by the same path from the term store read port through the store's output LUT and the corner column's term select into the input registers of the bound's `column_math` (`cos_in` before, `sin_in` after). The logic delay is about the same (4.62 and 4.46 ns), and the routing grew from 1.98 to 2.44 ns. The run before the change took the shells of 8a46edb through the same yosys and nextpnr commands as the make rule.

| Run | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| shells, 8a46edb | 151.6 | 6,876 | 8,796 | 3 |
| shells, 0d849e6 | 144.9 | 7,060 | 8,895 | 4 |

```
Info:   clk-to-q  4.10  4.10 Source u_fetch.u_terms.terms.0.1.DOA13
Info:      logic  0.18  5.63 Source u_fetch.u_terms.read_sin_LUT4_Z_3.F
Info:      logic  0.18  6.78 Source u_fetch.u_bound.u_column.sin_term_LUT4_Z_2.F
Info: 4.46 ns logic, 2.44 ns routing
```

If the margin is needed, the bound can feed its first corner column from the feed registers a cycle later, which takes the term select out of the path from the read port. It has not been tried.

## Not checked

Every unit was run with seed 1 only. `coord_unit` was not run alone, since the lane contains it. The full `engine_core` with its lanes was not placed and routed again, so the three term store blocks and the per-lane origin copies have not been timed against the distances of the whole die, and the image has not been closed again at its four clocks.
