# First full place and route

The whole design was synthesized from the tree at commit 4987b1d and placed and routed on seeds 1
to 4 side by side (`make pnr`, nextpnr-ecp5 0.11.1, static placer, one thread per seed, about 20
minutes). Seed 1 is the committed seed. Seeds 2 and 3 meet every clock. Seed 1 misses `clk_core`
by 1.9 % and seed 4 misses `clk_sdram` by 0.6 %, so the release rule (committed seed and one other)
is not met yet. No seed reports a hold violation.

At that commit two files of the crossing library used names before their declarations, which
read_slang rejects, so this run passed `FPGA_SLANG_FLAGS=--allow-use-before-declare`. The
library was fixed in the next commits and the tree elaborates without the flag.

## Timing

| clock | constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100 MHz | **98.10** | 115.74 | 113.33 | 111.01 |
| `clk_sdram` | 125 MHz | 125.34 | 126.94 | 126.06 | **124.19** |
| `clk_ctrl` | 50 MHz | 138.29 | 144.30 | 136.95 | 140.47 |
| `bd_clk` | 100 MHz | 115.18 | 105.13 | 110.31 | 112.52 |
| hold violations | | 0 | 0 | 0 | 0 |
| verdict | | fail | pass | pass | fail |

```
seed 1  ERROR: Max frequency for clock             '$glbnet$clk_core': 98.10 MHz (FAIL at 100.00 MHz)
seed 4  ERROR: Max frequency for clock            '$glbnet$clk_sdram': 124.19 MHz (FAIL at 125.00 MHz)
pnr: committed seed 1 misses timing, 2 of 3 other seeds meet it
```

`clk_sdram_shift` carries its derived 125 MHz constraint on every seed and has no timed path.

## Worst paths

| seed | clock | delay | path | unit |
|---|---|---|---|---|
| 1 | `clk_core` | 10.19 ns | register, carry chain `plan_rows_ok`, carry chain `plan_row_last`, write of the LUT RAM `lane_row_last`, with 2.41 ns and 2.39 ns of routing across 44 columns | `engine.u_fetch` |
| 4 | `clk_core` | 9.01 ns | `recip_b` through a multiplier to `recip_product` | `engine.g_lane[5]` coordinate unit |
| 2 | `clk_core` | 8.64 ns | block RAM of `window_response_fifo` to `u_fetch.index_1` | `engine.u_fetch` |
| 4 | `clk_sdram` | 8.05 ns | write pointer to `wr_valid` logic, 20 logic cells | `dma_read_fifo` |
| 2 | `bd_clk` | 9.51 ns | `bd_txe_n` input register through 8 LUT levels to `drive_next` | `link.u_bridge_if` |
| 1 | `clk_ctrl` | 7.23 ns | reset handshake of `u_request_xing` to the command decode | `link` |

## Utilisation

| resource | used | available | share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 30,103 | 83,640 | 36 % |
| TRELLIS_FF | 29,913 | 83,640 | 36 % |
| TRELLIS_RAMW | 156 | 10,455 | 1 % |
| DP16KD | 110 | 208 | 53 % |
| MULT18X18D | 62 | 156 | 40 % |
| TRELLIS_IO | 112 | 365 | 31 % |
| IOLOGIC | 100 | 224 | 45 % |
| EHXPLLL | 1 | 4 | |

All 230 registers of the bridge and SDRAM pins and the two ODDRX1F are in 100 I/O cells, 34 of
them behind an input delay. The lanes use 40 block RAMs (four window banks and one seed table each) and 48
multipliers.

## An earlier synthesis did not fit

A synthesis a few commits earlier, with the previous `gather_unit`, mapped the 32 window banks of
the lanes to LUT RAM, because yosys found no output register on their read ports. After packing it needed 111,011
TRELLIS_COMB (132 %), and `make pack` still passed, because nextpnr does not check capacity before
placement. The packing check now fails on any resource over capacity.

| figure | earlier synthesis | this run |
|---|---|---|
| LUT4 | 47,613 | 15,743 |
| TRELLIS_DPR16X4 (LUT RAM) | 8,340 | 156 |
| DP16KD | 78 | 110 |
| TRELLIS_COMB after packing | 111,011 (132 %) | 30,103 (36 %) |

## Clock crossings

`make crossing-check` on seed 1 passes: 941 crossing endpoints in 10 clock pairs, none with an
arrival above its destination period, and 16 gray pointers with at most 0.65 ns between their
fastest and slowest bit. The closest pair is `clk_ctrl` to `bd_clk` at 7.27 ns against 10 ns. Its
figure comes from endpoints that are also reached from their own clock, so the check takes their
worst entry and reports more than nextpnr's own cross-clock maximum for the pair (3.60 ns).

The first run of the check counted the outputs of the 36-bit block RAMs as launched by their write
clock and reported 291 false `bd_clk` to `clk_sdram` endpoints. A block RAM in 36-bit mode reads
on port B, and the check now follows that.

## Placement

![placement of seed 1](pnr-first.png)

The eight lanes sit around the fetch engine in the middle of the die, the accumulator banks in a
band through it, and the SDRAM controller near the top right. The fetch engine spreads over more
than half the width of the die, which is where the long routes of the failing `clk_core` path
come from.

## Next run

- Cut the fetch engine's two chained carry computations with a register. The fetch engine commit
  that followed this tree plans the lanes in two registered stages and may already do it.
- Register the free-space and ready logic on the write side of `async_fifo`, which is 20 logic
  cells deep in `dma_read_fifo` and misses 125 MHz on seed 4.
- Register the decode of `bd_txe_n` in the bridge interface, which is 8 levels deep after the
  input register and leaves 0.5 ns on seed 2.
- Keep seed 1 as the committed seed.

Not checked in this run: the I/O timing of both interfaces (nextpnr does not time it, the budgets
in the specification stand in for it), the bitstream on a board (it was packed for seed 1 only),
and the delay of data through the LUT RAM of the small crossing FIFOs from their write clock,
which nextpnr does not time.
