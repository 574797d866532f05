# Write-back at low view counts

Below 65 views a tile has fewer than nine steps, and the sequencer's spacing of 16 (G - 2) core
cycles fell below the 100 cycles that keep the worst-case step within 70 % of the bus (70.5 % at
57 to 64 views, where S was 96). Tiles of one or two steps drained at full speed while window
reads were still running. The output scaler now raises every spacing below 100 cycles to 100, and
takes a zero spacing as full speed only after a tile of the same run has started with a spacing
(281a287). The worst-case bound is 69.8 % at every view count up to 64 and unchanged above. At 48
views or fewer the write-back of a tile (102,400 cycles) is longer than the next tile, and the
engine waits for its bank.

The rate bench now takes the view count from the case and also measures the engine's share over
every window of 20,480 sdram cycles, because steps held for their bank are longer than one step
and the share per step interval then hides a busy stretch (ef29953). `make rate-views VIEWS=n`
runs the whole 256^3 volume of `model/full_size_views_<n>.cfg` without an upload.

## Runs

`make rate-views VIEWS=8`, `VIEWS=57` and `VIEWS=64` side by side on an export of ef29953, one
core each (26, 37 and 36 minutes). The runs at 57 and 64 views were repeated on an export of
42a961c, whose bench reports the windows that begin before the first step apart, with the same
cycle counts. The "before" runs use the export of ef29953 with the output scaler of c22a97f.

| Figure | 8 views, before | 8 views | 57 views, before | 57 views | 64 views |
|---|---|---|---|---|---|
| steps | 1,024 | 1,024 | 8,192 | 8,192 | 8,192 |
| core cycles, start to done | 24,011,315 | 104,877,457 | 134,851,877 | 134,851,877 | 134,851,901 |
| `cnt_stall_cycles` | 7,135,742 | 87,831,924 | 0 | 0 | 0 |
| step period, shortest to longest | 16,458 to 24,639 | 16,458 to 102,400 | 16,458 | 16,458 | 16,458 |
| engine share of the bus, whole run | 57.47 % | 13.44 % | 42.94 % | 42.97 % | 47.51 % |
| busiest step interval | 60.20 % | 26.81 % | 57.89 % | 57.65 % | 57.65 % |
| busiest one-step window from the first step on | 71.03 % | 56.37 % | not split | 57.91 % | 57.91 % |
| busiest one-step window before the first step | not split | at most 56.37 % | 82.71 % | 82.71 % | 82.70 % |
| one-step windows above 70 % | 1,296,267 | 0 | 6,937 | 6,937, all before the first step | 7,612, all before the first step |
| volume words differing from the model, of 8,388,608 | 0 | 0 | 0 | 0 | 0 |
| result | FAIL | PASS | FAIL | FAIL | FAIL |

The 8-view run of ef29953 does not split its windows, so its 56.37 % covers the start as well.

Lines from the 8-view report:

```
whole run: 1024 steps, 1024 tiles, core cycles from start to done 104877457, 1.0488 s at 100 MHz, limit 699050667
stall counted by cnt_stall_cycles: mean 85773.4, largest 85942 per step, 87831924 in all
busiest window of 20480 sdram cycles: 11544 engine cycles, 56.37 %, ending 84389158 cycles after the start; 0 windows above 70.0 %
PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ
PASS sdram occupancy: 13.44 % mean, 26.81 % busiest step, 56.37 % busiest window, limit 70.0 %
PASS rate run
```

The runs at 57 and 64 views failed the occupancy check at the start of the run, before any
write-back:

```
busiest window of 20480 sdram cycles: 16940 engine cycles, 82.71 %, ending 21081 cycles after the start; 6937 windows above 70.0 %
FAIL sdram occupancy: 42.97 % mean, 57.65 % busiest step, 82.71 % busiest window, limit 70.0 %
```

With the windows split, every window from the first step on stays at 57.91 % or below:

```
windows of 20480 sdram cycles that begin before the first step (13097 cycles after the start): busiest 82.71 %, 6937 above 70.0 %
busiest window of 20480 sdram cycles from the first step on: 11860 engine cycles, 57.91 %, ending 56319961 cycles after the start; 0 windows above 70.0 %
```

The cause was in the sequencer, not the write-back. The first fetch of a run is read before the
first step starts, and the fetch of the second step started with the first step, so two full
fetches of up to 1,280 bursts shared about one step of the bus. Later fetches start one step
period apart. The step interval figures never saw it, because the first fetch lies before the
first recorded step. The sequencer now starts each fetch at least a step after the previous one
(2eac7ed). The whole-volume runs were not repeated on it. Runs of the first 80 steps (ten tiles)
at 57 and 64 views on an export of 5aac63d, which holds that change and this one, pass:

| Figure, 80 steps | 57 views | 64 views |
|---|---|---|
| step period | 16,458 | 16,458 |
| busiest one-step window before the first step | 51.71 % | 51.81 % |
| busiest one-step window from the first step on | 57.96 % | 57.63 % |
| one-step windows above 70 % | 0 | 0 |
| volume words differing from the model, of 81,920 | 0 | 0 |

## Unit tests

`make engine-core-unit-test` on the working tree with the scaler of 281a287: the scaler bench passes 37 of 37,
and its negative run is caught. The engine bench gives 138 passed and 2 failed with each of seeds
1 to 3. The two failures are the smoke case's checks that every step stays within the stall
allowance and that no step waits for its bank. The smoke case has 20 views (three steps a tile),
so its tiles now wait for their bank (317,337 cycles in 24 steps, longest step period 69,484).
The same bench with those two checks taken without the bank waits (the longest step period less
its bank waits within 16,384 + 1,581 cycles, and bank waits counted as stall cycles) passes 140 of
140 on seeds 1 to 3. The engine bench's smoke checks have since been changed to expect the bank
waits (5cbcc80), which this record did not run.

The new scaler checks were each seen to fail on a planted copy of the scaler:

| Planted change | Checks that failed |
|---|---|
| least spacing 96 | the pacing credits at 100 cycles, for sequencer spacings 0, 16, 48, 0 and 96 (5 checks) |
| a zero spacing is always full speed | the pacing credits at 100 cycles, for the two tiles with spacing 0 on a fresh run |
| a zero spacing is never full speed | the full-speed drain after a paced tile |

`make sim-test` on the export of ef29953, one job: 48 of 48 top-level tests pass.

## Not covered

- The whole-volume runs at 57 and 64 views were not repeated with the fetch spacing of 2eac7ed,
  so a whole-volume pass at those view counts is not shown.
- No run at 300 views was made with this change. The scaler paces 300-view tiles as before
  (S = 576, full speed after the last step has started), so the release figures should hold, but
  no run shows it.
- The view-count runs have no upload traffic.
- `make rate-check` and `make rate-full-shift` were not run.
