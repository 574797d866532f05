# Tests and planted faults of integrity and recovery

The top-level testbench gained 22 tests: 14 on the link (frame check, host pauses, a clock stop
with a completion owed, the checksum registers after the next start, streaming read-back and the
order error) and 8 that force a fault inside the card (lost DMA completion, payload word, read
word and window read, ENGINE_RESET in the power-up init and in an SDRAM reset, a malformed
write-back burst with the crossing full, and a run start after an error). The forced faults use
signals inside `tb_top`'s card, so they build only into the RTL benches (`CARD_PROBES`). Each test
ends with FRAME_ERROR_COUNT, LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT compared exactly with the
faults it forced, zero for the others.

## CI at 9cf2315

`.ci/run` on a fresh clone of 9cf2315 with an empty HOME ran 25 checks in 21 min 42 s, and 24
passed. `sim-test` passed 70 of 70 tests in 787 s, six at a time. `sim-4state` failed, because
its own small host sent the ID read without a CRC word, so the card waited for it and sent no
answer. 6d6c78b adds the CRC words to that read and checks the answer's, and `sim-4state` passes
again.

```
ERROR no response to the ID read (4 words received)
FAIL four-state reset and register read, 1 errors
```

| test | wall time at six at a time |
| --- | --- |
| checksum_after_next_start | 184 s |
| stream_readback_pacing_b | 122 s |
| malformed_writeback_full | 76 s |
| lost_payload_word, lost_dma_completion | 74 s, 73 s |
| run_start_after_error, window_read_lost_engine_reset, lost_read_word | 69 s, 68 s, 67 s |
| frame_error_header, frame_error_register_data, frame_error_payload_stop, frame_error_address | 64 s, 64 s, 62 s, 61 s |
| stream_readback_pacing_a, host_pause_mid_read, host_pause_mid_write | 61 s, 55 s, 51 s |
| clock_stop_completion_owed, stream_mode_switch, stream_order_error | 14 s, 6 s, 3 s |
| engine_reset_during_sdram_reset, engine_reset_during_init, frame_error_crc, frame_error_response | 2 s, 2 s, 1 s, 1 s |

The longest checks were `engine-core-unit-test` (879 s), `sim-test` and `link-unit-test` (640 s).
The link subsystem bench is compiled as one C++ function, because Verilator 5.046 loses a fork's
sync variable when it splits the bench's long initial block. With the new cases gcc did not finish
that function at -Os within an hour, so the link benches are now built at -O0 (2.5 min each alone)
and side by side.

## Fault tests against a missing fault

Each forced-fault test was built once with its force removed, and each failed with a message that
the fault did not happen (status 0 where 7 was expected, counters at 0, no SDRAM reset, a run not
ending with code 3). The two ENGINE_RESET tests failed on RTL in which the engine bound also counts
during the init. `window_read_lost_engine_reset`, `run_start_after_error` and
`malformed_writeback_full` failed on RTL in which the engine bound raises no SDRAM reset. These
builds were made outside the repository and are not targets.

The first version of `lost_dma_completion` failed on the RTL of that time, because the second
link bound raised an SDRAM reset without setting SDRAM_ERROR, and a host could not tell a status 7
with an SDRAM reset from one without. The second bound now sets SDRAM_ERROR (a1e5316), and the test
passes.

## Planted faults

| target | fault | result |
| --- | --- | --- |
| `make sim-gray-fault` at 9cf2315 | DMA write crossing with a binary write pointer | caught by `smoke_pacing_a`: write gray pointer 0000000001 to 0000000010 changes more than one bit |
| `make sim-origin-fault` at 9cf2315 | last three columns of a step given the next step's origin | caught by `shift_calibration_pacing_a`: 256 of 65,536 volume words differ, VOLUME_CRC 0xb4d54de3 against the model's 0xc5a64296 |
| `make sim-crc-fault` at 9cf2315 | request executed although its CRC failed | caught by `frame_error_register_data`: no loss event, FRAME_ERROR clear after COMMIT with a flipped data bit |
| `lib-fifo-gray-fault` in CI | binary pointer, and the Gray check left on through the resets | both caught by the FIFO bench |
| `link-subsystem-negative-crc` in CI | request executed although its CRC failed | caught by the link subsystem bench |
| `make rate-check` | link wait limit of 16 cycles | caught: longest 341 cycles |
| `make rate-check-engine` | window idle held low after the run end | caught: engine bound fired |
| `make readback-check` | one read-back word flipped in the host | caught: 1 of 65,536 words differ, host CRC 0x465236d2 against VOLUME_CRC 0xbe7d864a |

The `rate-check`, `rate-check-engine` and `readback-check` runs were made on the working tree
before it was committed as 05cd9bb and 7e0fb82.
