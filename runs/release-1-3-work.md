# Release 1.3 work: header check, link fixes and board bring-up, first integration

The RTL of release 1.3 was integrated on top of release 1.2 and run as a whole for the first time.
The figures below come from the RTL and testbench of c7a2336 unless a run names another tree.

## Top-level tests

At c7a2336 the 97 top-level tests (73 released, 15 bring-up, 9 link) ran eight at a time beside place and route: 96 passed and `reset_engine_mid_fetch` failed. The phase sweeps took 1,722 s (wrap) and 1,901 s (late), the delay sweeps and the header check tests 5 to 9 minutes, the other new tests 1 s to 6 minutes. `make bringup-plants` caught all four planted faults: PLANT_MEMTEST_MASK (`bringup_memtest_stuck_dq`: result 2, 0 errors where 3 and 184 were expected), PLANT_TRIAL_NO_REVERT (`bringup_trial_revert`: no revert within 25.97 ms of the delay write's response), PLANT_HEADER_LATE (`header_check_scan_buffer`: a mark and a buffer left where none was expected) and PLANT_MARK_RELEASED (`bringup_phase_sweep_late`). In the first `.ci/run` at c7a2336 the 91 CI tests and the four planted mutants passed, and two checks failed to build (the engine reset bench without the memory test source, the SDRAM model check with the new SDRAM probes), mended in 11c98c8. `make sim-4state` passes with the delay and PLL phase controls added to its checked outputs, and fails when `phase_ctrl`'s step register has no initial value.

`reset_engine_mid_fetch` fails: the testbench counts seven window bursts in flight at the engine
reset and one of them returning after the core domain is released. A monitor run on the same RTL
showed the crossing owing 48 words (six bursts) at the reset, every one returned 0.38 us later,
and the core released at 0.47 us, so the card kept its rule. The testbench's burst count at the
reset is one too high on the new board model, and the test is kept out of CI
(`SIM_FAILING_TESTS`) until its count is mended.

## Place and route

Two runs decided the floorplan change.

| run | clk_sdram seeds 1 to 4 (MHz) | bd_clk seeds 1 to 4 (MHz) | sdram region |
|---|---|---|---|
| memory test inside the sdram region | 115.2 (seed 2), 120.6, 119.4 and seed 1 failing | 109.4 to 115.5 | 4,529 cells |
| memory test outside the region | 123.5, 120.2, 127.2, 126.7 | 116.2, 112.2, 121.2, 119.5 | 3,546 cells |
| c7a2336 (read-data decode of the memory test registered) | 125.9, 121.2, 110.3, 123.8 | 108.5, 123.6, 99.5, 118.9 | 3,645 cells |

The first run placed the memory test in the sdram region, which grew from 3,214 cells at release
1.2 to 4,529, and every seed missed `clk_sdram` on the released paths from the window response
and DMA read crossings' free counts into the window port and the DMA read channel (8.29 to
8.68 ns). The memory test has no path to the pins, so the floorplan now leaves it out of the
region. That gave two seeds that meet. The RTL at c7a2336, with a later change of the
memory test's read-data decode, meets on seed 1 only, by 0.06 ns; seeds 2 to 4 miss `clk_sdram`
by 0.08 to 1.06 ns and seed 3 also misses `bd_clk` by 0.05 ns. The worst paths are the same free
count compares. No hold violation on any seed.

```
seed 1: pass (nextpnr exit 0, 0 hold violations)
  clk_sdram            125.88 MHz against 125.00 MHz, slack   0.06 ns  pass
seed 3: FAIL (nextpnr exit 1, 0 hold violations)
  bd_clk                99.49 MHz against 100.00 MHz, slack  -0.05 ns  FAIL
  clk_sdram            110.34 MHz against 125.00 MHz, slack  -1.06 ns  FAIL
```

Synthesis at c7a2336: LUT4 20,598, PFUMX 2,214, L6MUX21 242, CCU2C 6,508, TRELLIS_FF 41,361,
DP16KD 112, MULT18X18D 61, 34 DELAYF (release 1.2: LUT4 18,228, TRELLIS_FF 39,962).

## Link subsystem out of context

`make ooc UNIT=link_subsystem FREQ=133` on the parser and delay controller of c7a2336:
`clk_bridge` 138.18, 138.85 and 140.96 MHz on seeds 1 to 3 (release 1.2: 141.5, 122.8, 135.5).
The target passes; the run exits 1 because `--freq` also puts 133 MHz on `clk_ctrl`, which
reaches 83.6 to 85.4 MHz against its 50 MHz. `make link-ooc` (ctrl at 66 MHz) gives `clk_bridge`
144.7, 137.8 and 143.4 MHz with every clock met. The steps that led there:

| step | clk_bridge seeds 1 to 3 (MHz) |
|---|---|
| header check, bound fixes and delay controller, no timing work | 130.6, 127.5, 109.7 |
| cut test without its repeated length test, hunt counters out of the state machine, decode grant taken with the header | 126.6, 130.1, 128.1 |
| completion acted on a cycle after it is taken | 131.3, 128.7, 135.4 |
| length flags kept as registers | 131.8, 121.6, 124.3 |
| each state tests its own transmit condition, delay controller as one case on its mode, search record over two cycles | 138.2, 138.9, 141.0 |

## Protocol model

`make model` with the header check: 32 of 32 runs as expected in 13 min 59 s, the two new
scenarios `header_check_scan_buffer` (91,846 states) and `header_check_held_volume` (88,116) with
no error, and planted bug 21 (a payload word moved before the header check) caught in both. A copy
without the nothing-written assertion let bug 21 pass the scan buffer scenario, so the top-level
header check tests compare the SDRAM word for word.

## Crossing check

`make crossing-check` on seed 1 of c7a2336: pass, 1,716 crossing paths, 44 of 44 list rows, 16
Gray pointers, largest bit skew 0.76 ns, 0 violations, with 34 DELAYF cells in the image.

## Not run

The release run, the netlist smoke test with `memtest_address_lines`, line coverage, the memory test out of context with the SDRAM subsystem, and the
full-size runs `memtest-full`, `phase-sweep-full` and `delay-sweep-full`.

## Full-size bring-up runs on earlier trees of this work

These ran on testbench builds of the working tree made before the integration at c7a2336 (the
memory test at 09:48, the sweeps at about 11:45 on the same day), with the RTL of the memory test,
phase controller and delay controller of those trees. They were not repeated at c7a2336.

| run | result | wall time |
|---|---|---|
| `make memtest-full` | whole 128 MB, [0x0000000, 0x2000000): result 2, 0 errors, 1,091.110 ms of card time, FRAME_ERROR_COUNT, LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT 0 | 14,160 s |
| `make phase-sweep-full`, nominal board | 19 positions (4.75 ns) from -9, middle 0, as the board model gives | 175 s |
| the same, late read board | 8 positions (2.00 ns) from -10, middle -7 | 81 s |
| the same, board straddling the wrap | 19 positions from 7 across the wrap, middle -16 | 171 s |
| `make delay-sweep-full`, nominal board | 76 to 127, high side open and not measured, value 116 | 146 s |
| the same, early board | 104 to 127, high side open, value 127 | 153 s |
| the same, late board | 0 to 120, low side open, value 80 | 113 s |

Every window found equals the one the board model gives. `make bringup-negative` on one of
those trees failed all 15 bring-up tests on their bad inputs, as it must (0 passed, 15 failed).

## CI

`.ci/run` with an empty HOME on a fresh clone of 7b6d317 passed 25 of 25 checks in 23 min 58 s,
the 91 top-level tests of CI in 1,408 s at eight at a time. The run at c7a2336 had taken
30 min 22 s beside the test and plant runs of this record, with two checks failing to build.

## SDRAM subsystem out of context

`make ooc UNIT=sdram_subsystem FREQ=167` (125 MHz and a third), three seeds side by side, with the
`rtl/sdram` files as sources.

| tree | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| release 1.2 | 172.65 | 172.38 | 177.94 |
| c7a2336 | 181.06 | 172.29 | 162.89, misses |
| c7a2336 with the error input of the memory test registered once | 174.46 | 182.68 | 190.22 |

At c7a2336 seed 3 misses on a path from the misaligned window grant through the SDRAM error signal
into the memory test's state. A register on that input removes the path, and the worst path is then
a released controller path (command register to read pipe, 5.73 ns). That change is not on main:
it came after the top-level tests and CI of this record and needs both before it lands. The memory
test alone synthesizes to 451 LUT4, 70 PFUMX, 64 CCU2C and 461 TRELLIS_FF, and the subsystem grows
from 2,426 to 3,089 TRELLIS_COMB. On a unit bench of the subsystem the whole 128 MB took
136,384,818 cycles (1.0911 s at 125 MHz), one burst every 8 cycles in every pass, 16 cycles more at
each refresh.
