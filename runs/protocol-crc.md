# Message model with the frame check

Every request in `protocol/link_messages.m` now ends with its CRC word, and so does every
response and the loss event. Sync frames carry none. The card takes a register write, a register
read and a memory read only once their CRC word has checked good. A memory write forwards its
payload to the DMA channel as it arrives, so a write whose CRC fails has already written some
words. A CRC failure ends the transfer through the same path as the bridge reset pin. The
transfer counts as cut, a memory write's range is marked incomplete, the card drains, resets its
bridge side, sends its sync frame and the loss event with FRAME set, and then hunts. The sync
sequence number now counts bridge resets instead of losses, because a CRC failure resets the
bridge side without a loss. A host that finds a response or a loss event whose CRC fails drops it,
pulses the bridge reset pin and recovers from the event that follows.

Two scenarios were added. Both run the single scan of `one_scan` with one stop or reset pin
allowed. `request_crc_failure` corrupts one request word on its way through the chip, and its chip
receive FIFO holds four words, so the host can have a COMMIT and a START in the link behind a
write whose CRC fails. `response_crc_failure` corrupts one word that the card sends. A corrupted
read data word arrives as a wrong value and a corrupted E1 has its cut bit inverted, so a host
that used a corrupted frame would be caught by the data and order checks.

New checks:

| check | kind |
|---|---|
| a request that failed its CRC went on to be executed | invariant |
| the loss event does not name the request that failed its CRC with FRAME set (also cut set) | host assertion |
| a memory write that failed its CRC left its buffer unmarked | assertion at the bridge reset |
| a corrupted payload word written to a buffer counts as a hole until rewritten | ghost state |
| failed write with a COMMIT and a START pipelined behind it, failed register write, failed memory read, forwarded corrupted word, clock stop before the host's sync frame, rejected read response, write response and loss event | covers |

Planted bug 19 executes a request although its CRC failed. Planted bug 20 lets the host take a
frame whose CRC failed. Both are in `protocol/runs.list`.

Planted bug 18 was caught as "unexpected response status" in two of four runs of the committed
model and as "returned wrong data" in the other two, because with three threads the first of two
broken properties to be reported varies. `protocol/check.sh` now searches with one thread for
planted bugs, and the same bug was then caught as "returned wrong data" three times out of three.

## Runs

Rumur v2025.02.02-1 (Debian), two runs in parallel under `nice`. The time includes the rumur
translation and the C compile, about 10 s per run. `make model` ran all 28 runs one after the
other in 8 min 32 s, with the same results.

| run | scenario | bug | states before | states after | time | result |
|---|---|---|---|---|---|---|
| `one_scan` | 0 | | 66,621 | 150,481 | 15.1 s | pass |
| `next_scan_during_run` | 1 | | 261,403 | 602,272 | 48.7 s | pass |
| `collisions` | 2 | | 648,326 | 1,556,130 | 51.0 s | pass |
| `incomplete_buffer` | 3 | | 263,000 | 598,911 | 23.1 s | pass |
| `pipelined_release_no_loss` | 4 | | 1,899 | 2,852 | 13.6 s | pass |
| `sdram_errors` | 5 | | 44,582 | 101,283 | 16.3 s | pass |
| `request_crc_failure` | 6 | | | 158,027 | 15.4 s | pass |
| `response_crc_failure` | 7 | | | 148,683 | 14.8 s | pass |
| `bug_release_before_read_done` | 4 | 1 | | | 13.6 s | caught |
| `bug_release_queued_behind_read` | 1 | 2 | | | 19.3 s | caught |
| `bug_start_blocks` | 1 | 3 | | | 17.0 s | caught |
| `bug_reset_before_drain` | 0 | 4 | | | 13.5 s | caught |
| `bug_toggle_in_bridge_reset` | 0 | 5 | | | 13.1 s | caught |
| `bug_mark_cleared_by_any_write` | 3 | 6 | | | 15.6 s | caught |
| `bug_start_during_volume_transfer` | 2 | 7 | | | 19.6 s | caught |
| `bug_hunt_ignores_sequence` | 0 | 8 | | | 15.2 s | caught |
| `bug_pins_run_before_reset` | 0 | 9 | | | 15.1 s | caught |
| `bug_event_without_none_flag` | 0 | 10 | | | 17.3 s | caught |
| `bug_event_cleared_when_sent` | 0 | 11 | | | 17.2 s | caught |
| `bug_trailer_reports_ok` | 5 | 12 | | | 14.3 s | caught |
| `bug_trailer_count_high` | 5 | 13 | | | 15.1 s | caught |
| `bug_done_before_payload` | 5 | 14 | | | 14.2 s | caught |
| `bug_error_write_unmarked` | 3 | 15 | | | 13.1 s | caught |
| `bug_rest_left_after_closure` | 5 | 16 | | | 12.6 s | caught |
| `bug_dma_stops_after_error` | 5 | 17 | | | 13.7 s | caught |
| `bug_failed_write_named_executed` | 5 | 18 | | | 13.2 s | caught |
| `bug_failed_crc_executed` | 6 | 19 | | | 12.4 s | caught |
| `bug_host_takes_failed_frame` | 7 | 20 | | | 12.9 s | caught |

```
pass request_crc_failure: scenario 6, 158027 states, no error, liveness proved, every cover reached
pass response_crc_failure: scenario 7, 148683 states, no error, liveness proved, every cover reached
pass bug_failed_crc_executed: planted bug 19 caught in scenario 6 (failed its CRC went on to be executed)
pass bug_host_takes_failed_frame: planted bug 20 caught in scenario 7 (took effect before an earlier write)
```

The new assertions were each seen to fail once on a changed copy of the model: the event built
without FRAME failed the FRAME assertion, and a write that failed its CRC left unmarked failed the
mark assertion. With the mark assertion removed as well, `request_crc_failure` passed, because its
host always resends the write and so overwrites the forwarded words before the COMMIT.

## Not covered

- A corrupted word keeps its kind, length, operation and address. A corrupted length or operation,
  which moves the frame boundary, is not modelled, and neither is the response time-out that a
  lengthened request would need.
- A corrupted address is not modelled in the runs. A copy of the model that let one address word
  of `next_scan_during_run` change its region failed with "a memory read accepted by the host
  returned wrong data": the buffer 1 write, sent after run 0 had ended, was redirected into the
  volume, both payload words were written before the CRC failed, the volume is not marked, and the
  host read the overwritten volume with good response CRCs. So a corrupted address does move data,
  and only the host's comparison of the read-back volume with VOLUME_CRC would show it. A write
  redirected into a scan buffer marks the decoded range, which the resend of the named write need
  not cover (not run).
- Corruption of the sync frames, two corrupted words in one run, and a CRC failure together with an
  SDRAM error are not modelled. The new scenarios allow one stop or reset pin instead of two.
- FRAME_ERROR_COUNT, LOSS_COUNT and the sticky bits, the link bound, status 7 and 8 and the
  streaming transmitter are outside the model.
