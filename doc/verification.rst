============
Verification
============

The top-level testbench runs the whole card in Verilator: ``oropendola_top`` with its PLL, I/O-cell
registers and ``card_core``, every file under ``rtl/``, and the behavioural stand-ins of the ECP5
primitives. The testbench drives only the package pins, except in ``window_miss_count``, which
forces one signal inside the fetch engine (see Window misses). A model of the bridge chip and of the host
sits on the bridge pins, and two models of the x16 SDRAM parts sit on the SDRAM pins. Every test
uploads its data over the link, and every volume is read back over the link and compared word for
word with the volume that the fixed-point model wrote for the same case.

Testbench
=========

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/tb_top.sv``
     - clocks and board reset, the card, the bridge model, two SDRAM parts, test selection
   * - ``tb/bridge_host.sv``
     - bridge chip: clock generator, pin protocol, receive and transmit FIFOs, pacing
   * - ``tb/host.svh``
     - host and driver: framing, response parser, sync frames, loss recovery
   * - ``tb/bench.svh``, ``tb/tests.svh``
     - case loading, upload, run control, STATUS fields, volume comparison, the tests
   * - ``tb/sdram_model.sv``
     - one 512 Mbit x16 part with its timing checks
   * - ``tb/tb_pkg.sv``
     - error reporting, framing and register constants, the transfer class
   * - ``tb/run_tests.py``
     - runs a list of tests in parallel processes and prints the tally
   * - ``tb/sdram_model_check.sv``
     - drives one SDRAM model with a legal sequence and with each rule broken in turn
   * - ``tb/tb_4state.sv``
     - Icarus Verilog run of reset and one register read
   * - ``tb/coverage_summary.py``
     - line coverage of ``rtl/`` from the merged Verilator coverage
   * - ``tb/lint_standin.vlt``
     - turns lint off for the stand-ins, which lie outside the linted ``rtl/``

The host, the tests and the case handling are class methods in ``tb_pkg``. Verilator inlines every
module task into its caller, and with the tests written as module tasks the C++ of the testbench
grew to 6 MB and took ten minutes to compile. Class methods are compiled once each.

Every check reports through ``tb_error``. A test prints ``PASS <name>`` only when no error was
reported, and otherwise ``FAIL <name>: <first error>``. Twenty errors end the simulation at once.
A response that has not come within 10 ms of simulated time also ends it, because every later
transfer would wait behind it. A run may take 30 ms and a whole test 200 ms.

Clocks and board
----------------

The 25 MHz oscillator is ideal. The bridge clock is made by the chip model, 10 ns nominal, with an
offset in ppm and a uniform cycle jitter that a test sets, and it can be stopped and restarted. It
stops only after a falling edge, so the card never sees a runt pulse. The host side of the chip
runs on its own 100 MHz clock, offset by 2.5 ns from the nominal bridge clock so that the two do
not share edges, and keeps running while the bridge clock is stopped.

The stand-ins of the I/O primitives have no delay, so the board delays are added by the models.
The SDRAM parts see the card's pins 3.0 ns late and drive read data 1.0 ns late. These are the
figures that the I/O timing section of the specification gives for reproducing the hardware read
window in simulation. The chip sees the card's bridge outputs 3.0 ns late and changes its own
outputs 1.5 ns after its clock edge, inside the 1.0 ns to 7.0 ns assumed for the part. All delays
are transport delays, because an inertial delay of 3 ns would swallow the 4 ns clock pulses.

SDRAM model
-----------

One instance models one x16 part. The two instances share the command and address pins and each
has its own 16 DQ, two DQM and ``sd_clk`` pin. Storage is sparse. A location never written reads
as a pattern of its address, so data that the engine reads from an unwritten place and does not
drop shows up in the volume. The model samples its inputs at the rising edge of its delayed
``sd_clk``, takes CAS latency and burst length from the mode register, and drives a read word
from tAC after the edge before it is due until tOH after the edge at which it is due. Between the
two windows it drives the complement of the word, so a capture outside the window reads wrong
data.

.. list-table:: Part figures (assumed, 512 Mbit x16 SDR part rated for 133 MHz at CL3)
   :header-rows: 1

   * - Figure
     - Value
   * - tRCD, tRP
     - 20 ns
   * - tRAS
     - 44 ns
   * - tRC, tRFC
     - 66 ns
   * - tRRD, tWR
     - 15 ns
   * - tMRD
     - 2 clocks
   * - power-up wait
     - 100 us
   * - tREFI
     - 7.8125 us (8,192 per 64 ms)
   * - refresh postponement
     - 8 intervals
   * - tAC, tOH
     - 5.4 ns, 2.7 ns
   * - tIS, tIH
     - 1.5 ns, 0.8 ns

.. list-table:: Rules checked by the SDRAM model
   :header-rows: 1

   * - Rule
     - Failure message names
   * - no command before the power-up wait has passed since the first clock edge
     - the command and the time since the clock started
   * - PRECHARGE ALL, then at least two AUTO REFRESH and a MODE REGISTER SET, before any ACTIVE,
       READ or WRITE
     - what of the sequence is missing
   * - ACTIVE only to a precharged bank, READ and WRITE only to an open one
     - the bank and rows
   * - tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD
     - the spacing seen and the figure
   * - MODE REGISTER SET and AUTO REFRESH only with every bank precharged and tRP passed
     - the bank
   * - refresh: counting one refresh due per tREFI from the first refresh, at most 8 may be
       outstanding, and refreshes pulled in earn at most 8 intervals of credit
     - the number outstanding and the time
   * - the mode register programs CAS latency 3 and burst length 8 with reserved bits zero
     - the values programmed
   * - write data never meets read data on the bus
     - the edge
   * - commands, addresses, masks and write data stable tIS before and tIH after the sampling edge
     - the setup or hold seen
   * - no command with CKE low
     -

The check of the model itself (``make sim-sdram-check``) drives a legal sequence, including a write
and read-back of a burst, and then each of 17 rules broken in turn. Each bad sequence must fail with
the message of its own rule, and the legal one must pass.

Bridge chip
-----------

The chip follows the pin protocol of the interface description. A word moves from the receive FIFO
at each edge where ``bd_rd_n`` and ``bd_rxf_n`` are both low, and into the transmit FIFO at each
edge where ``bd_wr_n`` and ``bd_txe_n`` are both low. Both FIFOs hold 1,024 words. The chip fails
the test when ``bd_rd_n`` is low with ``bd_oe_n`` high, when ``bd_wr_n`` and ``bd_oe_n`` are low
together, when a transmitted word has a byte enable other than all ones, and when the card takes a
word from an empty FIFO. It drives random byte enables on receive, which the card must ignore. The
first four bridge clock edges are not judged, because the configuration values of the device's
registers do not exist in simulation and the card's pins are random until the first edge.

Pacing is set by a profile. A stall of ``bd_rxf_n`` or ``bd_txe_n`` starts at each edge with the
given probability and lasts a random number of edges. The host also pauses its feeding of the
receive FIFO and its draining of the transmit FIFO, and a long drain pause fills the transmit
FIFO so that ``bd_txe_n`` rises for as long as the host waits.

.. list-table:: Pacing profiles
   :header-rows: 1

   * - Profile
     - ``bd_rxf_n`` stalls
     - ``bd_txe_n`` stalls
     - feed pauses
     - drain pauses
   * - A
     - none
     - none
     - none
     - none
   * - B
     - 2 % of edges, 1 to 64 edges
     - 2 % of edges, 1 to 64 edges
     - 0.5 %, 10 to 300 cycles
     - 0.3 %, 100 to 3,000 cycles

A clock stop longer than the 1.28 us detection time empties both FIFOs, as the testbench cases of
the link protocol section assume, and raises ``bd_rxf_n`` and ``bd_txe_n`` at once. A shorter stop
keeps them. The bridge reset pin is pulsed the same way and handled by the host as a loss.

Host
----

The host frames transfers as the interface description defines, gives each a tag one higher than
the last, and may keep many in flight. Every word that the chip hands over goes through the
response parser. It fails the test on a response that no transfer waits for, a response whose op
or tag is not that of the oldest transfer in flight, a length other than the transfer's, a loss
event or sync frame with no loss, a loss event that does not follow the card's sync frame, and
reserved bits set in the event.

At power-up the host waits for the card's sync frame, answers with a sync frame that echoes its
seq, and polls STATUS until CORE_READY and SDRAM_READY are set. When the host stops the bridge
clock or pulses the bridge reset, its driver hears of the loss at once: words already received
count, a partial response is dropped, the driver keeps only the words of the transfer it was
writing (and, in ``resync_after_cut``, the next header), and the parser hunts for a sync frame.
After the card's sync frame and loss event the host sends its own sync frame and resends, in the
original order, every outstanding read and every write that the event shows was not executed. A
write that was executed but whose response was lost is not resent.

Test inputs
-----------

The cases come from ``make cases``, which writes the upload, the expected volume and the expected
run outcome of every configuration in ``tests/cases/``. The upload is sent as memory writes into
the scan buffer of the test, one per detector row or merged over gaps of up to 128 words into
writes of up to 2,048, 4,096 or 8,192 words. The volume is read back in transfers of 1,000, 4,096
or 8,192 words. A run is judged by its end code (LAST_ERROR), WINDOW_MISS_COUNT and the sticky
bits RUN_ERROR, WINDOW_MISS, WINDOW_ERROR and GEOMETRY_ERROR against the case's expectation.

Tests
=====

The CI set is every test below. Each starts from power-up with the sync frames exchanged. The
numbers refer to the testbench cases of the link protocol section.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``smoke_pacing_a``
     - upload of ``smoke`` one row per write, commit, start, run end, volume read in 4,096-word
       transfers, pacing A
   * - ``smoke_pacing_b``
     - the same case into buffer 1 with 16 rows per write and 1,000-word reads, pacing B
   * - ``release_behind_read``
     - case 3: volume reads, RELEASE and START of ``second_geometry`` queued back to back, drain
       stopped for 3 ms halfway through the read data; the first volume read whole, then the
       second volume
   * - ``commit_during_run``
     - ``second_geometry`` uploaded, committed and started during the run of ``smoke``; both
       volumes
   * - ``start_before_release``
     - case 1: START of buffer 1 while the volume is held shows start pending on buffer 1, the
       run starts after RELEASE, both volumes
   * - ``start_while_start_pending``
     - case 2: a second START answers status 1 and the pending start keeps buffer 1
   * - ``volume_write_during_engine_start``
     - case 13: RELEASE with a start pending and a 1,024-word write into the volume behind it;
       the write answers status 0 or 1, the next transfer is parsed normally and the run's volume
       matches
   * - ``memory_lengths``
     - writes and reads of 1 to 8,191 words at offsets 0 to 1,000 against a shadow copy, and up
       to 24 reads queued back to back
   * - ``ownership_refusals``
     - case 14: writes into a committed and an active buffer and into the engine's volume, a read
       of the engine's volume (status 1, payload consumed), unused space, a region boundary and
       an unknown register (status 3), COMMIT of a buffer cut by a clock stop (status 2)
   * - ``commit_twice``
     - case 15
   * - ``clock_stop_mid_write``
     - case 6 within a whole upload: an 8,096-word write stopped halfway, event, incomplete mark,
       BUF0_DROP range, COMMIT status 2, resend clears the mark, LOSS_COUNT, volume
   * - ``partial_rewrite_keeps_mark``
     - case 16
   * - ``clock_stop_after_write_header``
     - case 5
   * - ``clock_stop_after_write_received``
     - case 8
   * - ``clock_stop_mid_read``
     - case 4: a 20,000-word volume read stopped halfway, and a 512-word read stopped with its
       whole response in the chip; both repeated and compared
   * - ``clock_stop_register``
     - case 9: COMMIT stopped after its header, its address, its data word and in its response
   * - ``resync_after_cut``
     - case 7
   * - ``clock_stop_twice_before_host_sync``
     - case 10
   * - ``clock_stop_before_first_header``
     - case 11
   * - ``stale_host_sync``
     - case 12
   * - ``bridge_reset_mid_write``
     - case 17
   * - ``clock_drift``
     - case 18: 60,000-word write and read at +200 ppm and -200 ppm with 0.4 ns jitter, LOSS_COUNT
       0; a 1.0 us stop is not a loss and a 1.36 us stop (1.28 us, two 20 ns synchronizer stages
       and 40 ns) is
   * - ``reset_engine_mid_fetch``
     - ENGINE_RESET 300 us into a run, buffer and volume back with the host, START again at once
       (status 6 accepted until the core is ready), volume
   * - ``reset_sdram_mid_fetch``
     - SDRAM_RESET 300 us into a run ends it with code 3 and SDRAM_ERROR, a new run's volume
   * - ``reset_each_domain``
     - engine reset, SDRAM reset and bridge reset, each alone during traffic, with register and
       memory reads back to back across it; each is served correctly or refused with status 6,
       and a memory read cut by the SDRAM reset ends in zeros with SDRAM_ERROR; then a whole run
   * - ``window_error``, ``geometry_error``, ``geometry_error_source_inside``
     - the run ends with the case's code and miss count, and buffer and volume return to the host
   * - ``reset_engine_with_sdram_reset``
     - ENGINE_RESET and SDRAM_RESET queued back to back 300 us into a run, so that the window
       bursts in flight are failed only when the SDRAM init ends about 100 us later; START again
       at once (status 6 accepted until it is taken), the run ends with code 0 and no SDRAM error,
       volume
   * - ``reset_engine_during_sdram_reset``
     - SDRAM_RESET 300 us into a run, ENGINE_RESET 5 us later while SDRAM_READY is clear, START
       again at once, the run ends with code 0, volume
   * - ``geometry_error_r6_range``, ``geometry_error_out_mul_range``
     - a header with R6 = 2^18 + 13,312 (case ``r6_range``) or out_mul = 2^18 + 220,200 (case
       ``out_mul_range``), whose low 18 bits alone make a valid scan; the run ends with the
       geometry error (LAST_ERROR 2, RUN_ERROR and GEOMETRY_ERROR set), buffer and volume return
       to the host
   * - ``window_miss_count``
     - windows of one tile moved one row down (see Window misses); WINDOW_MISS_COUNT read over the
       link equals the bench's count and is not zero, WINDOW_MISS is the only sticky bit set,
       every voxel without a miss equals the model and at least one voxel with a miss differs

Window misses
-------------

No scan that the header check accepts puts a tap outside its window, because the bound contains
every tap by construction. ``window_miss_count`` therefore moves the windows of the smoke case's
tile at x 32 to 63, y 0 to 31, z 16 to 31 one row down. The testbench forces the window bound's
output ``bound_v_org`` in ``fetch_engine`` to one more than its value for the cycle in which each
of that tile's 20 windows is taken. The fetch and the lane both use the moved origin, so the
taps in rows of the moved window read the right samples, and the taps in the top row of the true
window fall outside it.

The expected count does not come from the model, which has no way to move a window. A monitor in
``tb_top`` follows each lane's coordinate unit output (``u_q``, ``v23_first``, ``v23_step``) and
the origin that the gather unit holds for the step, applies the tap and miss rule of the
arithmetic section to the 16 voxels of every column, and counts the voxels with a tap on the
detector and outside the window, once per lane. The count is independent of the gather unit's miss
logic, the lane sum, the counter and its crossing, but it takes the coordinates from the RTL,
which the volume comparisons of the other tests check against the model. The missed voxels are
excluded from the comparison with the model, and the rest of the volume must equal it.

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make sim-test``
     - builds the testbench and runs the CI set (``SIM_TESTS`` selects others), four at a time;
       prints one line per test and ``N passed, N failed``, and fails on any failure, a build
       error or a missing case
   * - ``make sim-run TEST=<name>``
     - one test in the foreground
   * - ``make sim-lint``
     - ``verilator --lint-only -Wall`` on every file under ``rtl/`` with the top
       ``oropendola_top``; the stand-ins are outside its scope and their warnings are turned off
       by file
   * - ``make sim-cov``
     - the CI set built with ``--coverage-line``, and the line coverage of each file of ``rtl/``;
       fails below 90 %
   * - ``make sim-cov``
     - 97.0 % of the 2,581 lines that Verilator instruments in ``rtl/`` (2,503 hit) over the CI set,
       failing tests included; the least covered files are ``ctrl_regs`` (88.0 %) and
       ``link_parser`` (88.1 %). ``oropendola_top`` and ``card_core`` hold only instances and
       assignments and have no instrumented lines. The run took 11 min 20 s with three tests in
       parallel.
   * - ``make sim-4state``
     - Icarus Verilog run of reset and an ID read; fails on an unknown or floating control output
       after reset, on the ID read, and when Icarus cannot compile the design
   * - ``make sim-sdram-check``
     - the check of the SDRAM model above

Plusargs ``+seed``, ``+tx_min``, ``+rx_min`` and ``+read_chunk`` change the random seed, the
shortest stall of pacing B and the read size, for diagnosis.

Results
=======

The CI set was run by ``make ci`` on commit ``b3ecba4`` on a machine shared with other jobs.
``make sim-test`` took 7 min with four tests in parallel and ended with 29 passed, 0 failed.

.. list-table:: CI set
   :header-rows: 1

   * - Test
     - Result
   * - ``smoke_pacing_a``, ``smoke_pacing_b``, ``release_behind_read``, ``commit_during_run``,
       ``start_before_release``, ``start_while_start_pending``,
       ``volume_write_during_engine_start``, ``memory_lengths``, ``ownership_refusals``,
       ``commit_twice``, ``clock_stop_mid_write``, ``clock_stop_mid_read``, ``clock_stop_register``,
       ``resync_after_cut``, ``partial_rewrite_keeps_mark``, ``clock_stop_after_write_header``,
       ``clock_stop_after_write_received``, ``clock_stop_before_first_header``,
       ``clock_stop_twice_before_host_sync``, ``stale_host_sync``, ``bridge_reset_mid_write``,
       ``clock_drift``, ``reset_engine_mid_fetch``, ``reset_sdram_mid_fetch``,
       ``reset_each_domain``, ``window_error``, ``window_error_late``, ``geometry_error``,
       ``geometry_error_source_inside``
     - pass

.. list-table:: Other checks
   :header-rows: 1

   * - Check
     - Result
   * - ``make sim-sdram-check``
     - 18 passed, 0 failed: the legal sequence, and each of 17 broken rules caught by its own
       message (commit ``b3ecba4``)
   * - ``make sim-lint``
     - clean under ``-Wall`` (commit ``b3ecba4``); the same target on a copy with a width
       truncation planted in ``oropendola_top`` fails
   * - ``make sim-cov``
     - 97.0 % of the 2,636 lines that Verilator instruments in ``rtl/`` (2,556 hit) over the CI set
       on commit ``cf09e0b``, failing tests included; the least covered files are
       ``link_parser`` (87.1 %) and ``ctrl_regs`` (88.0 %). It was not rerun on the final tree.
   * - ``make sim-4state``
     - passes on commit ``b3ecba4``: no unknown or floating control output after reset, ID read
       answered; a planted unknown on ``sd_cs_n`` fails it. Four constructs that Icarus Verilog 13
       could not compile were rewritten in the RTL for this.

After SDRAM_RESET the longest gap between two refreshes seen by the SDRAM model was 108.06 us,
against 7.89 us in a run without it.

Tests added on 49d3e36
----------------------

The five tests below were run on the RTL of commit ``49d3e36`` (``make sim-snapshot``), before
the counted engine reset release and the header range check had landed. The four failures are
the expected ones and stay in the CI set.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Seen
   * - ``reset_engine_with_sdram_reset``
     - fail
     - START taken 21.7 us after ENGINE_RESET, at the end of the fixed hold; the new run waits for
       the SDRAM init and ends 90 us later with code 3, when the SDRAM side's failure notice for
       the old run's bursts arrives; the volume holds the unwritten pattern
   * - ``reset_engine_during_sdram_reset``
     - fail
     - the same, START taken 21.0 us after ENGINE_RESET, run code 3
   * - ``geometry_error_r6_range``
     - fail
     - the run ends with code 0, because R6 is cut to its low 18 bits
   * - ``geometry_error_out_mul_range``
     - fail
     - the run ends with code 0, because out_mul is cut to its low 18 bits
   * - ``window_miss_count``
     - pass
     - 20 windows moved, WINDOW_MISS_COUNT 9,838 equal to the bench's count, 1,024 voxels with a
       miss of which 1,012 differ from the model, the other 130,048 equal to it

The check of ``window_miss_count`` was seen to fail on a copy of the same RTL in which the miss
flag of lane 7 was left out of the lane sum in ``engine_core``: WINDOW_MISS_COUNT read 8,814
against the bench's 9,838.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Passed
     - Failed
     - Causes
   * - ``fe43c17``
     - 16
     - 13
     - the event layout (nine tests); a resent write after a loss answered status 4 or was never
       answered (four tests); every memory read after SDRAM_RESET shifted by four more words;
       a volume write behind RELEASE answered status 1 where the link protocol section then
       required status 0
   * - ``cf09e0b``
     - 20
     - 9
     - the testbench decoded the loss event words with the layout of an earlier draft of the
       interface description (flag in bit 31); the testbench now decodes named in bit 31 and cut
       or not sent in bit 30, as the interface defines them

Before ``fe43c17`` the runs were made on the shared working tree, not on a commit. They found
memory write responses with length 0 (the interface gives the transfer's length), words
reordered or repeated on transmit when ``bd_txe_n`` rose for fewer than five edges, and volumes
that differed from the model while the cases still held the previous column arithmetic. Each was
fixed by its owner before ``fe43c17``. The status 4 and the hang came from a memory write checked
while the link-lost level was still high after a recovery, and were fixed with the write check
held until it falls. The link protocol section now allows both outcomes of its case 13.

Limits
======

The following is not checked, or checked more weakly than the plan asks.

* A window miss is produced only by a force on an internal signal (``window_miss_count``). The
  test names ``fetch_engine``'s ``bound_v_org``, the gather unit's ``step_start``, ``column_valid``,
  ``view_valid``, ``u_origin`` and ``v_origin`` and the coordinate unit's step registers, and
  must follow them when they are renamed.
* Window returns can be delayed past the fixed engine reset hold only by an SDRAM reset. The SDRAM
  model returns read data at the CAS latency and has no way to hold a response, and the window
  response path has no ready, so a force on a handshake would drop bursts rather than delay them.
  The two engine reset tests therefore overlap the engine reset with an SDRAM reset, and a run of
  bursts held inside the controller's queue is not tested.
* The case generator's header check does not test R6 and out_mul against 2^18, so the model
  expects a normal run for ``r6_range`` and ``out_mul_range``. The two tests take the geometry
  error from the specification and print the model's expectation.
* The SDRAM model checks the average refresh rate (at most eight refreshes outstanding), not the
  interval of each row. The SDRAM section of the specification reruns the 100 us power-up wait
  after SDRAM_RESET and counts on 14 extra refreshes to catch up. By the average rule this
  passes. By the interval of one row it does not: the schedule leaves 36.9 us of slack in 64 ms,
  so the rows that fall due during a gap of about 100 us are refreshed some 63 us later than 64 ms
  after their previous refresh. This needs a decision in the specification, not a change of the
  model.
* Setup and hold at the SDRAM balls are judged with the fixed board delays of the testbench,
  not with routed delays, and the bridge input delay element has no delay in its stand-in.
* The bridge clock stops only after a falling edge, at any bridge clock cycle of a transfer but
  not at an arbitrary phase.
* Verilator 5.046 with ``-Wall`` reports no warning for a signal that is declared and neither
  driven nor used. A planted width truncation in ``oropendola_top`` fails ``make sim-lint`` as it
  should.
* The full-size reconstruction (256^3 voxels, 300 views) is not part of this testbench's CI set.
* The CI set runs seed 1 alone. Seeds 2 and 3 of ``smoke_pacing_b`` and ``release_behind_read``,
  and seed 3 of ``commit_during_run``, passed on ``fe43c17``.
