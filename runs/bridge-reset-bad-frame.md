# Bridge reset before the bad-frame sync frame

## Cause and fix

`link_subsystem` starts a loss from the synchronized `bd_rst_n` flag only while the parser's
`started` level is high, and clears the captured flag once the bridge domain has seen it. Up to
277c215 `started` was low in every `S_SYNC_TX`, and that state also sends the sync frame that
follows a bad frame. A pulse whose synchronized copy fell wholly inside that frame was consumed
without a loss: the card sent its sync frame without the event and hunted, and LOSS_COUNT stayed
put. The host then recovers only through its 50 ms time-out.

Since 1edf25f `started` is a register that the parser sets when the first sync frame after its own
reset ends. A pulse is dropped only in that first frame, which is the window the card interface
allows. A pulse during the bad-frame sync frame now starts a loss, and the card restarts with the
next seq and the loss event.

## Test before and after

`bridge_reset_before_bad_frame_sync` (top level, in CI) times the chip's S0 edge against the CRC
word of the status 5 (180.00 ns, twice the same), then sends 64 bad frames, each followed by one
pulse of 3, 6, 15 or 35 ns whose end sweeps from 60 ns before to 10 ns after that edge.

| RTL | result |
|---|---|
| 277c215 | fails, 21 of 64 pulses not taken as a loss, e.g. `end -53.0 ns width 3.0 ns (sync frame seq 7 without the loss event, LOSS_COUNT 2 to 2)`; dropped ends -53.0 to -25.0 ns (3 ns), -49.5 to -25.0 ns (6 ns), -39.0, -25.0 and -18.0 ns (15 ns), -18.0 and -11.0 ns (35 ns) |
| 1edf25f | passes, 64 of 64 losses with the event naming the bad frame and LOSS_COUNT one higher (3 s) |

The bridge host now drives `bd_rst_n` from the host clock and from a pulse timed to the
picosecond, because pulses shorter than a host cycle cannot be placed otherwise.
`bridge_reset_mid_write`, `reset_each_domain`, `frame_error_response`, `frame_error_event_crc`,
`bringup_delay_search`, `bringup_frame_error_no_search` and `bringup_reset_keeps_settings` pass
with it.

## Place and route

`make pnr` at 1edf25f (BUILD_ID 1edf25ff, LUT4 20,739, TRELLIS_FF 41,889), every seed with
nextpnr exit 0 and 0 hold violations, 12.2 to 23.6 minutes per seed:

| seed | `clk_core` | `clk_sdram` | `clk_ctrl` | `bd_clk` | least slack |
|---|---|---|---|---|---|
| 1 | 115.27 | 130.68 | 79.78 | 109.30 | 0.35 ns `clk_sdram` |
| 2 | 124.36 | 139.45 | 78.76 | 104.69 | 0.45 ns `bd_clk` |
| 3 | 122.19 | 145.01 | 85.57 | 111.12 | 1.00 ns `bd_clk` |
| 4 | 117.27 | 128.34 | 82.59 | 111.06 | 0.21 ns `clk_sdram` |

The worst `clk_sdram` path on seeds 1, 2 and 4 still starts at `window_request_fifo`'s
`ram_valid` and ends in the DMA read channel (7.65 ns on seed 1, 7.79 ns on seed 4). The worst
`bd_clk` path of seed 1 runs from the transmit data in `bridge_if` into the request data of the
parser's crossing slice (9.15 ns). The seed 1 bitstream is 1,266,362 bytes, and its placement is
runs/bridge-reset-bad-frame.png (`make placement-png`).

`make crossing-check` on the routed netlists of 1edf25f:

```
crossing check: pass, 1760 crossing paths, 45 of 45 list rows matched, 16 gray pointers, 41 reset assertion paths with 0 unsynchronized, 0 violations
```

on seed 1 and on seed 2, with the largest Gray pointer bit skew 0.98 ns on seed 1
(`window_response_fifo` write pointer, limit 8 ns) and 0.71 ns on seed 2.

## Simulation sign-off

`make sim-4state` at 1edf25f passes. `make netlist-smoke` on the synthesized netlist of 1edf25f:
`smoke_pacing_a` (710 s), `shift_calibration_pacing_a` (715 s), `frame_error_register_data` (663 s)
and `memtest_address_lines` (21 s) pass, 4 of 4. With the testbench of 808141c, whose bridge host
drives the short pulses, the same netlist passes the same four tests.

`make sim-cov` at 808141c (the RTL of 1edf25f with the new test; SIM_JOBS=6 and SIM_TIMEOUT=2400
because CI ran beside it): 94 of 94 tests passed, line coverage of `rtl/` 97.3 % (3,657 of 3,760
lines) against 90 %, `link_parser.sv` 92.4 % (536 of 580).

## CI

`.ci/run` with an empty HOME on a fresh clone of 808141c passed 26 of 26 checks and 94 of 94
top-level tests in 33 min 58 s, beside the coverage run. `bridge_reset_before_bad_frame_sync` took
4 s there.

## Not run

The full-length rate run, the view-count runs, the streamed read-back and the whole-memory test
were not run again. The Murphi model of the link protocol has no bad frame.
