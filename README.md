# oropendola-fdk

SystemVerilog image of a cone-beam CT reconstruction card: an eight-view FDK backprojector on an
LFE5U-85F (speed grade 8, CABGA381) that reconstructs 256³ voxels from 300 views, bit-identical to
its own fixed-point model, behind a 32-bit USB 3 FIFO bridge and two x16 SDR SDRAMs.

The design is described in `doc/specification.rst` (with its sections in `doc/spec/`), the host
interface and register map in `doc/interface.rst`, the pins in `doc/pinout.rst`, the review
findings and the tests that cover them in `doc/design_review.rst`, the floorplan in
`doc/floorplan.rst`, and the testbench in `doc/verification.rst`. Run records are in `runs/`.

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs, side by side where they are independent:
the model's unit tests, the test-case generator, the pin checks with their negative cases, the
Verilator lint of the whole RTL, the unit testbenches, the self-checking top-level testbench
against the model, synthesis and packing of the whole design for the device, and the planted-fault
runs. It ends with a line `N passed, N failed`.

## Full-size targets (outside CI)

| target | what it does |
|---|---|
| `make release` | every full-size run below from an export of the last commit, side by side where independent, with one summary that fails on any failed or unrunnable item |
| `make accuracy`, `make accuracy-shift` | full-size fixed-point run against the double-precision backprojection (256³, 300 views), without detector shifts and with the calibration-like and the extreme shift profiles |
| `make envelope`, `make envelope-shift` | worst window over every tile and view, at the reference geometry and at 5 radii, and with every view its own shift of up to 16 samples |
| `make rate-full`, `make rate-full-shift` | the whole reconstruction at the reference geometry in Verilator (38,912 steps) with the next scan uploaded during the busiest tiles, without shifts and with calibration-like shifts; `make rate-check` plants its faults |
| `make rate-views VIEWS=<n>` | the whole 256³ volume with 8, 57 or 64 views, against the 70 % bus limit |
| `make readback-full` | a whole 256³ volume from 8 views on the whole card, read back over the link in streaming mode, with every trailer and response CRC recorded and the volume checksum registers compared; `make readback-check` flips one word read back, which it must fail |
| `make sim-shift-fault` | `shift_calibration_pacing_a` on RTL whose coordinate units read the live per-lane origins, which it must fail |
| `make sim-gray-fault`, `make sim-origin-fault`, `make sim-crc-fault` | top-level tests on RTL with a binary pointer in the DMA write crossing, the next step's origin in the last columns of a step, and a request executed although its CRC failed, each of which must fail |
| `make rate-check-engine` | the rate bench with the window idle level held low after the run end, which the engine bound check must catch |
| `make unused-pins-doc` | the unused-pin check, with its per-bank table written into the pin and bank plan |
| `make model`, `make bridge-tx-model` | link protocol message model and transmit pipeline model (Murphi, Debian package rumur) |
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with the floorplan |
| `make pnr-report`, `make crossing-check`, `make placement-png` | timing summary, structural clock-crossing check on the routed netlist, placement picture |
| `make crossing-check-planted`, `make crossing-check-planted-reset` | the crossing check on a routed RTL copy with one unsynchronized data path, or with one register cleared asynchronously by another domain's reset, which it must fail |
| `make netlist-smoke`, `make netlist-fault` | smoke test on the synthesized netlist with the ECP5 cell models, and with a planted netlist fault |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit alone, out of context |
| `make equiv-link-parser` | yosys proof that `link_parser` equals its version at e91e428; `EQUIV_PLANT=1` swaps two next states, which it must reject |
| `make equiv-dma-write`, `make equiv-bridge-if` | yosys proofs that `sdram_dma_write` and `bridge_if` equal their versions at 9641fbf; `EQUIV_PLANT=1` gives the last-word copy a wrong next state, or swaps the budget's two sums, which each proof must reject |
| `make sim-cov`, `make sim-4state` | line coverage of the CI tests, four-state Icarus run after reset |
| `make memtest-full`, `make phase-sweep-full`, `make delay-sweep-full` | the memory test over the whole 128 MB at the card's top level, the phase sweep over all 32 positions and the delay sweep over all 128 values on the board models of the testbench |
| `make sim-long`, `make sim-failing` | the bring-up sweeps and `header_check_free_volume`, which take 7 to 30 minutes each; the top-level tests listed as failing in the known issues |
| `make bringup-plants`, `make bringup-negative` | the bring-up and header check tests on RTL with a planted fault (`PLANT_MEMTEST_MASK`, `PLANT_TRIAL_NO_REVERT`, `PLANT_MARK_RELEASED`, `PLANT_HEADER_LATE`), and each bring-up test on its own bad board or host input, all of which must fail |

`make model` and `make bridge-tx-model` need the Debian package rumur, which `.ci/run` does not
install because no CI check uses it. `make release` installs it when it is missing.

## Release 1.3 runs

Release 1.3 is not made. Main carries its RTL, which adds board bring-up and margining to release
1.2: the header check word of a memory write (a corrupted address or length writes nothing), the
link fixes (the second link bound resets the SDRAM only while the sdram side holds the transfer),
the SDRAM clock phase set at run time (PLL dynamic phase of CLKOS2, SDRAM_PHASE), the bridge input
delay set at run time on the 34 received bridge inputs (DELAYF, with trial, bound, revert and the
delay search of a board whose build delay fails), the built-in memory test as a fifth SDRAM port
(range and address-line tests, mismatch count, first failing address and word, failing DQ mask),
the bring-up interlock, the sequential clearing of incomplete marks and BUILD_ID. VERSION reads
0x00050000. Two timing changes followed the release run (e293574, below).

The RTL on main is that of 1edf25f. `make pnr` at 1edf25f meets every clock with no hold
violation on all four seeds (`clk_sdram` 130.7, 139.5, 145.0 and 128.3 MHz, `clk_core` 115.3,
124.4, 122.2 and 117.3 MHz, `bd_clk` 109.3, 104.7, 111.1 and 111.1 MHz), the crossing check passes
on seeds 1 and 2 (1,760 paths, 45 of 45 rows, 41 reset assertion paths, 0 unsynchronized, largest
Gray bit skew 0.98 ns), and the seed 1 bitstream packs to 1,266,362 bytes
(runs/bridge-reset-bad-frame.md). The full-size simulation runs in the table below ran at 7ebba3d,
whose RTL differs from main's in the seq of the bad-frame sync frame, the crossing resets, the
SDRAM ports' request path and the bridge reset before the bad-frame sync frame. They were not run
again (known issue 33), so the next release run must be made at 1edf25f or later.

`make release` ran from an export of 7ebba3d: 18 of 21 items passed in 335 minutes; place and route, the coverage item and the full-length rate run failed (runs/release-1-3.md). Place and
route met every clock on the committed seed 1 only, so the release fails on that item (known issue
28). A first release run at 38cc7df, the same RTL, met every clock on seeds 1 to 3, but its rate
bench did not build (known issue 31).

| item | result at 7ebba3d |
|---|---|
| accuracy | 99.9251 % of voxels within one output step without shifts, 99.9288 % with calibration-like and 99.8439 % with extreme shifts, as at release 1.2 |
| envelope | worst window 56 x 31 at the reference geometry, 58 x 31 with the extreme shifts, every window fits 64 x 32 |
| protocol model | 32 of 32 runs as expected, with the header check scenarios and the planted early payload word (bug 21) caught |
| four-state run | no unknown control output after reset, the delay and PLL phase controls included |
| line coverage | fails: 95.1 % of `rtl/` (3,524 of 3,707 lines) against 90 %, but 5 of the 92 CI tests ran past the item's 900 s limit while the machine was overloaded (known issue 31); run again alone on the same build, the five pass |
| place and route | fails: the committed seed 1 meets every clock with no hold violation (`clk_sdram` 136.1 MHz, least slack 0.65 ns); seed 2 misses `bd_clk` (97.1 MHz), seeds 3 and 4 miss `clk_sdram` (111.6 and 124.6 MHz); `bd_clk` 118.6, 97.1, 106.6 and 109.3 MHz against release 1.2's 103.8, 120.2, 121.2 and 123.4 |
| crossing check | 1,716 paths between clocks, 44 of 44 listed crossings, 34 DELAYF as delay elements, 16 Gray pointers, largest bit skew 0.89 ns against 8 ns |
| unused pins | read from the routed bitstream of seed 1: 93 of 205 pins unused, none driving, each with a pull-down |
| placement picture | runs/release-1-3.png |
| bitstream | packed from seed 1, 1,250,568 bytes |
| netlist smoke test | `smoke_pacing_a`, `shift_calibration_pacing_a`, `frame_error_register_data` and `memtest_address_lines` pass on the synthesized netlist |
| whole-memory test | the whole 128 MB at the card's top level on the nominal board model: result 2 (pass), 0 errors, no failing DQ line, 1,091.110 ms of card time, fault counters 0, 19,749 s of wall time |
| phase sweep over all 32 positions | windows of 19, 8 and 19 positions on the nominal, late read and wrap boards, the last joined across the wrap; middles 0, -7 and -16, each as its board model gives |
| delay sweep over all 128 values | 76 to 127, 104 to 127 and 0 to 120 on the nominal, early and late boards, the open side reported as not measured, values 116, 127 and 80 by the one-edge rule |
| full-length rate run with shifts | fails, not finished: stopped at tile 911 of 1,024 after 5 h 33 min because the run had to end; at about 3 tiles a minute it needs about 6 h 15 min here; up to there every tile took 625,404 core cycles in 38 steps (16,458 per step) and the first 625,503, as at release 1.2, and the next scan's upload took 18,759,854 bridge cycles (187.6 ms, 187.5 ms at release 1.2); the volume, checksum and bus figures are taken at the run's end and were not reached |
| whole volume at 8, 57 and 64 views | 1,024 steps in 104,877,457 core cycles at 8 views, 8,192 steps in 134,851,876 and 134,851,900 cycles at 57 and 64 views, each equal to release 1.2 to the cycle; busiest one-step window of the bus 56.36 %, 57.92 % and 57.92 %, none above 70 %; whole volume and volume checksum equal to the model in all three |
| streamed read-back of a whole volume | the whole 256³ volume from 8 views, reconstructed on the card, read back in streaming mode in 106.05 ms (0.791 words per bridge clock) against a chip that refuses for 5 to 40 edges on 1 % of edges; 256 reads with header and trailer status 0 and 256 different response CRC words; volume equal to the model, VOLUME_CRC 0xd21b7964 equal to the model and to the host's walk; frame error and time-out counters 0; as at release 1.2 |

Other runs of the release 1.3 RTL: `.ci/run` with an empty HOME on a fresh clone of ec9de99 passed
25 of 25 checks and all 92 top-level tests of CI in 42 min 41 s, beside the first release run. At
e156864 `make sim-long` passed its five tests, and out of context the SDRAM subsystem reaches 174.5,
182.7 and 190.2 MHz against its 167 MHz unit target. At 9641fbf `make bringup-negative` caught all
15 bring-up tests failing on their bad inputs, and `make bringup-plants` caught
`PLANT_MARK_RELEASED`; the other three planted faults were caught at ec9de99. Out of context at
c7a2336 the link subsystem reaches `clk_bridge` 138.2, 138.9 and 141.0 MHz against 133 MHz
(runs/release-1-3-work.md). After the release run, e293574 takes the limiting `clk_sdram` and
`bd_clk` paths out of their loops in the DMA write channel and `bridge_if`, each module proven equal
to its previous version by yosys, and `make pnr` at e293574 meets every clock on all four seeds
(`clk_sdram` 148.1, 126.8, 128.6 and 131.5 MHz, `bd_clk` 114.7, 119.1, 119.6 and 116.2 MHz,
runs/release-1-3.md); the 92 top-level tests of CI pass there.

## Release 1.2

Release 1.2 is commit 3980c80. It adds integrity and recovery to release 1.1: a CRC-32 frame check
on every request and response (a request whose CRC fails is a loss at that transfer, counted in
FRAME_ERROR_COUNT), the volume checksum, word count and run number latched at run end
(VOLUME_CRC, VOLUME_WORDS, VOLUME_RUN), the streaming read-back mode (CONTROL.STREAM, order errors
as status 8), the link bound with command numbers, channel abort and a second bound that resets
the SDRAM (status 7, LINK_TIMEOUT_COUNT), the engine bound counted only while the SDRAM is ready
(ENGINE_TIMEOUT_COUNT), the run-start wait, the write-back drain, a write that meets a late refresh
writing no word, a Gray pointer check on every asynchronous FIFO, the unused-pin listing and a host
recovery procedure in `doc/interface.rst` that the fault tests follow. VERSION reads 0x00040000.
`make release` ran from a clean clone of 3980c80 and passed all 17 items in
205 minutes (runs/release-1-2.md).

| item | result at 3980c80 |
|---|---|
| accuracy | 99.9251 % of voxels within one output step of double precision without shifts, 99.9288 % with calibration-like shifts and 99.8439 % with extreme shifts, as at release 1.1 |
| envelope | worst window 56 x 31 at the reference geometry, 58 x 31 with the extreme shifts, every window fits 64 x 32 and no tap leaves its window |
| protocol model | 28 of 28 runs as expected: 8 scenarios with no error, liveness proved and every cover reached, and 20 planted bugs caught, the two scenarios and two bugs of the frame check among them |
| four-state run | no unknown control output after reset |
| line coverage | 96.9 % of `rtl/` (3,030 of 3,128 lines) by the 71 top-level tests of CI, all passing |
| place and route | seeds 1 to 4 meet every clock with no hold violation; `bd_clk` 103.8, 120.2, 121.2 and 123.4 MHz against 119.3, 121.6, 121.7 and 123.9 at release 1.1, the least slack 0.36 ns on seed 1 |
| crossing check | 1,191 paths between clocks, 40 of 40 listed crossings, 16 Gray pointers, largest bit skew 0.52 ns against 10 ns |
| placement picture | runs/release-1-2.png |
| bitstream | packed from seed 1, 1,201,031 bytes |
| netlist smoke test | `smoke_pacing_a`, `shift_calibration_pacing_a` and `frame_error_register_data` pass on the synthesized netlist |
| full-length rate run with shifts | 38,912 steps in 640,442,713 core cycles (6.40 s at 100 MHz, limit 699,050,667), 7.86 updates per cycle, as at release 1.1; 16,458 cycles in every step but the second (16,557); whole volume equal to the model, volume checksum 0xd15207e9 over 8,388,608 words equal to the model and to the volume read back; next scan uploaded in 187.5 ms with the longest link wait at 4,712 of 131,072 bridge cycles; the engine bound never fired; engine traffic 43.50 % of the bus, 52.78 % in the busiest step, 56.41 % in the busiest one-step window |
| whole volume at 8, 57 and 64 views | 1,024 steps in 104,877,457 core cycles at 8 views, 8,192 steps in 134,851,876 and 134,851,900 cycles at 57 and 64 views; busiest one-step window of the bus 56.35 %, 58.00 % and 57.93 %, none above 70 %; whole volume and volume checksum equal to the model in all three |
| streamed read-back of a whole volume | the whole 256³ volume from 8 views, reconstructed on the card, read back in streaming mode in 106.05 ms (79.1 M words/s, 0.791 words per bridge clock) against a chip that refuses for 5 to 40 edges on 1 % of edges; 256 reads with header and trailer status 0 and 256 different response CRC words; volume equal to the model, VOLUME_CRC 0xd21b7964 equal to the model and to the host's walk; frame error and time-out counters 0 |

Other runs of release 1.2: `.ci/run` with an empty HOME on a fresh clone of 507cfbc (the RTL and
tests of 3980c80) passed 25 of 25 checks and 71 of 71 top-level tests in 19 min 20 s, beside the
release's rate and read-back runs, and on 8777ab0 (two tests more, see below) 25 of 25 checks and
73 of 73 top-level tests in 18 min 12 s. Out of context at 3980c80 the link subsystem reaches `clk_bridge` 141.5,
122.8 and 135.5 MHz against the 133 MHz unit target (known issue 24), and at 9cf2315 `bridge_if`
204.5, 198.9 and 195.4 MHz and the output scaler 191.6, 188.1 and 200.4 MHz (runs/ooc-link.md,
runs/ooc-engine-core.md). The planted top-level faults of the integrity work were caught at 9cf2315
(runs/integrity-tests.md), and each recovery test added since fails with its fault removed
(runs/recovery-procedure.md).

Release 1.1 is commit 92c068f (runs/release-1-1.md), which added the per-view detector shifts and
the 70 % bus bound at every view count, and release 1.0 is commit 1b7fb51 (runs/release.md).

## Status

The table gives the state of the release 1.3 RTL on main. Every figure comes from the release run
at 7ebba3d (runs/release-1-3.md) unless another run is named. The full-length rate run did not finish on the release 1.3 RTL, so the speed figure at 300 views is release 1.2's.

| requirement | state | figure and run |
|---|---|---|
| Volume bit-identical to the fixed-point model, whatever the host pacing | met | the 94 top-level tests of CI at 808141c compare the volume read back over the link with the model bit for bit under both host pacings, clock stops, resets, errors, forced faults, per-view detector shifts and after each bring-up operation (`doc/verification.rst`); the whole-volume runs at 8, 57 and 64 views compare every word of the volume and the volume checksum with the model, and the streamed read-back compares a whole 8-view volume read over the link |
| Model within one output step of double precision on at least 99.5 % of voxels | met | 99.9251 % without shifts, 99.9288 % with calibration-like and 99.8439 % with extreme shifts, 256³ from 300 Shepp-Logan views (method in runs/accuracy.md) |
| 256³ from 300 views within 8 s, 90 % of the peak of eight updates per cycle | met at release 1.2; on the release 1.3 RTL not measured to the end | release 1.2: 38,912 steps in 640,442,713 core cycles, 6.40 s at 100 MHz, 7.86 updates per cycle (98.2 % of the peak), with shifts and the next scan uploaded (runs/release-1-2.md); at 7ebba3d the same run was stopped at tile 911 of 1,024 with every tile until then taking release 1.2's cycles, and the runs at 8, 57 and 64 views take exactly release 1.2's cycles (known issue 19) |
| Window reads and write-backs within 70 % of the SDRAM's 500 MB/s | met | busiest one-step window 56.36 %, 57.92 % and 57.92 % at 8, 57 and 64 views at 7ebba3d; 56.41 % at 300 views at release 1.2, whose run at 7ebba3d did not reach its end; worst-case bound 69.8 % of a step at 64 views or fewer and 56.6 % at 300 (`doc/spec/sdram.rst`); the memory test runs only while no scan runs (interlock) |
| Every clock met, hold too, on the committed seed and on one of three others | met at 1edf25f, not in the release run at 7ebba3d | at 1edf25f all four seeds meet every clock with no hold violation, seed 1 `clk_core` 115.3 MHz (100), `clk_sdram` 130.7 MHz (125), `clk_ctrl` 79.8 MHz (50), `bd_clk` 109.3 MHz (100), least slack 0.21 ns (`clk_sdram`, seed 4) (runs/bridge-reset-bad-frame.md); in the release run at 7ebba3d seed 1 met every clock and seeds 2 to 4 missed (known issue 28); floorplan in `doc/floorplan.rst` |
| Pinout by side, every port with its pin and I/O standard | met | bridge on banks 6 and 7 (left), SDRAM on banks 2 and 3 (right), all LVCMOS33 at 3.3 V, `bd_clk` and `clk25` on primary clock pins, SDRAM clocks from ODDRX1F; 112 of 205 I/O; the 93 unused pins undriven with a pull-down, read from the routed bitstream of seed 1 (`make unused-pins`); `make pin-check` and `make pin-plan-check` in CI (`doc/pinout.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met at 1edf25f, not at 7ebba3d | at 1edf25f `make crossing-check` on seeds 1 and 2: 1,760 paths, each ending in one of the 45 listed crossings, the 34 DELAYF taken as delay elements, Gray pointer bit skew at most 0.98 ns against 8 ns, and 41 reset assertion paths, none unsynchronized (runs/bridge-reset-bad-frame.md); the check fails on a planted unsynchronized data path and on a planted reset assertion (runs/crossing-planted.md, runs/crossing-resets.md); list in `doc/spec/clocks_io.rst` |
| External interfaces have timing budgets with assumed figures marked | met, part figures open | `doc/spec/clocks_io.rst`: I/O cell figures from the Trellis database for LFE5U-85F speed 8, part and board figures marked as assumed; the SDRAM clock phase and the bridge input delay are now set on the board by the bring-up sweeps of `doc/interface.rst`, whose DELAYF step and PLL phase step figures are assumed where the database gives none (known issues 5 and 30) |
| Bridge clock stop: transfer dropped, reconstruction and refresh go on, loss reported on reconnect without a reset | met | top-level tests `clock_stop_*`, `resync_after_cut`, `stale_host_sync`, `bridge_reset_mid_write`, `bridge_reset_before_bad_frame_sync`, `clock_drift`, `clock_stop_completion_owed` in CI |
| Each domain reset alone, in mid-traffic, and an access in the first cycle after it | met | `reset_each_domain`, `reset_engine_mid_fetch`, `reset_engine_mid_writeback`, `reset_sdram_mid_fetch`, `reset_engine_with_sdram_reset`, `reset_engine_during_sdram_reset`, `start_during_sdram_reset`, `shift_reset_engine_mid_fetch`, `engine_reset_during_init`, `engine_reset_during_sdram_reset` in CI; the engine reset unit testbench |
| Interface specified fully enough to verify from, with the outcome wherever requests meet | met | `doc/interface.rst`: register map, frame check, bounds, streaming mode, the table of where requests meet and the host recovery procedure; every forced fault and frame error of the top-level tests is recovered from by that procedure's steps and ends in a whole scan equal to the model (`doc/verification.rst`, runs/recovery-procedure.md); three outcomes are not reached by any test (known issue 27) |
| Link protocol model-checked | met | `make model` 32 of 32 with the frame check and the header check; `make bridge-tx-model` 12 of 13 with the failing run kept (known issue 8, runs/bridge-tx.md, commit abed791) |
| Testbench covers 90 % of the RTL lines; smoke test on the synthesized netlist; four-state run | met | at 808141c (RTL of 1edf25f) 97.3 % of `rtl/` (3,657 of 3,760 lines) by the 94 top-level tests of CI, all passing; `make netlist-smoke` passes its four tests on the netlist of 1edf25f, and `make sim-4state` passes there and in CI at 808141c (runs/bridge-reset-bad-frame.md); `make netlist-smoke` passes with `smoke_pacing_a`, `shift_calibration_pacing_a`, `frame_error_register_data` and `memtest_address_lines`, and `make netlist-fault` fails as it must (runs/netlist-smoke.md, commit 1465735); `make sim-4state` passes with the delay and PLL phase controls checked |
| Bitstream packs | met | `ecppack` on seed 1 at 1edf25f, 1,266,362 bytes (runs/bridge-reset-bad-frame.md) |
| CI plants bugs and catches each, one in the constraints | met | `tests/mutants.tsv`: M1, M4 (constraints), M5 and M6 caught in CI; M2 and M3 listed as equivalent (known issue 6); the integrity work adds planted faults for the frame check, the Gray check and the bounds (runs/integrity-tests.md) |
| Design review table with a test or run per finding | met | `doc/design_review.rst`: rows R1 to R10, C1 to C6, M1 to M3, F1 to F22, D1 and D2, E1 to E9 and B1 to B10, each with its status at 7ebba3d or the commit it names; F18 partly (bridge margin) |
| Link at the bridge's full rate | met in streaming mode, for chips that refuse for five edges or more | CONTROL.STREAM: the whole volume read back in 106.05 ms, 0.791 words per clock with the chip model's refusals (`make readback-full` in the release run); the default of one word in flight stays at 0.333 words per clock, 252 to 281 ms, for chips that refuse for single edges (runs/bridge-tx.md, commit abed791, known issue 8) |
| Per-view detector shifts in u and v, applied in each lane's coordinate unit, closed again at the same clocks | met | shifts from the term table checked on the whole 32-bit words at term load and carried by every column down the coordinate units' pipelines; six top-level shift tests in CI equal to the model, the live-origin fault caught by `make sim-shift-fault`; zero shifts give the release 1.0 case volumes (`make zero-shift-check` in CI); the four clocks met on all four seeds at release 1.2 and on seed 1 of 7ebba3d |

## Known issues

Every missed target, failing test, unbuilt part and weakness found so far, each with its reason.

1. Place and route regions are hard for nextpnr's static placer. Two tight regions left cells
   outside their boxes and hung one seed in legalisation (runs/pnr-seventh.md), so the floorplan
   keeps one loose region for the SDRAM subsystem only, and each seed is stopped after two hours.
   The link is still placed at the right beside the SDRAM region, because 354 nets into clock
   crossings pull its bridge side there against 76 to its pins. Three loose bridge regions each
   missed a clock on one seed or more (runs/bridge-margin.md). The DMA read crossing's block RAM
   output is registered since c74f0ad, and the worst `bd_clk` path now runs from the parser's
   request logic into the transmit drop flag. In the release run of release 1.1 `bd_clk` reaches
   119.3 to 123.9 MHz on the four seeds, at least 1.61 ns of slack, against 114.6 to 121.7 MHz at
   release 1.0. In the release run of release 1.2 it reaches 103.8, 120.2, 121.2 and 123.4 MHz, so
   the committed seed 1 keeps only 0.36 ns, on a path from the parser's request data into the
   transmit drop flag that has no CRC on it. `clk_sdram` keeps 0.54 to 0.90 ns and `clk_core` 1.14
   to 1.52 ns (runs/release-1-2.md). At 9cf2315, before the parser's loss choice was written once,
   the same seeds gave `bd_clk` 124.4, 123.8, 103.6 and 126.5 MHz and `clk_sdram` 0.01 ns of slack
   on seed 1 (runs/pnr-integrity.md), so these margins move by several percent with any change.
2. The window miss of `window_miss_count` is produced by forcing internal signals of the fetch
   engine and the lanes; no scan that the header check accepts produces one.
3. The netlist smoke test runs `smoke_pacing_a`, `shift_calibration_pacing_a`,
   `frame_error_register_data` and `memtest_address_lines` only, without cell or routing delays. The block
   RAM and multiplier models are the project's own (`tb/netlist/`), because the installed yosys
   has none that simulate, so an error shared by yosys's memory mapping and these models would
   pass. Tests that force or probe signals inside `card_core` cannot run on the netlist.
4. `reset_engine_mid_writeback` holds a partial write-back burst at the SDRAM side by forcing the
   port's `wb_valid` low, because a burst is normally part-taken for only a few cycles, and the
   words that the crossing hands out during the hold are lost. It does not check that whole
   bursts taken before the reset are written; only the SDRAM unit case does.
   `start_pending_across_sdram_reset` sees SDRAM_READY clear in one STATUS read only.
5. I/O timing is checked by no tool. The SDRAM and bridge budgets use the Trellis I/O cell
   figures and assumed part and board figures, and the bridge input delay must be confirmed on a
   board. The 93 unused pins are read back from the packed bitstream by `make unused-pins` (in
   CI, from the I/O ring bitstream, and from the routed bitstream of seed 1 in
   runs/pnr-integrity.md): every one is an input with no driver and a pull-down.
6. Two planted faults are listed as equivalent in function by argument, not by proof. M2
   (look-ahead shadowing in the SDRAM bank machine) changes only which row commands are issued
   ahead, and no check measures look-ahead efficiency with two requests on one bank. M3 (the clear
   of the held response in the register block) was caught when drawn but not after the link's
   write-check change, because the next response is never raised before the previous response
   handshake has completed. Replacements M5 and M6 were drawn and are caught.
7. The engine bound (2,048 `clk_ctrl` cycles, counted only while the SDRAM is ready) ends a wait
   for window reads that never return with an SDRAM reset, and every run start waits for the
   reads of the run before. Repeated SDRAM_RESETs still hold the engine in reset as long as they
   last, because the init time is never counted. When the engine bound fires with no DMA transfer
   in progress, SDRAM_ERROR stays clear and only ENGINE_TIMEOUT tells of the SDRAM reset.
8. Transmit at the bridge's full rate is not achievable against a chip that lifts TXE_N for
   single edges. With I/O registers on TXE_N, WR_N and the data, the card learns a word's fate
   three edges after choosing it, so no transmitter keeps order at more than one word per three
   edges. One word in flight stays the default (252 to 281 ms for the volume against 84 ms).
   The streaming mode, selected by CONTROL.STREAM, keeps order only against refusals of five
   edges or more, which is a board requirement: against single-edge refusals a word taken out of
   order ends the read with status 8 and sets ORDER_ERROR (`stream_order_error`), and `make
   bridge-tx-stream` (single-edge refusals) fails and is kept outside CI, as is the model run
   `gated_replay_any_refusal` (runs/bridge-tx.md).
9. `engine_core` with its real lanes reaches 128.0 MHz out of context against the 133 MHz unit
   target (the full device meets 100 MHz). The limit is the route from a lane's logic to a
   distant multiplier site.
10. The lanes drain between steps, about 74 cycles per step against the allowance of 1,581.
    `STALL_CYCLES` also counts waits for an accumulator bank still in write-back.
11. Crossing check limits: the Gray coding of the FIFO pointers is asserted in simulation only
    (every asynchronous FIFO, off in reset; `make sim-gray-fault` and `lib-fifo-gray-fault`), not
    in the netlist; for LUT RAM reads and held data the arrival is the largest at the endpoint,
    which may come from the endpoint's own clock, so those figures are upper bounds; list rows
    are matched by instance names that must survive synthesis. The reset trace finds the registers
    of a reset synchronizer and the handshake's hold register by their RTL names (`chain`,
    `caught`, `rst_n_out`, `hold`) and takes in a nameless last stage by its feed, and it does not
    prove that a listed domain reset asserts together with its domain's own reset (the reason of
    `power_reset` rests on reading the RTL).
12. Link weakness found by reasoning: a sync frame with the current sequence number inside a
    payload would be taken as the host's sync frame (accepted risk). Since c7a2336 a status 0 write
    that starts at or below a mark's low end raises it, so a sequential upload clears a mark of any
    size; a write that starts inside a mark above its low end still leaves it whole.
13. At 48 views or fewer the paced write-back of a tile (102,400 core cycles) outlasts the next
    tile, so the engine waits for its bank at every tile: the whole volume takes 1.05 s at 8 views
    (runs/writeback-views.md). The 20-view frames of CI wait too, so a reconstruction of the
    smoke frame takes about 738,000 core cycles instead of about 400,000. The last tile of a scan
    of 16 views or fewer is paced at 100 cycles, because the scaler takes the sequencer's zero
    spacing as full speed only after a paced tile of the run, a rule that infers the end of the
    window reads instead of reading it from the sequencer.
14. SDRAM errors other than a reset (a late refresh, a misaligned window request) are raised only
    in the SDRAM unit testbench, because the RTL never produces them in normal use, and the
    malformed write-back burst only by a force in `malformed_writeback_full`. No top-level test
    ends a read with a controller error. After the error acknowledgement of a malformed burst the
    write-back port drains the crossing until the next run start, and a write after a late refresh
    writes no word (SDRAM unit testbench).
15. The small test cases score about 92 % on the accuracy criterion with 20 or 27 views; they are
    not judged against the target, which applies to the full-size run.
16. The top-level cases 19 to 22 of the link protocol section and the cut read of
    `reset_each_domain` raise the SDRAM reset by a force on `reset_ctrl`'s input, because the
    card handles one transfer at a time and an SDRAM_RESET written over the link never lands
    inside another transfer.
17. Resources are below the plan's estimate: 32,734 logic cells against about 44,500 LUTs, 61
    multipliers against 94 (the coordinate units time-share three each), 112 block RAMs against
    134. Nothing was added to reach a size.
18. The next scan is uploaded at 209.7 MB/s, not at the bridge's 400 MB/s, while the engine
    runs: DMA traffic ranks below the engine, and the window reads of the widest slabs leave about
    half of the SDRAM bus. The whole scan took 187.6 ms with the step period unchanged
    (runs/release-1-1.md).
19. The full-length rate run needs about 6 h 15 min on this machine at the release 1.3 RTL (about 3
    tiles a minute), and in the release run at 7ebba3d it was stopped unfinished at tile 911 of
    1,024. It took 3 h 23 min in the release run of release 1.2 (3 h 14 min at release 1.1, 3 h 7
    min at release 1.0), against the three hours aimed at. The whole-memory test took 19,749 s of
    wall time in the release run at 7ebba3d (14,160 s on a tree before c7a2336) for 1.1 s of card
    time, and the streamed read-back 11,017 s against 5,004 s at release 1.2, because the board
    model's delay queues put many events into every SDRAM clock period. Threads made the simulation
    slower, and most of the design is evaluated in Verilator's active region for a reason not yet
    found (runs/rate.md).
20. Detector shift weaknesses: the fault that gives the last three columns of a step the next
    step's origin (`make sim-origin-fault`) is planted in the coordinate unit's origin select,
    not in the column pipeline itself; the planted live-origin fault is caught by
    the window miss count before the volume compare, because the lanes then also take the next
    step's window origins; the shift cases' taps off the detector are counted from the RTL's own
    lane coordinates; a view that fails the shifted axis rule still writes its cut 20-bit origins
    to the term store, which the run never reads because it ends first. The zero-shift check
    compares case volumes whose phantom projections depend on the compiler and maths library,
    and 7 of its 10 release 1.0 cases end in an error with an empty volume.
21. The term store's read port limits the fetch engine out of context at 150.6 MHz and the engine
    core with register shells at 144.9 MHz (runs/ooc-shifts.md), and `clk_core` fell from 116 to
    127 MHz at release 1.0 to 111 to 121 MHz on the full device with the shifts, at least 1.01 ns
    of slack (runs/release-1-1.md).

22. Closed at c7a2336: a memory write carries a header check word, and a corrupted address or length
    writes nothing anywhere (`header_check_scan_buffer`, `header_check_free_volume`,
    `header_check_held_volume` pass, SDRAM compared word for word).
23. Since c7a2336 the second link bound resets the SDRAM only while the sdram side holds the transfer,
    and a write whose command never crossed is not marked (`link_bound_completion_taken`,
    `link_bound_command_not_taken`). Such a write whose discarded payload then fails its CRC word is
    still marked, as the released status 6 discard is. A word lost inside the DMA read channel shifts the
    words after it, and the good count of the status 7 trailer then covers shifted data, so the
    host must use no data word of a read that ends with status 7 (`doc/interface.rst`).
24. Closed at c7a2336: out of context the link subsystem reaches `clk_bridge` 138.2, 138.9 and 141.0 MHz
    on seeds 1 to 3 against the 133 MHz unit target (runs/release-1-3-work.md).
25. CI takes longer than the twenty minutes aimed at: 33 min 58 s at 808141c with 94 top-level
    tests beside the coverage run, 44 min 12 s at 9722331 with 93 beside place and route on four
    seeds, the netlist smoke test and the coverage run, 32 min
    24 s at e293574 with 92 top-level tests beside three full-size simulations of the release run, 42 min 41 s at ec9de99 beside the
    first release run, and 23 min 58 s at 7b6d317 with 91 tests on a machine without other work
    (runs/release-1-3-work.md). At e293574 the longest checks are the top-level tests (92 tests,
    eight at a time, 1,910 s), the link unit benches (1,407 s), the engine core unit bench (1,018
    s) and the planted faults (868 s). The link subsystem bench compiles as one function at -O0
    to work around a Verilator fork bug, seven times with the planted faults.
26. Code repeated by the integrity work and not folded: the DMA crossing bench repeats helper tasks
    of the SDRAM and engine reset benches, and the three hold timers of `reset_ctrl` share one
    shape, each with its own trigger and release. The parser's two loss branches were folded into
    one choice at 818976c, proved equal to the version before by `make equiv-link-parser`.
27. Closed at c7a2336: status 5 after a header bit error, a repeated engine bound and bit errors in E0
    and E2 of a loss event are reached by `bad_frame_header_bit_error`, `engine_bound_twice`,
    `frame_error_event_e0` and `frame_error_event_e2`, each ending in a whole scan equal to the model.
28. Closure does not hold on a second seed at 7ebba3d, and it moves with every netlist. In the
    release run at 7ebba3d seed 1 meets every clock, seed 2 misses `bd_clk` at 97.1 MHz and seeds 3
    and 4 miss `clk_sdram` at 111.6 and 124.6 MHz. The same RTL at 38cc7df met on seeds 1 to 3, and
    at e156864 on seeds 1 and 4. BUILD_ID enters the register read as a constant, so every commit
    maps to another netlist (LUT4 20,620 at 38cc7df, 20,763 at 7ebba3d), and a release must be
    placed and routed for its own commit. The limiting `clk_sdram` path is the DMA write channel's
    loop from its fill slot through the slot's full flag, the write data handshake and the 17-bit
    last-word compare back into the slot state (8.0 to 9.0 ns, 9 logic cells). The limiting
    `bd_clk` path runs from the loss flag through the LUT that gates the `bd_oe_n_o` pad, which
    synthesis shares with the receive issue logic and places beside the pad, into the 18-bit
    receive budget adder (9.2 to 10.3 ns, of which 5.3 ns is routing out to the pad and back)
    (runs/release-1-3.md). Since e293574 both loops are cut (registered copies of the slot flag and the last-word
    compare; the budget formed with and without a strobe and only selected, and the pad given a
    flop of its own), and `make pnr` at e293574 meets every clock on all four seeds, with 0.11 ns
    of `clk_sdram` slack on seed 2 between the SDRAM controller and the DMA read channel. Those
    figures hold for that commit only. At 1edf25f all four seeds meet every clock, and the least
    slack, 0.21 ns on seed 4, lies on the path from `window_request_fifo` into the DMA read
    channel (runs/bridge-reset-bad-frame.md).
29. Closed at ec9de99: `reset_engine_mid_fetch` failed at c7a2336 because the testbench's
    window-burst watch sampled the handshake 1 ns after the `clk_sdram` edge, where an engine
    reset could withdraw a request the watch had counted. It samples at the edge now; the test
    passes in CI with 6 bursts in flight (the crossing owes 48 words), and it and
    `shift_reset_engine_mid_fetch` fail on RTL that releases the core without waiting for the
    owed words. That bad RTL is caught by a thin margin: the core was released 0.01 us before the
    last owed burst returned. The write-back hold watch beside it still samples 1 ns after the
    edge and may have the same race; no test has shown it.
30. Bring-up limits. DELAYF sits on the 34 received bridge inputs, not on the 38 that the
    architecture names, because the received byte enables are ignored and have no input path. The DELAYF step and direction, the PLL's settle time after a phase step and its
    lock through a step are assumed figures, and the stand-ins model exactly those figures, so
    the sweeps prove the card's procedure, not the parts. The link unit bench tests the trial
    bound by forcing its counter 4,096 cycles short of 2^21; the top-level revert tests run the
    full bound. MEMTEST_ERRORS does not saturate in the RTL, but the count cannot exceed 2^26.
    The sweeps and `header_check_free_volume` take 7 to 30 minutes each and run outside CI
    (`make sim-long`). A board reset during a memory test or phase change clears the incomplete
    marks that it set, as every board reset does, so the host reloads both buffers after one.
    After a phase change a scan upload clears a buffer's mark only when the writes reach the end
    of the buffer, so the phase tests write zeros after the scan up to 0xA00000 (about 105 ms of
    link time). Not tested: the interlock's refusal with a memory transfer open, because over a
    link that runs one transfer at a time no register write reaches the ctrl side while one is
    open and Verilator cannot force the ctrl flag; MEMTEST_START answering 6 while SDRAM_READY is
    clear. `bringup_frame_error_no_search` stalls the host's drain so that 196,617 words reach the
    hunt before the host sees its loss event. Verilator drops a delayed nonblocking assignment that
    is still pending when the next is made, so the board model's delays are explicit time-ordered
    queues.
31. The first release run at 38cc7df failed its rate and view-count items because the rate bench
    did not build: the testbench's SDRAM read-back of `tb_top`'s parts was included in every
    bench, and the rate bench has no card. CI did not build the rate bench then. 7ebba3d leaves
    the read-back out of benches without the card and adds `rate-build` to CI. The whole-memory
    test, coverage and read-back items of that run left no result because the machine was
    restarted while they ran. In the release run at 7ebba3d a CI run and the bring-up negative
    tests shared the machine for its first hour, and five long top-level tests of the coverage
    build (`header_check_held_volume`, `bringup_delay_search`, `bringup_reset_keeps_settings`,
    `bad_frame_header_bit_error`, `engine_bound_twice`) ran past the 900 s limit of `sim-cov`, so
    that item fails with 87 of 92 tests passing. Run again alone on the same coverage build after the release run, the five passed in 149 to
    441 s.
32. `make equiv-link-parser` fails: since the release 1.3 work `link_parser` holds the delay
    controller (`bridge_delay`), which the proof does not read, so the design does not elaborate,
    and the parser has changed from its reference version e91e428 by the header check. The proof
    stands for 818976c only and is not run in CI.
33. The full-size simulation runs (rate, view counts, streamed read-back, whole-memory test and
    sweeps) of the release table ran at 7ebba3d, and the RTL of main (1edf25f) differs from it in
    the bad-frame seq, the crossing resets, the SDRAM ports' request path and the bridge reset
    before the bad-frame sync frame. A crossing reopens at least 16 cycles of each side's clock
    after a reset, and no full-size run has measured the cycle counts at the present RTL. Line
    coverage, the netlist smoke test, the four-state run, the CI tests and the unit benches pass at
    1edf25f (runs/bridge-reset-bad-frame.md).
34. Crossing sides now wait for each other. A side leaves reset only after it has seen the other
    side down, so while the bridge clock is stopped and the bridge side not yet reset, the SDRAM
    and ctrl sides of the bridge crossings stay closed after their own reset until the bridge clock
    returns and the bridge side has been reset. A word that a side passes in the two or three
    cycles before its reset acts is still delivered. `sync_bits` repeats its shift for the
    asynchronous and the synchronous reset form.

## Figures and commits

The release 1.3 figures come from `make release` at 7ebba3d (runs/release-1-3.md): synthesis,
accuracy and envelope with and without shifts, protocol model, four-state run, line coverage,
place and route on four seeds, crossing check, unused pins from the routed bitstream, placement
picture, bitstream, netlist smoke test, the whole-memory test, the phase and delay sweeps, the
whole volume at 8, 57 and 64 views and the streamed read-back. The full-length rate run of that
release run was stopped unfinished, so the 300-view figures are those of release 1.2
(runs/release-1-2.md, 3980c80). The same record holds the first release run at 38cc7df, whose RTL
and constraints equal 7ebba3d's, and the runs before it (place and route at c7a2336, e156864 and
38cc7df, the SDRAM subsystem out of context, the top-level tests and `make sim-long` at e156864).
ec9de99 mends the window-burst watch of the testbench and 7ebba3d mends the rate bench's build.
9641fbf raises the time-out of one planted-fault test, and the bring-up negative tests and that
planted fault ran there. e293574 changes `sdram_dma_write` and `bridge_if` for timing, proven
equal to 9641fbf, and its place and route, out-of-context runs and CI tests are in the same
record. Because both changed modules are proven equal at their ports, cycle for cycle, the
simulation figures of the run at 7ebba3d describe the behaviour of e293574 too; its netlist and
its place and route differ. `.ci/run` passed on a fresh clone of ec9de99 and of e293574 (26 of 26
checks, 92 of 92 top-level tests, 32 min 24 s beside the release run's last three simulations).
The RTL of main is that of 1edf25f. Its place and route on four seeds, crossing check, line
coverage, netlist smoke test, four-state run and bitstream are in runs/bridge-reset-bad-frame.md,
with `.ci/run` on a fresh clone of 808141c (26 of 26 checks, 94 of 94 top-level tests, 33 min 58
s). The crossing and seq mends before it and their runs are in runs/crossing-resets.md. The
commits after 808141c change documents and run records only. The figures of the release 1.3 work before 38cc7df are
in runs/release-1-3-work.md (c7a2336), and those of release 1.2 in runs/release-1-2.md (3980c80)
with the earlier runs named there.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `top` (pins, PLL, I/O registers, integration), `engine` (lanes, accumulators, fetch, sequencer, scaler), `sdram`, `link` (bridge, registers, ownership, resets), `lib` (crossings) |
| `model/` | C++ fixed-point model, phantom generator, double-precision reference, case and vector writers |
| `tb/` | top-level testbench, SDRAM and bridge models, unit benches (`tb/unit`), rate bench (`tb/rate`), primitive stand-ins (`tb/standin`) |
| `protocol/` | Murphi model of the link protocol |
| `constraints/` | pin and clock constraints |
| `scripts/` | flow and check scripts |
| `mk/` | make rules per area |
| `tests/cases/` | test-case configurations, a bad LPF, and the planted-fault table (`tests/mutants.tsv`) |
| `doc/` | specification, interface, pin plan, floorplan, design review, verification |
| `runs/` | run records and placement pictures |
