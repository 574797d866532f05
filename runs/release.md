# Release 1.0

`make release` ran from a clean clone of commit 1b7fb51 on the 15-core machine. It exports the
commit with `git archive`, builds everything in an empty folder and runs the items side by side
where they are independent. Every item passed.

| item | run | result | figure | minutes |
|---|---|---|---|---|
| synth | `make synth` | pass | LUT4 16,942, PFUMX 1,557, L6MUX21 6, CCU2C 6,185, TRELLIS_FF 37,791, TRELLIS_DPR16X4 158, DP16KD 111, MULT18X18D 61 | 3.6 |
| cases | `make cases` | pass | 10 of 10 cases written | 0.3 |
| accuracy | `make accuracy` | pass | 99.9251 % of voxels within one step against 99.5 %, largest difference 1.958 steps | 1.1 |
| envelope | `make envelope` | pass | 24 checks passed, 0 failed, worst window 56 x 31 at the reference geometry | 2.1 |
| model | `make model` | pass | 24 of 24 model runs pass | 8.8 |
| sim-4state | `make sim-4state` | pass | four-state reset and register read | 0.2 |
| sim-cov | `make sim-cov` | pass | 96.9 % of the lines of `rtl/` against 90 %, CI tests 39 passed, 0 failed | 12.5 |
| pnr | `make pnr` | pass | seeds 1 to 4 meet every clock, no hold violation | 20.3 |
| crossing-check | `make crossing-check` | pass | 1,035 crossing paths, 35 of 35 list rows matched, 16 Gray pointers, 0 violations | 0.2 |
| placement-png | `make placement-png` | pass | runs/release.png | 0.1 |
| bitstream | `ecppack` on seed 1 | pass | 1,171,917 bytes | 0.1 |
| netlist-smoke | `make netlist-smoke` | pass | `smoke_pacing_a` on the synthesized netlist (516 s) | 20.5 |
| rate | `make rate-full` | pass | 38,912 steps in 640,442,613 core cycles (6.4044 s, limit 699,050,667), volume equal, engine bus share 43.44 % mean and 52.79 % in the busiest step, upload 186.8 ms at 210.5 MB/s | 187.4 |

The release took 188 minutes of wall time. The rate run is the longest chain, and every other item
had ended after 24 minutes.

## Place and route

nextpnr-ecp5 0.11.1 with the static placer, one thread per seed, the `sdram` region of the
floorplan and no allow-fail or allow-unconstrained option. Frequencies in MHz.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 | 127.21 | 126.39 | 124.12 | 116.09 |
| `clk_sdram` | 125 | 141.12 | 152.42 | 153.54 | 140.88 |
| `clk_ctrl` | 50 | 130.23 | 126.07 | 123.23 | 125.28 |
| `bd_clk` | 100 | 121.68 | 115.37 | 120.45 | 114.61 |
| hold violations | | 0 | 0 | 0 | 0 |
| run time | | 19.3 min | 20.0 min | 19.9 min | 17.1 min |

Every seed uses 32,500 TRELLIS_COMB, 37,561 TRELLIS_FF, 158 TRELLIS_RAMW, 111 of 208 DP16KD, 61 of
156 MULT18X18D and 112 TRELLIS_IO. The `sdram` region holds 3,083 cells with none outside it. The
least slack is 0.90 ns on `clk_sdram` of seed 4, on a path from the DMA command crossing into the
controller's request mask. The longest `bd_clk` path of every seed runs from the DMA read FIFO's
block RAM into the transmit store of the bridge interface (8.22 to 8.73 ns).

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  region sdram    3083 cells, 1894 of 9600 TRELLIS_COMB, placed in X102-124 Y25-71 of X100-124 Y20-72, 0 outside
  longest net: accumulator 7.53 ns, window broadcast 5.72 ns, coordinate units 7.86 ns
  worst clk_sdram: 7.09 ns (1.84 logic, 8 logic cells) card.crossings.mem_cmd_write_... -> card.memory.ctrl.req_burst_...
  worst bd_clk: 8.22 ns (4.64 logic, 4 logic cells) card.crossings.dma_read_fifo.g_block_ram.store.0.0 -> card.link.u_bridge_if.tx_store.0.1$DPRAM_COMB0
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
```

The crossing check on seed 1 found the largest Gray pointer bit skew on the write pointer of the
DMA read FIFO, 0.70 ns against 8 ns.

## Rate run

`make rate-full` runs the whole reconstruction at the reference geometry in the rate testbench,
with the next scan uploaded through the DMA write channel from step 5,472, the first step of the
busiest 40 tiles by the window estimate. Its figures equal those of the full-length run at
3236da3 to the cycle (runs/rate.md), as expected, because no change since then alters the
engine's schedule or the order of SDRAM commands without an SDRAM error.

```
whole run: 38912 steps, 1024 tiles, core cycles from start to done 640442613, 6.4044 s at 100 MHz, limit 699050667
updates per cycle 7.8589 (98.24 % of the peak of 8), 785.9 M updates per second at 100 MHz
step period: 16458 to 16458 cycles in steps with upload traffic, 16458 to 16458 in the others
engine share (window reads, write-back, refresh) 347749574 cycles, 43.44 %; busiest step 10716 at 52.79 %; 0 intervals above 70.0 %
upload time 186.784 ms (18682154 bridge cycles), 210.5 MB/s against 400 MB/s; 9831664 sdram-side dma words, 1229090 dma bursts
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS rate:  measured 640442613 cycles against 699050667, mean 74.0 cycles per step over the ideal
PASS sdram occupancy: 43.44 % mean, 52.79 % busiest step, limit 70.0 %
PASS rate run
- Verilator: $finish at 6s; walltime 11124.452 s; speed 585.122 us/s
```

The simulation took 3 h 5 min of its 3 h 7 min, against 3 h 31 min at 3236da3 on the same
machine. The upload still reaches only 210.5 MB/s of the 400 MB/s offered, because DMA traffic
ranks below the engine.

## Earlier attempt

A first release run started at commit 1a575be. While it ran, a reading of the interface
description against the RTL found three faults: an engine reset in the middle of a write-back
burst left a partial burst at the SDRAM side, so the next run ended with code 3; START was taken
while the SDRAM was still initializing; and ERROR_CLEAR in the same cycle as a run end hid the
error. They were fixed in 0fe9677 (design review rows F11 to F13), the documents in 1b7fb51, and
the run was stopped after synth, cases, accuracy, envelope, model, the four-state run, line
coverage (96.9 %) and the netlist smoke test had passed and while place and route and the rate
run were still going. The release was then run again from a clean clone of 1b7fb51.

## Not run in the release

The release runs no unit testbench and not the whole CI set. At 1b7fb51 the SDRAM and engine
reset unit testbenches do not yet drive the write-back port's new `wb_open` input, and the tests
of design review rows F11 to F13 are not yet written, so `make ci` was not run on that commit. The
tests and the testbench connections followed in 95294b2, b6d683a and 2b8e24b, and `make ci` passes
on 5894ff9 with 42 of 42 top-level tests. The line coverage figure of the release counts the 39
top-level tests of 1b7fb51.
