# Fifth full place and route

The tree at commit dbc1738 was placed and routed on seeds 1 to 4 (`make pnr`). It has the DMA read
channel's single running count of free buffer places, which was the limiting `clk_sdram` path of
the fourth run. The committed seed 1 now meets every clock. Seeds 2 and 3 miss `clk_sdram`, and
seed 4 was stopped while routing to start the sixth run sooner, so the release rule (committed
seed and one other) is not met by this run.

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | 104.36 | 113.02 | 120.11 | stopped |
| `clk_sdram` | 125 MHz | 130.24 | **124.61** | **118.30** | stopped |
| `clk_ctrl` | 50 MHz | 137.76 | 131.03 | 141.76 | stopped |
| `bd_clk` | 100 MHz | 130.28 | 134.66 | 129.80 | stopped |
| hold violations | | 0 | 0 | 0 | |
| verdict | | pass | fail | fail | not finished |

```
seed 2  clk_sdram 124.61 MHz against 125.00 MHz  FAIL
  worst clk_sdram: 8.03 ns (1.96 logic, 9 logic cells) card.dma_write_fifo ... -> card.memory.dma_write.wd_done ...
seed 3  clk_sdram 118.30 MHz against 125.00 MHz  FAIL
  worst clk_sdram: 8.45 ns (2.49 logic, 16 logic cells) card.memory.dma_read.dma_rdata_ready ... -> card.memory.dma_read.dma_rdata_ready ...
  worst bd_clk: 7.70 ns (2.00 logic, 10 logic cells) card.link.u_bridge_if.u_rx_fifo.fetch ... -> card.dma_write_fifo.wr_push ...
```

Utilisation was the same on every seed: 32,352 TRELLIS_COMB (39 %), 37,504 TRELLIS_FF, 111 DP16KD,
61 MULT18X18D, 112 I/O and 100 I/O cells.

## Cause and fix

The seed 3 paths of both clocks end in the write side of an async FIFO. The write-side full flag
and free count were registered from the exact next fill level, which adds the producer's push of
the same cycle, so the producer's valid logic (the DMA read channel's output gating, the bridge's
receive FIFO) and a carry chain lay on one path with about 6 ns of routing. The sixth run bounds
the next fill level by counting a push in every cycle, which takes the push off the path and costs
one place of capacity while a FIFO is nearly full. The seed 2 path, from the read side of the DMA
write FIFO into the DMA write channel's abort logic, is not changed by that and is left to the
sixth run's seeds.
