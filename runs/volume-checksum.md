# Volume checksum in the full-length run with calibration-like shifts

`make rate-full-shift` ran from an export of 941e29f, the first commit with the output scaler's
volume checksum. The rate testbench compares the CRC-32 and word count at run end with the
model's `checksum.memh`, and with a CRC of the volume read back from the two SDRAM models in
write-back order. The simulation took 2 h 38 min of wall time (9,479 s), beside other builds.

```
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS volume checksum: 0xd15207e9 over 8388608 words at run end, model 0xd15207e9 over 8388608, read back 0xd15207e9 over 8388608
PASS rate:  measured 640442713 cycles against 699050667, mean 74.0 cycles per step over the ideal
mean step period 16458.0 cycles, 74.0 over the ideal 16384
PASS sdram occupancy: 43.50 % mean, 52.76 % busiest step, 56.40 % busiest window, limit 70.0 %
PASS rate run
```

| Figure | release 1.1 (92c068f) | 941e29f |
|---|---|---|
| core cycles | 640,442,713 | 640,442,713 |
| step period | 16,458 (16,557 in the second step) | 16,458 (16,557 in the second step) |
| upload time | 187.6 ms | 187.6 ms |
| volume | equal to the model | equal to the model, checksum equal |

The checksum adds no cycle. The run predates the link bound and the engine reset bound, so it
has no time-out counters to read, and it does not pass through the link or the ctrl registers,
which do not latch the checksum yet. The comparison was not seen to fail on a bad input in this
testbench: a stopped run prints that the checksum was not compared, and the planted faults of
`make rate-check` stop after 38 steps.
