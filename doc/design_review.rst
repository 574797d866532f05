=============
Design review
=============

The architecture was reviewed before design work by readers who had no part in it and worked
only from the requirements and the plan. Each of them worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a failing case. The
bridge link protocol was then reviewed again by model checking (see the link protocol section of
the specification), and its findings are listed here in the same way. Rows F1 to F22 were found
after integration, by reading the code, by probes in the testbenches, by the structural crossing
check and by the full-size runs. Rows D1 and D2 come from a review of the per-view detector shifts
of release 1.1, made in the same way before their design work, and rows E1 to E9 from a review of
the integrity and recovery changes of release 1.2, worked through normal operation, limits,
errors, mode changes and budgets. Rows B1 to B10 come from a review of the board bring-up and
margining of release 1.3, made in the same way before its design work, and are listed in a table
of their own. Every fix below is part of the architecture or the specification.

A row stays open until the test or run that covers it exists and passes. The status column gives the
state of the release 1.3 RTL at commit 7ebba3d: the full-size runs of its release run (run record
"Release 1.3 runs"), which is not yet a release because place and route met every clock on one
seed only, and ``.ci/run`` on ec9de99, which has the same RTL, where all 92 top-level tests of CI
and every unit testbench passed. The timing changes of e293574 in ``sdram_dma_write`` and
``bridge_if`` are proven equal to their previous versions, and ``.ci/run`` passed there too. A row
whose figure comes from an earlier release or another run names it.
Serious means that the card would give a wrong volume, hang
or lose host data in a case that normal use reaches. Minor means a wrong figure or a misleading
counter.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the source at 5 reconstruction radii, the worst window over every tile and view is
       61 x 31 samples, 63 x 33 with a margin of one sample each side. 128 of 298,880 tile-view
       windows need more than 32 rows, so every scan at that geometry stops with the window error.
     - serious
     - The 32 row buffers stay and the geometry is fitted to them. Windows are bounded from the
       lanes' own fixed-point corner values with a margin of 32/4096 sample. The supported
       geometry is where the worst unclipped window fits 64 x 32 (source at 6 radii or more at
       unit pitch), and the reference geometry is 6.5 radii.
     - ``fdk_envelope`` over the reference geometry, tb cases ``window_error``, ``smoke_pacing_a``
       (window miss count zero)
     - passes: envelope run (worst 56 x 31, no tap outside its window), ``window_error``, ``smoke_pacing_a``
   * - R2
     - Without clipping, the worst window at 5 radii is 61 x 37, so a detector shift of 6 samples
       in the later release already needs 33 rows.
     - serious
     - The envelope is defined on the unclipped window, so any supported shift fits.
     - ``fdk_envelope`` on unclipped windows, ``make envelope-shift`` (every view its own fractional
       shift of up to 16 samples in u and v)
     - passes: ``make envelope-shift`` in the release 1.2 run, every window fits, worst 58 x 31, no
       tap outside its window, full run of 38,912 steps without a window miss
   * - R3
     - The host reads the volume, then writes RELEASE and START, and stops draining the link for
       3 s. RELEASE took effect because only earlier writes were ordered, and about 480 tiles of
       the next run overwrite data not yet read.
     - serious
     - A transfer starts only after the previous response has been taken by the chip, so a
       register write takes effect after every earlier SDRAM access, reads included.
     - tb case ``release_behind_read``, model run ``pipelined_release_no_loss``
     - passes
   * - R4
     - The geometry lived in registers. A host preparing scan N+1 during scan N changes u0, and
       the rest of volume N uses the new value.
     - serious
     - Every per-scan parameter is in the scan header inside the scan buffer, under commit and
       ownership. Registers hold only control and status.
     - tb case ``commit_during_run``
     - passes
   * - R5
     - The bridge clock stops with 700 words written and 456 read in the DMA write FIFO. Only the
       bridge side is reset, the sdram side sees 568 words, and the resent write lands behind
       stale ones. The same holds for the read FIFO, the engine FIFOs and toggle handshakes.
     - serious
     - Every crossing is reset as a whole. Each side takes the reset at an edge of its own clock,
       and the side whose clock runs stays closed until the other side has been down and reports
       that it has left reset.
     - tb cases ``clock_stop_mid_write``, ``clock_stop_mid_read``, ``reset_each_domain``;
       ``lib-fifo-test``, ``lib-handshake-test``
     - passes
   * - R6
     - An engine reset followed by a start 1 us later receives up to 64 us of window rows of the
       old run. A controller reset alone drops a window read, and the fetch engine waits forever.
     - serious
     - The engine reset is released only after every request in flight has returned or been
       discarded, window reads carry a run number, and a controller reset fails every request in
       flight with an error status.
     - tb cases ``reset_engine_mid_fetch``, ``reset_sdram_mid_fetch``,
       ``reset_engine_with_sdram_reset``, ``reset_engine_during_sdram_reset``, engine reset unit
       testbench
     - passes; the engine reset is released when the window words owed by the sdram side have
       been counted back to zero and the sdram side has sent its reset notice, with no time-out
   * - R7
     - A memory write received whole (tag 10) is aborted at a clock loss, while the COMMIT (11)
       and START (12) behind it either stick or run on a hole. The event has room for one tag,
       and a queued response goes out before it.
     - serious
     - Every transfer received whole is executed, the one cut short is dropped, responses not
       sent whole are discarded, and a cut write marks its buffer. The loss event follows the
       card's sync frame and names the last transfer taken and what became of it.
     - ``make model``, tb cases ``clock_stop_register``, ``clock_stop_mid_write``,
       ``clock_stop_mid_read``
     - model and tb pass
   * - R8
     - A monitor toggle that flips on every bridge edge is a 50 MHz square wave sampled at 50 MHz.
       With 100 ppm offset it looks constant for 100 us, so a loss is declared at every phase
       slip.
     - serious
     - The toggle changes every eighth bridge edge (80 ns). Loss after 64 ctrl cycles without a
       change, return after 16 clean changes.
     - tb case ``clock_drift``
     - passes
   * - R9
     - Window misses counted in the ctrl domain through a toggle cancel in pairs and read zero
       after 16 misses in 160 ns.
     - minor
     - Counters count in the domain of their events, and only snapshots cross.
     - tb case ``window_miss_count``
     - passes: the testbench moves one tile's window bound so that taps fall outside it, and
       WINDOW_MISS_COUNT read over the link (9,838) equals the count taken from the lanes'
       coordinates
   * - R10
     - The SDRAM budget of 36 % ignored burst alignment, activates and refresh. With them it is
       about 55 %.
     - minor
     - Budget restated with overheads, still inside the 70 % cap.
     - full-length run ``make rate-full-shift``, SDRAM busy and total cycle counters
     - passes: 43.50 % of the bus over the full-length run with shifts and 52.78 % in the busiest
       step, no step above 70 % (release 1.2 run)
   * - C1
     - A clock loss during volume read-back: the chip holds the whole read response when the clock
       stops, RELEASE and START behind it have executed, and the engine overwrites the volume
       before the host has the data. The resent read is refused.
     - serious
     - Host rule: RELEASE is sent only after the whole response of every volume read the host
       still needs has arrived. The card cannot know whether a response handed to the chip
       reached the host.
     - model run ``bug_release_queued_behind_read`` (must fail), tb case ``clock_stop_mid_read``
     - model and tb pass
   * - C2
     - After a loss neither side can find a frame boundary: the rest of a cut memory write
       arrives after the clock returns and is parsed as a header, and a host sync frame left over
       from before a second loss locks the card on a stale boundary.
     - serious
     - Sync frames both ways. The card holds its pin logic from the loss until the bridge reset
       ends, discards every word until the host sync frame, and accepts it only with the seq of
       its own last sync frame.
     - model runs ``bug_pins_run_before_reset`` and ``bug_hunt_ignores_sequence`` (must fail), tb
       cases ``resync_after_cut``, ``stale_host_sync``
     - model and tb pass
   * - C3
     - A START held until the volume is released keeps the parser busy, and the RELEASE it waits
       for sits behind it, so the link stops for good.
     - serious
     - START completes at once and sets the start-pending flag. A second START while one is
       pending answers status 1, and the host waits for the pending bit to clear.
     - model run ``bug_start_blocks`` (must deadlock), tb cases ``start_before_release``,
       ``start_while_start_pending``
     - model and tb pass
   * - C4
     - Resetting the bridge domain at the loss clears payload of a write received whole and a
       register write not yet executed, which the event reports as executed. A monitor toggle
       inside that reset reads as a lost clock while the clock runs.
     - serious
     - The bridge domain and its crossings are reset only after the drain and the clock return.
       The toggle and its divider are outside every bridge reset, and ``bd_rst_n`` is handled as a
       clock loss.
     - model runs ``bug_reset_before_drain`` and ``bug_toggle_in_bridge_reset`` (must fail), tb
       cases ``clock_stop_after_write_received``, ``bridge_reset_mid_write``
     - model and tb pass
   * - C5
     - A Gray pointer whose bits arrive with a routed skew larger than one source-clock period can
       be sampled with two bits in transition and read as a value the pointer never had.
     - serious
     - The crossing check traces every path between clocks in the routed netlist and requires it
       to end in a listed synchronizer first stage fed by one register, a Gray pointer whose bits
       arrive within one source period of each other, a LUT RAM read register bounded from the
       write clock, or data held behind a handshake request. Each source clock of an endpoint is
       judged on its own.
     - ``make crossing-check`` on the routed design, ``make crossing-check-planted``; from release
       1.2 the Gray assertion in ``async_fifo`` and ``make sim-gray-fault``
     - passes on seed 1 of the release 1.2 run (1,191 paths, 40 of 40 list rows, 16 Gray pointers,
       largest skew 0.52 ns); fails as it must on the planted path (run record of the planted crossing,
       commit 4ffa5d6)
   * - C6
     - A cut write marks its buffer incomplete. A mark cleared by any later write into the buffer
       lets a commit through with words that the cut write never wrote.
     - serious
     - The mark records the hull of the cut writes' whole ranges and is cleared only by one write
       that completes with status 0 and covers it. A write cut before its address word leaves no
       mark, and the host resends it. From release 1.3 a status 0 write that starts at or below
       the mark's low end also raises that end past its own last word (row B2).
     - model run ``bug_mark_cleared_by_any_write`` (must fail), tb cases ``clock_stop_mid_write``,
       ``partial_rewrite_keeps_mark``, ``clock_stop_after_write_header``
     - model and tb pass
   * - M1
     - The loss event named the first transfer not executed. After a parser reset the card has no
       tag and reports tag 0 as executed, and a host whose outstanding write has tag 0 skips it.
     - serious
     - E1 and E2 name the last transfer taken, with a named bit that is clear when none was taken
       since the last host sync frame.
     - model run ``bug_event_without_none_flag`` (must fail), tb case
       ``clock_stop_before_first_header``
     - model and tb pass
   * - M2
     - The event was cleared once sent. The chip drops it in a second loss, the next event names
       nothing, and the host resends a write that was already executed.
     - serious
     - The event stays pending until the card accepts the host sync frame, and is repeated after
       every loss before that.
     - model run ``bug_event_cleared_when_sent`` (must fail), tb case
       ``clock_stop_twice_before_host_sync``
     - model and tb pass
   * - M3
     - A host memory write into a free volume is admitted, the sequencer then starts a pending
       run, and the rest of the write lands in the engine's volume.
     - serious
     - The sequencer holds an engine start while a host memory transfer into the volume region is
       between its check and its end.
     - model run ``bug_start_during_volume_transfer`` (must fail), tb case
       ``volume_write_during_engine_start``
     - model and tb pass

   * - F1
     - A memory read meets an SDRAM_RESET after its status-0 header has gone out. The rest of the
       response is padded with zeros and the error is seen only in STATUS, so a host that does
       not poll STATUS takes zeros for volume data.
     - serious
     - Every memory read with header status 0 ends with a trailer word that gives the status and
       the number of good words. The host uses the data only after the trailer.
     - tb cases ``read_sdram_reset_mid_read``, ``read_sdram_reset_before_data``,
       ``read_stop_before_trailer``, ``reset_each_domain``, link unit testbench, ``make model``
     - passes
   * - F2
     - A DMA write that ends in error without an SDRAM reset leaves the rest of its payload in the
       link, and the parser waits for a completion that never comes.
     - serious
     - The DMA write channel takes and drops the rest of the payload and completes after the last
       word. The write answers status 4 and marks its scan buffer, and the next header is parsed
       normally. An SDRAM error (late refresh, malformed write-back burst, misaligned window
       request) ends a write in progress in this way.
     - tb cases ``write_sdram_reset_mid_write``, ``write_failed_then_stop``, SDRAM unit testbench
       run ``write_error_drained``, link unit testbench
     - passes. The SDRAM errors other than a reset are raised in the unit testbenches only.
   * - F3
     - A loss declared while the bridge clock still runs sets a bridge-domain hold register
       through its asynchronous preset, which can go metastable.
     - serious
     - The loss reaches the bridge logic through a synchronizer. The asynchronous preset is kept
       for a stopped clock only.
     - link unit testbench, crossing list
     - passes
   * - F4
     - A ``bd_rst_n`` pulse shorter than about two bridge clocks can be missed.
     - minor
     - A pulse of any width is captured and handled as a clock loss.
     - link unit testbench
     - passes
   * - F5
     - The SDRAM subsystem drops a malformed write-back burst without an acknowledgement, so the
       engine waits for it forever.
     - minor
     - A malformed burst is not written and is answered with one error acknowledgement. The engine
       ends its run with code 3.
     - SDRAM unit testbench, malformed bursts
     - passes in the unit testbench. No top-level case sends one, because the engine never does.
   * - F6
     - After an SDRAM_RESET refresh stops for about 108 us of power-up wait, and rows due in the
       gap are refreshed about 63 us past their 64 ms.
     - serious
     - A reset of the sdram domain alone skips the power-up wait, so refresh stops for about
       1.5 us.
     - SDRAM unit testbench retention run (66 ms, SDRAM resets in traffic, two back to back),
       per-row 64 ms check in both SDRAM models
     - passes: oldest row 63.963 ms, 64.061 ms on the earlier controller
   * - F7
     - With one write-back burst every 48 core cycles, the worst-case step bound of the SDRAM
       section is 85 % of the bus against the 70 % limit.
     - serious
     - A finished tile's write-back is spread over all but two steps of the next tile by credits,
       one every max(100, 16 (G - 2)) core cycles. The bound is 56.6 % at 300 views and 69.8 % at
       64 views or fewer, where the engine waits for its bank at 48 views or fewer.
     - scaler unit testbench, ``make rate-full-shift``, ``make rate-views`` at 8, 57 and 64 views
     - passes in the release 1.2 run: at 300 views with shifts the busiest step takes 52.78 % and
       the busiest one-step window 56.41 %, at 8, 57 and 64 views the busiest window takes 56.35 %,
       58.00 % and 57.93 %, none above 70 %
   * - F8
     - One word in flight to the bridge reads the volume back at a third of the link rate.
     - minor
     - None possible. With I/O registers on TXE_N, WR_N and the data, the card learns a word's
       fate three edges after choosing it, so no transmitter is order-safe against single-edge
       refusals at more than one word per three edges. One word in flight is kept.
     - ``make bridge-tx-model``, ``bridge-tx-test``, ``bridge-tx-stream-5``,
       ``bridge-tx-stream-4-negative``; from release 1.2 the streaming mode selected by
       CONTROL.STREAM, tb cases ``stream_readback_pacing_a``, ``stream_readback_pacing_b``,
       ``stream_mode_switch``, ``stream_order_error`` and ``make readback-full``
     - passes in streaming mode: the whole volume read back in 106.05 ms, 0.791 words per clock
       with the chip model's refusals of five edges or more (``make readback-full`` in the release
       1.2 run), and the four stream tb cases pass in the release 1.2 run. The default of one word in flight stays at 0.333 words per clock for chips that
       refuse for single edges.
   * - F9
     - Header words R6 and out_mul at or above 2^18 are cut to 18 bits and run with a wrong
       geometry.
     - minor
     - Both end the run with the geometry error, in the engine and in the model.
     - tb cases ``geometry_error_r6_range``, ``geometry_error_out_mul_range``, model test
     - passes
   * - F10
     - The engine's busy level reaches its ctrl-domain synchronizer from a decode of three state
       registers, which can glitch.
     - minor
     - Busy leaves the engine from one register.
     - ``make crossing-check``
     - passes in the release 1.2 run; failed at 95c5a76 on ``u_engine_busy``
   * - F11
     - An ENGINE_RESET while the SDRAM side holds part of a write-back burst clears the crossing
       but not the partial burst. The next run's first header is taken as a malformed burst, the
       run ends with code 3, and SDRAM_ERROR stays set until an SDRAM_RESET.
     - serious
     - The write-back port drops its partial burst while the write-back crossing is closed.
     - tb case ``reset_engine_mid_writeback``, SDRAM unit testbench case with bursts cut by the
       crossing
     - passes; both fail on 1a575be
   * - F12
     - START is taken while the sdram domain is in reset or still initializing, and the run takes
       the controller's init notice as an error and ends with code 3.
     - minor
     - START answers status 6 while SDRAM_READY is clear, and a pending start waits for it.
     - tb cases ``start_during_sdram_reset``, ``start_pending_across_sdram_reset``
     - passes; both fail on 1a575be
   * - F13
     - An ERROR_CLEAR in the same ctrl cycle as a run end with an error clears RUN_ERROR and the
       code's own bit, so the host never sees the error.
     - minor
     - The clear is applied ahead of the events of its cycle, so the event wins.
     - link unit testbench, ERROR_CLEAR held until a run end or window miss arrives in its cycle
     - passes; fails on 1a575be with every sticky bit cleared
   * - F14
     - Below 65 views a tile has fewer than nine steps, the credit spacing 16 (G - 2) falls below
       100 cycles, and the worst-case step bound reaches 70.5 % at 57 to 64 views. Tiles of one or
       two steps drained at full speed while window reads were running.
     - serious
     - The scaler never spaces bursts closer than 100 cycles while window reads can share the bus,
       and takes a zero spacing as full speed only after a paced tile of the same run.
     - scaler unit testbench (least spacing, full-speed drain), engine bench smoke case waiting
       for its bank, ``make rate-views`` at 8, 57 and 64 views
     - passes in the release 1.2 run: whole volume at 8, 57 and 64 views, busiest one-step window
       56.35 %, 58.00 % and 57.93 %, none above 70 %, volume equal; with the scaler of release 1.0
       the 8-view run reached 71.03 %
   * - F15
     - The first fetch of a run is read before the first step, and the second started with the
       first step, so two fetches of up to 1,280 bursts shared one step of the bus: 82.7 % of a
       window of 20,480 sdram cycles at the start of every run at 57 and 64 views.
     - minor
     - The sequencer starts each window fetch at least one step (16,384 core cycles) after the
       previous one. Later fetches are a step period apart, so only the start of a run changes.
     - rate bench occupancy over every window of 20,480 sdram cycles, ``make rate-views``,
       ``make rate-full-shift``
     - passes in the release 1.2 run: busiest window before the first step 51.70 % and 51.80 % at
       57 and 64 views (82.71 % and 82.70 % before the change) and 56.41 % at 300 views; the second
       step of a run takes 99 cycles more
   * - F16
     - A late refresh, a malformed write-back burst or a misaligned window request during a DMA
       read returned the data with trailer status 0, so a host that did not read SDRAM_ERROR took
       words that may be wrong.
     - serious
     - Such an error ends the read with DMA status 2 and the count of words delivered, which the
       link sends as trailer status 4 with that good count, as after an SDRAM_RESET.
     - SDRAM unit run ``+dma_read_errors`` (each source in a 1,500-word read), link unit case
       ``dma_fail_after``
     - passes on seeds 1 to 5; fails on 8a46edb with status 0 and count 1,500 of 1,500
   * - F17
     - The error acknowledgement of a malformed write-back burst was sent in the first cycle
       without a burst acknowledgement, so it could overtake the acknowledgement of an earlier
       burst still waiting for the bus, and the engine ended its run before that burst was written.
     - minor
     - After a malformed burst the port takes no word until its error acknowledgement is sent, and
       sends it only when both burst buffers are empty.
     - SDRAM unit run ``+dma_read_errors``, acknowledgement order
     - passes; fails on 8a46edb with the error acknowledgement first
   * - F18
     - ``bd_clk`` kept about 1.3 ns of slack: the DMA read crossing's block RAM output fed the
       transmit store unregistered (8.22 to 8.73 ns of 10 ns on every seed of release 1.0), and the
       link is placed at the right of the die, away from its pins.
     - minor
     - The DMA read crossing passes its block RAM output through a three-word register queue, and
       the DMA open level reaches the link from one flop. The link stays at the right, because 354
       nets into crossings pull its bridge side there against 76 to its pins. Three loose bridge
       regions each missed a clock on one seed or more and were not kept.
     - ``make pnr`` on four seeds, run record "Bridge clock margin"
     - partly: the block RAM path is gone; in the release 1.3 run at 7ebba3d ``bd_clk`` reaches
       118.6, 97.1, 106.6 and 109.3 MHz, seed 2 missing on a path through the LUT that gates the
       ``bd_oe_n_o`` pad, which synthesis shared with the receive issue logic (103.8 to 123.4 MHz at
       release 1.2). At e293574 the pad has a flop of its own and the receive budget is only
       selected by the issue, and ``bd_clk`` reaches 114.7, 119.1, 119.6 and 116.2 MHz (run record
       "Release 1.3 runs"); the link stays at the right
   * - F19
     - After a bad frame the card counts its new sync frame only in the parser. A bridge reset then
       restarts from the older seq in the ctrl domain, so the card repeats that seq, accepts a host
       sync frame held in the chip across the reset and parses the host's next sync frame as a
       header. The host's next request is never answered.
     - serious
     - The parser reports the seq of that sync frame to the ctrl domain and waits for the answer
       before it sends the frame.
     - tb case ``link_seq_after_bad_frame_reset``
     - passes at a6ece2c; fails at 9ff7af4 (run record "Crossing resets and the bad-frame seq")
   * - F20
     - A reset of one domain cleared the crossing side of a running domain asynchronously, inside
       its clock cycle. At an ENGINE_RESET the window request crossing's ``rd_valid`` could reach
       the SDRAM controller and the window port's tag count on different cycles, which leaves the
       port stalled for good or its tags one burst out of step, so the next run hangs or reads
       wrong detector rows.
     - serious
     - Each crossing side catches the reset asynchronously and applies it through two registers of
       its own clock as a synchronous reset (see Resets in the clock and reset plan). The DMA abort
       synchronizer is built the same way.
     - ``lib-xing-reset-test`` (outputs timed against their own clock edges, 400 resets per run),
       ``lib-xing-reset-negative``; the reset tests of CI
     - passes at d6d4578; 6 of 6 runs fail on the crossings of 9ff7af4
   * - F21
     - The crossing check bounded data paths into synchronizers only and missed the reset
       assertions of F20.
     - minor
     - The check traces every asynchronous reset to the registers that launch it and fails on an
       assertion from another clock that is not a synchronizer input or a listed domain reset.
     - ``make crossing-check``, ``make crossing-check-planted-reset``, ``make fpga-check-selftest``
     - passes on seeds 1 and 2 of 186beea (41 reset assertion paths, 0 unsynchronized); fails at
       9ff7af4 with 1,255 unsynchronized paths
   * - F22
     - A pulse on ``bd_rst_n`` while the card prepared or sent the sync frame that follows a bad
       frame was consumed without a loss, because the pin started a loss only outside every sync
       frame. The card sent no event and LOSS_COUNT stayed put, so the host recovered only through
       its time-out.
     - serious
     - The pin is ignored only until the first sync frame after the parser's own reset has been
       sent, the window that the card interface allows.
     - tb case ``bridge_reset_before_bad_frame_sync`` (64 pulses of 3 to 35 ns ending from 60 ns
       before to 10 ns after S0)
     - passes at 1edf25f, and ``make pnr`` meets every clock on four seeds there (run record
       "Bridge reset before the bad-frame sync frame"); 21 of 64 pulses dropped at 277c215
   * - D1
     - Per-view detector shifts loaded into the fetch engine's per-lane origin copies are reloaded
       about 111 cycles after step_start, while the lane still computes the step, and the column
       pipeline adds the origin at stages 46 and 47. With du(0) = 0 and du(8) = 0.5 sample, lane 0
       computes 1,020 of the 1,024 columns of its step with view 8's shift. The windows were bounded
       with the right shift, so no tap leaves its window and the volume is silently wrong.
     - serious
     - The term store keeps each view's checked shifted origins beside c and s. The coordinate
       unit latches its view's origins at step_start with c and s, and every column carries its own
       origins down the column pipeline. The window bound gives each corner column its own view's
       origins in the same way. The per-lane copies are never read after step_start.
     - tb cases ``shift_calibration_pacing_a``, ``shift_calibration_pacing_b``,
       ``shift_commit_during_run``, ``shift_reset_engine_mid_fetch``; ``make sim-shift-fault``;
       ``lane_coord_tb`` and ``lane_tb`` change the live origin inputs after step_start; full-length
       run with calibration-like shifts; from release 1.2 ``make sim-origin-fault`` (the next step's
       origin in the last columns of a step)
     - tb cases pass on the RTL of c74f0ad; with the live origin planted ``shift_calibration_pacing_a``
       fails (218,060 window misses, 65,097 of 65,536 volume words differ), because the lanes also
       pick up the next step's window origins and idle lanes' zero origins, so the fault is not silent
       in this testbench; the full-length run with calibration-like shifts of the release 1.2 run
       compares 8,388,608 words with none differing
   * - D2
     - With du and dv stored in 24 bits, a check made on the stored value passes du = 0x01000800
       (about 4,096.5 samples) as 0x000800 (0.5 sample), while the model refuses the scan with the
       geometry error.
     - minor
     - The full 32-bit words are checked as they arrive at the term load, with 33-bit sums, and the
       term store keeps only the checked 20-bit origins. A failing view ends the run with the
       geometry error before the first step.
     - tb case ``shift_rule_edges``, ``model-test``
     - passes: each edge of the shifted axis rule accepted, one unit past each edge and the words
       0x01000800 and 0xFFF00800 end with code 2 and no step; a check of the low 20 bits alone runs
       both wrap cases to the end with code 0
   * - E1
     - The host stops draining for 20 ms in the middle of a 65,535-word volume read. A link bound
       counted in ``clk_ctrl`` cycles runs through the pause and ends a good read with an error. So
       does a write paused in its payload, and a transfer waiting for its DMA completion across a
       bridge clock stop longer than the bound.
     - serious
     - The link bound counts bridge clock cycles, so it stops with the clock, and only while the
       parser waits for another domain with the host side ready. It is held at zero while the link
       is lost. Longest legitimate wait about 115 us, bound 2^17 cycles (1.31 ms).
     - tb cases ``host_pause_mid_read``, ``host_pause_mid_write``, ``clock_stop_completion_owed``,
       each ending as the loss rules say with LINK_TIMEOUT_COUNT zero; the time-out counters at
       zero at the end of every CI test that forces no fault and of the full-length run
     - passes: the three tb cases, and every CI test ends with the counters compared, zero
       unless it forced a fault (release 1.2 run); in the full-length run of the release 1.2 run
       the longest link wait of the upload is 4,712 bridge cycles against the bound of 131,072 and
       the engine bound never fires, and ``make readback-full`` ends with the time-out counters at
       zero
   * - E2
     - A 4,096-word write loses its last payload word between the crossing and the DMA channel. The
       bound fires and the crossings are reset, but the channel still waits for one word. The next
       write's first word completes the old write at the old address, the old completion is taken
       for the new one, and every later write lands one word low with status 0.
     - serious
     - At the bound the channel's command is aborted in the sdram domain and its completion taken
       and dropped before the crossings are reset as a whole. A second bound raises an SDRAM
       reset. Every completion echoes its 4-bit command number, and the parser ignores any other.
     - tb cases ``lost_dma_completion``, ``lost_payload_word``, ``lost_read_word``: status 7, then
       writes, reads and a whole scan equal to the model
     - passes: each transfer ends with status 7 after one or two link bounds, and the next write,
       read and scan equal the model (release 1.2 run)
   * - E3
     - A connector flips a payload bit of a 32,768-word write, then the bridge clock stops before
       the response reaches the chip. The loss event names the write as executed, the host never
       sees a returned CRC, commits and starts, and the volume is wrong while its checksum matches.
     - serious
     - Every request ends with a CRC word. A register transfer or memory read takes effect only
       after it has checked good, and a memory write's payload is written as it arrives and
       checked at its CRC word. A failure is a loss at that transfer: not executed, range marked
       incomplete, the rest dropped by the hunt, FRAME set in the event. The message model has
       the CRC failure as a loss cause.
     - model runs ``request_crc_failure``, ``response_crc_failure``, ``bug_failed_crc_executed``
       and ``bug_host_takes_failed_frame`` (the last two must fail); tb case
       ``frame_error_payload_stop``; ``make sim-crc-fault``
     - passes: the four model runs end as required (run record "Message model with the frame
       check", 605f4de); ``frame_error_payload_stop`` passes and ``make sim-crc-fault`` catches
       its fault in the release 1.2 run
   * - E4
     - A bit error in the address word of a scan write moves it by one view, and a payload CRC
       alone would match with the volume wrong. A flipped data bit of COMMIT or START acts on the
       other buffer.
     - serious
     - The CRC covers every word of every frame, requests and responses, register transfers and
       the loss event included. Departure: a memory write is placed by its received address and
       length, so a corrupted one writes its payload before the CRC fails. In a scan buffer the
       range written is marked, and COMMIT is refused until it is rewritten. A write moved into a
       free or host-held volume is not marked. From release 1.3 a memory write carries a header
       check word, which is checked before any payload word moves, so a corrupted address or
       length writes nothing (see Header check in the card interface description).
     - tb cases ``frame_error_header``, ``frame_error_address``, ``frame_error_register_data``,
       ``frame_error_crc``, ``frame_error_response``
     - passes: the five tb cases in the release 1.2 run; a write moved into the volume is
       not tested
   * - E5
     - A malformed write-back burst is forced while a window fetch holds the port. The write-back
       crossing fills, the engine's writeback module stops mid-burst, the closed port takes no
       word and the run never ends. With room in the crossing, the faulty run's whole bursts are
       written into the next run's volume when the port reopens.
     - serious
     - After the error acknowledgement the port drains and drops every word of the crossing until
       the next run start, so the run ends with code 3 and the crossing is empty. The port reopens
       at the next run start, before its first header.
     - tb case ``malformed_writeback_full``: run code 3, then the next run's volume equal to the
       model
     - passes (release 1.2 run)
   * - E6
     - A bit-serial volume CRC needs 32 cycles a word, but the scaler hands over a word every
       second cycle, so it misses words or throttles the drain.
     - minor
     - The CRC takes a word per cycle in a parallel update. The final value and count travel with
       the run end.
     - VOLUME_CRC and VOLUME_WORDS against the model's ``checksum.memh`` and the host's CRC of the
       volume read back, in every CI test that reads a volume and in the full-length run with
       calibration-like shifts (``make rate-full-shift``)
     - passes: the registers equal the model's checksum and the read-back CRC in every CI test that
       reads a volume (release 1.2 run) and in ``make readback-full`` (0xd21b7964 over 8,388,608
       words); in the full-length run of the release 1.2 run the checksum at run end is 0xd15207e9
       over 8,388,608 words, equal to the model's and to the volume read back, with the step period
       of release 1.1, and the runs at 8, 57 and 64 views give the model's checksums
   * - E7
     - A host reads the volume, then sends RELEASE with a START pending, then reads the checksum
       registers, which the next run has already cleared.
     - minor
     - Checksum, word count and run number are latched at run end into ctrl registers that change
       only at the next run end.
     - tb case ``checksum_after_next_start``
     - passes (release 1.2 run)
   * - E8
     - A COMMIT pipelined behind a corrupted write succeeds, and the committed buffer refuses the
       rewrite until a run has used the corrupted scan.
     - minor
     - The request CRC makes the corrupted write a loss, so the COMMIT behind it is dropped by the
       hunt unexecuted.
     - tb case ``frame_error_payload_stop``, with COMMIT and START pipelined behind the write;
       model cover of a write failed on its CRC with COMMIT and START behind it
     - passes: the tb case in the release 1.2 run, and the cover in ``request_crc_failure``
       (run record "Message model with the frame check", 605f4de)
   * - E9
     - An engine reset bound that counts through an SDRAM init fires during the 100 us power-up
       wait, and the SDRAM reset it raises restarts the wait.
     - minor
     - The engine bound counts only once the SDRAM init has completed (from the first idle level
       after the sdram domain's release).
     - tb cases ``engine_reset_during_init``, ``engine_reset_during_sdram_reset``,
       ``window_read_lost_engine_reset``, ``run_start_after_error``; ``make engine-reset-test`` and
       ``engine-reset-negative``
     - passes: the four tb cases (release 1.2 run), ``engine-reset-test`` 19 of 19, and
       ``engine-reset-negative`` catches both faults

Board bring-up and margining
----------------------------

One reader of the requirements, the plan and the released specification worked through the
release 1.3 changes at normal operation, limits, errors, mode changes and budgets. The full-size
targets named below run outside CI.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The host commits buffer 0 and then starts a memory test over the whole memory. A check of
       only the run, a pending start and open DMA transfers accepts it, the test overwrites
       buffer 0 and marks it, and START, which looks only at the committed state, starts the
       engine on the test pattern. A START or a memory write sent during the 1.1 s test runs
       beside it, and a phase change has the same gaps.
     - serious
     - A phase change and a memory test are accepted only with both scan buffers in the host
       state, no start pending, no memory transfer open in the ctrl domain and no bring-up
       operation running, and answer status 1 otherwise. While one runs, BRINGUP_BUSY is set and
       COMMIT, START and every memory transfer answer status 1, the parser answering from a
       synchronized copy of the bit ahead of its crossing check. START of a marked buffer answers
       status 2.
     - tb case ``bringup_interlock``
     - met, ``bringup_interlock`` passes; the refusal with a memory transfer open is
       not tested, because no register write reaches the ctrl side while one is open
   * - B2
     - A phase change marks both scan buffers whole, 10,485,760 words each. The released rule
       clears a mark only with one status 0 write that covers it, and a write carries at most
       65,535 words, so after a phase sweep neither buffer can be committed again.
     - serious
     - A status 0 write whose range starts at or below the mark's low end and reaches into it
       raises the low end to the write's end, and the mark clears when it is empty. A sequential
       upload thus clears a mark of any size, and a write that covers the mark still clears it.
     - tb case ``bringup_phase_sweep_late`` (whole scan uploaded in ordinary writes, COMMIT with
       status 0, volume equal to the model); a build with ``PLANT_MARK_RELEASED`` must fail it
     - met, ``bringup_phase_sweep_late`` passes (``make sim-long`` at e156864, the RTL of
       7ebba3d) and fails with ``PLANT_MARK_RELEASED`` (at 9641fbf, the same RTL)
   * - B3
     - The PLL keeps its phase through a board reset. A phase register that a board reset sets to
       0 reads 0 while CLKOS2 sits 3 steps early, and the host's stored -3 moves it to -6, where
       p = 2.50 ns lies below the command setup bound of 2.575 ns. The DELAYF keeps its delay in
       the same way.
     - serious
     - SDRAM_PHASE, the state machine that steps the PLL and the delay controller's current,
       confirmed, trial and search registers have no reset. They take their values at
       configuration, so each names the hardware's position through every card and board reset.
       A board reset during a phase change lets the steps finish, and the sdram domain stays in
       reset until they are done.
     - tb case ``bringup_reset_keeps_settings``
     - met, ``bringup_reset_keeps_settings`` passes
   * - B4
     - The DELAYF spans about 3.2 ns, as wide as the bridge input window with the bridge chip's
       full output delay spread, and a real board is wider. On a late board whose hold edge lies
       below step 0, the middle of the passing run is 57, which keeps 1.5 ns of setup margin where
       0 keeps 2.9 ns, and the sweep reports a window of 2.9 ns that it never measured.
     - serious
     - A passing run that reaches 0 or 127 is open at that end. With one edge in range, the value
       is set 40 steps (the budget's 1.0 ns) from it toward the open end, clamped to the range,
       and the open side is reported as not measured. With both ends open, 63 is set.
     - tb cases ``bringup_delay_sweep_early``, ``bringup_delay_sweep_late`` under both host
       pacings; ``make delay-sweep-full``
     - met on the board models, ``bringup_delay_sweep_early`` and ``bringup_delay_sweep_late``
       pass (``make sim-long`` at e156864); ``delay-sweep-full`` in the release run finds 76 to 127,
       104 to 127 and 0 to 120 on the nominal, early and late boards, each open side reported as
       not measured, and sets 116, 127 and 80
   * - B5
     - A board whose bridge data arrive 1.1 ns later than assumed fails setup at the build delay
       of 108 (12.0 ns needed against 11.9 ns), although values of about 33 to 103 work. Every
       request fails its check, no register can be reached, the delay register included, and the
       board needs a new image.
     - serious
     - A hunt after power-up, a clock loss, a bridge reset or a trial revert counts the words it
       receives without a host sync frame. At 2^17 words, more than the 65,539 words of the
       longest transfer a host can still be sending and the chip's buffer, the card steps the
       delay through all 128 values while the host repeats its sync frame. A value passes when 8
       host sync frames are recognized in 64 words, the value is set by the B4 rule and offered as
       a trial that the host confirms. The hunt after a failed request check or a bad frame is not
       armed.
     - tb cases ``bringup_delay_search``, ``bringup_frame_error_no_search``
     - met, ``bringup_delay_search`` and ``bringup_frame_error_no_search`` pass
   * - B6
     - The crossing check knows DELAYG and not DELAYF, and delay controls driven from ``clk_ctrl``
       would show as unsynchronized crossings into the 34 bridge input registers.
     - minor
     - The delay controller sits in the bridge domain, so MOVE and DIRECTION come from
       bridge-domain registers and cross no clock. The crossing check learns DELAYF as a delay
       element whose MOVE, DIRECTION and LOADN inputs are controls of the I/O cell.
     - ``make crossing-check`` on the routed release image with DELAYF, no unknown cell and no
       violation
     - met, ``make crossing-check`` on seed 1 of the release run at 7ebba3d passes with 34
       DELAYF, 1,716 paths, 44 of 44 rows, no violation
   * - B7
     - With the testbench delays that the I/O timing section documents, a read word is at the
       input register from 29.4 ns to 34.7 ns around the capture edge at 32 ns. A board model
       with 2 ns more round trip still passes at the build phase, so a sweep case on it proves
       nothing about the sweep.
     - minor
     - The late board model has a read round trip long enough that the build phase fails, and the
       case asserts that failure before the sweep.
     - tb case ``bringup_phase_sweep_late``; ``make phase-sweep-full``
     - met, ``bringup_phase_sweep_late`` asserts the failure at the build phase first and
       passes
   * - B8
     - The phase is a circle. A window centred at p = 0 ns passes steps 12 to 15 and -16 to -12.
       A sweep that treats -16 to 15 as a line takes the run -16 to -12, sets -14 and reports
       1.25 ns where the window is 2.25 ns wide.
     - minor
     - The longest passing run is joined across the wrap, and its middle is set (see Board
       bring-up in the card interface description).
     - tb case ``bringup_phase_sweep_wrap``; ``make phase-sweep-full``
     - met, ``bringup_phase_sweep_wrap`` passes (``make sim-long`` at e156864); ``phase-sweep-full``
       in the release run joins the window of 19 positions from 7 across the wrap and sets -16
   * - B9
     - A range test of 8,192 words across rows 0x0FFF and 0x1000 passes at a phase where row line
       A12 is sampled stale, because row 0x1000 then lands on row 0x0000, which the range never
       touches.
     - minor
     - The ADDRESS_LINES test writes the bursts at 0 and at 8 x 2^k for k = 0 to 21, so every
       bank, row and column line above the burst offset has a pair of bursts that differ only in
       that line, and each word is split over both parts. The test reports the count of failing
       words, the first failing address and word, and a mask of failing DQ lines.
     - tb cases ``bringup_memtest_stuck_dq``, ``bringup_memtest_open_address``,
       ``memtest_address_lines``; a build with ``PLANT_MEMTEST_MASK`` must fail
       ``bringup_memtest_stuck_dq``; ``make memtest-full``
     - met, ``bringup_memtest_open_address``, ``bringup_memtest_stuck_dq`` and
       ``memtest_address_lines`` pass, the last also on the synthesized netlist; the stuck DQ case
       fails with ``PLANT_MEMTEST_MASK`` (at ec9de99); ``make memtest-full`` passes over the whole
       128 MB in the release run at 7ebba3d (result 2, 0 errors, 1,091.110 ms of card time)
   * - B10
     - The bridge clock stops after a BRIDGE_DELAY write has executed and before the chip takes
       its response. The response is discarded, and the move either never starts or starts under
       the host's next test.
     - minor
     - A move still pending at a loss is cancelled. A trial cut by a loss, or not confirmed within
       its bound of 2^21 bridge cycles, moves back to the confirmed value and sets DELAY_REVERT.
       The current and confirmed values are readable.
     - tb cases ``bringup_delay_write_clock_stop``, ``bringup_trial_revert``,
       ``bringup_trial_revert_clock_stop``; a build with ``PLANT_TRIAL_NO_REVERT`` must fail
       ``bringup_trial_revert``
     - met, ``bringup_trial_revert``, ``bringup_trial_revert_clock_stop`` and
       ``bringup_delay_write_clock_stop`` pass, the first fails with ``PLANT_TRIAL_NO_REVERT`` (at
       ec9de99)

Tests and runs
==============

These are the names under which the testbench and the flow implement the checks above.

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Content
   * - ``smoke_pacing_a``
     - tb case
     - one reconstruction with host stalls, volume equal to the model, window miss count zero
   * - ``window_error``
     - tb case
     - geometry outside the envelope ends the run with the window error
   * - ``release_behind_read``
     - tb case
     - volume read, RELEASE and START back to back, host stalls halfway through the read
   * - ``commit_during_run``
     - tb case
     - next scan with another geometry loaded and committed during a run, both volumes checked
   * - ``clock_stop_mid_write``
     - tb case
     - stop in the payload of a memory write, mark, status 2, resend clears the mark
   * - ``clock_stop_mid_read``
     - tb case
     - stop with a volume read response in the chip, resend of the read before RELEASE
   * - ``clock_stop_register``
     - tb case
     - stop in each part of a COMMIT, STATUS agrees with the event
   * - ``clock_stop_after_write_header``
     - tb case
     - stop between the header and the address of a memory write
   * - ``clock_stop_after_write_received``
     - tb case
     - stop after the last payload word with the DMA still writing
   * - ``clock_stop_twice_before_host_sync``
     - tb case
     - second stop before the host sync frame, the event is repeated
   * - ``clock_stop_before_first_header``
     - tb case
     - stop with no header taken since the host sync frame, named bit clear
   * - ``resync_after_cut``
     - tb case
     - rest of a cut write arrives after the clock returns and is discarded
   * - ``stale_host_sync``
     - tb case
     - host sync frame with an old seq is ignored
   * - ``start_before_release``
     - tb case
     - START held as pending until RELEASE
   * - ``start_while_start_pending``
     - tb case
     - second START while one is pending answers status 1
   * - ``volume_write_during_engine_start``
     - tb case
     - RELEASE with a start pending, then a volume write, engine start waits for it
   * - ``ownership_refusals``
     - tb case
     - writes into committed and active buffers and volume access during a run answer status 1
   * - ``partial_rewrite_keeps_mark``
     - tb case
     - piecewise rewrite leaves the mark, one covering write clears it
   * - ``bridge_reset_mid_write``
     - tb case
     - ``bd_rst_n`` in the payload of a write handled as a loss
   * - ``reset_each_domain``
     - tb case
     - each domain reset alone in mid-traffic, then an access in the first cycle after release
   * - ``reset_engine_mid_fetch``
     - tb case
     - engine reset during window reads, immediate start, volume equal to the model
   * - ``reset_sdram_mid_fetch``
     - tb case
     - controller reset during window reads ends the run with the SDRAM error, no hang
   * - ``clock_drift``
     - tb case
     - bridge clock at +200 and -200 ppm with jitter, no false loss, real stop detected in time
   * - ``window_miss_count``
     - tb case
     - a window bound moved in the testbench gives misses, read back over the link and equal to the
       testbench's own count
   * - ``reset_engine_with_sdram_reset``, ``reset_engine_during_sdram_reset``
     - tb cases
     - engine reset with window returns held past 20 us by an SDRAM reset, in both orders, then
       START at once
   * - ``read_sdram_reset_mid_read``, ``read_sdram_reset_before_data``
     - tb cases
     - read trailer with status 4 and the good count after an SDRAM reset in a read
   * - ``write_sdram_reset_mid_write``, ``write_failed_then_stop``
     - tb cases
     - status 4, mark and resend of a write failed by an SDRAM reset, and a loss after its answer
   * - ``read_stop_before_trailer``
     - tb case
     - loss after the last data word of a read and before its trailer
   * - ``geometry_error_r6_range``, ``geometry_error_out_mul_range``
     - tb cases
     - header words above their range end the run with the geometry error
   * - ``write_error_drained``
     - SDRAM unit testbench run
     - an SDRAM error in the payload of a DMA write, payload drained, one completion with status 2
   * - engine reset testbench
     - unit testbench
     - the core domain is released only after every window word owed has come back
   * - ``make bridge-tx-model``, ``bridge-tx-test``
     - model and unit testbench
     - transmit to the bridge against single-edge TXE_N refusals
   * - ``make crossing-check-planted``
     - run
     - the crossing check fails on an unsynchronized path planted in the RTL and routed
   * - ``make netlist-smoke``
     - run
     - ``smoke_pacing_a`` on the synthesized netlist with the ECP5 cell models
   * - ``make model``
     - run
     - the link protocol model, eight scenarios and twenty planted bugs
   * - ``fdk_envelope``
     - run
     - worst window over every tile and view of a geometry, unclipped
   * - ``make crossing-check``
     - run
     - routed delay of every crossing and skew between the bits of every Gray pointer
   * - ``make envelope-shift``, ``make accuracy-shift``
     - run
     - envelope with every view its own shift of up to 16 samples, accuracy with calibration-like
       and extreme shifts
   * - ``shift_calibration_pacing_a``, ``shift_rule_edges`` and the other ``shift_`` tests
     - tb cases
     - per-view detector shifts against the model, the shifted axis rule at its edges
   * - ``make sim-shift-fault``
     - run
     - ``shift_calibration_pacing_a`` on RTL whose coordinate units read the live per-lane origins
   * - ``make rate-full``
     - run
     - full 256^3 x 300 reconstruction in Verilator with the SDRAM occupancy counters and an
       upload of the next scan
   * - ``make rate-full-shift``
     - run
     - the full-length run with calibration-like shifts, with the volume checksum compared with the
       model and with the CRC of the volume read back, and the time-out counters at zero
   * - ``make readback-full``
     - run
     - a whole 256^3 volume reconstructed on the card (the 8-view full-size case) and streamed
       back over the link
   * - ``frame_error_header``, ``frame_error_address``, ``frame_error_register_data``,
       ``frame_error_crc``
     - tb cases
     - one bit flipped in a request word, the transfer not executed, the event names it with
       frame set
   * - ``frame_error_payload_stop``
     - tb case
     - payload bit flipped with COMMIT and START behind the write, then a clock stop, recovery and
       a whole scan
   * - ``frame_error_response``
     - tb case
     - one bit flipped in a response, host's check fails and it recovers through ``bd_rst_n``
   * - ``host_pause_mid_read``, ``host_pause_mid_write``, ``clock_stop_completion_owed``
     - tb cases
     - host pauses and a clock stop longer than the link bound, no time-out
   * - ``lost_dma_completion``, ``lost_payload_word``, ``lost_read_word``
     - tb cases
     - forced losses inside the card, the link bound ends the transfer with status 7
   * - ``window_read_lost_engine_reset``, ``engine_reset_during_init``,
       ``engine_reset_during_sdram_reset``, ``run_start_after_error``
     - tb cases
     - the engine bound fires on a lost window read and nowhere else
   * - ``malformed_writeback_full``
     - tb case
     - malformed write-back burst with the crossing full, run code 3, next volume clean
   * - ``frame_error_event_crc``
     - tb case
     - a loss event's own CRC fails twice, the card repeats the same event behind each bridge reset
   * - ``link_timeout_twice``
     - tb case
     - a write's completion lost twice in a row, SDRAM_RESET as the host recovery procedure says
   * - ``volume_checksum_mismatch``
     - tb case
     - one word flipped on its way out of SDRAM and one on its way in, each recovered from as the
       host recovery procedure says
   * - ``checksum_after_next_start``
     - tb case
     - checksum registers read after the next run has started
   * - ``stream_readback_pacing_a``, ``stream_readback_pacing_b``, ``stream_mode_switch``,
       ``stream_order_error``
     - tb cases
     - streaming read-back, mode changes between reads, order error against single-edge refusals
   * - ``make sim-gray-fault``, ``make sim-origin-fault``, ``make sim-crc-fault``
     - runs
     - binary pointer in the DMA write crossing, next step's origin in the last columns, request
       executed after its CRC failed; each must fail its test
   * - ``make engine-reset-test``, ``make engine-reset-negative``
     - unit testbench
     - the engine bound and the run-start wait, and two planted faults of ``reset_ctrl``
   * - ``make unused-pins``
     - run
     - the state of every unused pin read back from the packed bitstream, listed per bank in the
       pin and bank plan
   * - ``memtest_address_lines``
     - tb case
     - nominal board, address-line memory test passes, result registers and BUILD_ID read back
       (also the netlist smoke case of release 1.3)
   * - ``bringup_phase_sweep_late``, ``bringup_phase_sweep_wrap``
     - tb cases
     - memory test fails at the build phase, 32-position sweep, middle of the longest run (joined
       across the wrap), whole scan uploaded in ordinary writes, COMMIT, START, volume equal to
       the model
   * - ``bringup_delay_sweep_early``, ``bringup_delay_sweep_late``
     - tb cases
     - delay sweep on an early and a late board, one edge found, value by the rule, open side
       reported, whole scan equal to the model under pacings a and b
   * - ``bringup_delay_search``, ``bringup_frame_error_no_search``
     - tb cases
     - build delay fails outright, bridge reset and repeated sync frames, search, confirm, scan
       equal to the model; a frame error with a long payload behind it starts no search
   * - ``bringup_trial_revert``, ``bringup_trial_revert_clock_stop``,
       ``bringup_delay_write_clock_stop``
     - tb cases
     - trial value at which nothing arrives intact reverts within its bound, also with a clock stop
       in the trial; clock stop between a delay write and its response leaves the value unchanged
   * - ``bringup_interlock``
     - tb case
     - memory test and phase write refused after COMMIT, during a run, with a start pending and
       with a DMA transfer open; COMMIT, START and memory transfers answer 1 during either
       operation
   * - ``bringup_reset_keeps_settings``
     - tb case
     - phase and delay moved, each card reset and the board reset, registers unchanged, stored
       values written again without a move, whole scan equal to the model
   * - ``bringup_memtest_stuck_dq``, ``bringup_memtest_open_address``, ``bringup_memtest_resets``
     - tb cases
     - one DQ line stuck, one address line open, ENGINE_RESET and SDRAM_RESET during a test
   * - ``header_check_scan_buffer``, ``header_check_free_volume``, ``header_check_held_volume``
     - tb cases
     - an address bit and a length bit of a write flipped, COMMIT and START behind it, nothing
       written, event with frame set, recovery, whole scan equal to the model
   * - ``link_bound_completion_taken``, ``link_bound_command_not_taken``
     - tb cases
     - second link bound with the completion taken and with the command never taken, no SDRAM
       reset, no mark, the run in progress ends equal to the model
   * - ``bad_frame_header_bit_error``, ``engine_bound_twice``, ``frame_error_event_e0``,
       ``frame_error_event_e2``
     - tb cases
     - status 5 after a header bit error, the engine bound twice in a row, a bit error in E0 or E2
       of a loss event, each recovered as the host recovery procedure says
   * - builds with ``PLANT_MEMTEST_MASK``, ``PLANT_TRIAL_NO_REVERT``, ``PLANT_MARK_RELEASED``,
       ``PLANT_HEADER_LATE``
     - runs
     - the compare ignores DQ bit 0, the trial bound never fires, only a covering write clears a
       mark, the payload moves before the header check; each must fail its named test
   * - ``make memtest-full``, ``make phase-sweep-full``, ``make delay-sweep-full``
     - runs
     - memory test over the whole 128 MB at the top level, the phase sweep over all 32 positions
       and the delay sweep over all 128 values on the board models, each with its windows and run
       time
