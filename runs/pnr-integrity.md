# Place and route with the frame check and the bounds

`make pnr` on seeds 1 to 4 with the floorplan of release 1.1, then `make crossing-check`,
`make unused-pins` and `make placement-png` on seed 1.

## First run, before the parser's timing work

The first run used the working tree of aaa38f4 with the link side not yet committed, and the
parser as it was before the changes in runs/ooc-link.md (steps 19 to 21). Every clock met on all
four seeds, but `bd_clk` fell from 119.3 to 123.9 MHz at release 1.1 to 104.7 to 113.9 MHz. The
worst path of seed 1 ran from the parser's request word through eight logic levels into the
transmit drop flag of `bridge_if`. The crossing check passed with 1,191 paths and 40 of 40 list
rows, which confirmed the new rows of the crossing list against a routed design.

## Run at 9cf2315

The second run used a fresh clone of 9cf2315, which holds the final link RTL with the one-hot
parser state, the CRC loops without restart term and `crc32_word` as one parity per output bit.
Synthesis gives 18,242 LUT4, 1,605 PFUMX, 6,244 CCU2C and 39,962 flops, and nextpnr packs them
into 34,054 of 83,640 logic cells. Every clock meets on all four seeds with no hold violation, and
no option that allows a failure or an unconstrained path is used.

| seed | bd_clk (100) | clk_core (100) | clk_ctrl (50) | clk_sdram (125) | run time |
| --- | --- | --- | --- | --- | --- |
| 1 (committed) | 124.38 | 126.14 | 129.18 | 125.09 | 15.7 min |
| 2 | 123.79 | 124.04 | 135.08 | 135.85 | 14.6 min |
| 3 | 103.61 | 117.97 | 124.36 | 134.84 | 19.2 min |
| 4 | 126.52 | 103.09 | 127.19 | 142.65 | 14.8 min |

| seed | bd_clk at release 1.1 | bd_clk at 9cf2315 | bd_clk in the first run |
| --- | --- | --- | --- |
| 1 | 119.25 | 124.38 | 105.26 |
| 2 | 121.62 | 123.79 | 113.52 |
| 3 | 121.65 | 103.61 | 113.87 |
| 4 | 123.92 | 126.52 | 104.73 |

No worst `bd_clk` path passes through a CRC update. Seed 1 ends in the DMA command crossing from
the response handshake, seed 2 runs from the command crossing's push into the request word, seed 3
from `bridge_if`'s loss flag into its transmit index, and seed 4 from the `bd_oe_n` output register
into the transmit drop flag.

```
  worst bd_clk: 9.65 ns (1.67 logic, 7 logic cells) card.link.u_bridge_if.lost_seen_TRELLIS_FF_Q [card.link.u_bridge_if] -> card.link.u_bridge_if.index_q_TRELLIS_FF_Q_2 [card.link.u_bridge_if]
  worst clk_sdram: 7.99 ns (2.45 logic, 14 logic cells) card.crossings.dma_read_fifo.wr_push_LUT4_Z_A_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S1_B1_TRELLIS_FF_Q_3 [card.crossings.dma_read_fifo] -> card.memory.dma_read.dma_rdata_ready_CCU2C_COUT_A1_TRELLIS_FF_Q
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
crossing check: pass, 1191 crossing paths, 40 of 40 list rows matched, 16 gray pointers, 0 violations
unused pins: pass, 93 of 205 pins unused, banks 0:23 1:28 2:2 3:6 6:12 7:9 8:13, none driving, 93 pull down
```

`clk_sdram` meets on seed 1 with 0.01 ns of slack, on the DMA read channel's space count, so the
committed seed has almost no margin on that clock. Seed 3 keeps 0.35 ns on `bd_clk` and seed 4
0.30 ns on `clk_core`. The bitstream of seed 1 packs to 1,200,114 bytes. The unused-pin check read
the routed bitstream of seed 1 and finds the same 93 pins as from the I/O ring bitstream
(runs/unused-pins.md). The placement of seed 1 is in runs/pnr-integrity.png.

Not run here: the netlist smoke test, the four-state run on the netlist and the line coverage.
