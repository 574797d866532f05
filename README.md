# oropendola-fdk

SystemVerilog image of a cone-beam CT reconstruction card: an eight-view FDK backprojector on an
LFE5U-85F (speed grade 8, CABGA381) that reconstructs 256³ voxels from 300 views, bit-identical to
its own fixed-point model, behind a 32-bit USB 3 FIFO bridge and two x16 SDR SDRAMs.

The design is described in `doc/specification.rst` (with its sections in `doc/spec/`), the host
interface and register map in `doc/interface.rst`, the pins in `doc/pinout.rst`, the review
findings and the tests that cover them in `doc/design_review.rst`, and the testbench in
`doc/verification.rst`. Run records are in `runs/`.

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
| `make accuracy` | full-size fixed-point run against the double-precision backprojection (256³, 300 views) |
| `make envelope` | worst window over every tile and view, at the reference geometry and at 5 radii |
| `make model` | link protocol message model (Murphi, Debian package rumur) |
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side |
| `make pnr-report`, `make crossing-check`, `make placement-png` | timing summary, clock-crossing delays and Gray-pointer skew, placement picture |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit alone, out of context |
| `make sim-cov`, `make sim-4state` | line coverage of the CI tests, four-state Icarus run after reset |

## Status

Figures name the run record in `runs/` and the commit they came from. Where a figure is a
projection or comes from a partial run, the table says so.

| requirement | state | figure and run |
|---|---|---|
| Volume bit-identical to the fixed-point model, whatever the host pacing | met on the testbench cases | `smoke_pacing_a`, `smoke_pacing_b`, `commit_during_run`, `release_behind_read` and the reset cases compare the volume read back over the link with the model bit for bit (`doc/verification.rst`) |
| Model within one output step of double precision on at least 99.5 % of voxels | met | 99.9251 %, largest difference 1.958 steps, full size (runs/accuracy.md, commit 55e6354) |
| 256³ from 300 views within 8 s, 90 % of the peak of eight updates per cycle | met by projection from a partial full-size run | 16,458 cycles per step on every one of 3,496 steps (92 of 1,024 tiles), projected 640.5 M cycles, 6.40 s at 100 MHz, 98.2 % of the peak against 90 %; volume of the finished tiles equal to the model (runs/rate.md, commits 28c58e6 and 2a8f791) |
| Window reads and write-backs within 70 % of the SDRAM's 500 MB/s | met in the partial full-size run | 27.3 % of the bus over the run, 62.2 % in the busiest step (runs/rate.md, commit 2a8f791); 37.7 % over 3,496 steps before the write-back was paced |
| Every clock met, hold too, on the committed seed and on one of three others | met | seeds 1 and 3 meet all four clocks with no hold violation; `clk_core` 117.8 MHz, `clk_sdram` 136.4 MHz, `clk_ctrl` 118.1 MHz, `bd_clk` 136.6 MHz on seed 1; seeds 2 and 4 miss `clk_sdram` (runs/pnr-sixth.md, commit 2a8f791) |
| Every port has its pin and I/O standard | met | 112 of 205 I/O, `make pin-check` and `make pin-plan-check` (doc/pinout.rst) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 1,027 crossing endpoints in 10 clock pairs within their destination periods, 16 Gray pointers with at most 0.60 ns of bit skew (`make crossing-check`, runs/pnr-sixth.md, commit 2a8f791); crossings listed in `doc/spec/clocks_io.rst` |
| External interfaces have timing budgets with assumed figures marked | met | `doc/spec/clocks_io.rst`: SDRAM clock phase 4.0 ns, input delay on the bridge inputs for hold |
| Link protocol model-checked | met | `make model`, 16 runs pass, 11 planted protocol bugs each caught (`doc/spec/link_protocol.rst`) |
| Testbench covers 90 % of the RTL lines; smoke test on the synthesized netlist; four-state run | coverage and four-state met, netlist smoke test open | 97.0 % of the lines of `rtl/` by the CI tests (`make sim-cov` on cf09e0b, `doc/verification.rst`); `make sim-4state` passes in CI; see known issue 4 |
| Bitstream packs | met | `ecppack` on seed 1 of the sixth run (commit 2a8f791); CI packs the design with `nextpnr-ecp5 --pack-only` |

## Known issues

Every missed target, failing test, unbuilt part and weakness found so far, each with its reason.

1. `clk_sdram` closure depends on the seed: seeds 2 and 4 of the sixth run miss it (107.8 and
   116.5 MHz) on long routes between the SDRAM logic and its FIFOs (runs/pnr-sixth.md). The
   release rule is met by seeds 1 and 3.
2. No full-length run (256³ voxels, 300 views) has been made in Verilator: at the measured
   simulation speed it would take about ten hours. The rate figures come from a partial run of the
   full-size scan (`runs/rate.md`) and are projected to the whole volume.
3. Review finding R9 is not covered at the top level: no testbench case forces a window miss, so a
   non-zero `WINDOW_MISS_COUNT` is never read back over the link. The lane bench checks the miss
   flags with moved windows, and the counter crossing is the snapshot crossing tested in the
   crossing library's bench.
4. The smoke test has not been run on the synthesized netlist of the whole design. The lane alone
   passed as a yosys netlist in generic gates with the first column math only (`make
   engine-unit-netlist`).
5. I/O timing is checked by no tool. The SDRAM and bridge budgets rest on assumed part, board and
   I/O-cell figures, marked as assumed in the specification, and the bridge input delay of 108
   steps must be confirmed on a board.
6. Two planted faults are listed as equivalent in function by argument, not by proof. M2
   (look-ahead shadowing in the SDRAM bank machine) changes only which row commands are issued
   ahead, and no check measures look-ahead efficiency with two requests on one bank. M3 (the clear
   of the held response in the register block) was caught when drawn but not after the link's
   write-check change, because the next response is never raised before the previous response
   handshake has completed. Replacements M5 and M6 were drawn and are caught.
7. The engine reset is held for a fixed 20 µs and relies on the 2-bit run number to drop late
   window returns, instead of waiting until every request in flight has returned. A return from
   three runs back would alias the next run number.
8. Transmit to the bridge keeps one word in flight by default, which is order-safe against a chip
   that lifts TXE_N for single edges but reads the volume back at about a third of the link rate
   (about 250 ms instead of 84 ms).
9. `engine_core` with its real lanes reaches 128.0 MHz out of context against the 133 MHz unit
   target (the full device meets 100 MHz). The limit is the route from a lane's logic to a
   distant multiplier site.
10. The lanes drain between steps, about 74 cycles per step against the allowance of 1,581.
    `STALL_CYCLES` also counts waits for an accumulator bank still in write-back.
11. The crossing check recognises Gray pointers by name, does not bound data through the small
    FIFOs' LUT RAM from the write clock, and judges an endpoint reached from several clocks by its
    worst figure.
12. Link weaknesses found by reasoning: a sync frame with the current sequence number inside a
    payload would be taken as the host's sync frame (accepted risk); a loss declared while the
    bridge clock still runs sets the hold flop asynchronously and could go metastable; `bd_rst_n`
    pulses shorter than about two bridge clocks may be missed; a DMA write that ends in error
    without an SDRAM reset stalls the parser; a memory read that meets an SDRAM error is padded
    with zeros behind a status-0 header and reported only in STATUS.
13. An incomplete mark is cleared only by one write that covers its whole range; rewriting it
    piecewise leaves it set, so the host must resend the cut write whole.
14. The header check does not test R6 < 2^18 and out_mul < 2^18; upper bits are ignored.
15. After an SDRAM_RESET the testbench measured a 108 µs gap between refreshes; the average rate
    rule passes, but rows due during the gap are refreshed about 63 µs past 64 ms. The "16
    refreshes catch up" argument in the SDRAM section is not proven against per-row intervals.
16. The small test cases score about 92 % on the accuracy criterion with 20 or 27 views; they are
    not judged against the target, which applies to the full-size run.
17. The SDRAM subsystem drops a malformed write-back burst without an ack, so the engine would
    wait for it; the engine never sends one.
18. Resources are below the plan's estimate: about 32,400 logic cells against about 44,500 LUTs,
    61 multipliers against 94 (the coordinate units time-share three each), 111 block RAMs
    against 134. Nothing was added to reach a size.
19. With the write-back paced to one burst every 48 core cycles, the worst-case per-step bound of
    the SDRAM section (every write-back burst charged with a turn-around and a row change) is
    85 % of a step. The measured busiest step of the partial full-size run is 62.2 %, and the
    average 27.3 %.
20. The rate testbench copies the core-to-SDRAM crossings of `card_core` instead of sharing one
    module with it.
21. The per-view detector shifts of the later release are reserved in the term table and not
    applied.

## Figures and commits

The status table above takes its figures from these runs: the accuracy and envelope runs at
55e6354 and 5ad0f19, the partial full-size rate run at 28c58e6 and 2a8f791, the sixth place and
route at 2a8f791, and `make ci` at 5d34c65 (18 of 18 checks: 29 of 29 top-level tests, every unit
bench, the four-state run, synthesis and packing, and the planted faults, in 19 minutes). The RTL
has not changed since 2a8f791; later commits change documents, records and test comments only.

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
| `doc/` | specification, interface, pin plan, design review, verification |
| `runs/` | run records and placement pictures |
