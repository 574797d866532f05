# Sixth full place and route

The tree at commit 2a8f791 was synthesized and placed and routed on seeds 1 to 4 side by side
(`make pnr`, nextpnr-ecp5 0.11.1, static placer, one thread per seed, no allow-fail or
allow-unconstrained option), then `make crossing-check` and `make placement-png` ran on the
committed seed. It has the write-side fill bound of the async FIFOs that counts a push in every
cycle, and the paced write-back. The committed seed 1 and seed 3 meet every clock with no hold
violation, so the release rule (committed seed and one of three others) is met at this commit.
Seeds 2 and 4 miss `clk_sdram`.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 117.83 | 119.90 | 119.53 | 118.06 |
| `clk_sdram` | 125 MHz | 136.41 | **107.76** | 133.05 | **116.50** |
| `clk_ctrl` | 50 MHz | 118.11 | 128.47 | 124.18 | 130.14 |
| `bd_clk` | 100 MHz | 136.57 | 136.04 | 138.75 | 132.05 |
| hold violations | | 0 | 0 | 0 | 0 |
| verdict | | pass | fail | pass | fail |

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  worst clk_core: 8.49 ns (3.46 logic, 1 logic cells) card.engine.g_lane[0].u_lane.gather.fraction_u_7 -> card.engine.g_lane[0].u_lane.gather.u_product_8[0]
  worst clk_sdram: 7.33 ns (1.97 logic, 9 logic cells) card.dma_write_fifo.u_reset.b_alive ... -> card.link_lost_sdram ...
seed 2: FAIL
  worst clk_sdram: 9.28 ns (2.13 logic, 10 logic cells) card.memory.ctrl.init_done -> card.memory.dma_read.dma_rdata_ready ...
pnr: committed seed 1 meets timing, 1 of 3 other seeds meet it
```

| figure | fifth run (dbc1738) | sixth run (2a8f791) |
|---|---|---|
| worst `clk_core` over the seeds | 104.36 MHz | 117.83 MHz |
| worst `clk_sdram` over the seeds | 118.30 MHz | 107.76 MHz |
| seeds meeting every clock | 1 | 1, 3 |
| TRELLIS_COMB | 32,352 (39 %) | 32,329 (39 %) |
| TRELLIS_FF | 37,504 | 37,510 |

Utilisation on every seed: 32,329 TRELLIS_COMB of 83,640, 37,510 TRELLIS_FF, 158 TRELLIS_RAMW,
111 DP16KD of 208, 61 MULT18X18D of 156, 112 TRELLIS_IO, 100 IOLOGIC, 1 EHXPLLL. `ecppack` packed
the bitstream of seed 1 (1.17 MB, under `build/`, not committed).

## Clock crossings

`make crossing-check` on seed 1 passes: 1,027 crossing endpoints in 10 clock pairs, none with a
routed arrival above its destination period, and 16 Gray pointers whose bit skew is at most
0.60 ns against one source period.

```
bd_clk       clk_ctrl           460      9.39     20.00
bd_clk       clk_sdram           71      4.06      8.00
card.dma_read_fifo.wr_gray                              9     0.60      8.00
crossing check: pass, 1027 crossing endpoints in 10 clock pairs, 16 gray pointers, 0 violations
```

## What is left

The `clk_sdram` margin still depends on the seed. On seeds 2 and 4 the worst path runs from the
controller's `init_done` flop through the DMA read channel's room logic (9.28 ns and 8.58 ns,
about 7 ns of it routing), and on seed 1 from the reset bookkeeping of the DMA write FIFO into the
abort logic of the DMA write channel. Both are long routes between the right-side SDRAM logic and
FIFOs placed toward the middle. A register on `init_done` where the DMA read channel uses it, and a
placement region for the SDRAM subsystem and its FIFOs near the right edge, are the next changes.
Hold was not checked beyond nextpnr's own report, and no I/O path is timed by nextpnr.

![placement of seed 1](pnr-sixth.png)
