# Link error paths

The parser now ends every memory read admitted with status 0 with the trailer word (marker 0xD,
status, tag, good count), sent only after the DMA completion has been handled. A completion with
a non-zero status gives the good count. When the SDRAM crossing closes, every word not yet taken
is lost, so the good count is the number of words the bridge side had taken, also after an ok
completion, and the rest of the read is padded with zeros. A read whose words all went out before
the crossing closed keeps a good count equal to its length with status 4. A memory write answered
with status 4 is named as not executed by a later loss event, also when its response was already
handed to the chip. VERSION reads 0x00020000 (commit 11bbe91).

The DMA write channel has a fault input (commit b7b0fc8). After a fault it writes the burst it has
open, takes and drops the rest of the payload, and sends one completion with status 2 after the
last payload word with the count of words written. With the input low it behaves as before.
`sdram_subsystem` does not drive the input yet, so inside the card the path is reached only by an
SDRAM reset, and the status 2 completion is reached only in the benches.

## Responses one behind after a late loss report

With one word in flight, the unit bench's read cut by a clock stop answered the LOSS_COUNT read
that followed with 0 instead of 2, and every later register read returned the value of the one
before.

```
error at 1508164000 ns: LOSS_COUNT after the second stop: status 0 value 00000000, expected 00000002
error at 1616785000 ns: BUF0_DROP_LO: status 0 value 0004700c, expected 00040000
error at 1617055000 ns: BUF0_DROP_HI: status 0 value 00040000, expected 00040bb8
```

The parser drained the rest of the 3,000-word read after the loss, so its loss report reached the
ctrl domain only after the bridge clock had returned. The ctrl domain answered the report and
started the bridge reset one cycle later, while the response crossing was still busy with the
previous answer. The answer stayed in `rsp_valid` through the reset and was delivered to the
host sync message after the restart, and each answer after it to the request after its own. The
ctrl domain now drops a pending answer when it starts the bridge reset (commit 3a59c47). The
parser waits for nothing after the report, because the reset follows.

| Bench | Before 3a59c47 | After |
|---|---|---|
| link unit bench, streaming | 33 of 33 | 33 of 33 |
| link unit bench, one word in flight | 17 passed, 3 failed, then time-out | 33 of 33 |

## Runs

The link unit test was run on an export of 5f900ba (`make -k link-unit-test`), which has the same
link, DMA write and bench files as 8067726. The top-level CI set was run in the shared tree at
8067726 with `make sim-test BUILD=build/link_b SIM_JOBS=3`, with no uncommitted edit under `rtl/`
or `tb/` apart from `tb/unit/sdram_tb.sv`, which the top level does not build.

| Target | Result |
|---|---|
| link-subsystem-test, streaming | 33 of 33 |
| link-subsystem-test, one word in flight | 33 of 33 |
| link-subsystem-negative (unmarked cut write) | caught, first by the SDRAM error write case |
| link-subsystem-negative-resend | caught |
| link-subsystem-negative-trailer (good count one too high) | caught by the three read error cases |
| link-dma-write-test (case 24) | 4 of 4 |
| link-dma-write-negative (channel stops after a fault) | caught, 62 words taken and no completion |
| sim-test, SIM_CI_TESTS | 39 of 39, cases 19 to 23 among them |
| sim-lint (shared tree at 95c5a76) | no warning |

```
read cut by an sdram reset: good count 1011
PASS sdram reset during a memory read
PASS clock stop after a failed write was answered
PASS clock stop before the read trailer
PASS write_sdram_reset_mid_write (2 s)
PASS read_stop_before_trailer (1 s)
```

The new unit bench cases are an SDRAM error in a read and in a write without a reset, an SDRAM
reset in the payload of a write, after its last payload word, in a read and before the read data,
a loss after a failed write was answered, and a loss before the read trailer. The bench forces the
SDRAM_RESET pulse inside the card, because the host cannot send one while a transfer is under way.
A parser with `write_failed` never set after a status 2 completion was built once by hand from
5f900ba and failed that case alone (32 passed, 1 failed), with E1 `800000e1` where `c00000e1` is
expected. It is not in the make targets.

```
error at 1542520000 ns: event after a failed write 800000e1 800000e1, expected tag 225 not executed, sent
```

## Changed cases

The engine reset case of the unit bench failed after b75c194, which releases the core domain once
no window words are owed. The bench has no window requests, so the core left reset before the
START that must answer status 6. The bench now holds `window_idle` low across that part of the
case. The write-header stop case waited only for the chip to hand over the header and could stop
the clock before the parser took it, which is a loss before the header with a correct event for
the previous transfer. It now waits for the parser to take the header.

## Not run or open

- `sdram_subsystem` drives no DMA write fault, and the DMA read has none, so an SDRAM error
  without a reset is not reachable in the card. The SDRAM unit bench case `write_error_drained`
  raises an error through `error_sticky` and still fails on the committed RTL until the
  subsystem connects the channel's fault input. In a copy of `sdram_subsystem` in the build folder
  only, with `.fault(refresh_late || writeback_error || window_misaligned)` added to the DMA write
  instance, that case passed 3 of 3 (status 2 with count 22 after all 64 payload words, then the
  next write status 0 with count 32) and seed 1 of the default SDRAM unit run passed 24 of 24.
  The other seeds and the planted faults of `make sdram-unit-test` were not run with it.
- `make model` was not rerun, because `protocol/link_messages.m` did not change.
- The top-level tests were not run with the transmit streaming mode.
