# Second full place and route

The tree at commit 7850f96 was synthesized and placed and routed on seeds 1 to 4 as in the first
run, with no slang workaround. The fetch engine now plans its lanes in two registered stages, and
`clk_core` meets 100 MHz on every seed. The committed seed 1 meets every clock, but seeds 2, 3 and
4 miss `clk_sdram`, so the release rule (committed seed and one other) is still not met.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 112.01 | 120.71 | 106.91 | 105.25 |
| `clk_sdram` | 125 MHz | 126.89 | **108.74** | **120.99** | **115.67** |
| `clk_ctrl` | 50 MHz | 136.11 | 130.96 | 130.94 | 141.14 |
| `bd_clk` | 100 MHz | 132.03 | 114.42 | 126.26 | 123.92 |
| hold violations | | 0 | 0 | 0 | 0 |
| verdict | | pass | fail | fail | fail |

```
seed 2  ERROR: Max frequency for clock            '$glbnet$clk_sdram': 108.74 MHz (FAIL at 125.00 MHz)
pnr: committed seed 1 meets timing, 0 of 3 other seeds meet it
```

| figure | first run | second run |
|---|---|---|
| worst `clk_core` over the seeds | 98.10 MHz | 105.25 MHz |
| worst `clk_sdram` over the seeds | 124.19 MHz | 108.74 MHz |
| seeds meeting every clock | 2, 3 | 1 |
| TRELLIS_COMB | 30,103 | 29,446 |
| TRELLIS_FF | 29,913 | 30,393 |

On every seed the worst `clk_sdram` path runs inside the write side of `dma_read_fifo`: the
difference of the write pointer and the synchronized read pointer (`wr_used`, then `wr_free` and
`wr_ready`) feeds the DMA read channel's decision to push, which feeds the write address of the
FIFO's block RAM, 13 to 20 logic cells in one 8 ns cycle (9.20 ns on seed 2). The first run saw
the same path at 7.9 to 8.1 ns, so it varies with placement by more than a nanosecond. The fix
belongs to the crossing library: register `wr_free` and `wr_ready` (a free count one cycle old
is only conservative), and likewise `rd_count` on the read side.

The other worst paths are the multipliers of the gather units (8.93 ns to 9.35 ns in `g_lane[3]`
on seeds 1 and 3) and the block RAM of `window_response_fifo` into the fetch engine (9.50 ns on
seed 4), each with a single logic cell, so they are close to what a placement can give.

`make crossing-check` on seed 1 passes with 988 crossing endpoints in 10 clock pairs and 16 gray
pointers. The placement is in `pnr-second.png`.

Not checked, as in the first run: I/O timing (covered by the budgets in the specification only)
and the bitstream on a board.
