# Host recovery procedure in the top-level tests, and the parser's loss choice

## Tests

The forced-fault and frame-check tests now take the steps that the host recovery procedure of the
interface specification gives for their outcome, in its order, and end with a whole scan. Each
ends by reading the three fault counters, writing ERROR_CLEAR and requiring every sticky bit of
STATUS to be clear. The changes against dd68f86's parent:

| test | before | now |
| --- | --- | --- |
| `lost_dma_completion`, `lost_payload_word`, `lost_read_word` | ERROR_CLEAR, then the resend | SDRAM_READY awaited, the resend, then ERROR_CLEAR of LINK_TIMEOUT and SDRAM_ERROR |
| `malformed_writeback_full` | SDRAM_ERROR left set by the controller error, next run without a reset | SDRAM_RESET after ERROR_CLEAR fails to clear SDRAM_ERROR, SDRAM_READY awaited, ERROR_CLEAR, next run |
| `run_start_after_error` | ERROR_CLEAR, RELEASE, COMMIT, START queued | a STATUS read queued behind ERROR_CLEAR, with RUN_ERROR and SDRAM_ERROR clear in it |
| `stream_order_error` | ERROR_CLEAR of every bit, then STREAM cleared | STREAM cleared, ERROR_CLEAR of ORDER_ERROR, the data read again, a whole scan read in one-word mode |
| `frame_error_crc`, `frame_error_response`, `clock_stop_completion_owed`, `engine_reset_during_init`, `engine_reset_during_sdram_reset` | no scan | a whole scan at the end |
| `volume_checksum_mismatch` | none | new, see below |

`volume_checksum_mismatch` flips bit 0 of data word 5,000 once after the DMA read channel. The
first read's CRC (0xd84be543) differs from VOLUME_CRC (0xbe7d864a), and the second read equals it
and the model, as the procedure expects of a word corrupted on its way out. It then flips word
5,000 at the write-back port during a second run of the same buffer. Two reads give the same wrong
CRC (0x79e01720), so the SDRAM holds a wrong volume. RELEASE, COMMIT and START of the same buffer
give the model's volume.

The 17 changed or new tests passed on the working tree before it was committed as dd68f86, eight at
a time, in 66 s to 100 s each and 240 s for `volume_checksum_mismatch`. The new test built once
with both forces removed failed as it must:

```
FAIL volume_checksum_mismatch: volume checksum mismatch: the read with a flipped word matches VOLUME_CRC (242 s)
```

The outcomes that no test reaches are listed in the verification plan (section Host recovery
procedure): a loss event whose own CRC fails, status 5 after a header bit error, a second status 7
in a row and a repeated firing of the engine bound.

## Loss choice of the parser

The loss branch and the failed-check branch of `link_parser` chose the next state (a sent payload
waits for its completion, a granted command is closed, else the loss event) in two copies. 818976c
writes the choice once. `make equiv-link-parser` reads the module and its version at e91e428 with
yosys, pairs their registers by name and proves every output and next state equal by induction:

```
  Of those cells 1013 are proven and 0 are unproven.
equiv: link_parser equal to e91e428
```

With `EQUIV_PLANT=1` the completion and loss-event states are swapped in the new choice, and the
proof fails on two bits of the state register:

```
  Of those cells 1011 are proven and 2 are unproven.
equiv: FAIL, link_parser differs from e91e428
```

The loss branch's condition that the parser is in the CRC state could not be shown redundant this
way, because dropping it leaves seven cells unproven, so it stays. The link unit benches passed on
the new parser: FIFO 15 of 15, handshake 3 of 3, DMA write 4 of 4, crossing check 2 of 2,
subsystem 41 of 41 and 42 of 42 with one word in flight, and all 9 planted faults caught.

## Two outcomes reached after the release commit

0851899 adds two tests on the RTL of release 1.2 (3980c80), for outcomes that no test had reached.

`frame_error_event_crc` flips COMMIT's data bit 0, so the card sends a loss event, and the chip
model flips bit 30 of that event's E1 word and then bit 31 of the repeated event's CRC word. The
host's event check fails twice, it pulses `bd_rst_n` after each, and the card sends the same
event (0xe0000050, 0xc0000050, CRC 0x80432010) behind each pulse, with card seq 1, 2 and 3. The
third is taken, LOSS_COUNT rises by 2, FRAME_ERROR_COUNT is 1, and the resent COMMIT, START and ID
read are followed by a whole scan equal to the model. The host model used to wait 10 ms and then
resync on the corrupted event words, and now answers a failed event with another bridge reset.
With the two flips removed the test fails on all four of its event checks.

`link_timeout_twice` removes the completion of a write and then of its resend. Both end with
status 7 after the second bound, 2,623.1 us after the fault, with one SDRAM reset each and
LINK_TIMEOUT_COUNT 2. SDRAM_RESET, SDRAM_READY, the resend, ERROR_CLEAR, the writes and reads
beside it and a whole scan follow as the procedure says. Built with the second removal replaced
by a plain resend, it fails with `memory write of 300 words at 0x0a04000: status 0, 7 expected`.

All 73 top-level tests passed on the working tree of 0851899, eight at a time. Still not reached
by any test: status 5 after a header bit error, a repeated firing of the engine bound, and a flip
in E0 or E2 of an event.
