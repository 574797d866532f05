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
| `make crossing-check-planted` | the crossing check on a routed RTL copy with one unsynchronized path, which it must fail |
| `make netlist-smoke`, `make netlist-fault` | smoke test on the synthesized netlist with the ECP5 cell models, and with a planted netlist fault |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit alone, out of context |
| `make sim-cov`, `make sim-4state` | line coverage of the CI tests, four-state Icarus run after reset |

`make model` and `make bridge-tx-model` need the Debian package rumur, which `.ci/run` does not
install because no CI check uses it. `make release` installs it when it is missing.

## Release 1.1

Release 1.1 is commit 92c068f. It adds the per-view detector shifts of the scanner's geometric
calibration, keeps window reads and write-backs within 70 % of the SDRAM bus at every view count
from 1 to 300, ends a DMA read on any SDRAM error with an error trailer, registers the DMA read
crossing's block RAM output, and reports VERSION 0x00030000. `make release` ran from a clean clone
of that commit and passed all 16 items in 195 minutes (runs/release-1-1.md).

| item | result at 92c068f |
|---|---|
| accuracy | 99.9251 % of voxels within one output step of double precision without shifts, 99.9288 % with calibration-like shifts and 99.8439 % with extreme shifts (up to 16 samples, every view its own) |
| envelope | worst window 56 x 31 at the reference geometry, 58 x 31 with the extreme shifts, every window fits 64 x 32 and no tap leaves its window |
| protocol model | 24 of 24 runs as expected (6 scenarios, 18 planted bugs) |
| four-state run | no unknown control output after reset |
| line coverage | 96.9 % of `rtl/` by the 48 top-level tests of CI |
| place and route | seeds 1 to 4 meet every clock with no hold violation |
| crossing check | 1,035 paths between clocks, 35 of 35 listed crossings, 16 Gray pointers, largest bit skew 0.62 ns against 8 ns |
| placement picture | runs/release-1-1.png |
| bitstream | packed from seed 1, 1,186,894 bytes |
| netlist smoke test | `smoke_pacing_a` and `shift_calibration_pacing_a` pass on the synthesized netlist |
| full-length rate run with shifts | 38,912 steps in 640,442,713 core cycles (6.40 s at 100 MHz, limit 699,050,667), 7.86 updates per cycle, whole volume equal to the model, next scan uploaded in 187.6 ms; 16,458 cycles in every step but the second of the run, which takes 16,557 because the second fetch now waits a step after the first |
| whole volume at 8, 57 and 64 views | 1,024 steps in 104,877,457 core cycles at 8 views, where the engine waits for its bank at every tile, and 8,192 steps in 134,851,877 and 134,851,901 cycles at 57 and 64 views with the step period of 16,458; busiest one-step window of the bus 56.37 %, 57.96 % and 57.91 %, none above 70 %; whole volume equal to the model in all three |

Release 1.0 is commit 1b7fb51 (runs/release.md). The commits after 92c068f change documents and
run records, and fold a repeated task of the SDRAM unit testbench into one (9ffd9e4).

## Integrity and recovery

The commits from 941e29f on add the integrity and recovery work planned for release 1.2: a CRC-32
frame check on every request and response (a request whose CRC fails is a loss at that transfer,
counted in FRAME_ERROR_COUNT), the volume checksum, word count and run number latched at run end
(VOLUME_CRC, VOLUME_WORDS, VOLUME_RUN), the streaming read-back mode (CONTROL.STREAM, order errors
as status 8), the link bound with command numbers, channel abort and a second bound that resets
the SDRAM (status 7, LINK_TIMEOUT_COUNT), the engine bound counted only while the SDRAM is ready
(ENGINE_TIMEOUT_COUNT), the run-start wait, the write-back drain, a write that meets a late refresh
writing no word, a Gray pointer check on every asynchronous FIFO and the unused-pin listing.
VERSION reads 0x00040000. Release 1.2 is not made yet: its release run from a clean checkout has
not been run.

| item | result | run |
|---|---|---|
| CI | 25 of 25 checks in 17 min 41 s, 70 of 70 top-level tests, the 22 new ones among them | `.ci/run` with an empty HOME on a fresh clone of c868034 |
| place and route | every clock and hold met on seeds 1 to 4, `bd_clk` 124.4, 123.8, 103.6 and 126.5 MHz against 119.3 to 123.9 at release 1.1; no worst `bd_clk` path through a CRC | 9cf2315, runs/pnr-integrity.md |
| crossing check | 1,191 paths, 40 of 40 listed crossings, 16 Gray pointers, no violation | 9cf2315, runs/pnr-integrity.md |
| unused pins | 93 of 205 pins unused, none driving, all with a pull-down, from the routed bitstream of seed 1 and in CI from the I/O ring bitstream | 9cf2315, runs/pnr-integrity.md |
| bitstream | packed from seed 1, 1,200,114 bytes | 9cf2315 |
| line coverage | 96.7 % of `rtl/` (3,033 of 3,138 lines) by the 70 CI tests | `make sim-cov` at 9cf2315 |
| netlist smoke test | `smoke_pacing_a`, `shift_calibration_pacing_a` and `frame_error_register_data` pass on the synthesized netlist | `make netlist-smoke` at 9cf2315 |
| four-state run | no unknown control output after reset | CI at eb951d0 |
| out of context | link subsystem `clk_bridge` 131.6, 137.3 and 139.9 MHz against 133 (known issue 24), `bridge_if` 204.5, 198.9 and 195.4 MHz, output scaler 191.6, 188.1 and 200.4 MHz | runs/ooc-link.md, runs/ooc-engine-core.md |
| message model | 28 of 28 runs, the planted bug of a request executed although its CRC failed caught | 605f4de, runs/protocol-crc.md |
| planted faults | binary Gray pointer, next step's origin in the last columns, request executed despite its CRC: each caught by a top-level test | 9cf2315, runs/integrity-tests.md |
| streamed read-back at full size | whole 256³ volume from 8 views read back in streaming mode in 106.05 ms (79.1 M words/s, 0.791 words per bridge clock) against a chip that refuses for 5 to 40 edges on 1 % of edges; 256 reads with trailer status 0, every response CRC recorded; volume equal to the model, VOLUME_CRC 0xd21b7964 equal to the model and to the host's walk; frame error and time-out counters 0 | `make readback-full` at 9cf2315, runs/readback-full.md |
| full-length run with shifts | 640,442,713 core cycles and a step period of 16,458 as at release 1.1; volume checksum 0xd15207e9 over 8,388,608 words at run end, equal to the model and to the volume read back; longest link wait 4,712 bridge cycles against 131,072; engine bound never fired | `make rate-full-shift`, rate bench files equal to 9cf2315 but for the unrolled `crc32_word`, runs/rate-integrity.md |

## Status

Every figure comes from the release run at 92c068f (runs/release-1-1.md) unless another run is
named. The section above gives the figures of the integrity work.

| requirement | state | figure and run |
|---|---|---|
| Volume bit-identical to the fixed-point model, whatever the host pacing | met | the top-level tests compare the volume read back over the link with the model bit for bit under both host pacings, clock stops, resets, errors and per-view detector shifts (`doc/verification.rst`); the full-length run compares the whole 256³ volume of a scan with calibration-like shifts, 8,388,608 words with none differing |
| Model within one output step of double precision on at least 99.5 % of voxels | met | 99.9251 % without shifts, 99.9288 % with calibration-like and 99.8439 % with extreme shifts, 256³ from 300 Shepp-Logan views (method in runs/accuracy.md) |
| 256³ from 300 views within 8 s, 90 % of the peak of eight updates per cycle | met | full-length run with calibration-like shifts: 38,912 steps in 640,442,713 core cycles, 6.40 s at 100 MHz against the 699,050,667 cycles that 90 % of the peak allows, 7.86 updates per cycle (98.2 % of the peak), 16,458 cycles in every step with and without upload traffic except the second step of the run (16,557, 99 stall cycles); the run and the volume read-back (0.25 to 0.28 s) take about 6.7 s, and the next scan's upload (0.19 s) overlaps the run |
| Window reads and write-backs within 70 % of the SDRAM's 500 MB/s | met | engine traffic 43.5 % of the bus over the full-length run with shifts, 52.8 % in the busiest step and 56.4 % in the busiest window of one step; whole volume at 8, 57 and 64 views with the busiest window at 56.4 %, 58.0 % and 57.9 %, none above 70 %; worst-case bound 69.8 % of a step at 64 views or fewer and 56.6 % at 300 (`doc/spec/sdram.rst`) |
| Every clock met, hold too, on the committed seed and on one of three others | met on all four seeds | on seed 1 `clk_core` 115.3 MHz (100), `clk_sdram` 154.7 MHz (125), `clk_ctrl` 139.8 MHz (50), `bd_clk` 119.3 MHz (100); least slack 1.01 ns (`clk_core`, seed 3); no hold violation on any seed; floorplan in `doc/floorplan.rst` |
| Pinout by side, every port with its pin and I/O standard | met | bridge on banks 6 and 7 (left), SDRAM on banks 2 and 3 (right), all LVCMOS33 at 3.3 V, `bd_clk` and `clk25` on primary clock pins, SDRAM clocks from ODDRX1F; 112 of 205 I/O; `make pin-check` and `make pin-plan-check` in CI (`doc/pinout.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | `make crossing-check` on seed 1: 1,035 paths, each ending in one of the 35 listed crossings, Gray pointer bit skew at most 0.62 ns against 8 ns; the check fails on a planted unsynchronized path (runs/crossing-planted.md, commit 4ffa5d6); list in `doc/spec/clocks_io.rst` |
| External interfaces have timing budgets with assumed figures marked | met, one figure open | `doc/spec/clocks_io.rst`: I/O cell figures from the Trellis database for LFE5U-85F speed 8, part and board figures marked as assumed; the bridge input delay must be confirmed on a board (known issue 5) |
| Bridge clock stop: transfer dropped, reconstruction and refresh go on, loss reported on reconnect without a reset | met | top-level tests `clock_stop_*`, `resync_after_cut`, `stale_host_sync`, `bridge_reset_mid_write`, `clock_drift` in CI |
| Each domain reset alone, in mid-traffic, and an access in the first cycle after it | met | `reset_each_domain`, `reset_engine_mid_fetch`, `reset_engine_mid_writeback`, `reset_sdram_mid_fetch`, `reset_engine_with_sdram_reset`, `reset_engine_during_sdram_reset`, `start_during_sdram_reset`, `shift_reset_engine_mid_fetch` in CI; the engine reset unit testbench |
| Link protocol model-checked | met | `make model` 24 of 24 at release 1.1 and 28 of 28 with the frame check (605f4de); `make bridge-tx-model` 12 of 13 with the failing run kept (known issue 8, runs/bridge-tx.md, commit abed791) |
| Testbench covers 90 % of the RTL lines; smoke test on the synthesized netlist; four-state run | met | 96.9 % of the lines of `rtl/`; `make netlist-smoke` passes with `smoke_pacing_a` and `shift_calibration_pacing_a`, and `make netlist-fault` fails as it must (runs/netlist-smoke.md, commit 1465735); `make sim-4state` passes |
| Bitstream packs | met | `ecppack` on seed 1, 1,186,894 bytes |
| CI plants bugs and catches each, one in the constraints | met | `tests/mutants.tsv`: M1, M4 (constraints), M5 and M6 caught in CI; M2 and M3 listed as equivalent (known issue 6) |
| Design review table with a test or run per finding | met | `doc/design_review.rst`: rows R1 to R10, C1 to C6, M1 to M3, F1 to F18, D1 and D2, and E1 to E9 of the integrity work, whose tests pass in CI at 9cf2315; F18 partly (bridge margin) |
| Link at the bridge's full rate | met in streaming mode, for chips that refuse for five edges or more | CONTROL.STREAM: volume read back in 106.05 ms, 0.791 words per clock with the chip model's refusals (runs/readback-full.md, 9cf2315); the default of one word in flight stays at 0.333 words per clock, 252 to 281 ms, for chips that refuse for single edges (runs/bridge-tx.md, commit abed791, known issue 8) |
| Per-view detector shifts in u and v, applied in each lane's coordinate unit, closed again at the same clocks | met | shifts from the term table checked on the whole 32-bit words at term load and carried by every column down the coordinate units' pipelines; six top-level shift tests in CI equal to the model, the live-origin fault caught by `make sim-shift-fault`; zero shifts give the release 1.0 case volumes (`make zero-shift-check` in CI); the four clocks met on all four seeds above |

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
   release 1.0. With the frame check and the bounds at 9cf2315 it reaches 124.4, 123.8, 103.6 and
   126.5 MHz, so seed 3 keeps only 0.35 ns, on a path from the loss flag into the transmit index
   that has no CRC on it. `clk_sdram` meets on the committed seed with 0.01 ns of slack, on the DMA
   read channel's space count, and `clk_core` keeps 0.30 ns on seed 4 (runs/pnr-integrity.md).
2. The window miss of `window_miss_count` is produced by forcing internal signals of the fetch
   engine and the lanes; no scan that the header check accepts produces one.
3. The netlist smoke test runs `smoke_pacing_a` and `shift_calibration_pacing_a` only, without
   cell or routing delays. The block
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
    are matched by instance names that must survive synthesis. The flush of the four DMA crossings
    reaches only reset synchronizer inputs, so the check gives it no timing bound.
12. Link weaknesses found by reasoning: a sync frame with the current sequence number inside a
    payload would be taken as the host's sync frame (accepted risk); an incomplete mark is cleared
    only by one write that covers its whole range, so the host must resend a cut write whole.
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
19. The full-length rate run took 3 h 14 min of wall time in the release run of release 1.1
    (3 h 7 min at release 1.0, 3 h 31 min at 3236da3), against the three hours aimed at, and the
    release as a whole 3 h 15 min. Threads made the simulation slower, and most of the
    design is evaluated in Verilator's active region for a reason not yet found (runs/rate.md).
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

22. A memory write's payload is forwarded to the SDRAM as it arrives and checked only after its
    CRC word, because the receive FIFO holds 16 words and a payload up to 65,535. A write whose
    address or length word is corrupted therefore writes its payload over the range it names
    before its CRC fails, which departs from the architecture's statement that a corrupted length
    or address never moves data. In a scan buffer that range is marked incomplete, so COMMIT is
    refused until it is rewritten (`frame_error_address`), and a range in a buffer the engine owns
    is refused and moves nothing. In the volume region while the volume is free or held by the
    host, the payload is written with no mark, and only the host's comparison with VOLUME_CRC
    would show it; no test covers that case.
23. Link bound weaknesses found by the fault tests and by reading the RTL: a read whose completion
    the parser had taken before the bound fired, and a command that the command crossing never
    took, always wait for the second bound and its SDRAM reset, which ends a run in progress with
    code 3 although the SDRAM side had nothing to abort; a write of the second kind is marked
    incomplete although no word was written. A word lost inside the DMA read channel shifts the
    words after it, and the good count of the status 7 trailer then covers shifted data, so the
    host must use no data word of a read that ends with status 7 (`doc/interface.rst`).
24. Out of context, the link subsystem's `clk_bridge` reaches 131.6, 137.3 and 139.9 MHz on seeds 1
    to 3 at 9cf2315 against 133 MHz, so seed 1 misses the unit target by 1 % on a path from the DMA
    completion handshake through the transmit push decode (runs/ooc-link.md); the routed card
    meets `bd_clk` on all four seeds.
25. CI took 17 min 41 s at c868034 on a quiet machine, and 21 to 25 min beside the full-size
    runs. The longest checks are the engine core unit bench, the top-level tests (70 tests, six at
    a time) and the link unit benches, whose subsystem bench compiles as one function at -O0 to
    work around a Verilator fork bug, seven times with the planted faults.
26. Code repeated by the integrity work and not folded: the DMA crossing bench repeats helper tasks
    of the SDRAM and engine reset benches, the three hold timers of `reset_ctrl` share one shape,
    and two loss branches of the parser repeat eight lines.

## Figures and commits

Release 1.1 figures come from `make release` at 92c068f (runs/release-1-1.md): accuracy and
envelope with and without shifts, protocol model, four-state run, line coverage, place and route on
four seeds, crossing check, placement picture, bitstream, netlist smoke test, the full-length rate
run with shifts and the whole-volume runs at 8, 57 and 64 views. Earlier runs named in the status
table: the transmit runs at abed791, the planted crossing at 4ffa5d6 and the planted netlist fault
at 1465735; the out-of-context figures of the shift units at 0d849e6 (runs/ooc-shifts.md), the
bridge regions at 293ceb4 to 74593d4 (runs/bridge-margin.md) and the write-back runs at ef29953 to
5aac63d (runs/writeback-views.md). `make ci` at 9ffd9e4, through `.ci/run` with an empty HOME from
a fresh clone: 22 of 22 checks, 48 of 48 top-level tests, every unit testbench, the transmit checks,
the zero-shift check, the release summary self-test, the four-state run, synthesis and packing, and
the planted faults, in 17 minutes beside the release's rate run. The commits after 9ffd9e4 change documents and run records, and
build one test sample of the release summary from another (3e6b029, `make release-selftest` passes).
The commits from 941e29f on add the integrity and recovery work, which the release 1.1 figures
above do not cover. Its figures come from 9cf2315, the last commit that changes the RTL: place and
route, the crossing check, the unused pins, line coverage, the netlist smoke test, the
out-of-context units and the streamed read-back run. The full-length rate run used the rate bench
files of 9cf2315 with the earlier, equivalent `crc32_word` (runs/rate-integrity.md), and the message
model ran at 605f4de. The commits after 9cf2315 change the four-state run's host (6d6c78b), run
records and documents, and `.ci/run` from a fresh clone of c868034 passed 25 of 25 checks.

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
