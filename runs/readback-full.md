# Streamed read-back of a whole volume

`make readback-full` runs the top-level testbench on `model/full_size_views_8.cfg`, which is
256^3 voxels from 8 views. The scan is uploaded, committed and started on the whole card. Once the
run has ended, the host sets CONTROL.STREAM and queues 256 memory reads of 32,768 words over the
volume. The chip model refuses for at least five edges every time, and starts a refusal of 5 to 40
edges on 1 % of edges. Every read's header and trailer status, good count and response CRC word go
to a report file. The volume read back is compared with the model word for word, and the host
walks it in write-back order for its own CRC. That CRC must equal VOLUME_CRC, and VOLUME_CRC and
VOLUME_WORDS must equal the model's `checksum.memh`. The test fails on a non-zero frame error or
time-out counter, ORDER_ERROR, a resent read or a response mismatch.

The run used a fresh clone of 9cf2315, built with `--threads 1 -O3 -CFLAGS -O3`. It passed in
6,044 s of wall time (1 h 41 min) on one core, beside the full-length rate run, CI and other
runs. A first run on the working tree before the commit gave the same figures in 4,752 s, and
its log also showed the run ending after 1,048,786 us and all 8,388,608 words equal to the model,
which the test requires for its PASS line.

```
readback: 8388608 words in 256 reads of up to 32768, 106049.357 us from the first request to the last response, 10604936 bridge clocks
readback: 0.7910 words per bridge clock, 79.10 M words/s, 86344 refusals, 846453 words refused, the shortest 5 edges
readback: VOLUME_CRC 0xd21b7964 VOLUME_WORDS 8388608 VOLUME_RUN 1, model 0xd21b7964 over 8388608, host walk 0xd21b7964 over 8388608
readback: FRAME_ERROR_COUNT 0 LINK_TIMEOUT_COUNT 0 ENGINE_TIMEOUT_COUNT 0
PASS readback_full
```

| Figure | smoke case (64 x 64 x 32, 20 views) | full size (256^3, 8 views) |
|---|---|---|
| words read back | 65,536 in 2 reads | 8,388,608 in 256 reads |
| first request to last response | 840.7 us, 84,070 bridge clocks | 106.05 ms, 10,604,936 bridge clocks |
| rate | 0.7795 words per clock, 77.95 M words/s | 0.7910 words per clock, 79.10 M words/s |
| chip refusals, words refused, shortest | 706, 7,064, 5 edges | 86,344, 846,453, 5 edges |
| trailer status, good count | 0 and full length on both reads | 0 and 32,768 on all 256 reads |
| response CRC words | 2 recorded | 256 recorded, all different |
| volume against the model | equal | equal |
| VOLUME_CRC, model, host walk | 0xbe7d864a, all three | 0xd21b7964 over 8,388,608 words, all three |
| time-out and frame error counters | 0, 0, 0 | 0, 0, 0 |
| wall time | 44 s | 6,044 s |

The report has one line per read, with header and trailer status, good count and the response's
CRC word. Its first reads:

```
read address length tag header_status trailer_status good_count crc sent_ns done_ns
0 0x1400000 32768 223 0 0 32768 0x1772f7ee 1051566610.0 1051976167.5
1 0x1408000 32768 224 0 0 32768 0xc7847b59 1051566610.0 1052392777.5
2 0x1410000 32768 225 0 0 32768 0x4ffe1464 1051566610.0 1052798487.5
3 0x1418000 32768 226 0 0 32768 0x305b742c 1051566610.0 1053207597.5
4 0x1420000 32768 227 0 0 32768 0xd90f3ba3 1051566610.0 1053626727.5
5 0x1428000 32768 228 0 0 32768 0xb8841611 1051566610.0 1054041497.5
6 0x1430000 32768 229 0 0 32768 0xe2964ce1 1051566610.0 1054452387.5
7 0x1438000 32768 230 0 0 32768 0xa314a66d 1051566610.0 1054872627.5
```

All 256 reads had header and trailer status 0 and a good count of 32,768, and their 256 CRC words
all differ. Each read took 402.6 to 429.1 us, 414.3 us on average. At one word per clock the volume would take
84 ms. The 2,216,328 clocks above that come to 25.7 clocks for each refusal, which fits refusals
of 22.5 edges on average and the replay after each, so nearly all of the loss is the chip's. No
read-back was measured without refusals.

The check was first seen to fail on a bad input. `make readback-check` runs the smoke case with
`+readback_flip=1000`, which flips bit 0 of read-back word 1000 in the host after the response CRC
has been checked. The test failed with `volume streamed back: 1 of 65536 volume words differ from
the model`, and with the host walk at 0x465236d2 against VOLUME_CRC 0xbe7d864a. The target
requires both messages and passed.

The wall time was estimated at about 82 minutes before the first run. The estimate came from probes of
10, 20, 60 and 100 ms on the full case (4.15 s of wall time per simulated ms of reconstruction),
the 1.049 s reconstruction of the 8-view run in the rate bench, and the smoke read-back
(3.5 s of wall time for 0.84 ms).

Not covered: a host that pauses or stalls during the read-back, since the host drains at every
clock. The bridge clock does not drift, so the time in bridge clocks is the simulated time
divided by 10 ns. The time ends at each response's CRC word, one word after its trailer. The run
was made once, with seed 1.
