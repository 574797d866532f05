# Release 1.1

`make release` ran from a clean clone of commit 92c068f on the 15-core machine, as for release 1.0.
Release 1.1 adds the per-view detector shifts, the 70 % bus bound at every view count, DMA reads
ended by any SDRAM error and the registered output of the DMA read crossing. The rate item is now
the whole reconstruction of a scan with calibration-like shifts, and the model runs with shifts
and the whole-volume runs at 8, 57 and 64 views are items of their own.

| item | run | result | figure | minutes |
|---|---|---|---|---|
| synth | `make synth` | pass | LUT4 17,154, PFUMX 1,587, L6MUX21 8, CCU2C 6,150, TRELLIS_FF 39,311, TRELLIS_DPR16X4 168, DP16KD 112, MULT18X18D 61 | 4.9 |
| cases | `make cases` | pass | 20 of 20 cases written | 0.3 |
| accuracy | `make accuracy` | pass | 99.9251 % of voxels within one step against 99.5 %, largest difference 1.958 steps | 1.6 |
| envelope | `make envelope` | pass | 25 checks passed, 0 failed, worst window 56 x 31 at the reference geometry | 2.4 |
| accuracy-shift | `make accuracy-shift` | pass | calibration-like 99.9288 %, largest 1.994 steps; extreme 99.8439 %, largest 1.939 steps | 2.8 |
| envelope-shift | `make envelope-shift` | pass | 6 checks passed, worst window 58 x 31 with shifts of up to 16 samples, full run without error or window miss | 1.0 |
| model | `make model` | pass | 24 of 24 model runs pass | 35.3 |
| sim-4state | `make sim-4state` | pass | four-state reset and register read | 0.1 |
| sim-cov | `make sim-cov` | pass | 96.9 % of the lines of `rtl/` against 90 %, CI tests 48 passed, 0 failed | 41.8 |
| pnr | `make pnr` | pass | seeds 1 to 4 meet every clock, no hold violation | 45.6 |
| crossing-check | `make crossing-check` | pass | 1,035 crossing paths, 35 of 35 list rows matched, 16 Gray pointers, 0 violations | 0.1 |
| placement-png | `make placement-png` | pass | runs/release-1-1.png | 0.1 |
| bitstream | `ecppack` on seed 1 | pass | 1,186,894 bytes | 0.0 |
| netlist-smoke | `make netlist-smoke` | pass | `smoke_pacing_a` (606 s) and `shift_calibration_pacing_a` (602 s) on the synthesized netlist | 49.0 |
| rate | `make rate-full-shift` | pass | 38,912 steps in 640,442,713 core cycles (6.4044 s, limit 699,050,667), volume equal, engine bus share 43.50 % mean, 52.76 % in the busiest step and 56.40 % in the busiest one-step window, upload 187.6 ms at 209.7 MB/s | 194.3 |
| rate-views | `make rate-views-release` | pass | 8, 57 and 64 views, busiest one-step window 56.37 %, 57.96 % and 57.91 %, volume equal in all three | 36.8 |

The release took 195 minutes of wall time. The rate run is the longest chain, and every other item
had ended after 87 minutes.

## Place and route

nextpnr-ecp5 0.11.1 with the static placer, one thread per seed, the `sdram` region of the
floorplan and no allow-fail or allow-unconstrained option. Frequencies in MHz, with release 1.0
(1b7fb51) for comparison.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 | release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| `clk_core` | 100 | 115.29 | 119.22 | 111.25 | 121.36 | 127.21, 126.39, 124.12, 116.09 |
| `clk_sdram` | 125 | 154.73 | 146.50 | 143.80 | 147.56 | 141.12, 152.42, 153.54, 140.88 |
| `clk_ctrl` | 50 | 139.82 | 129.77 | 137.44 | 130.26 | 130.23, 126.07, 123.23, 125.28 |
| `bd_clk` | 100 | 119.25 | 121.62 | 121.65 | 123.92 | 121.68, 115.37, 120.45, 114.61 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| run time | | 45.4 min | 44.2 min | 44.8 min | 45.3 min | 17 to 20 min |

Every seed uses 32,734 TRELLIS_COMB, 39,081 TRELLIS_FF, 168 TRELLIS_RAMW, 112 of 208 DP16KD, 61 of
156 MULT18X18D and 112 TRELLIS_IO. The `sdram` region holds 3,202 cells with none outside it. The
least slack is 1.01 ns, on `clk_core` of seed 3, from the fetch engine's plan registers into its
per-lane copies. The worst `clk_core` path on seeds 1 and 4 runs from the sequencer's `nu` into the
fetch engine's window write enables (8.67 and 8.24 ns). The coordinate units and the fetch engine
grew with the shifts (term store of three block RAMs, two 20-bit origins in every column pipeline),
and `clk_core` lost 3 to 12 MHz against release 1.0 on the same seeds. The worst `bd_clk` paths run
from the parser's request logic, the bridge's output enable or TXE_N into the bridge interface
(8.07 to 8.39 ns), no longer from the DMA read crossing's block RAM.

The seeds took about 45 minutes each, against 20 at release 1.0, because a CI run of the same
commit and a build of the engine testbench on older RTL were compiling beside them until the
machine's 48 GiB were used up. Both were stopped after 33 to 41 minutes, and the release went on.

```
seed 3: pass (nextpnr exit 0, 0 hold violations)
  clk_core             111.25 MHz against 100.00 MHz, slack   1.01 ns  pass
  region sdram    3202 cells, 2004 of 9600 TRELLIS_COMB, placed in X102-124 Y23-65 of X100-124 Y20-72, 0 outside
  longest net: accumulator 7.79 ns, window broadcast 5.56 ns, coordinate units 8.18 ns
  worst clk_core: 8.99 ns (0.76 logic, 2 logic cells) card.engine.u_fetch.late_lane_... -> card.engine.u_fetch.gen_lane_...
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
```

The crossing check on seed 1 matched 1,035 paths to the 35 rows of the crossing list. The largest
Gray pointer bit skew is 0.62 ns against 8 ns, on the write pointer of the window response FIFO.

## Model runs

| run | figure |
|---|---|
| `make accuracy` | 99.9251 % within one step, largest difference 1.958 steps, as at release 1.0 |
| `make accuracy-shift`, calibration-like | 99.9288 %, largest difference 1.994 steps |
| `make accuracy-shift`, extreme | 99.8439 %, largest difference 1.939 steps |
| `make envelope` | worst window 56 x 31 at R = 832, 62 x 37 and the window error at R = 640, 24 checks |
| `make envelope-shift` | every one of 307,200 windows fits 64 x 32, worst 58 x 31, origins u -72 to 280 and v -52 to 277, full run without a window miss |
| `make model` | 24 of 24 protocol model runs as expected |

## Rate runs

`make rate-full-shift` runs the whole reconstruction of `model/full_size_calibration.cfg`, the
reference geometry with the calibration-like shift profile, with the next scan uploaded from step
5,472 as in `make rate-full`.

```
whole run: 38912 steps, 1024 tiles, core cycles from start to done 640442713, 6.4044 s at 100 MHz, limit 699050667
updates per cycle 7.8589 (98.24 % of the peak of 8), 785.9 M updates per second at 100 MHz
step period: 16458 to 16458 cycles in steps with upload traffic, 16458 to 16557 in the others
stall counted by cnt_stall_cycles: mean 0.0, largest 99 per step, 99 in all
engine share (window reads, write-back, refresh) 348204139 cycles, 43.50 %; busiest step 8018 at 52.76 %; 0 intervals above 70.0 %
upload time 187.550 ms (18758748 bridge cycles), 209.7 MB/s against 400 MB/s; 9831664 sdram-side dma words, 1229090 dma bursts
windows of 20480 sdram cycles that begin before the first step (14318 cycles after the start): busiest 56.40 %, 0 above 70.0 %
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS sdram occupancy: 43.50 % mean, 52.76 % busiest step, 56.40 % busiest window, limit 70.0 %
PASS rate run
- Verilator: $finish at 6s; walltime 11502.469 s; speed 627.284 us/s
```

The run takes 100 core cycles more than that of release 1.0 (640,442,613). The second step of the
run takes 16,557 cycles and counts 99 stall cycles, because the sequencer now starts the second
fetch a step after the first instead of with the first step, and that fetch ends 99 cycles after
the first step. Every other step takes 16,458 cycles, with and without upload traffic. The shifts
add no cycle to a step. The simulation took 3 h 12 min.

The item `rate-views` ran `make rate-views` at 8, 57 and 64 views side by side after place and
route, each the whole 256^3 volume without an upload (33 to 37 minutes). These are the first
whole-volume runs at 57 and 64 views on the sequencer that starts its fetches a step apart.

| Figure | 8 views | 57 views | 64 views |
|---|---|---|---|
| steps | 1,024 | 8,192 | 8,192 |
| core cycles, start to done | 104,877,457 | 134,851,877 | 134,851,901 |
| step period, shortest to longest | 17,872 to 102,400 | 16,458 | 16,458 |
| `cnt_stall_cycles` | 87,831,924 | 0 | 0 |
| engine share of the bus, whole run | 13.44 % | 42.97 % | 47.51 % |
| busiest step interval | 25.45 % | 57.71 % | 57.65 % |
| busiest one-step window before the first step | 20.62 % | 51.71 % | 51.81 % |
| busiest one-step window from the first step on | 56.37 % | 57.96 % | 57.91 % |
| volume words differing from the model, of 8,388,608 | 0 | 0 | 0 |

```
windows of 20480 sdram cycles that begin before the first step (13097 cycles after the start): busiest 51.71 %, 0 above 70.0 %
busiest window of 20480 sdram cycles from the first step on: 11871 engine cycles, 57.96 %, ending 362815 cycles after the start; 0 windows above 70.0 %
PASS sdram occupancy: 42.97 % mean, 57.71 % busiest step, 57.96 % busiest window, limit 70.0 %
PASS rate run
```

## Not run

`make rate-check` ran beside the release on an export of 92c068f and caught every planted fault of
the rate testbench (volume, rate, SDRAM occupancy, upload, upload period and bus attribution
checks). The release runs no unit testbench and not the CI set. `make ci` ran from fresh clones with an
empty HOME on 01f1e76, whose RTL, constraints and flow are those of 92c068f (the commits between
change documents only), and on 9ffd9e4, which also folds a repeated task of the SDRAM unit
testbench into one: 22 of 22 checks and 48 of 48 top-level tests each time, 17 minutes beside the
release's rate runs. The whole-volume runs with upload traffic use the calibration-like shift
profile only, and no whole-volume run was made with the extreme profile in the RTL.
