# Full-length run with the bounds and the volume checksum

`make rate-full-shift` ran the whole reconstruction with calibration-like shifts (38,912 steps),
with the next scan uploaded from step 5,472 on, as at release 1.1. The bench now takes its resets
from `reset_ctrl`, so the engine bound of the card watches the whole run, and it measures the
longest wait of the upload's DMA channel as the link bound counts it: a command not taken, a
payload word refused, or a completion owed after the last payload word, in bridge cycles. Both
checks are part of the PASS line. The link parser itself is not in this bench.

The run used a copy of the working tree taken at 23:19 UTC. Every file of the rate bench's build
(`rtl/engine`, `rtl/sdram`, `rtl/lib`, `memory_crossings.sv`, `sdram_pads.sv`, `reset_ctrl.sv`, the
testbench package and headers, `rate_top.sv`, `mk/rate.mk`) is identical to the one at 9cf2315,
except `crc32_word.sv`, which was still the unrolled shift loop. The parity form at 9cf2315 is the
same linear map (equal on all 64 unit vectors), so the figures hold for it. The run took 3 h 30 min
of wall time, beside CI, place and route and the read-back run.

```
PASS link wait: longest 4712 bridge cycles, completion owed of write 90, limit 131072
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS volume checksum: 0xd15207e9 over 8388608 words at run end, model 0xd15207e9 over 8388608, read back 0xd15207e9 over 8388608
PASS rate:  measured 640442713 cycles against 699050667, mean 74.0 cycles per step over the ideal
PASS sdram occupancy: 43.50 % mean, 52.78 % busiest step, 56.41 % busiest window, limit 70.0 %
PASS engine bound: engine free to start 18 ctrl cycles after the run end, bound count at most 0 of 2048, 0 engine time-outs
PASS rate run
```

| figure | release 1.1 (92c068f) | this run |
| --- | --- | --- |
| core cycles for 38,912 steps | 640,442,713 | 640,442,713 |
| step period | 16,458, the second step 16,557 | 16,458, the second step 16,557 |
| upload | 187.6 ms, 209.7 MB/s | 187.5 ms, 209.7 MB/s |
| volume against the model | equal | equal |
| volume checksum | not built | 0xd15207e9 over 8,388,608 words, equal to the model and to the volume read back |
| longest link wait | not measured | 4,712 bridge cycles (47 us), against the bound of 131,072 |
| engine bound | not built | never fired, count 0 at the run end |

The longest link wait is a completion owed at the end of a 65,535-word upload write, 3.6 % of
the bound, so the derivation's margin (a legitimate wait of about 115 us against 1.31 ms) holds at
full size. The run has no ctrl registers, so the time-out counters themselves are read only in the
top-level tests and in `make readback-full`, where they end at zero.
