# Write-back pacing

With one write-back burst every 48 core cycles (2a8f791) the output scaler sent a tile's 1,024
bursts within three steps of its end. The worst-case bound of the SDRAM section charges every
write-back burst with a turn-around and a row change, and for 342 bursts in a step it came to
17,458 of 20,480 cycles, 85.2 % against the limit of 70 %. A finished tile's bank is not needed
again until the tile after next starts, 38 steps later at 300 views, so the burst rate was three
times higher than it had to be.

The scaler now spends one credit per burst, a credit falls due every 16 (G - 2) core cycles (576 at
G = 38 steps per tile) and up to eight are banked (7e2512d). A tile's write-back then spans 36
steps, the bank is free about two steps before it is needed, and the bound is 49 bursts and
11,598 cycles (56.6 %) in any step. The banked credits let the scaler make up bursts held back
while window reads fill the bus, so a held burst does not delay the rest of the tile. The last
step of a run, a stopped run and tiles of one or two steps drain at full speed.

## Run

`make rate-run RATE_STEPS=304 RATE_JOBS=3` on an export of 3c23f60 (the RTL of 7e2512d and the
committed rate testbench), 129 s single-threaded:

```
sdram busy 1711788 of 6254040 cycles over the measured steps, 27.37 %; busiest step 114 at 52.69 %
engine share (window reads, write-back, refresh) 1711788 cycles, 27.37 %; busiest step 114 at 52.69 %; 0 intervals above 70.0 %
write-back: 8192 bursts, 65536 data words, 8192 acks (0 with error); longest tile drain 585267 cycles
projected full run: 11453 + 38912 x 16458.0 + 585267 = 641010416 core cycles, 6.4101 s at 100 MHz, limit 699050667
PASS volume: 8 tiles, 65536 words compared with the model, 0 differ
PASS sdram occupancy: 27.37 % mean, 52.69 % busiest step, limit 70.0 %
PASS rate run
```

The busiest interval is still step 114, the first step of tile 3 with a full fetch of 1,280
bursts, but it now carries 288 write-back words instead of 4,288:

```
step tile group cycles over_ideal stall_counted sdram_busy sdram_total busy_percent engine_percent window_bursts writeback_words dma_words
113 2 37 16458 74 0 9502 20572 46.19 46.19 1152 0 0
114 3 0 16458 74 0 10840 20573 52.69 52.69 1280 288 0
115 3 1 16458 74 0 10526 20572 51.17 51.17 1248 232 0
```

No step interval held more than 296 write-back words (37 bursts, the eight banked credits and 29
due), and the last two steps of every tile held none, because the write-back of the tile before
had ended in group 35.

| Figure, 304 steps | unpaced (28c58e6) | 48 cycles (2a8f791) | credits (3c23f60) |
|---|---|---|---|
| step period, every step | 16,458 | 16,458 | 16,458 |
| `cnt_stall_cycles` in all | 0 | 0 | 0 |
| SDRAM occupancy over the run | 27.27 % | 27.25 % | 27.37 % |
| SDRAM occupancy, busiest step | 71.39 % (step 114) | 62.15 % (step 40) | 52.69 % (step 114) |
| write-back words in step 114 | 4,288 | not recorded | 288 |
| longest write-back of a tile after its last step | 31,924 cycles | 57,772 cycles | 585,267 cycles |
| worst-case bound of the SDRAM section | not derived | 85.2 % | 56.6 % |
| volume words differing from the model | 0 of 65,536 | 0 of 65,536 | 0 of 65,536 |

The longer write-back is intended. It adds to the projection because the testbench takes the
longest tile drain as the end of the run. A complete run drains its last tile at full speed, in
about 17,400 cycles, but the 304-step run never reaches the last step, so that drain was not
measured here.

## Unit tests

`make engine-core-unit-test` passes with seeds 1 to 3 (86 of 86 engine checks, 20 of 20 scaler
checks). The scaler testbench checks that no burst comes earlier than the credits allow and that a
tile paced at 576 cycles ends within 1,024 spacings, also when the write-back stream is held for
ten spacings after the 100th burst. Built with PACE_CREDITS = 1 the held tile ends 3,405 cycles
late and fails the second check, and with the spacing halved inside the scaler the first check
fails on all three paced tiles. The engine testbench runs the smoke case with a write-back slower
than a tile and sees steps held for their bank, counted as stall cycles, with the same volume.

## Not covered

- Scans of 17 to 64 views, whose bound exceeds 70 %, were not run at full size.
- No DMA traffic shared the bus, and the 2,432-step and 3,496-step runs were not repeated.
- `make rate-check` was not run on this commit.
