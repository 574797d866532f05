# Fourth full place and route

The tree at commit 21d6c3f was placed and routed on seeds 1 to 4 as before. The card core now
registers the window response after the FIFO's block RAM and the link-lost level after its
synchronizer, which were the limiting paths of the third run. Seeds 2 and 3 meet every clock.
The committed seed 1 misses `clk_sdram` by 1.9 % and seed 4 by 0.2 %, so the release rule is
still not met: it needs seed 1 to pass.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 107.82 | 119.95 | 118.48 | 112.93 |
| `clk_sdram` | 125 MHz | **122.61** | 128.83 | 126.76 | **124.72** |
| `clk_ctrl` | 50 MHz | 134.64 | 129.60 | 134.79 | 138.83 |
| `bd_clk` | 100 MHz | 123.98 | 132.56 | 137.70 | 127.03 |
| hold violations | | 0 | 0 | 0 | 0 |
| verdict | | fail | pass | pass | fail |

```
seed 1  ERROR: Max frequency for clock            '$glbnet$clk_sdram': 122.61 MHz (FAIL at 125.00 MHz)
pnr: committed seed 1 misses timing, 2 of 3 other seeds meet it
```

| figure | third run | fourth run |
|---|---|---|
| worst `clk_core` over the seeds | 97.21 MHz | 107.82 MHz |
| worst `clk_sdram` over the seeds | 112.13 MHz | 122.61 MHz |
| seeds meeting every clock | 3 | 2, 3 |
| TRELLIS_COMB | 32,429 (39 %) | 32,363 (39 %) |
| TRELLIS_FF | 31,837 (38 %) | 34,061 (41 %) |

Every seed now has the same worst `clk_sdram` path, inside the DMA read channel: from a register
of the `dma_rdata_ready` logic through 14 to 16 logic cells, most of them one carry chain, to
another register of the same logic (7.76 ns to 8.16 ns). On seed 1 its first route runs from
column 82 to column 59. Cutting the carry chain's compare with a register, or computing the ready
flag from values registered a cycle earlier, is a change inside `sdram_dma_read`. The worst
`clk_core` paths are single multipliers of the lanes (8.3 ns to 9.3 ns) and have a margin of
0.7 ns or more.

`make crossing-check` on seed 1 passes with 1,027 crossing endpoints in 10 clock pairs and 16
gray pointers. The placement of seed 1 is below. The fetch engine sits in the upper right, the
accumulators along the bottom right and the lanes across the left and middle.

![placement of seed 1](pnr-fourth.png)
