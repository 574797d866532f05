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
| `make accuracy` | full-size fixed-point run against the double-precision backprojection (256³, 300 views) |
| `make envelope` | worst window over every tile and view, at the reference geometry and at 5 radii |
| `make rate-full` | the whole reconstruction at the reference geometry in Verilator (38,912 steps) with the next scan uploaded during the busiest tiles; `make rate-check` plants its faults |
| `make model`, `make bridge-tx-model` | link protocol message model and transmit pipeline model (Murphi, Debian package rumur) |
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with the floorplan |
| `make pnr-report`, `make crossing-check`, `make placement-png` | timing summary, structural clock-crossing check on the routed netlist, placement picture |
| `make crossing-check-planted` | the crossing check on a routed RTL copy with one unsynchronized path, which it must fail |
| `make netlist-smoke`, `make netlist-fault` | smoke test on the synthesized netlist with the ECP5 cell models, and with a planted netlist fault |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit alone, out of context |
| `make sim-cov`, `make sim-4state` | line coverage of the CI tests, four-state Icarus run after reset |

`make model`, `make bridge-tx-model` and `make release` need the Debian package rumur, which
`.ci/run` does not install because no CI check uses it. Without it they fail.

## Status

Figures name the run record in `runs/` and the commit they came from.

| requirement | state | figure and run |
|---|---|---|
| Volume bit-identical to the fixed-point model, whatever the host pacing | met | the testbench cases compare the volume read back over the link with the model bit for bit under both host pacings, resets, clock stops and errors (`doc/verification.rst`); the full-length run compares the whole 256³ volume (8,388,608 words, none differing, runs/rate.md, commit 3236da3) |
| Model within one output step of double precision on at least 99.5 % of voxels | met | 99.9251 %, largest difference 1.958 steps, full size (runs/accuracy.md, commit 55e6354) |
| 256³ from 300 views within 8 s, 90 % of the peak of eight updates per cycle | met | full-length run: 38,912 steps in 640,442,613 core cycles, 6.40 s at 100 MHz against the 699,050,667 cycles that 90 % of the peak allows, 7.86 updates per cycle (98.2 % of the peak), 16,458 cycles in every step, no stall; with the next scan's upload (0.19 s) and the volume read-back (0.25 to 0.28 s) the scan takes about 6.9 s (runs/rate.md, commit 3236da3) |
| Window reads and write-backs within 70 % of the SDRAM's 500 MB/s | met | 43.4 % of the bus over the full-length run, 52.8 % in the busiest step, no step above 70 % (runs/rate.md, commit 3236da3); worst-case bound 56.6 % of a step at 300 views, above 70 % below 65 views (`doc/spec/sdram.rst`, known issue 14) |
| Every clock met, hold too, on the committed seed and on one of three others | met on all four seeds | seeds 1 to 4 meet all four clocks with no hold violation; on seed 1 `clk_core` 119.6 MHz, `clk_sdram` 140.8 MHz, `clk_ctrl` 126.1 MHz, `bd_clk` 109.7 MHz; least slack 0.62 ns (`clk_sdram`, seed 4) (runs/pnr-seventh.md, commit 1a6bfff); floorplan in `doc/floorplan.rst` |
| Every port has its pin and I/O standard | met | 112 of 205 I/O, `make pin-check` and `make pin-plan-check` in CI (`doc/pinout.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | `make crossing-check` on seed 1: 1,035 paths between clocks, each ending in one of the 35 listed crossings, 16 Gray pointers with at most 0.55 ns of bit skew, no violation (runs/pnr-seventh.md, commit 1a6bfff); the check fails on a planted unsynchronized path (runs/crossing-planted.md, commit 4ffa5d6); crossings listed in `doc/spec/clocks_io.rst` |
| External interfaces have timing budgets with assumed figures marked | met, one figure open | `doc/spec/clocks_io.rst`: I/O cell figures from the Trellis database for LFE5U-85F speed 8, part and board figures marked as assumed; the bridge input delay of 108 steps must be confirmed on a board (known issue 5) |
| Link protocol model-checked | met | `make model`: 6 scenarios and 18 planted bugs, 24 of 24 runs as expected, on d9a9629 (`doc/spec/link_protocol.rst`); `make bridge-tx-model`: 12 of 13, the failing run kept (known issue 8) |
| Testbench covers 90 % of the RTL lines; smoke test on the synthesized netlist; four-state run | met | 96.9 % of the lines of `rtl/` by the CI tests (`make sim-cov` on 1a6bfff); `make netlist-smoke` passes on 1a6bfff, and `make netlist-fault` fails as it must on 1465735 (runs/netlist-smoke.md); `make sim-4state` passes in CI |
| Bitstream packs | met | `ecppack` on seed 1 of the final place and route (commit 1a6bfff); CI packs the design with `nextpnr-ecp5 --pack-only` |
| Link at the bridge's full rate | not met for read-back | one word in flight: 0.333 words per clock, 0.299 with single-edge refusals, volume read back in 252 to 281 ms against 84 ms; the whole scan stays within 8 s (runs/bridge-tx.md, known issue 8) |

## Known issues

Every missed target, failing test, unbuilt part and weakness found so far, each with its reason.

1. Place and route regions are hard for nextpnr's static placer. Two tight regions left cells
   outside their boxes and hung one seed in legalisation (runs/pnr-seventh.md), so the floorplan
   keeps one loose region for the SDRAM subsystem only, and each seed is stopped after two hours.
   `bd_clk` has the least margin (0.85 ns on seed 3 of the final run): the link is placed at the
   right beside the SDRAM region, away from the bridge pins on the left, and the DMA read FIFO's
   block RAM output is not registered.
2. The full-length rate run was made on 3236da3. The RTL changed after it in the engine's busy
   output, in a DMA write ended by an SDRAM error and in the DMA write channel's flush (2c19ba9,
   585509b), none of which changes the schedule without an SDRAM error, and the run was not
   repeated.
3. The window miss of `window_miss_count` is produced by forcing internal signals of the fetch
   engine and the lanes; no scan that the header check accepts produces one.
4. The netlist smoke test runs `smoke_pacing_a` only, without cell or routing delays. The block
   RAM and multiplier models are the project's own (`tb/netlist/`), because the installed yosys
   has none that simulate, so an error shared by yosys's memory mapping and these models would
   pass. Tests that force or probe signals inside `card_core` cannot run on the netlist.
5. I/O timing is checked by no tool. The SDRAM and bridge budgets use the Trellis I/O cell
   figures and assumed part and board figures, and the bridge input delay of 108 steps must be
   confirmed on a board.
6. Two planted faults are listed as equivalent in function by argument, not by proof. M2
   (look-ahead shadowing in the SDRAM bank machine) changes only which row commands are issued
   ahead, and no check measures look-ahead efficiency with two requests on one bank. M3 (the clear
   of the held response in the register block) was caught when drawn but not after the link's
   write-check change, because the next response is never raised before the previous response
   handshake has completed. Replacements M5 and M6 were drawn and are caught.
7. The engine reset has no time-out. The core domain leaves reset only when every window read in
   flight has returned or been failed by an SDRAM_RESET and the sdram domain has completed its
   init, so a read that never returns holds the engine in reset until an SDRAM_RESET, and
   repeated SDRAM_RESETs hold it as long as they last. The 2-bit run number now guards only the
   reads abandoned by a run that ends on an SDRAM error, and a return from three such runs back
   would alias. At the top level only an SDRAM reset delays window returns, so a late return is
   always the reset's notice and never a data word.
8. Transmit at the bridge's full rate is not achievable against a chip that lifts TXE_N for
   single edges. With I/O registers on TXE_N, WR_N and the data, the card learns a word's fate
   three edges after choosing it, so no transmitter keeps order at more than one word per three
   edges. The card keeps one word in flight (252 to 281 ms for the volume against 84 ms). The
   streaming mode keeps order only against refusals of five edges or more: `make
   bridge-tx-stream` (single-edge refusals) fails and is kept outside CI, and the model run
   `gated_replay_any_refusal` fails and is kept (runs/bridge-tx.md).
9. `engine_core` with its real lanes reaches 128.0 MHz out of context against the 133 MHz unit
   target (the full device meets 100 MHz). The limit is the route from a lane's logic to a
   distant multiplier site.
10. The lanes drain between steps, about 74 cycles per step against the allowance of 1,581.
    `STALL_CYCLES` also counts waits for an accumulator bank still in write-back.
11. Crossing check limits: no check or testbench asserts the Gray coding of the FIFO pointers;
    for LUT RAM reads and held data the arrival is the largest at the endpoint, which may come
    from the endpoint's own clock, so those figures are upper bounds; list rows are matched by
    instance names that must survive synthesis.
12. Link weaknesses found by reasoning: a sync frame with the current sequence number inside a
    payload would be taken as the host's sync frame (accepted risk); after a loss, a parser that
    waits for a DMA completion that never comes blocks recovery, because it has no time-out (seen
    only with a faulty testbench).
13. An incomplete mark is cleared only by one write that covers its whole range; rewriting it
    piecewise leaves it set, so the host must resend the cut write whole.
14. Scans of fewer than 65 views spread a tile's write-back over fewer steps, and the worst-case
    per-step bound of the SDRAM section then exceeds 70 % (70.5 % at 57 to 64 views). With eight
    views or fewer the engine also waits for its accumulator bank at every tile. Neither was run
    at full size.
15. SDRAM errors other than a reset (a late refresh, a malformed write-back burst, a misaligned
    window request) end a DMA write with status 4 but do not end a DMA read, which returns what
    the SDRAM holds with trailer status 0; the host sees them in SDRAM_ERROR. They are raised
    only in the unit testbenches, because the RTL never produces them in normal use. An error
    acknowledgement for a malformed write-back burst can overtake a pending burst
    acknowledgement, and the next run's count of unacknowledged bursts could then go wrong; only
    an engine fault would send such a burst.
16. The small test cases score about 92 % on the accuracy criterion with 20 or 27 views; they are
    not judged against the target, which applies to the full-size run.
17. The top-level cases 19 to 22 of the link protocol section and the cut read of
    `reset_each_domain` raise the SDRAM reset by a force on `reset_ctrl`'s input, because the
    card handles one transfer at a time and an SDRAM_RESET written over the link never lands
    inside another transfer.
18. Resources are below the plan's estimate: 32,702 logic cells against about 44,500 LUTs, 61
    multipliers against 94 (the coordinate units time-share three each), 111 block RAMs against
    134. Nothing was added to reach a size.
19. The next scan is uploaded at 210.5 MB/s, not at the bridge's 400 MB/s, while the engine
    runs: DMA traffic ranks below the engine, and the window reads of the widest slabs leave about
    half of the SDRAM bus. The whole scan took 186.8 ms with the step period unchanged
    (runs/rate.md).
20. The full-length rate run takes 3 h 31 min of wall time against the three hours aimed at.
    Threads made the simulation slower, and most of the design is evaluated in Verilator's active
    region for a reason not yet found (runs/rate.md).
21. The per-view detector shifts of the later release are reserved in the term table and not
    applied.
22. No release has been made. `make release` is built and its summary is self-tested in CI, but it
    has not been run from a clean checkout. The figures above come from the separate runs named
    in the table, on the commits given there.

## Figures and commits

The status table takes its figures from these runs: the accuracy and envelope runs at 55e6354 and
5ad0f19, the full-length rate run at 3236da3, the final place and route, crossing check, line
coverage and netlist smoke test at 1a6bfff, the protocol model at d9a9629 (its files unchanged
since 1c21d9b), the transmit runs at abed791, and `make ci` at e60d545 (20 of 20 checks: 39 of 39 top-level tests, every unit testbench, the
transmit checks, the release summary self-test, the four-state run, synthesis and packing, and the
planted faults, in 15 minutes from an empty build folder). The RTL has not changed
since 1a6bfff.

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
