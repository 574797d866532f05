# Crossing resets and the bad-frame seq

Two defects of the release 1.3 RTL and one gap of the crossing check, mended after the release
1.3 runs.

## Causes and fixes

The sync frame that the card sends after a bad frame was counted only in `link_parser`'s own
seq. The count that survives a bridge reset is `ctrl_regs`' `sync_sequence`, so after a bridge
reset the card repeated the seq of its bad-frame sync frame, accepted a host sync frame held in the
chip across the reset and parsed the host's next sync frame as a header. Since a6ece2c the parser
reports the seq to the ctrl domain (MSG_SYNCED with SYNC_SENT) and waits for the answer before it
sends that sync frame.

`xing_reset` cleared both sides of a crossing through `reset_sync` chains that assert
asynchronously. A reset of one domain therefore cleared the outputs of the other, running domain
at an untimed point inside its cycle, for example `rd_valid` of `window_request_fifo` into the
SDRAM arbiter at an ENGINE_RESET. Since d6d4578 each side catches the reset in a register cleared
asynchronously and passes it through two plain registers of its own clock into synchronous resets
of its registers. A side leaves reset 16 of its cycles after the release and only once it has seen
the other side's alive flag low, because the sides now clear at different times. The DMA abort
synchronizer is built the same way, and the handshake's hold register keeps its word through a
reset, because the destination can still take it until its own reset acts.

The crossing check followed data inputs only. Since 0da6379 it traces every asynchronous reset
back to the registers that launch it and fails on an assertion from another clock that is not a
reset synchronizer input or a listed domain reset into its own domain.

## Tests before and after

| test | before the mend | after |
|---|---|---|
| `link_seq_after_bad_frame_reset` (top level) | fails at 9ff7af4: the sync frame after the reset starts 0xf5ec0001, response header 0xf5ec0001 (status 5, tag 0xec), the ID read (tag 0x30) not answered within 1 ms | passes at a6ece2c (2 s) |
| `lib-xing-reset-test` (both FIFO forms and the handshake, 400 resets each) | 6 of 6 runs fail on the crossings of 9ff7af4, e.g. `rd_valid changed at 4464117 ps, 3167 ps after the last rd_clk rising edge`; kept as `make lib-xing-reset-negative` | 6 of 6 pass at d6d4578 |
| `make crossing-check`, extended | fails on seed 1 of 9ff7af4: 2,989 crossing paths, 1,306 reset assertion paths, 1,255 unsynchronized in ten groups (each pair of `clk_core`, `clk_sdram`, `clk_ctrl` and `bd_clk`), 53 of them into `window_request_fifo` | passes on seed 2 of d6d4578: 1,760 paths, 45 of 45 rows, 16 Gray pointers, 41 reset assertion paths, 0 violations |
| `make crossing-check-planted-reset` (`mem_link_lost` cleared by `rst_core_n`) | caught at 9ff7af4 | not rerun |
| `make fpga-check-selftest` | | 41 of 41, ten new bad cases |

The existing FIFO and handshake benches started a new epoch at the assertion of a reset. With each
side reset at its own edge, a word can still pass in the two or three cycles before, so they now
start it where each side's reset acts. With that change `lib-fifo-test` (15 of 15) and
`lib-handshake-test` (3 of 3) pass, and their negative runs are still caught.

## Place and route

`make pnr` at d6d4578 (BUILD_ID d6d4578a, LUT4 20,693):

| seed | `clk_core` | `clk_sdram` | `clk_ctrl` | `bd_clk` |
|---|---|---|---|---|
| 1 | 122.67 | 124.94 FAIL | 78.72 | 111.98 |
| 2 | 123.35 | 134.97 | 85.35 | 111.53 |
| 3 | 117.32 | 144.03 | 82.19 | 111.78 |
| 4 | 115.22 | 144.13 | 85.56 | 102.50 |

Seed 1 missed by 0.004 ns on the path that had kept 0.11 ns at e293574:

```
clk-to-q  0.40  0.40 Source card.memory.ctrl.init_done_TRELLIS_FF_Q.Q
routing   1.73  2.12 Net card.mem_init_done (113,36) -> (104,51)
...                  card.memory.dma_read.req_grant_LUT4_Z.F
...       8.00       card.memory.dma_read.aborted_..._TRELLIS_FF_Q.D
```

The window and write-back ports gated their request with the controller's `init_done`. Their
notice flag clears only with `init_done` set, and `init_done` falls only with `rst_n`, which sets
the flag again, so since 186beea the ports open on the flag alone. A simulation assertion in each
port checks the premise. With `init_done` planted to fall at a refresh, the SDRAM unit bench stops
on `sdram_tb.dut.writeback_port: port open without init_done`.

`make pnr` at 186beea (BUILD_ID 186beeae, LUT4 21,003, TRELLIS_FF 41,888), every seed with nextpnr
exit 0 and 0 hold violations, 19.8 to 21.9 minutes per seed with CI running beside it:

| seed | `clk_core` | `clk_sdram` | `clk_ctrl` | `bd_clk` | least slack |
|---|---|---|---|---|---|
| 1 | 105.17 | 143.43 | 82.56 | 117.27 | 0.49 ns `clk_core` |
| 2 | 117.50 | 135.23 | 83.02 | 114.61 | 0.60 ns `clk_sdram` |
| 3 | 119.75 | 135.76 | 80.92 | 122.93 | 0.63 ns `clk_sdram` |
| 4 | 109.84 | 141.08 | 82.25 | 107.71 | 0.72 ns `bd_clk` |

The worst `clk_sdram` path now starts at `window_request_fifo`'s `ram_valid` (6.97 ns on seed 1).
The worst `clk_core` path on seeds 1, 2 and 4 is the fetch engine's window bound compare
(`u_fetch.u_bound`, 9.51 ns on seed 1), which the crossing change does not touch. The sdram region
holds 3,550 cells with 0 or 1 placed outside. The seed 1 bitstream is 1,254,740 bytes.

`make crossing-check` with the extended check on the routed netlists of 186beea:

```
crossing check: pass, 1760 crossing paths, 45 of 45 list rows matched, 16 gray pointers, 41 reset assertion paths with 0 unsynchronized, 0 violations
```

on seed 1 and on seed 2, with the largest Gray pointer bit skew 0.46 ns on seed 1. The placement of
seed 1 is runs/crossing-resets.png (`make placement-png`).

## CI

`.ci/run` with an empty HOME on a fresh clone of 9722331 (the RTL of 186beea with the extended
crossing check) passed 26 of 26 checks and 93 of 93 top-level tests, `link_seq_after_bad_frame_reset`
among them, in 44 min 12 s beside the place and route above, the netlist smoke test and the
coverage run. Its `link-unit-test` holds `lib-xing-reset-test` and `lib-xing-reset-negative`, and
`sim-4state` passed.

## Coverage and netlist smoke test

`make sim-cov` at 186beea (SIM_JOBS=6 and SIM_TIMEOUT=2400 because CI and place and route ran
beside it): 93 of 93 tests passed, line coverage of `rtl/` 97.3 % (3,654 of 3,757 lines) against
90 %; `rtl/lib` 100 % but `crc32_word.sv` (0 of 8, a function counted by its callers).

`make netlist-smoke` on the synthesized netlist of 186beea: `smoke_pacing_a` (857 s),
`shift_calibration_pacing_a` (863 s), `frame_error_register_data` (714 s) and
`memtest_address_lines` (20 s) pass, 4 of 4.

## Not run

The full-length rate run, the view-count runs and the streamed read-back were not run again. The
crossings now take 16 cycles more to reopen after a reset, which no full-size run has measured.
