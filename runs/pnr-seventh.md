# Seventh full place and route

The tree at commit 95c5a76 was synthesized and placed and routed on seeds 1 to 4 side by side (`make
pnr`, nextpnr-ecp5 0.11.1, static placer, one thread per seed, no allow-fail or allow-unconstrained
option), then `make crossing-check` and `make placement-png` ran on the committed seed. The
floorplan is the single `sdram` region of a1532ae. Every seed meets every clock with no hold
violation, so the release rule is met with all four seeds.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 117.91 | 113.52 | 123.67 | 123.44 |
| `clk_sdram` | 125 MHz | 149.39 | 140.37 | 140.23 | 151.65 |
| `clk_ctrl` | 50 MHz | 137.38 | 132.64 | 134.90 | 141.50 |
| `bd_clk` | 100 MHz | 117.22 | 118.88 | 111.71 | 120.45 |
| hold violations | | 0 | 0 | 0 | 0 |
| run time | | 16.6 min | 17.5 min | 19.0 min | 14.8 min |
| verdict | | pass | pass | pass | pass |

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  run time: 16.6 min
  region sdram    3126 cells, 1925 of 9600 TRELLIS_COMB, placed in X102-124 Y31-72 of X100-124 Y20-72, 0 outside
  longest net: accumulator 8.33 ns, window broadcast 5.64 ns, coordinate units 8.21 ns
  worst clk_sdram: 6.69 ns (2.36 logic, 13 logic cells) card.memory.ctrl.rd_valid_... -> card.memory.dma_read.dma_rdata_ready_...
seed 2: pass (nextpnr exit 0, 0 hold violations)
  worst clk_core: 8.81 ns (0.86 logic, 1 logic cells) card.crossings.rst_core_n_TRELLIS_FF_Q -> card.engine.u_seq.cnt_steps_TRELLIS_FF_Q_5
seed 3: pass (nextpnr exit 0, 0 hold violations)
  worst bd_clk: 8.95 ns (1.95 logic, 8 logic cells) bd_txe_n$tr_io$IOL [top] -> bd_wr_n_o_LUT4_Z_C_TRELLIS_FF_Q [top]
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
```

Utilisation on every seed: 32,453 TRELLIS_COMB of 83,640, 37,557 TRELLIS_FF, 158 TRELLIS_RAMW, 111
DP16KD of 208, 61 MULT18X18D of 156, 112 TRELLIS_IO, 100 IOLOGIC, 1 EHXPLLL. The whole target took
22.2 min (synthesis 2.8 min, the four seeds at most 19.0 min) on a machine whose load average stayed
at 13 to 15 on its 15 cores. Each seed peaked at 1.6 to 1.8 GB of memory in the comparison runs
below. `ecppack` packed the bitstream of seed 1 (1,169,531 bytes, under `build/`, not committed).

The same floorplan was placed and routed with `make pnr` at a1532ae (RTL of e40b6ac) before the
report scripts of e840135 were committed, and every seed met every clock there too.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk_core` | 115.21 | 118.27 | 114.76 | 117.10 |
| `clk_sdram` | 148.92 | 151.33 | 152.60 | 140.02 |
| `clk_ctrl` | 132.80 | 121.91 | 139.39 | 132.70 |
| `bd_clk` | 116.35 | 120.08 | 122.20 | 108.58 |

Seeds 5 to 8 of the same netlist and floorplan, placed afterwards from a script in the build folder
with the nextpnr command line of `make pnr` (without the text configuration output), also meet every
clock with no hold violation. Over all eight seeds the least slack is 1.19 ns on `clk_core`, 0.87 ns
on `clk_sdram` and 0.77 ns on `bd_clk`.

| clock | seed 5 | seed 6 | seed 7 | seed 8 |
|---|---|---|---|---|
| `clk_core` | 119.65 | 117.48 | 125.11 | 121.05 |
| `clk_sdram` | 146.58 | 142.07 | 142.53 | 141.36 |
| `clk_ctrl` | 136.17 | 139.98 | 137.57 | 137.70 |
| `bd_clk` | 119.53 | 108.28 | 118.89 | 113.79 |
| run time | 19.7 min | 14.9 min | 18.9 min | 16.5 min |

| figure | sixth run (2a8f791) | first pass, two tight regions (5d2b4cd) | seventh run (95c5a76) |
|---|---|---|---|
| worst `clk_core` over the seeds | 117.83 MHz | 87.60 MHz | 113.52 MHz |
| worst `clk_sdram` over the seeds | 107.76 MHz | 115.49 MHz | 140.23 MHz |
| worst `bd_clk` over the seeds | 132.05 MHz | 134.10 MHz | 111.71 MHz |
| seeds meeting every clock | 1, 3 | none (seed 1 did not finish) | 1, 2, 3, 4 |
| TRELLIS_COMB | 32,329 | 32,400 | 32,453 |

## Rerun at 243b195

After 2c19ba9 took the engine busy level from a register and ended DMA writes on SDRAM errors,
`make pnr` and `make crossing-check` ran again on the tree at 243b195 with the same floorplan. Every
seed meets every clock with no hold violation, and the crossing check passes on seed 1 (1,035
crossing paths, 35 of 35 list rows matched, 16 Gray pointers with at most 0.63 ns of bit skew, no
violation). The region holds 3,270 cells there. On seed 2 three of them were placed just outside
the box, which the report counts and, at under 1 %, does not fail. The target took 21.2 min with
synthesis.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk_core` | 121.46 | 119.80 | 116.31 | 118.29 |
| `clk_sdram` | 148.19 | 147.43 | 152.07 | 148.19 |
| `clk_ctrl` | 130.41 | 138.56 | 124.84 | 138.26 |
| `bd_clk` | 117.55 | 116.43 | 109.27 | 116.54 |
| run time | 14.8 min | 14.4 min | 18.1 min | 17.1 min |

```
seed 2: pass (nextpnr exit 0, 0 hold violations)
  region sdram    3270 cells, 2081 of 9600 TRELLIS_COMB, placed in X100-124 Y19-56 of X100-124 Y20-72, 3 outside
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
crossing check: pass, 1035 crossing paths, 35 of 35 list rows matched, 16 gray pointers, 0 violations
```

## Final run at 1a6bfff

`make pnr`, `make crossing-check` and `make placement-png` ran once more in a worktree of 1a6bfff,
the RTL at the end of the open findings (585509b changed the DMA write channel's flush after
243b195). Every seed meets every clock with no hold violation, and the crossing check passes on
seed 1 (1,035 crossing paths, 35 of 35 list rows matched, 16 Gray pointers with at most 0.55 ns of
bit skew, no violation). No region cell was placed outside its box. Seed 1 took 45.5 min, most of
it in routing congestion while the machine also ran CI, the netlist smoke test and the rate run.
The placement picture of this document and of the floorplan is seed 1 of this run.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk_core` | 119.55 | 120.96 | 116.78 | 117.56 |
| `clk_sdram` | 140.75 | 141.22 | 149.37 | 135.48 |
| `clk_ctrl` | 126.14 | 113.05 | 123.49 | 131.72 |
| `bd_clk` | 109.66 | 122.74 | 117.00 | 117.11 |
| run time | 45.5 min | 18.1 min | 13.8 min | 21.2 min |

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  utilisation: TRELLIS_COMB 32574/83640, TRELLIS_FF 37561/83640, TRELLIS_RAMW 158/10455, DP16KD 111/208, MULT18X18D 61/156
  region sdram    3109 cells, 1919 of 9600 TRELLIS_COMB, placed in X100-124 Y28-66 of X100-124 Y20-72, 0 outside
  longest net: accumulator 8.36 ns, window broadcast 5.50 ns, coordinate units 8.11 ns
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
crossing check: pass, 1035 crossing paths, 35 of 35 list rows matched, 16 gray pointers, 0 violations
```

The least slack is 0.62 ns on `clk_sdram` of seed 4 and 0.88 ns on `bd_clk` of seed 1.

## Cause and fix

The first pass ran `make pnr` on 5d2b4cd with the floorplan of b08e22d, which held the SDRAM
subsystem and the sdram side of every crossing in X108-124 Y28-64, and the link and the bridge and
ctrl sides in X2-20 Y28-66. Seeds 2 to 4 missed `clk_core` (87.6 to 91.2 MHz) and `clk_sdram` (115.5
to 118.7 MHz). Seed 1 was still in the static placer's final strict legalisation after 20 min and
was stopped. The legaliser also left the constrained block RAM of the DMA write FIFO, and on seed 2
two more cells, outside the sdram box. The report of that time failed a seed on any cell outside its
region, and the lines below come from it.

```
seed 3: FAIL (nextpnr exit 1, 0 hold violations)
  FAIL region sdram: card.crossings.dma_write_fifo.g_block_ram.store.0.0 at X84/Y46 outside [108, 28, 124, 64]
  worst clk_core: 11.42 ns (0.94 logic, 3 logic cells) card.engine.u_seq.axis_on_detector_... -> card.engine.u_scaler.rd_en_...
  worst clk_sdram: 8.66 ns (0.86 logic, 1 logic cells) card.crossings.dma_command_fifo.rd_rst_n_TRELLIS_FF_Q -> card.crossings.dma_done_fifo.u_reset.u_a_reset.chain_TRELLIS_FF_Q
```

The `clk_sdram` path runs from the sdram reset register at X109 to X18 and back to X111, through the
LUT that ANDs both domains' resets for the two reset synchronizers of a crossing. The script left
that LUT free and the placer put it in the bridge box. The `clk_core` path crosses the die four
times, through the LUT of the engine's busy level, which sat at X19 beside its ctrl-domain
synchronizer in the bridge box.

The same netlist placed with no region met every clock on all four seeds (`clk_sdram` 125.79 to
140.49 MHz), so the regions were the cause. The sixth run's failing paths did not recur there,
although `init_done` into the DMA read channel is still the worst `clk_sdram` path of one seed
without a region at a1532ae (below). The new floorplan (a1532ae) keeps one loose region for the
SDRAM subsystem only and leaves every crossing, the link and every block RAM free. On seed 1 of that
netlist it gave `clk_sdram` 151.65 MHz.

## Comparison runs

These ran from a script in the build folder with the nextpnr command line of `make pnr` (without the
text configuration output) on the netlists that `make synth` wrote for the two commits.

| netlist | placement | seed | `clk_core` | `clk_sdram` | `clk_ctrl` | `bd_clk` |
|---|---|---|---|---|---|---|
| 5d2b4cd | no region | 1 | 125.83 | 129.35 | 134.41 | 123.62 |
| 5d2b4cd | no region | 2 | 119.09 | 125.79 | 133.90 | 141.56 |
| 5d2b4cd | no region | 3 | 120.99 | 140.49 | 135.63 | 125.23 |
| 5d2b4cd | no region | 4 | 117.01 | 130.46 | 132.15 | 139.33 |
| 5d2b4cd | `sdram` region of a1532ae | 1 | 122.17 | 151.65 | 133.58 | 114.56 |
| a1532ae | no region | 1 | 119.59 | 134.88 | 129.40 | 134.90 |
| a1532ae | no region | 2 | 103.33 | 140.11 | 131.23 | 143.02 |
| a1532ae | no region | 3 | 117.44 | **124.78** | 139.20 | 146.89 |
| a1532ae | no region | 4 | 116.51 | 141.20 | 133.80 | 133.10 |
| a1532ae | `sdram` and a bridge region | 4 | 123.78 | **106.91** | 127.23 | 136.61 |

Without the region, the netlist of a1532ae misses `clk_sdram` on seed 3 (`init_done` of the
controller into the DMA read channel, 8.01 ns) and keeps 0.32 ns of `clk_core` slack on seed 2. A
second region for the `bd_clk` cells of the bridge interface and the crossings (X2-30 Y24-72) lifted
`bd_clk` on seed 4 from 108.58 to 136.61 MHz, but the legaliser left 13 of its 1,069 cells and 4
cells of the `sdram` region outside their boxes, and `clk_sdram` fell to 106.91 MHz on a 9.35 ns
path from the DMA read FIFO's write side into the DMA read channel. It was dropped.

## Clock crossings

`make crossing-check` on seed 1 fails on one crossing, as recorded for 4ffa5d6: the engine's busy
level reaches the first register of `card.link.u_engine_busy` through a LUT that decodes three state
registers of the sequencer, so a state change can glitch the level that the ctrl domain samples.
Every other crossing passes, and the 16 Gray pointers have at most 0.47 ns of bit skew. The delay-
bound check of a1532ae passed on seed 1 of that run (1,032 crossing endpoints, at most 0.44 ns of
Gray skew).

```
crossing check: card.link.u_engine_busy.chain[1].DI: first stage of card.link.u_engine_busy is fed through logic from 3 sources (card.engine.u_seq.axis_on_detector_LUT4_C_Z[0], ...)
crossing check: FAIL, 1035 crossing paths, 35 of 35 list rows matched, 16 gray pointers, 1 violations
```

## What is left

The engine busy crossing that failed the check at 95c5a76 passes at 243b195. `bd_clk` now has the
least margin (0.77 ns on seed 6 of 95c5a76, 0.85 ns on seed 3 of 243b195). The link is placed at the
right beside the SDRAM region, so the paths from the bridge input registers in column 0 cross most
of the die, and the path from the DMA read FIFO's block RAM starts with its unregistered output
(4.10 ns clock to output). Hold was checked only by nextpnr's own report, which prints nothing when
there is no violation, and no I/O path is timed by nextpnr. The region check of `make pnr-report`
was seen to fail on the bridge-region trial (13 of 1,069 cells outside) and on a copy of seed 1 with
its box moved, and the time-out of `make pnr` on a seed stopped after 15 s.

![placement of seed 1](pnr-seventh.png)
