# Bridge clock margin

In the release run at 1b7fb51 the longest `bd_clk` path of every seed ran from the block RAM of the
DMA read crossing through the link's transmit multiplexers into the transmit store of the bridge
interface, 8.22 to 8.73 ns against 10 ns. The link was placed at the right of the die beside the
`sdram` region, far from its pins in column 0. This record gives the cause of that placement, the
change to the DMA read crossing, the four floorplans placed and routed on seeds 1 to 4, and the
result.

## Cause

The release run's routed netlists were read for the place of each unit and for the nets that join
the bridge clock domain to the rest of the design. The bridge domain outside the clock crossings
is every cell whose outputs reach only `bd_clk` registers, 1,477 cells on seed 1. Its nets to other
cells, counting nets of up to 64 pins:

| other end | nets | median tile of the other end (seed 1) |
|---|---|---|
| bridge pins (I/O cells and I/O registers) | 76 | X 0, Y 41 |
| DMA command, write, read and done crossings | 63, 45, 38, 31 | X 100 to 119 |
| register request, response and start-up crossings of the link | 47, 36, 18 | X 99 to 111 |
| other crossing cells (open levels, loss level, command fields, the link's small synchronizers) | 76 | X 93 to 106 |

The far side of each crossing lies at the right. The DMA crossings end in the DMA channels inside
the `sdram` region, and the link's register crossings end in the ctrl side of the link, which sits
beside the engine sequencer and the SDRAM resets it drives (median X 103). Paths between clocks
are not timed, so the placer weighs these nets by length alone, and more than four times as many
of them (354) pull the bridge side to the right as pull it to its pins. No single register, LUT RAM
or block RAM is the cause. The bridge interface's cells therefore spread from the pins to the
crossings:

| seed | bridge interface, X of 10 %, median, 90 % of its cells | DMA read block RAM | SDRAM subsystem median |
|---|---|---|---|
| 1 | 62, 94, 100 | X 100, Y 46 | X 118 |
| 2 | 61, 102, 107 | X 107, Y 46 | X 118 |
| 3 | 55, 83, 101 | X 102, Y 46 | X 118 |
| 4 | 59, 83, 93 | X 93, Y 46 | X 118 |

The worst path on seed 1, read from its timing report, shows why the unregistered block RAM output
was the limit. The block RAM's clock to output alone takes 4.10 ns, and three LUTs of 0.18 ns with
0.61 ns of routing between them follow the first hop:

```
clk-to-q 4.099 card.crossings.dma_read_fifo.g_block_ram.store.0.0 [100, 46]
routing 0.812 card.crossings.dma_read_fifo.g_block_ram.store.0.0 [100, 46] -> card.link.req_data_b_LUT4_Z_7_B_LUT4_A_Z_LUT4_Z_D_ [101, 37]
routing 2.088 card.link.u_bridge_if.tx_data_LUT4_Z_15 [101, 37] -> card.link.u_bridge_if.tx_store.0.1$RAMW_SLICE [62, 37]
```

## Change to the crossings

In c74f0ad the DMA read crossing gained an output queue (`async_fifo` parameter `OUTPUT_QUEUE`,
off by default, so every other crossing is built as before). The block RAM's read register feeds a
queue of three words in fabric registers, and the fetch is decided from the queue's fill and the
read register alone, so the link's `rd_ready` no longer reaches the block RAM and no path into the
link starts at it. One word per cycle is kept. A word now leaves the crossing one `bd_clk` cycle
later, and the link and top-level tests below pass with it. In 3cdc273 the DMA open level reaches the link from one
`bd_clk` flop instead of the AND of the four crossings' open logic, because with the bridge region
of c22a97f the worst `bd_clk` paths ran from that logic through the parser. The parser then sees a
close or a reopen one cycle late, and the closed crossings refuse every handshake by themselves
meanwhile. The flop is kept at 74593d4, without the bridge region.

| check | commit | result |
|---|---|---|
| `make lib-fifo-test` | c74f0ad | 15 of 15, with a queued block RAM instance and a check that a full-rate reader gets a word in every cycle |
| `make lib-fifo-negative-queue` | c74f0ad | a queue fetched one word too far ahead fails 5 of its 5 cases |
| queue limited to two words (by hand, not in make) | c74f0ad | fails 5 of 5 on the full-rate drain check |
| `make link-unit-test` | c74f0ad | passes, 34 of 34 in both transmit modes, every planted fault caught |
| `make bridge-tx-checks` | c74f0ad | 66,000 words in order in both modes, four-edge refusals caught |
| `make sim-lint` | 293ceb4 | clean |
| top-level tests that read memory (13) | 293ceb4, c22a97f | 13 of 13 on each |
| the 13 above with eight reset and loss tests (21) | 80cef3a | 21 of 21 |

The 21 tests are `smoke_pacing_a`, `smoke_pacing_b`, the seven `clock_stop_*` tests,
`read_sdram_reset_mid_read`, `read_sdram_reset_before_data`, `read_stop_before_trailer`,
`memory_lengths`, `write_sdram_reset_mid_write`, `write_failed_then_stop`,
`bridge_reset_mid_write`, `reset_each_domain`, `resync_after_cut`, `stale_host_sync`,
`reset_sdram_mid_fetch` and `start_during_sdram_reset`.

## Floorplans

Each row is `make pnr` on seeds 1 to 4 from a `git archive` export of the commit, nextpnr-ecp5
0.11.1, static placer, one thread per seed. Frequencies of `bd_clk` in MHz.

| commit | floorplan | seed 1 | seed 2 | seed 3 | seed 4 | missed |
|---|---|---|---|---|---|---|
| 1b7fb51 (release) | `sdram` region | 121.68 | 115.37 | 120.45 | 114.61 | none |
| 293ceb4 | `sdram`, and a `bridge` region (X 2 to 40, Y 14 to 88) for every `bd_clk` cell outside the crossings | 130.65 | 133.32 | 125.83 | 137.40 | `clk_sdram` on seeds 1, 2, 4 (116.88 to 124.21 MHz) |
| c22a97f | as 293ceb4, with the sdram side of the DMA read and write crossings in `sdram` | 114.86 | 109.81 | 120.06 | 114.85 | `clk_sdram` on seed 2 (121.02 MHz) |
| 80cef3a | as 293ceb4, with the sdram side of the DMA read crossing in `sdram`, and the open flop | 104.47 | 111.31 | 98.54 | 108.51 | `bd_clk` on seed 3 |
| 74593d4 | `sdram` region, as at release | 118.78 | 119.33 | 113.28 | 115.22 | none |

The bridge region itself behaved well. Its cells stayed in X 2 to 44 and Y 14 to 49, with
at most 3 of about 1,500 outside the box, and every seed finished in 11 to 17 minutes. But every
crossing between the two regions is then stretched across the die, and its long route falls into
whichever timed path the crossing's free cells leave it in:

* With the crossings free (293ceb4) nextpnr placed the DMA read crossing whole beside the bridge
  region, its block RAM at X 44. Its fill register, which yosys names after the DMA read channel's
  ready input (`card.memory.dma_read.dma_rdata_ready_...`), was held in the `sdram` region by its
  name, so the path from the crossing's write pointer into that register crossed the die (8.56 ns on
  seed 1).
* With the sdram side of both DMA data crossings in the `sdram` region (c22a97f) the DMA write
  crossing's bridge-side reset logic was pulled toward it (X 99 on seed 2), and the worst `bd_clk`
  path on every seed ran from that logic through the parser into the output queue (8.33 to
  9.11 ns). Seed 2 missed `clk_sdram` on a path from the DMA command crossing into the DMA read
  channel.
* With only the DMA read crossing's sdram side held and the open level from a flop (80cef3a), the
  worst `bd_clk` paths ran from the bridge-side reset and open logic of the DMA write and command
  crossings into the DMA read crossing's block RAM and read pointer, the bridge interface and the
  DMA write crossing, with three or four LUTs and about 8 to 9 ns of routing (9.57 ns on seed 1,
  10.15 ns on seed 3).

74593d4 therefore returns to the floorplan of the release, with the crossing changes kept.

## Result

At 74593d4 every seed meets every clock with no hold violation, so the committed seed and all
three others pass. Frequencies in MHz, least slack in ns, each seed's least slack over the four
clocks.

| clock | constraint | 1b7fb51 seed 1 | 2 | 3 | 4 | 74593d4 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|
| `bd_clk` | 100 | 121.68 | 115.37 | 120.45 | 114.61 | 118.78 | 119.33 | 113.28 | 115.22 |
| `clk_core` | 100 | 127.21 | 126.39 | 124.12 | 116.09 | 114.80 | 115.25 | 120.25 | 123.58 |
| `clk_sdram` | 125 | 141.12 | 152.42 | 153.54 | 140.88 | 146.20 | 136.46 | 153.59 | 133.39 |
| `clk_ctrl` | 50 | 130.23 | 126.07 | 123.23 | 125.28 | 136.18 | 130.21 | 135.59 | 117.73 |
| least slack | | 0.91 | 1.33 | 1.49 | 0.90 | 1.16 | 0.67 | 1.17 | 0.50 |
| clock of least slack | | `clk_sdram` | `bd_clk` | `clk_sdram` | `clk_sdram` | `clk_sdram` | `clk_sdram` | `bd_clk` | `clk_sdram` |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| run time (min) | | 19.3 | 20.0 | 19.9 | 17.1 | 13.4 | 14.7 | 13.3 | 13.9 |

The block RAM path is gone from the worst `bd_clk` paths, but the `bd_clk` margin did not grow. The
worst path on every seed now runs from the parser's request logic into the transmit drop flag of
the bridge interface, 8.38 to 8.83 ns with 5 LUTs and about 7 ns of routing, because the bridge
interface is still stretched between its pins and the crossings:

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  worst bd_clk: 8.42 ns (1.42 logic, 5 logic cells) card.link.req_data_b_LUT4_Z_2_D_LUT4_Z_A_LUT4_A_C_CCU2C_B1_COUT_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 [card.link] -> card.link.u_bridge_if.tx_dropped_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_DI [card.link.u_bridge_if]
seed 4: pass (nextpnr exit 0, 0 hold violations)
  worst clk_sdram: 7.50 ns (2.18 logic, 9 logic cells) card.memory.dma_write.wd_done_LUT4_D_Z_TRELLIS_FF_Q [card.memory.dma_write] -> card.memory.dma_read.dma_rdata_ready_TRELLIS_FF_DI_Q_LUT4_D_1_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2_DI_LUT4_Z_C_TRELLIS_FF_Q [card.memory.dma_read]
pnr: committed seed 1 meets timing, 3 of 3 other seeds meet it
```

The least slack of the run, 0.50 ns on `clk_sdram` of seed 4, is lower than the release's 0.90 ns.
It lies inside the SDRAM subsystem, from a register of the DMA write channel into the state
registers of the DMA read channel, whose error handling 7d15251 changed after the release. Neither
end is in a file that this work changed. `make crossing-check` on seed 1 passes: 1,035 crossing
paths, 35 of 35 list rows matched, 16 Gray pointers, no violation, and the largest Gray pointer bit
skew is 0.60 ns (DMA write crossing, read side) against 8 ns. The same check passes on seed 1 of
80cef3a, with the bridge region, at 0.68 ns.

## Not run

The netlist smoke test, the rate run, the crossing check on 293ceb4 and c22a97f, the link unit
tests after c74f0ad (3cdc273 changes no file they build) and `make ci` were not run. The top-level
tests ran on 80cef3a, whose RTL equals that of 74593d4.

Every run after the release includes RTL that other commits changed in the meantime: the per-view
detector shifts of the engine (0d849e6) in all of them, from c22a97f on also the DMA read
channel's error handling (7d15251) and the write-back port (cbd72a4), and from 80cef3a on the
output scaler's write-back spacing (281a287). No row above therefore differs from the release by
the crossing and floorplan changes alone. A one-seed run of be4d453, the tree just before c74f0ad,
has the engine shifts but none of the later changes. Its seed 1 gives `bd_clk` 119.80 MHz on the same block RAM path (8.35 ns), `clk_sdram`
141.08, `clk_core` 117.18 and `clk_ctrl` 129.23 MHz, with no hold violation.
