# Release 1.2

`make release` ran from a clean clone of commit 3980c80 on the 15-core machine, as for releases 1.0
and 1.1. Release 1.2 adds the integrity and recovery work: the CRC-32 frame check on every request,
response and loss event, the volume checksum registers, the streaming read-back mode, the link
and engine bounds, the run-start wait, the write-back drain, the Gray check on every asynchronous
FIFO, the unused-pin check and the host recovery procedure. The streamed read-back of a whole
volume is an item of its own, and the rate item also gives the volume checksum, the longest link
wait and the engine bound.

| item | run | result | figure | minutes |
|---|---|---|---|---|
| synth | `make synth` | pass | LUT4 18,228, PFUMX 1,594, L6MUX21 10, CCU2C 6,243, TRELLIS_FF 39,962, TRELLIS_DPR16X4 170, DP16KD 112, MULT18X18D 61 | 2.6 |
| cases | `make cases` | pass | 20 of 20 cases written | 0.2 |
| accuracy | `make accuracy` | pass | 99.9251 % of voxels within one step against 99.5 %, largest difference 1.958 steps | 0.8 |
| envelope | `make envelope` | pass | 25 checks passed, 0 failed, worst window 56 x 31 at the reference geometry | 1.4 |
| accuracy-shift | `make accuracy-shift` | pass | calibration-like 99.9288 %, largest 1.994 steps; extreme 99.8439 %, largest 1.939 steps | 1.4 |
| envelope-shift | `make envelope-shift` | pass | 6 checks passed, worst window 58 x 31 with shifts of up to 16 samples, full run without error or window miss | 0.5 |
| model | `make model` | pass | 28 of 28 model runs pass | 9.7 |
| sim-4state | `make sim-4state` | pass | four-state reset and register read | 0.1 |
| sim-cov | `make sim-cov` | pass | 96.9 % of the lines of `rtl/` against 90 %, CI tests 71 passed, 0 failed | 27.8 |
| pnr | `make pnr` | pass | seeds 1 to 4 meet every clock, no hold violation | 13.6 |
| crossing-check | `make crossing-check` | pass | 1,191 crossing paths, 40 of 40 list rows matched, 16 Gray pointers, 0 violations | 0.1 |
| placement-png | `make placement-png` | pass | runs/release-1-2.png | 0.1 |
| bitstream | `ecppack` on seed 1 | pass | 1,201,031 bytes | 0.0 |
| netlist-smoke | `make netlist-smoke` | pass | `smoke_pacing_a` (633 s), `shift_calibration_pacing_a` (638 s) and `frame_error_register_data` (623 s) on the synthesized netlist | 29.2 |
| rate | `make rate-full-shift` | pass | 38,912 steps in 640,442,713 core cycles (6.4044 s, limit 699,050,667), volume and volume checksum 0xd15207e9 equal to the model, engine bus share 43.50 % mean, 52.78 % in the busiest step and 56.41 % in the busiest one-step window, upload 187.5 ms at 209.7 MB/s, longest link wait 4,712 of 131,072 bridge cycles, engine bound never fired | 204.5 |
| rate-views | `make rate-views-release` | pass | 8, 57 and 64 views, busiest one-step window 56.35 %, 58.00 % and 57.93 %, volume equal in all three | 40.3 |
| readback | `make readback-full` | pass | 8,388,608 words in 106.05 ms, 0.791 words per bridge clock, VOLUME_CRC 0xd21b7964 equal to the model and the host's walk, counters 0 | 84.1 |

The release took 205 minutes of wall time and ended with `17 passed, 0 failed`. The rate run is
the longest chain, and every other item had ended after 116 minutes. `.ci/run` ran three times beside it
(see Not run).

## Place and route

nextpnr-ecp5 0.11.1 with the static placer, one thread per seed, the `sdram` region of the
floorplan and no allow-fail or allow-unconstrained option. Frequencies in MHz, with release 1.1
(92c068f) for comparison.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 | release 1.1, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| `clk_core` | 100 | 114.05 | 116.44 | 112.91 | 117.95 | 115.29, 119.22, 111.25, 121.36 |
| `clk_sdram` | 125 | 134.79 | 136.24 | 134.07 | 140.92 | 154.73, 146.50, 143.80, 147.56 |
| `clk_ctrl` | 50 | 141.90 | 129.03 | 126.34 | 134.64 | 139.82, 129.77, 137.44, 130.26 |
| `bd_clk` | 100 | 103.77 | 120.24 | 121.24 | 123.37 | 119.25, 121.62, 121.65, 123.92 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| run time | | 12.7 min | 13.1 min | 13.4 min | 13.3 min | 44 to 45 min |

Every seed uses 34,038 TRELLIS_COMB, 39,732 TRELLIS_FF, 170 TRELLIS_RAMW, 112 of 208 DP16KD, 61 of
156 MULT18X18D and 112 TRELLIS_IO, against 32,734 TRELLIS_COMB and 39,081 TRELLIS_FF at release
1.1. The `sdram` region holds 3,214 cells with none outside it on any seed. The least slack is
0.36 ns, on `bd_clk` of the committed seed 1, from the parser's request data into the bridge
interface's transmit drop flag (9.64 ns, 1.78 ns of logic in 7 cells). No worst `bd_clk` path
passes through a CRC update. On seeds 2 to 4 the worst `bd_clk` paths run from the receive FIFO's
output into the request data, from TXE_N into the transmit data and from the request data into
the transmit drop flag (8.11 to 8.32 ns). The worst `clk_sdram` paths run from the DMA crossings'
abort and push logic and the write channel's fill slot into the DMA channels (7.10 to 7.46 ns),
and `clk_sdram` kept 0.54 to 0.90 ns where 9cf2315 had left seed 1 with 0.01 ns
(runs/pnr-integrity.md). The RTL of the two builds differs only in the parser's loss choice, which
yosys proves equal (runs/recovery-procedure.md), but synthesis maps it to 34,038 logic cells
instead of 34,054, and the margins of every seed move by several percent with that.

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  bd_clk               103.77 MHz against 100.00 MHz, slack   0.36 ns  pass
  clk_core             114.05 MHz against 100.00 MHz, slack   1.23 ns  pass
  clk_ctrl             141.90 MHz against  50.00 MHz, slack  12.95 ns  pass
  clk_sdram            134.79 MHz against 125.00 MHz, slack   0.58 ns  pass
  region sdram    3214 cells, 1986 of 9600 TRELLIS_COMB, placed in X100-124 Y20-72 of X100-124 Y20-72, 0 outside
  worst bd_clk: 9.64 ns (1.78 logic, 7 logic cells) card.link.req_data_b_LUT4_Z_21_C_LUT4_A_C_TRELLIS_FF_Q_1 [card.link] -> card.link.u_bridge_if.tx_dropped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI [card.link.u_bridge_if]
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
crossing check: pass, 1191 crossing paths, 40 of 40 list rows matched, 16 gray pointers, 0 violations
```

The crossing check on seed 1 matched 1,191 paths to the 40 rows of the crossing list, as at
9cf2315. The largest Gray pointer bit skew is 0.52 ns, on the read pointer of the DMA done FIFO,
against its 10 ns limit. The bitstream of seed 1 packs to 1,201,031 bytes. The placement of seed 1
is in runs/release-1-2.png.

## Model runs

| run | figure |
|---|---|
| `make accuracy` | 99.9251 % within one step, largest difference 1.958 steps, as at release 1.1 |
| `make accuracy-shift` | calibration-like 99.9288 %, largest 1.994 steps; extreme 99.8439 %, largest 1.939 steps |
| `make envelope` | worst window 56 x 31 at the reference geometry, every window fits 64 x 32 |
| `make envelope-shift` | worst window 58 x 31 with shifts of up to 16 samples, full run of 38,912 steps without a window miss |
| `make model` | 28 of 28: 8 scenarios with no error, liveness proved and every cover reached, 20 planted bugs caught |

## Simulation items

`make sim-cov` ran the 71 top-level tests of CI at 3980c80, three at a time, and all passed. They
cover 3,030 of the 3,128 lines of `rtl/`, 96.9 % against the 90 % target. `make netlist-smoke`
passed `smoke_pacing_a` (633 s), `shift_calibration_pacing_a` (638 s) and
`frame_error_register_data` (623 s) on the synthesized netlist. `make sim-4state` passed.

## Whole-volume runs

`make rate-full-shift` runs the whole reconstruction of `model/full_size_calibration.cfg`, the
reference geometry with the calibration-like shift profile, with the next scan uploaded from step
5,472. Its cycle count and step periods equal those of release 1.1 to the cycle, so the frame
check, the bounds and the checksum cost the engine nothing. The simulation took 3 h 23 min.

```
whole run: 38912 steps, 1024 tiles, core cycles from start to done 640442713, 6.4044 s at 100 MHz, limit 699050667
updates per cycle 7.8589 (98.24 % of the peak of 8), 785.9 M updates per second at 100 MHz
step period: 16458 to 16458 cycles in steps with upload traffic, 16458 to 16557 in the others
upload time 187.546 ms (18758310 bridge cycles), 209.7 MB/s against 400 MB/s; 9831664 sdram-side dma words, 1229090 dma bursts
PASS link wait: longest 4712 bridge cycles, completion owed of write 90, limit 131072
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS volume checksum: 0xd15207e9 over 8388608 words at run end, model 0xd15207e9 over 8388608, read back 0xd15207e9 over 8388608
PASS sdram occupancy: 43.50 % mean, 52.78 % busiest step, 56.41 % busiest window, limit 70.0 %
PASS engine bound: engine free to start 18 ctrl cycles after the run end, bound count at most 0 of 2048, 0 engine time-outs
PASS rate run
- Verilator: $finish at 6s; walltime 12174.522 s; speed 531.391 us/s
```

| figure | release 1.1 (92c068f) | release 1.2 (3980c80) |
| --- | --- | --- |
| core cycles for 38,912 steps | 640,442,713 | 640,442,713 |
| step period | 16,458, the second step 16,557 | 16,458, the second step 16,557 |
| engine share of the bus, mean, busiest step, busiest window | 43.50 %, 52.76 %, 56.40 % | 43.50 %, 52.78 %, 56.41 % |
| upload | 187.6 ms at 209.7 MB/s | 187.5 ms at 209.7 MB/s |
| volume checksum | not built | 0xd15207e9, equal to the model and the read-back |
| longest link wait of the upload | not built | 4,712 of 131,072 bridge cycles |

The item `rate-views` ran the whole 256^3 volume at 8, 57 and 64 views side by side after place
and route (40 minutes), each with the volume checksum now compared.

| Figure | 8 views | 57 views | 64 views |
|---|---|---|---|
| core cycles, start to done | 104,877,457 | 134,851,876 | 134,851,900 |
| step period, shortest to longest | 17,872 to 102,400 | 16,458 | 16,458 |
| engine share of the bus, whole run | 13.44 % | 42.97 % | 47.52 % |
| busiest step interval | 25.47 % | 57.74 % | 57.67 % |
| busiest one-step window before the first step | 20.62 % | 51.70 % | 51.80 % |
| busiest one-step window from the first step on | 56.35 % | 58.00 % | 57.93 % |
| volume words differing from the model, of 8,388,608 | 0 | 0 | 0 |
| volume checksum at run end, equal to model and read-back | 0xd21b7964 | 0x2d03861e | 0xb7770666 |

The runs at 57 and 64 views take one core cycle less than at release 1.1 (134,851,877 and
134,851,901).

The item `readback` ran `make readback-full` after the netlist smoke test. Its figures equal those
of the run at 9cf2315 (runs/readback-full.md) to the last digit: 8,388,608 words in 256 reads of
32,768 in 106.05 ms from the first request to the last response (0.7910 words per bridge clock,
79.10 M words/s) against a chip model that refuses for at least five edges and starts a refusal of
5 to 40 edges on 1 % of edges (86,344 refusals). All 256 reads have header and trailer status 0 and
a good count of 32,768, and their 256 response CRC words differ. The volume equals the model, and
VOLUME_CRC 0xd21b7964 over 8,388,608 words equals the model's and the host's walk. It took 5,004 s
of wall time.

```
readback: 8388608 words in 256 reads of up to 32768, 106049.357 us from the first request to the last response, 10604936 bridge clocks
readback: 0.7910 words per bridge clock, 79.10 M words/s, 86344 refusals, 846453 words refused, the shortest 5 edges
readback: VOLUME_CRC 0xd21b7964 VOLUME_WORDS 8388608 VOLUME_RUN 1, model 0xd21b7964 over 8388608, host walk 0xd21b7964 over 8388608
readback: FRAME_ERROR_COUNT 0 LINK_TIMEOUT_COUNT 0 ENGINE_TIMEOUT_COUNT 0
PASS readback_full
```

## Not run

The release runs no unit testbench, and the top-level tests of CI only in `sim-cov`. `.ci/run` ran
from a fresh clone of 507cfbc, whose RTL, constraints, flow and tests are those of 3980c80, with an
empty HOME, beside the rate and read-back items: 25 of 25 checks, 71 of 71 top-level tests, in 19
min 20 s. It passed again on 0164345, which adds two top-level tests, with 73 of 73 tests in 23 min
6 s, and on 8777ab0, which starts the four longest checks first, in 18 min 12 s, both beside the
rate item. The link subsystem was placed out of context on the RTL of 3980c80 outside the release
(runs/ooc-link.md), and seed 2 misses the 133 MHz unit target. `make rate-check`, `make
readback-check` and the planted top-level faults were not run on 3980c80; their last runs are at
9cf2315 (runs/integrity-tests.md). The two tests added after the release commit
(runs/recovery-procedure.md) are not part of this run.
