# Rate run at full size

The rate testbench (`tb/rate/rate_top.sv`) runs the real `engine_core` and `sdram_subsystem` in Verilator, joined by the four core and sdram crossings exactly as `card_core` builds them: the same `async_fifo` widths and depths and the register after the window response FIFO. The SDRAM pins pass through the I/O-cell registers of the top level, built from the stand-ins in `tb/standin/`, with the two clocks from `ODDRX1F` on the shifted clock. Two instances of `tb/sdram_model.sv` sit behind them with the board delays of the top-level testbench (3.0 ns in, 1.0 ns out), and check every part rule. `clk_core` runs at 100 MHz, `clk_sdram` at 125 MHz, and the shifted clock 4.0 ns after `clk_sdram`. The link is not present. From commit 4b569aa on, a source in the testbench can write the next scan through the DMA write channel of `memory_crossings` from its own bridge clock (9.998 ns), and the DMA read channel stays idle. The runs below that name no upload were made without it.

The scan is the reference geometry (`model/full_size.cfg`: 256^3 voxels, 300 views, 256 x 256 detector, R = 832). `fdk_cases` writes its upload and volume files into `build/rate/case/`, and the testbench writes the upload words into the storage of both models by hierarchical assignment before reset (`memory`, indexed by bank, row and column, low half-word to one part and high half-word to the other). The model needs no edit for this. The SDRAM init runs in full, 100 us of power-up wait included. The engine is started with `cmd_start` at buffer base 0 100 core cycles after `init_done`.

## Measurement

At every `step_start` the testbench samples `cnt_run_cycles` and `cnt_stall_cycles` of the engine and `cnt_busy_cycles` and `cnt_total_cycles` of the subsystem. A step's period and stall are the differences between its start and the next, and its bus occupancy is the busy share of the same interval. Note that the interval of step s carries the window fetch of step s + 1 and any write-back that is in progress. `cnt_stall_cycles` counts only cycles in which the lanes are idle and the next step cannot start, so the drain of the lanes between steps is not in it. The period over 16,384 is therefore the figure that is compared with the allowance.

When the steps are in and the last finished tile has been acknowledged, every volume word of the finished tiles is read back from the models and compared with the model's `volume.memh`, bit for bit. The run fails if any word differs, if a model reports a rule violation, if the projection exceeds 699,050,667 cycles, or if the occupancy exceeds 70 % over the run or in any single step interval.

## Runs

```
make rate-run                      # 304 steps, tiles 0 to 7
make rate-run RATE_STEPS=3496      # 92 tiles, the slab tz 0 and tiles 64 to 91 of tz 1
make rate-check                    # planted faults
```

The 304-step run, the 3,496-step run and the check were made on commit 28c58e6. A 2,432-step run (the slab tz 0) made earlier on 49f0ba4 gave the same per-step figures, line for line, as the first 2,432 steps of the longer run. Between the two commits `rtl/` changed only in the DMA read channel, which is idle here, and `tb/rate/` only in how the progress is logged and how many tiles it can record. Each run is single-threaded and takes about 1 GB.

After these runs the write side of `async_fifo` was changed (commit 3916bda). The 304-step run and the check were repeated on e2b977d. The period stayed at 16,458 cycles in every step, the volume matched and the busiest interval was again step 114 at 71.39 %. The busy counts moved by a few cycles per step (1,705,453 busy cycles against 1,705,546), and the longest tile write-back became 31,912 cycles, so the projection is 640,457,058 cycles. The longer runs were not repeated on that tree.

| Figure | 304 steps | 2,432 steps | 3,496 steps |
|---|---|---|---|
| tiles finished and compared | 0 to 7 | 0 to 63 | 0 to 91 |
| run time | 172 s | 1,374 s | 1,651 s |
| core cycles from start to the first step | 11,450 | 11,450 | 11,450 |
| step period, every step | 16,458 | 16,458 | 16,458 |
| cycles over the ideal 16,384 per step | 74 | 74 | 74 |
| `cnt_stall_cycles` per step | 0 | 0 | 0 |
| window read bursts, mean and most per step | 658 and 1,280 | 848 and 1,280 | 915 and 1,280 |
| step intervals with a full fetch of 1,280 bursts | 12 | 216 | 441 |
| SDRAM occupancy over the run | 27.27 % | 34.99 % | 37.66 % |
| SDRAM occupancy, busiest step | 71.39 % (step 114) | 71.49 % (step 1,558) | 71.49 % (step 1,558) |
| step intervals above 70 % | 3 | 16 | 32 |
| write-back data words | 65,536 | 524,288 | 753,664 |
| longest write-back of a tile after its last step | 31,924 cycles | 32,164 cycles | 32,220 cycles |
| volume words differing from the model | 0 of 65,536 | 0 of 524,288 | 0 of 753,664 |
| part rule violations | 0 | 0 | 0 |

The 304 steps include tile 6 (x 192, y 0, z 0), which has the widest window in columns, and the 2,432 steps tile 56 (x 0, y 224, z 0), which has the widest window in rows. The slab tz 0 lies at the lower edge of the detector, so many of its windows are partly off the detector and read fewer rows. The 28 tiles of tz 1 read more (43.77 % occupancy over their 1,064 steps). Every step took 16,458 cycles and none waited for its windows, including the 441 whose fetch was the full 1,280 bursts that a step can read.

```
steps measured 3496 (whole tiles 0 to 91, tz outer, ty, tx inner), core cycles from start to first step 11450
mean step period 16458.0 cycles, 74.0 over the ideal 16384
sdram busy 27087727 of 71921460 cycles over the measured steps, 37.66 %; busiest step 1558 at 71.49 %
projected full run: 11450 + 38912 x 16458.0 + 32220 = 640457366 core cycles, 6.4046 s at 100 MHz, limit 699050667
PASS volume: 92 tiles, 753664 words compared with the model, 0 differ
FAIL sdram occupancy: 37.66 % mean, 71.49 % busiest step, limit 70.0 %
```

## Projection

This is a projection from a partial run (3,496 of 38,912 steps, 9.0 %), not a measurement of the full run. With the measured start of 11,450 cycles, the measured period of 16,458 cycles for each of the 38,912 steps and the longest measured tile write-back of 32,220 cycles at the end, the reconstruction takes 640,457,366 core cycles, 6.405 s at 100 MHz. That is 7.86 updates per cycle, 98.2 % of the peak of eight, against the 699,050,667 cycles (90 %) allowed. The 74 cycles per step over the ideal compare with 1,581 allowed. The period was the same in every step measured, and a full fetch never delayed a step, but the projection assumes that this holds for the slabs that were not run.

## Bus occupancy above 70 %

The occupancy over the run stays far below the limit, but in 32 of the 3,496 step intervals it exceeds 70 % of the step's 20,480 sdram cycles, the per-step reading of the limit in the SDRAM section of the specification. Each is the first step of a tile (group 0) in which a full window fetch of 1,280 bursts meets the write-back of the tile before. The write-back does not spread over the tile's 38 steps as the budget assumed (27 bursts per step). It drains the whole tile in about two steps at the priority below window reads, about 4,300 words in the first interval and 3,800 in the second. The worst interval has 10,240 read words, 4,296 write words and the commands.

| Step intervals, 3,496 steps | Largest occupancy |
|---|---|
| group 0 (92 intervals) | 71.49 %, mean 62.55 % |
| every other group | 69.83 % (group 1) |

The steps around the busiest interval of the 304-step run (`build/rate/steps_304.txt`, one line per step):

```
step tile group cycles over_ideal stall_counted sdram_busy sdram_total busy_percent window_bursts writeback_words
113 2 37 16458 74 0 9499 20572 46.17 1152 0
114 3 0 16458 74 0 14687 20573 71.39 1280 4288
115 3 1 16458 74 0 14068 20572 68.38 1248 3904
116 3 2 16458 74 0 10288 20573 50.01 1248 0
```

No step was delayed by it. The check reports it as a failure, so `make rate-run` fails. Pacing the write-back to a fixed number of bursts per step would spread it as the budget assumes. That change belongs to the engine or the SDRAM subsystem and was not made here, so the figure stays a missed target until either the write-back is paced or a run shows the limit met.

## Check of the testbench

`make rate-check` runs one tile with three planted faults: one bit of every sample of view 0 flipped in the preload, a cycle limit of 640,000,000 and an occupancy limit of 15 %. Each of the three checks must report its failure, and the target fails otherwise. The part rules are the model's own and are shown to fail by `make sim-sdram-check`, not here.

```
FAIL volume: 1 tiles, 8192 words compared with the model, 8192 differ
FAIL rate: projected 640457034 cycles against 640000000, mean 74.0 cycles per step over the ideal
FAIL sdram occupancy: 18.68 % mean, 51.33 % busiest step, limit 15.0 %
```

## Not covered

- Only 92 of the 1,024 tiles were run (the slab tz 0 and the first 28 tiles of tz 1), none of them from the middle slabs. The full run of 38,912 steps would take about 5 hours in this testbench and was not made.
- The link, the ctrl domain and the DMA channels were not present, so no host upload or volume read competed with the engine. The DMA ports rank below window reads and write-back, so they should not slow the engine, but that was not measured here.
- The PLL stand-in was not used. The clocks are ideal, with no jitter and no drift, and the phase between `clk_core` and `clk_sdram` is fixed.
- The engine was started by `cmd_start` directly, not by a START register write over the link.
- The end of a reconstruction (the write-back of the last tile and the done pulse) was not reached. The projection takes the final drain from the longest tile write-back measured.

## Write-back paced

The steps above 70 % were the first steps of a tile, in which the next full window fetch met the
previous tile's write-back. The output scaler sent its bursts as fast as the write-back FIFO took
them and drained a tile in about two steps. It now starts at most one burst every 48 core cycles,
so a tile's 1,024 bursts spread over three steps (commit 2a8f791). The 304-step run was repeated
on that commit.

| figure, 304 steps | before (e2b977d) | after (2a8f791) |
|---|---|---|
| step period, every step | 16,458 | 16,458 |
| SDRAM occupancy over the run | 27.27 % | 27.25 % |
| SDRAM occupancy, busiest step | 71.39 % | 62.15 % (step 40) |
| longest write-back of a tile after its last step | 31,912 cycles | 57,772 cycles |
| projected full run | 640,457,058 cycles | 640,482,918 cycles, 6.405 s |
| volume words differing from the model | 0 of 65,536 | 0 of 65,536 |

```
sdram busy 1704005 of 6254040 cycles over the measured steps, 27.25 %; busiest step 40 at 62.15 %
PASS sdram occupancy: 27.25 % mean, 62.15 % busiest step, limit 70.0 %
PASS rate run
```

The 2,432-step and 3,496-step runs were not repeated with the paced write-back.

## Full run

`make rate-full` runs the whole reconstruction at the reference geometry, 38,912 steps from `cmd_start` to the write-back of the last tile and `done_pulse`. All 8,388,608 words of the volume are then read back from the two models and compared with the model's `volume.memh`.

While the engine runs, the next scan is written into scan buffer 1 through the DMA write channel. It holds the whole upload file of the case (9,831,664 words: header, angle terms and 300 views), with views and angle terms moved by one place so that a word landing at the wrong offset is seen. The source offers one word at every edge of the bridge clock (400 MB/s) in memory writes of up to 65,535 words, and it sends the next write once the completion of the last one has arrived. The rate actually reached is set by the SDRAM bus, because DMA traffic ranks below window reads and write-back. In the first tile of the planted-fault run it was 204.7 MB/s.

The upload starts at the first step of the 40 consecutive tiles with the most window reads. `tb/rate/fetch_estimate.py` finds them from the header and angle terms of the case. It applies the window rule of the fetch engine in double precision at the corners of every tile and counts the bursts that the window reads. For the slab tz 0 it gives 848 bursts per step, which is the mean measured in the 2,432-step run. Slabs tz 2 to 13 have the widest windows (1,111 bursts per step), and the busiest 40 tiles begin at tile 144 (tz 2, ty 2, tx 0), which is step 5,472 (1,169 bursts per step). At about 200 MB/s the upload takes about 200 ms, or 30 tiles, so it ends inside slab tz 2.

| Check | The run fails when |
|---|---|
| volume | any volume word differs from the model |
| rate | more than 699,050,667 core cycles pass from the start to `done_pulse` |
| sdram occupancy | the engine's share of the bus (window reads, write-back, refresh) is above 70 % over the run or in any step interval |
| upload | a word of the next scan differs in the models, a completion reports an error, or the upload does not finish |
| upload period | a step with upload traffic takes longer than the longest step without it |
| bus attribution | the busy cycles rebuilt from the pins and `cnt_busy_cycles` differ by more than one |
| sdram rules | a part model reports a rule violation, or a write reaches the rows of the running scan |

The run also stops with a failure if the engine ends early or with an error, if `error_sticky` is asserted, if no step starts for 200,000 core cycles, or if the upload has not finished after 100,000,000 bridge cycles. The 70 % limit is applied to the engine's share and not to the whole bus, because the upload takes whatever the engine leaves. In the planted-fault run the busiest step used 90.14 % of the bus, of which the engine used 50.40 %.

The summary gives the core cycles from the start to `done_pulse` and their time at 100 MHz, the updates per cycle, the mean step period and the stall, the largest step period with and without upload traffic, the bus share of all traffic and of the engine over the run and in the busiest step, and the upload's duration, rate and waits. `steps_full.txt` has one line per step.

`make rate-check` plants one fault for each of the six checks that a short run can fail. For the step period it sets `+period_slack=-1`, so that a step with upload traffic may take one cycle less than the longest other step. On b9e30ba every planted fault was caught:

```
FAIL upload: 66800 of 66800 words written, 0 completions in error, 1 words in the models differ
FAIL upload period: 16458 cycles at most in 8 steps with upload traffic, 16458 at most in the others
FAIL bus attribution: 269847 busy cycles rebuilt from the pins, 270774 counted by the subsystem
FAIL volume: 1 tiles, 8192 words compared with the model, 8192 differ
FAIL rate: projected 640482825 cycles against 640000000, mean 74.0 cycles per step over the ideal
FAIL sdram occupancy: 18.37 % mean, 50.40 % busiest step, limit 15.0 %
```

The 304-step run passes on b9e30ba with the figures of 2a8f791 (16,458 cycles in every step, 27.25 % of the bus, bit-exact volume). The busiest step moved from step 40 (62.15 %) to step 154 (62.17 %), because the engine is now started from a poll at `clk_core`, which moves the start against the sdram clock (11,453 core cycles to the first step instead of 11,450).

## Simulation speed

Every build was timed on the 304-step run, from the progress line of tile 0 to that of tile 7 (266 steps). The machine was shared and its load average stayed between 11 and 17, so only builds that ran side by side in one round are compared.

| Round | Build | Seconds per step | Against the first build of the round |
|---|---|---|---|
| 1 | `--threads 2` | 1.240 | |
| 1 | `--threads 4` | stopped after tile 0, which it reached 62 s after the 2-thread build started beside it | |
| 2 | single-threaded, `-CFLAGS -O2` (as committed before) | 0.459 | 1.00 |
| 2 | `-O3 -CFLAGS -O3` | 0.443 | 0.97 |
| 2 | `--x-assign fast` | 0.492 | 1.07 |
| 2 | `-O3 -CFLAGS -O3 --x-assign fast` | 0.504 | 1.10 |
| 3 | single-threaded, `-CFLAGS -O2` | 0.423 | 1.00 |
| 3 | `-O3 -CFLAGS -O3` | 0.384 | 0.91 |
| 3 | `-O3 -CFLAGS -O3`, profile-guided (trained on 76 steps) | 0.369 | 0.87 |
| 4 | single-threaded, `-CFLAGS -O2` | 0.387 | 1.00 |
| 4 | `-O3`, testbench polling at `clk_core` | 0.317 | 0.82 |
| 5 | `-O3 -CFLAGS -O3`, polling | 0.344 | 1.00 |
| 5 | `-O3 -CFLAGS -O2`, polling | 0.348 | 1.01 |
| 5 | `-O3 -CFLAGS -O3`, polling every microsecond by delay | 0.340 | 0.99 |

More threads made the run slower. With `--timing` the delayed events of the SDRAM models and the clock processes run on the main thread, and the model is evaluated in many short time slots, which probably leaves the other threads waiting. `--threads-dpi none` was therefore not tried. `--no-timing` is not possible, because the clocks, the SDRAM models and the I/O-cell stand-ins use delays. The gain that remained came from the testbench. Its waits on design signals (`wait (steps_started > run_steps)` and four more) were replaced by loops that poll at `clk_core`. Together with `-O3` this took about a fifth off the time per step (round 4), where `-O3` alone gave 3 to 9 % (rounds 2 and 3). Profile-guided compilation gave a few percent more and was left out to keep the build in one step.

`make rate-full` and the other targets now build with `--threads 1 -O3 -CFLAGS -O3`. On b9e30ba the 304-step run took 0.309 s per step (108 s in all). The time per step grows with the bus traffic. Tiles 17 to 35 of the first full run on b9e30ba, at 39.7 % of the bus, took 0.35 s per step. The middle slabs read about 4 % more bursts per step than the first 28 tiles of tz 1, which used 43.77 % of the bus, so the whole run is projected at 0.35 to 0.42 s per step, 3.8 to 4.5 hours on the shared machine. The full run on 3236da3 took 0.325 s per step, 3 h 31 min, which is more than the three hours aimed at.

A profile of the polling build shows 17 % of the time in the evaluation of the active region and 12 % in computing its triggers. Verilator places 62,241 of its scheduled nodes in the active region and 15,651 in the NBA region (`--stats`), the engine lanes among them. Changing the testbench waits did not change that split. Moving the lanes out of the active region is the most promising way to a faster run, but it was not found here.

## Full-length run on 3236da3

The full run was made on 3236da3, the first commit with the counted engine reset, the paced
write-back and the SDRAM fixes, in a worktree of that commit so that only committed files were
simulated (`make rate-full BUILD=build` in the worktree). The simulation started at 14:20:43 UTC
and took 12,642 s (3 h 31 min) on one core of a machine that was running place and route, CI and
other testbenches at the same time. It passed every check.

```
whole run: 38912 steps, 1024 tiles, core cycles from start to done 640442613, 6.4044 s at 100 MHz, limit 699050667
updates per cycle 7.8589 (98.24 % of the peak of 8), 785.9 M updates per second at 100 MHz
mean step period 16458.0 cycles, 74.0 over the ideal 16384
step period: 16458 to 16458 cycles in steps with upload traffic, 16458 to 16458 in the others
stall counted by cnt_stall_cycles: mean 0.0, largest 0 per step, 0 in all
worst step 38911 (tile 1023, group 37): 33922 cycles, 17538 over the ideal
sdram busy 357505032 of 800538950 cycles over the measured steps, 44.66 %; busiest step 5615 at 90.86 %
engine share (window reads, write-back, refresh) 347749574 cycles, 43.44 %; busiest step 10716 at 52.79 %; 0 intervals above 70.0 %
upload time 186.784 ms (18682154 bridge cycles), 210.5 MB/s against 400 MB/s; 9831664 sdram-side dma words, 1229090 dma bursts
PASS upload: 9831664 of 9831664 words written, 0 completions in error, 0 words in the models differ
PASS upload period: 16458 cycles at most in 1135 steps with upload traffic, 16458 at most in the others
PASS bus attribution: 357516600 busy cycles rebuilt from the pins, 357516600 counted by the subsystem
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS rate:  measured 640442613 cycles against 699050667, mean 74.0 cycles per step over the ideal
PASS sdram occupancy: 43.44 % mean, 52.79 % busiest step, limit 70.0 %
PASS rate run
```

| Figure | Full run, 3236da3 |
|---|---|
| steps and tiles | 38,912 and 1,024 |
| core cycles from the start to `done_pulse` | 640,442,613 (6.404 s at 100 MHz), limit 699,050,667 |
| updates per cycle | 7.859, 98.24 % of the peak of eight |
| step period | 16,458 cycles in every step but the last, with and without upload traffic |
| stall cycles counted | 0 |
| last step to `done_pulse` (full-speed drain of the last tile) | 33,922 cycles |
| engine's bus share over the run, busiest step | 43.44 %, 52.79 % (step 10,716) |
| whole bus with the upload, busiest step | 44.66 % over the run, 90.86 % (step 5,615) |
| window read bursts | 41,137,692, at most 1,280 in one step interval |
| write-back | 1,048,576 bursts, 8,388,608 words, no error acknowledgement |
| refresh | 820,256 refreshes, longest gap 7.90 us |
| upload of the next scan | 9,831,664 words in 186.8 ms, 210.5 MB/s, steps 5,472 to 6,607 |
| volume words differing from the model | 0 of 8,388,608 |
| wall time | 3 h 31 min |

The upload reached 210.5 MB/s of the 400 MB/s that the source offered, because DMA traffic ranks
below the engine and the engine's window reads take about half of the bus in these slabs. The step
period did not change in any of the 1,135 steps with upload traffic.

A first full run on b9e30ba, started at 14:05 UTC before the write-back pacing had landed, was
stopped after tile 185. Up to then it had the same step period and
upload figures (209.8 MB/s over tiles 144 to 173).

The RTL changed after 3236da3 in ways that the rate testbench builds: the engine's busy output is
registered (2c19ba9), a DMA write is ended by an SDRAM error (2c19ba9), and the DMA write channel's
flush was rewritten (585509b). None of them changes the engine's schedule or the order of SDRAM
commands when no SDRAM error occurs, and the full run was not repeated on them.
