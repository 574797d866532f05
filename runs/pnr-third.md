# Third full place and route

The tree at commit 7b265c1 was placed and routed on seeds 1 to 4 as before. It has the
crossing library's registered write-side flags and the column math with 22-bit angle terms. Seed
3 meets every clock. The committed seed 1 misses `clk_sdram`, and so do seeds 2 and 4, so the
release rule is still not met.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 101.76 | **97.21** | 106.73 | 105.78 |
| `clk_sdram` | 125 MHz | **112.13** | **123.69** | 140.67 | **115.62** |
| `clk_ctrl` | 50 MHz | 137.19 | 143.33 | 142.73 | 135.35 |
| `bd_clk` | 100 MHz | 128.77 | 130.31 | 115.15 | 126.60 |
| hold violations | | 0 | 0 | 0 | 0 |
| verdict | | fail | fail | pass | fail |

```
pnr: committed seed 1 misses timing, 1 of 3 other seeds meet it
```

| figure | second run | third run |
|---|---|---|
| worst `clk_core` over the seeds | 105.25 MHz | 97.21 MHz |
| worst `clk_sdram` over the seeds | 108.74 MHz | 112.13 MHz |
| seeds meeting every clock | 1 | 3 |
| LUT4 after synthesis | 15,320 | 16,963 |

The write side of `dma_read_fifo` no longer appears among the worst paths. Two paths now limit the
design on every seed:

- `clk_sdram`: the synchronized link-lost level (`lost_sync` in the card core) drives the fill
  logic of the DMA write channel through 9 logic cells, 8.92 ns on seed 1 with 6.9 ns of it in
  routing. The synchronizer sits about 30 columns from the DMA write channel, and the path
  runs back and forth over it, about 70 columns in all. A register on `link_lost` at the
  entry of `sdram_subsystem` takes the long route out of the path. On seed 2
  the ready logic of the DMA read channel (14 logic cells, 8.09 ns) comes next.
- `clk_core`: the block RAM of `window_response_fifo` feeds the fetch engine's `index_1`
  register through 7 logic cells. The block RAM runs without its output register, so 4.3 ns of
  clock to output are spent before any logic (9.37 ns to 10.29 ns over the seeds). Either the
  output register of the FIFO's block RAM or a register on the response word in the fetch engine
  removes it, at the cost of one cycle of read latency.

`make crossing-check` on seed 1 passes with 988 crossing endpoints in 10 clock pairs and 16 gray
pointers, the largest arrival being 9.27 ns from `bd_clk` to `clk_ctrl` against 20 ns.
