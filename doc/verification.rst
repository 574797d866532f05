============
Verification
============

The top-level testbench runs the whole card in Verilator: ``oropendola_top`` with its PLL, I/O-cell
registers and ``card_core``, every file under ``rtl/``, and the behavioural stand-ins of the ECP5
primitives. The testbench drives only the package pins, except in ``window_miss_count``, which
forces one signal inside the fetch engine (see Window misses), in the tests that meet a memory
transfer with an SDRAM reset (see SDRAM errors on the link), and in the forced fault tests (see
Forced faults). A model of the bridge chip and of the host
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
reserved bits set in the event. It computes the CRC of every response and loss event with
``crc32_words`` of ``tb_pkg`` and fails the test on a mismatch, unless the test flipped a word of
that frame itself, in which case the host pulses ``bd_rst_n`` and recovers as after a loss.

At power-up the host waits for the card's sync frame, answers with a sync frame that echoes its
seq, and polls STATUS until CORE_READY and SDRAM_READY are set. When the host stops the bridge
clock or pulses the bridge reset, its driver hears of the loss at once: words already received
count, a partial response is dropped, the driver keeps only the words of the transfer it was
writing (and, in ``resync_after_cut``, the next header), and the parser hunts for a sync frame.
After the card's sync frame and loss event the host sends its own sync frame and resends, in the
original order, every outstanding read and every write that the event shows was not executed. A
write that was executed but whose response was lost is not resent.

Every memory read answered with header status 0 ends with a trailer, and the host takes the word
after the data as that trailer. It fails the test when the marker is not 0xD, the tag is not the
read's, the status is neither 0 nor 4, the good count exceeds the length, status 0 comes with a good
count other than the length, or a data word from the good count on is not zero. A word that fails
the marker or tag check is then parsed as the next header, so a card without trailers fails every
read. The outcome of a read is its header status, or its trailer status when the header status is
0, and the test receives it with the good count. A read or a write whose outcome is status 4 fails
the test unless the test allowed that transfer to fail. A response that stops before its trailer
counts as cut by the loss, and the read is sent again. The tests of cases 19 to 23 first check that
VERSION reads the value of the interface description.

Every test ends with a common epilogue. It requires LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT
to read zero, and FRAME_ERROR_COUNT to equal the number of request CRC failures that the test
caused itself, zero in every test that flips no bit. A test that sets ``fault_forced`` skips this
check and reads the counters itself. A test that reads a volume compares
VOLUME_CRC and VOLUME_WORDS with the model's ``checksum.memh`` and with the CRC that the host
computes over the volume it read, taken in write-back order.

The chip can be given a number of words to take from the card, after which it holds ``bd_txe_n``
high. ``read_stop_before_trailer`` uses it to keep a trailer in the card.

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

Each test starts from power-up with the sync frames exchanged. The numbers refer to the testbench
cases of the link protocol section. The CI set (``SIM_CI_TESTS``) is every test of the table up to
``shift_reset_engine_mid_fetch``. The tests of release 1.2, from ``frame_error_header`` on, are
run with ``SIM_TESTS`` and are not yet in the CI set.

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
       whole response and trailer in the chip; both repeated and compared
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
   * - ``link_seq_after_bad_frame_reset``
     - a bad frame (op 0), then a bridge reset while the host's sync frame with seq 1 waits in the
       chip: the card's next sync frame carries seq 2, the held frame is ignored, and the only
       response after the reset is that of an ID read with tag 0x30
   * - ``bridge_reset_before_bad_frame_sync``
     - a bad frame (op 0), then one pulse on ``bd_rst_n`` of 3, 6, 15 or 35 ns, 64 in all, ending
       from 60 ns before to 10 ns after the edge at which the chip takes S0 of the card's sync frame:
       each is a loss, with a sync frame, the loss event and LOSS_COUNT one higher
   * - ``clock_drift``
     - case 18: 60,000-word write and read at +200 ppm and -200 ppm with 0.4 ns jitter, LOSS_COUNT
       0; a 1.0 us stop is not a loss and a 1.36 us stop (1.28 us, two 20 ns synchronizer stages
       and 40 ns) is
   * - ``reset_engine_mid_fetch``
     - ENGINE_RESET at the start of a window fetch 300 us into a run, with window bursts in flight
       that must all return before the core domain leaves reset (see Window returns after an engine
       reset); buffer and volume back with the host, START again at once (status 6 accepted until
       the core is ready), volume
   * - ``reset_sdram_mid_fetch``
     - SDRAM_RESET 300 us into a run ends it with code 3 and SDRAM_ERROR, a new run's volume
   * - ``reset_each_domain``
     - engine reset, SDRAM reset and bridge reset, each alone during traffic, with register reads
       and 64-word memory reads back to back across it; each is served correctly or refused
       with status 6, and an SDRAM_RESET written between transfers cuts no read. An SDRAM reset
       raised a third of the way through a 1,024-word read gives header status 0, trailer status
       4 and a good count from 341 to 1,023, the words below it as written and zeros after it,
       and SDRAM_ERROR; then a whole run
   * - ``window_error``, ``geometry_error``, ``geometry_error_source_inside``
     - the run ends with the case's code and miss count, and buffer and volume return to the host
   * - ``reset_engine_with_sdram_reset``
     - ENGINE_RESET at the start of a window fetch with SDRAM_RESET behind it, and SDRAM_RESET
       written again until 22 us after the engine reset; the notice that fails the bursts in flight
       comes more than 20 us after the engine reset and after the first START; START again at once
       (status 6 accepted until it is taken), the run ends with code 0, volume
   * - ``reset_engine_during_sdram_reset``
     - SDRAM_RESET at the start of a window fetch, so that bursts in flight are failed, and
       ENGINE_RESET about 2 us later while SDRAM_READY is clear; the sdram domain held in reset and
       START sent as above, the run ends with code 0, volume
   * - ``reset_engine_mid_writeback``
     - ENGINE_RESET while the write-back port holds a burst with one to six of its data words (see
       Write-back burst cut by an engine reset); buffer and volume back with the host, START again
       at once, the run ends with code 0, SDRAM_ERROR clear, volume
   * - ``start_during_sdram_reset``
     - SDRAM_RESET, STATUS, START of the committed buffer 0 and STATUS back to back; both STATUS
       reads show SDRAM_READY clear, START answers status 6 and leaves no pending start and no run;
       START once SDRAM_READY is set, the run ends with code 0, volume
   * - ``start_pending_across_sdram_reset``
     - START pending behind the held volume, then SDRAM_RESET and RELEASE back to back; STATUS
       read every microsecond shows SDRAM_READY clear at the first read, the start pending until
       SDRAM_READY is set and no run while it is clear; the run ends with code 0, volume
   * - ``geometry_error_r6_range``, ``geometry_error_out_mul_range``
     - a header with R6 = 2^18 + 13,312 (case ``r6_range``) or out_mul = 2^18 + 220,200 (case
       ``out_mul_range``), whose low 18 bits alone make a valid scan; the run ends with the
       geometry error (LAST_ERROR 2, RUN_ERROR and GEOMETRY_ERROR set), buffer and volume return
       to the host
   * - ``window_miss_count``
     - the miss is forced in the testbench, which moves the window bound of one tile one row down
       (see Window misses); WINDOW_MISS_COUNT read over the link equals the bench's count and is
       not zero, WINDOW_MISS is the only sticky bit set, every voxel without a miss equals the
       model and at least one voxel with a miss differs
   * - ``read_sdram_reset_mid_read``
     - case 19: SDRAM reset after 1,000 words of a 3,000-word read have reached the chip; header
       status 0, trailer status 4 with a good count from 1,000 to 2,999, the words below it as
       written and zeros after it, SDRAM_ERROR; the read sent again once SDRAM_READY is set returns
       every word with trailer status 0 and count 3,000
   * - ``read_sdram_reset_before_data``
     - case 20: a 256-word read whose data is held out of the read crossing until the SDRAM reset;
       header status 0, 256 zero words, trailer status 4 with good count 0, SDRAM_ERROR
   * - ``write_sdram_reset_mid_write``
     - case 21: SDRAM reset after 1,500 words of a 3,000-word write into buffer 0; status 4, the ID
       read behind it answered, SDRAM_ERROR, buffer 0 incomplete with the write's range in
       BUF0_DROP_LO and BUF0_DROP_HI, COMMIT status 2; the resent write answers status 0 and clears
       the mark, COMMIT succeeds and the data reads back
   * - ``write_failed_then_stop``
     - case 22: as case 21, with the status 4 response held in the chip and lost with a clock stop;
       E1 names the write with cut set, E2 with not sent clear, the write alone is resent and
       clears the mark
   * - ``read_stop_before_trailer``
     - case 23: the chip takes the header and the 512 data words of a read and refuses its trailer,
       then the clock stops; E1 names the read with cut clear, E2 with not sent set, the cut
       response is dropped and the read sent again returns whole
   * - ``shift_calibration_pacing_a``, ``shift_calibration_pacing_b``
     - ``shift_calibration`` (a different fractional shift on every view) uploaded and read as
       ``smoke_pacing_a`` and ``smoke_pacing_b`` do; run code 0, no window miss, STEP_COUNT 24,
       volume
   * - ``shift_off_detector``
     - ``shift_off_detector``, whose shifts take windows past the detector edges; at least one voxel
       update with a tap off the detector, run code 0, no window miss, STEP_COUNT 24, volume
   * - ``shift_rule_edges``
     - seven scans in turn, each shifted axis exactly at an edge of the rule (accepted, volume) or
       one unit past it, and two shifts whose low bits alone are in range (geometry error before
       the first step); out-of-range words at views past n_views are ignored (see Detector shifts)
   * - ``shift_commit_during_run``
     - as ``commit_during_run`` with ``shift_calibration`` and ``shift_second``; both volumes,
       STEP_COUNT 32 after the second run
   * - ``shift_reset_engine_mid_fetch``
     - as ``reset_engine_mid_fetch`` with ``shift_off_detector``; STEP_COUNT 24 after the new run
   * - ``frame_error_header``
     - case 25, the top bit of a scan write's length flipped, COMMIT and START behind it; buffer 0
       marked over the shortened range, then a whole scan
   * - ``frame_error_address``
     - case 25, address bit 15 of a scan write flipped, COMMIT and START behind it; buffer 0 marked
       over the moved range, the resent COMMIT answers 2 until that range is rewritten, then a
       whole scan
   * - ``frame_error_register_data``
     - case 25, bit 0 of COMMIT's data word flipped, START and an ID read behind it, then a whole
       scan
   * - ``frame_error_crc``
     - case 25, one bit of the CRC word flipped in a memory write, a COMMIT and a memory read in
       turn, then a whole scan
   * - ``frame_error_event_crc``
     - case 33, bit 0 of COMMIT's data word flipped with START and an ID read behind it; the chip
       model flips a bit of the loss event and then of the repeated event's CRC word, the host
       resets the bridge twice, the card sends the same event three times, and the third is
       taken; LOSS_COUNT rises by 2, FRAME_ERROR_COUNT is 1, then a whole scan
   * - ``frame_error_payload_stop``
     - case 26, payload bit of a scan write flipped with COMMIT and START behind it, then a stop
   * - ``frame_error_response``
     - case 27, one bit of a response flipped, host recovery through ``bd_rst_n``, then a whole
       scan in buffer 1
   * - ``host_pause_mid_read``
     - case 28, drain stopped halfway through a volume read for longer than two link bounds
   * - ``host_pause_mid_write``
     - case 28, payload held halfway through a memory write for longer than two link bounds
   * - ``clock_stop_completion_owed``
     - case 29, clock stop longer than the link bound with a write's completion owed, then a whole
       scan
   * - ``checksum_after_next_start``
     - VOLUME_CRC, VOLUME_WORDS and VOLUME_RUN read after RELEASE and the next START still give the
       first run's values
   * - ``stream_readback_pacing_a``
     - case 31, volume read with CONTROL.STREAM set, pacing A and chip refusals of five edges or
       more
   * - ``stream_readback_pacing_b``
     - case 31, the same with pacing B and refusals of at least five edges
   * - ``stream_mode_switch``
     - case 31, CONTROL.STREAM changed between queued reads, every response whole
   * - ``stream_order_error``
     - case 32, streaming against single-edge refusals, ORDER_ERROR and the host's CRC mismatch;
       STREAM cleared, ORDER_ERROR cleared, the data read again, then a whole scan read back in
       one-word mode
   * - ``lost_dma_completion``
     - case 30, a DMA write completion removed, status 7, then a whole scan
   * - ``link_timeout_twice``
     - case 34, the completion removed from a write and again from its resend, two status 7 in a
       row, SDRAM_RESET, the write resent, then a whole scan
   * - ``lost_payload_word``
     - case 30, a payload word removed between the write crossing and the channel
   * - ``lost_read_word``
     - case 30, a DMA read word removed, trailer status 7 with the good count
   * - ``window_read_lost_engine_reset``
     - a window read lost in the sdram domain, ENGINE_RESET, the engine bound fires once and
       raises an SDRAM reset, then a whole scan
   * - ``engine_reset_during_init``
     - ENGINE_RESET during the power-up init, released without the bound firing, then a whole scan
   * - ``engine_reset_during_sdram_reset``
     - ENGINE_RESET during the init after an SDRAM_RESET, released without the bound firing, then
       a whole scan
   * - ``malformed_writeback_full``
     - malformed write-back burst with the write-back crossing full, run code 3, SDRAM_ERROR held
       through ERROR_CLEAR, SDRAM_RESET, the next run's volume equal to the model
   * - ``run_start_after_error``
     - a window word lost and the next one flagged as an SDRAM error end the run with code 3;
       ERROR_CLEAR, a STATUS read, RELEASE, COMMIT and START queued behind the run end; RUN_ERROR
       and SDRAM_ERROR clear in that read, the next run starts only after the SDRAM reset of the
       engine bound, ENGINE_TIMEOUT_COUNT 1, volume equal to the model
   * - ``volume_checksum_mismatch``
     - one data word flipped after the DMA read channel: the read differs from VOLUME_CRC and the
       second read equals it and the model; then one data word flipped at the write-back port:
       two reads give the same wrong CRC, and the same buffer run again gives the model's volume

Forced faults
-------------

The faults that the link bound, the engine bound and the write-back drain guard against cannot be
produced by an accepted scan or host sequence. The tests ``lost_dma_completion``,
``lost_payload_word``, ``lost_read_word``, ``window_read_lost_engine_reset``,
``malformed_writeback_full``, ``run_start_after_error``, ``volume_checksum_mismatch`` and
``link_timeout_twice`` force them
with ``force`` and ``release`` on signals inside ``card_core`` (the push of a DMA crossing, the take
of the DMA write channel, the read valid of the window port, the valid and a header bit of the
write-back port, the error flag of a window word, a data word of the DMA read channel and of the
write-back port), and then run a whole scan and compare its volume with the model. The
frame check tests need no force. The host model flips one bit of a request before it reaches the
chip, and the chip model one bit of a response. The fault tests are found by ``run_fault_test`` in
``tb/tests_faults.svh`` for every name that ``tb/tests.svh`` does not know.

Host recovery procedure
-----------------------

Every test of a forced fault or frame error takes the steps that the host recovery procedure of
the interface specification gives for its outcome, in that order, and then reaches a whole scan
whose volume and VOLUME_CRC equal the model. It ends by reading FRAME_ERROR_COUNT,
LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT, which must equal the faults it forced, then writes
ERROR_CLEAR and requires every sticky bit of STATUS to be clear.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Tests
     - Steps taken
   * - response CRC word does not match
     - ``frame_error_response``, ``stream_order_error``
     - response dropped, ``bd_rst_n`` pulsed, loss recovery, the read resent
   * - loss event whose CRC word does not match
     - ``frame_error_event_crc``
     - ``bd_rst_n`` pulsed again until the repeated event checks good, then the loss recovery
   * - loss event with frame set
     - ``frame_error_header``, ``frame_error_address``, ``frame_error_register_data``,
       ``frame_error_crc``, ``frame_error_payload_stop``
     - loss recovery, the named transfer and every later one resent; after a memory write, STATUS
       read and a mark left by the resend rewritten before COMMIT (``frame_error_address``)
   * - loss event with frame clear
     - ``clock_stop_completion_owed``, ``frame_error_payload_stop``
     - loss recovery; an executed write is not resent
   * - status 2
     - ``frame_error_address``
     - BUF0_DROP_LO and BUF0_DROP_HI read, that range rewritten, COMMIT again
   * - status 7, LINK_TIMEOUT
     - ``lost_dma_completion``, ``lost_payload_word``, ``lost_read_word``
     - SDRAM_READY awaited, the write or read resent, ERROR_CLEAR of LINK_TIMEOUT and SDRAM_ERROR
   * - a second status 7 in a row
     - ``link_timeout_twice``
     - SDRAM_RESET, SDRAM_READY awaited, the write resent, ERROR_CLEAR
   * - status 8, ORDER_ERROR
     - ``stream_order_error``
     - CONTROL with STREAM clear, ERROR_CLEAR of ORDER_ERROR, the data read again
   * - SDRAM_ERROR held by a controller error
     - ``malformed_writeback_full``
     - ERROR_CLEAR, STATUS read, SDRAM_RESET, SDRAM_READY awaited, ERROR_CLEAR, START again
   * - RUN_ERROR with SDRAM_ERROR that ERROR_CLEAR clears
     - ``run_start_after_error``
     - ERROR_CLEAR, STATUS read, START again
   * - ENGINE_TIMEOUT
     - ``window_read_lost_engine_reset``, ``run_start_after_error``
     - SDRAM_READY awaited, START again, ERROR_CLEAR
   * - volume checksum differs
     - ``volume_checksum_mismatch``
     - the volume read again before RELEASE; a right second read is used, the same wrong value
       twice leads to RELEASE, COMMIT and START of the same buffer
   * - ENGINE_RESET in the power-up init or in an SDRAM reset
     - ``engine_reset_during_init``, ``engine_reset_during_sdram_reset``
     - SDRAM_READY and CORE_READY awaited

Not tested: status 5 after a bit error in a header, and a repeated firing of the engine bound.
``frame_error_event_crc`` flips E1 and the CRC word of an event, not E0 or E2.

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

SDRAM errors on the link
------------------------

The card takes one transfer at a time, so an SDRAM_RESET written over the link never meets a memory
transfer in progress. The tests of cases 19 to 22 and the cut read of ``reset_each_domain`` raise
the reset inside the card instead. ``tb_top`` forces the ``sdram_reset`` input of ``reset_ctrl``
high for one ``clk_ctrl`` cycle, which is the pulse that the register write gives. To hold the first
burst of a read, ``read_sdram_reset_before_data`` also forces ``mem_rdata_space`` in
``memory_crossings`` low from before the read until 1 us after the reset. The DMA read channel then
passes no word into the read crossing while the read's header goes out.

Write-back burst cut by an engine reset
---------------------------------------

The engine sends a write-back burst through the crossing as a header and eight data words, and
the write-back port takes it one word a cycle when the bus is free, so a burst is seldom left
part way at the port. ``reset_engine_mid_writeback`` therefore arms a monitor in ``tb_top``
after START. At the first ``clk_sdram`` edge at which ``fill_count`` of the card's
``sdram_writeback_port`` is from 2 to 7, the monitor forces the port's ``wb_valid`` input low.
The port then keeps its partial burst while the test writes ENGINE_RESET, and the force is
released one cycle after the read side of ``writeback_fifo`` has closed. Words that the crossing
hands out meanwhile belong to the abandoned run and are lost with it. The test fails unless the port still held 2 to 7 words when the crossing closed.

Window returns after an engine reset
------------------------------------

A monitor in ``tb_top`` follows the window port at the sdram side of the crossing. A burst is taken
with ``mem_wreq_valid`` and ``mem_wreq_ready`` high, returns with eight words of ``mem_wrsp_valid``,
and is failed by a reset of the sdram domain, after which it counts as returned with the notice
(``mem_wrsp_err``). When the core domain's reset falls, the monitor records the bursts in flight.
The returns of the abandoned run are the words of those bursts and the notice of every sdram reset
raised before the test sends its first START. The test fails when a word of an abandoned burst
arrives after the core domain has left reset. A test that must delay the returns also fails when
the last of them comes less than 20 us after the engine reset or before the first START.

The engine fetches its windows in bursts of activity, and between them no window read may be in
flight. Each engine reset test therefore issues its reset at the first window burst after a gap of
at least 2 us. The SDRAM model returns read data at the CAS latency and the window response path
has no ready, so only an SDRAM reset holds the returns back. ``reset_engine_with_sdram_reset`` and
``reset_engine_during_sdram_reset`` write SDRAM_RESET behind every register write and then again
and again until 22 us after the engine reset. Each write restarts the SDRAM_RESET hold of 64
``clk_ctrl`` cycles (1.28 us), so the sdram domain stays in reset and its notice comes about 25 us
after the engine reset. The domain is held in reset for at most about 25 us, inside the 36 us that
the SDRAM section of the specification allows between two refreshes.

Detector shifts
---------------

The shift tests use the cases below. Each view's du and dv are taken from the term table of the
case's upload, and a case that must run to the end is refused by its test unless every view has
its own pair (du, dv) and both du and dv take both signs and a fraction of a sample somewhere. A
case writer that drops the shifts therefore fails these tests instead of passing them on zero
shifts. After each run of a shift test STEP_COUNT must equal the number of tiles times the number
of groups of eight views, or zero after a geometry error.

.. list-table::
   :header-rows: 1

   * - Case
     - Shifts
     - Expected end
   * - ``shift_calibration``
     - smoke frame, calibration profile (du from -2.976 to 2.326, dv from -1.754 to 1.754 samples)
     - ok
   * - ``shift_off_detector``
     - smoke volume on a 100 x 64 detector with u0 = 49.5, extreme profile with seed 2 (du from
       -14.406 to 15.828, dv from -15.780 to 13.713 samples)
     - ok
   * - ``shift_second``
     - ``second_geometry`` (27 views), extreme profile with seed 5
     - ok
   * - ``shift_edges``
     - smoke frame with 21 views and noise samples, u0 + du = 0 on view 0, u0 + du = nu 2^12 - 1
       on views 1 and 20, v0 + dv = 0 on views 2 and 20, v0 + dv = nv 2^12 - 1 on view 3, no shift
       elsewhere
     - ok
   * - ``shift_past_u_low``, ``shift_past_u_high``
     - as ``shift_edges`` with u0 + du = -1 on view 20, or u0 + du = nu 2^12 on view 7
     - geometry error
   * - ``shift_past_v_low``, ``shift_past_v_high``
     - as ``shift_edges`` with v0 + dv = -1 on view 8, or v0 + dv = nv 2^12 on view 0
     - geometry error
   * - ``shift_wrap_u``
     - as ``shift_edges`` with du = 0x01000800 on view 13, which is half a sample in its low 24 bits
     - geometry error
   * - ``shift_wrap_v``
     - as ``shift_edges`` with dv = 0xFFF00800 on view 5, which is half a sample in its low 20 bits
     - geometry error

The smoke frame already puts half of its windows past the left or right detector edge, so
``shift_off_detector`` uses a wider detector on which every window of the unshifted scan lies. The
window bound of the model places the 160 tile-view windows of the unshifted scan within columns 2
to 96 and rows 11 to 52, and with the shifts 26 of them reach past an edge (columns -8 to 109, rows
-4 to 65). While
the test runs, the monitor of ``tb_top`` that counts window misses also counts every voxel update of
a valid view with one of its four taps off the detector, from the lane's coordinates, and the test
fails when the count is zero. Such a tap reads zero in the model, so the volume shows whether the
window fetch gives zero there.

``shift_rule_edges`` runs ``shift_past_u_low``, ``shift_edges`` and the other five failing cases in
this order from buffer 0 with pacing A. The first upload is whole. The cases share their geometry
and samples, so each later upload sends only the memory writes that differ from the scan before.
These are the term table and, where the model chose another output scale, the header. Before the
first commit the test writes out-of-range shifts into the term table at view 21 (0x01000800,
0xFFF00800) and view 299 (0x80000000, 0x7FFFFFFF). The term load reads two views a burst, so with
the odd view count of these cases the engine reads view 21 with view 20 and must not check it. The
accepted scan therefore also shows that views past n_views are ignored. ERROR_CLEAR precedes every
run, so the sticky bits belong to that run. A failing case must end with LAST_ERROR 2, RUN_ERROR
and GEOMETRY_ERROR set, WINDOW_MISS_COUNT and STEP_COUNT 0, buffer 0 back with the host, and the
first 4,096 volume words still those of ``shift_edges``, so no tile was written back.
``shift_edges`` follows a geometry error, so its run also shows that the check's flag of the failed
scan was cleared.

``make sim-shift-fault`` plants the fault of row D1 of the Design review in a copy of the committed
RTL. The ``u_origin`` and ``v_origin`` connections of the ``column_math`` instance in
``coord_unit`` are moved from the step registers to the ports fed by the fetch engine's per-lane
origins, which are reloaded while the step still runs. The target checks that the edit took,
builds the testbench on the copy and runs ``shift_calibration_pacing_a``, and it passes only when
the test fails on the volume or on WINDOW_MISS_COUNT.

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
   * - ``make sim-shift-fault``
     - the planted fault of Detector shifts; not part of ``make ci``
   * - ``make sim-gray-fault``
     - ``smoke_pacing_a`` on RTL built with ``PLANT_BINARY_POINTER``; passes only when the Gray
       assertion fails on the DMA write crossing
   * - ``make sim-origin-fault``
     - ``shift_calibration_pacing_a`` on RTL built with ``PLANT_NEXT_ORIGIN``; passes only when
       the volume differs from the model
   * - ``make sim-crc-fault``
     - ``frame_error_register_data`` on RTL built with ``PLANT_CRC_IGNORED``; passes only when the
       test fails
   * - ``make lib-fifo-gray-fault``
     - the FIFO bench with a binary pointer and with the Gray assertion left armed through reset;
       passes only when both fail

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

CI set on 992fbfa and abed791
-----------------------------

The CI set of 39 tests was run by ``make sim-test`` with three tests in parallel on commit
``992fbfa``, whose ``rtl/`` had no uncommitted change, and the testbench of ``b8c02fd``. It ended
with 39 passed, 0 failed, and the tests took 6.5 min after the build. The same run on ``abed791``,
after the link register fix of ``3a59c47``, also ended with 39 passed, 0 failed, with the figures
below unchanged. The cases were generated from the model before
``284dd03`` was committed, and ``r6_range`` and ``out_mul_range`` already expected the geometry
error. Seeds 2 and 3 of the nine SDRAM error and reset tests below also passed. These tests run
with pacing A, so the seed changes little in them.

.. list-table:: Tests added or changed
   :header-rows: 1

   * - Test
     - Result
     - Seen
   * - ``read_sdram_reset_mid_read``
     - pass
     - reset raised when 1,000 words had reached the chip, trailer status 4 with good count 1,014,
       the read sent again returns all 3,000 words with count 3,000
   * - ``read_sdram_reset_before_data``
     - pass
     - 256 zero words, trailer status 4 with good count 0
   * - ``write_sdram_reset_mid_write``
     - pass
     - status 4, the ID read answered, BUF0_DROP_LO and BUF0_DROP_HI 0x0002000 and 0x0002BB8,
       COMMIT status 2, the resent write clears the mark
   * - ``write_failed_then_stop``
     - pass
     - loss event 0xC0000026 0x80000026, the write alone resent
   * - ``read_stop_before_trailer``
     - pass
     - loss event 0x80000027 0xC0000027, one response cut, the read sent twice
   * - ``reset_each_domain``
     - pass
     - SDRAM_RESET between transfers: 2 accesses refused, no read cut; reset raised after 341 words
       of the 1,024-word read: trailer status 4, good count 356
   * - ``reset_engine_mid_fetch``
     - pass
     - 7 window bursts in flight, the last back 0.42 us and the core domain released 0.51 us after
       the engine reset, START taken at the first try
   * - ``reset_engine_with_sdram_reset``
     - pass
     - 7 bursts in flight, 1 of them failed by the SDRAM reset, notice 25.06 us and core released
       25.15 us after the engine reset; START first sent at 22.75 us, refused three times with
       status 6 and taken at 26.8 us; run code 0, volume equal to the model
   * - ``reset_engine_during_sdram_reset``
     - pass
     - engine reset 2.25 us into the SDRAM reset, 7 bursts failed by it, notice 25.06 us and core
       released 25.15 us after the engine reset, START taken at 26.8 us; run code 0, volume equal
       to the model
   * - ``window_miss_count``
     - pass
     - 20 windows moved, WINDOW_MISS_COUNT 9,838 equal to the bench's count, 1,012 of the 1,024
       voxels with a miss differ from the model, the other 130,048 equal it

The same set on the RTL of ``f70ef5c`` ended with 35 passed and 4 failed. ``geometry_error_r6_range``
and ``geometry_error_out_mul_range`` failed because the engine still cut R6 and out_mul to 18 bits
(fixed in ``7e2512d``). ``reset_engine_with_sdram_reset`` and ``reset_engine_during_sdram_reset``
ended their runs with code 3. The core domain left reset 0.49 us and 0.37 us after the engine
reset, START was taken at 23.8 us, and the notice of the SDRAM reset came at 25.06 us and ended the
new run (fixed in ``2f3aa00``, which keeps the core domain in reset until the notice has gone).

Each new check was seen to fail on a copy of the RTL with one change, built with the testbench of
``b8c02fd`` or its predecessor ``79e7a4b``.

.. list-table:: Checks against planted faults
   :header-rows: 1

   * - RTL
     - Test
     - First error
   * - ``1465735``, before the trailer (VERSION 0x00010000)
     - ``read_sdram_reset_mid_read``, ``write_sdram_reset_mid_write``, ``read_stop_before_trailer``
     - VERSION reads 0x00010000
   * - the same
     - ``memory_lengths``
     - no trailer after the data of the first read
   * - ``284dd03`` with the good count of a failed read one too high
     - ``read_sdram_reset_mid_read``
     - word 1,014 reads 0 with good count 1,015
   * - the same
     - ``read_sdram_reset_before_data``
     - good count 1, 0 expected
   * - ``284dd03`` with status 4 in the trailer of every good read and the response of every good
       write
     - ``commit_twice``, ``memory_lengths``
     - memory write ended with an SDRAM error
   * - ``284dd03`` with the core domain released after the 16-cycle hold alone
     - ``reset_engine_mid_fetch``
     - 1 window burst of the abandoned run returned after the core domain left reset

The check that the last return comes more than 20 us after the engine reset failed in a draft of
the two SDRAM reset tests that sent the resets at a fixed time 300 us into the run, when no burst
was in flight and the last return was recorded at the engine reset itself.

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

Interface corrections of 0fe9677
--------------------------------

Three tests of the top-level set and two unit cases check the corrections of ``0fe9677``: a
partial write-back burst dropped when the crossing closes, START refused with status 6 while
SDRAM_READY is clear, and a sticky event that wins over ERROR_CLEAR in the same ``clk_ctrl``
cycle. Each was run with the testbench of this commit on the RTL of ``1a575be``, exported with
``git archive``, and on the RTL of ``0fe9677``. The unit cases on the older RTL were built with
the commands of the unit targets and ``-Wno-fatal``, because the testbench's ``wb_open`` has no
port to drive there. The top-level tests and the older RTL ran with seed 1 alone.

.. list-table::
   :header-rows: 1

   * - Test
     - ``1a575be``
     - ``0fe9677``
   * - ``reset_engine_mid_writeback``
     - fail: run code 3, STATUS 0x008BF080 (RUN_ERROR and SDRAM_ERROR set), 65,528 of 65,536 volume
       words differ from the model
     - pass: burst held with one data word 563.5 us after the start, STATUS 0x00407080 after the
       engine reset, run code 0, SDRAM_ERROR clear, volume equal to the model
   * - ``start_during_sdram_reset``
     - fail: START answers status 0 between two STATUS reads with SDRAM_READY clear, and the run
       starts at once (STATUS 0x00405C42)
     - pass: START answers status 6 between STATUS reads of 0x00005001, run code 0, volume equal
   * - ``start_pending_across_sdram_reset``
     - fail: STATUS 0x00805C42 at the first read after the release, run active with SDRAM_READY
       clear; run code 3
     - pass: the first read shows SDRAM_READY clear with the start pending, run code 0, volume
       equal
   * - ``sdram-unit-test``, case ``partial write-back burst dropped at the crossing close``
     - fail: 5 acks, 2 of them errors, 2 format errors
     - pass for seeds 1 to 5: 3 acks, none an error, the cut bursts not written
   * - ``link-unit-test``, case ``ERROR_CLEAR in the cycle of a sticky event``
     - fail: RUN_ERROR, WINDOW_ERROR, GEOMETRY_ERROR, SDRAM_ERROR (from run code 3) and
       WINDOW_MISS all cleared
     - pass: each bit set after the clear

On ``1a575be`` the SDRAM_ERROR set by a run end with code 3 was also lost to the clear.
``reset_engine_mid_fetch`` and ``reset_each_domain`` passed on ``0fe9677`` in the same run, and
``sdram-unit-test`` passed whole, with the engine reset testbench (11 of 11) driving ``wb_open``
from its write-back crossing. The pending-start test saw SDRAM_READY clear at one STATUS read
only, because the sdram domain was ready again by the second read.

Detector shifts on c74f0ad
--------------------------

The CI set of 48 tests was run by ``make sim-test`` with four tests in parallel, the testbench of
``cb23aac`` and the RTL of ``c74f0ad`` (``make sim-snapshot``), which holds the shift RTL of
``0d849e6``. It ended with 48 passed, 0 failed, and the tests took 6 min 26 s after the build. The
six shift tests add about 5.4 min of test time to the set, or 80 s with four workers.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Time
     - Seen
   * - ``shift_calibration_pacing_a``
     - pass
     - 38 s
     - 1,282 memory writes, run code 0, STEP_COUNT 24, 65,536 volume words equal to the model
   * - ``shift_calibration_pacing_b``
     - pass
     - 54 s
     - 82 memory writes into buffer 1 under pacing B, the same results
   * - ``shift_off_detector``
     - pass
     - 42 s
     - 23,780 voxel updates with a tap off the detector, run code 0, no window miss, volume equal
   * - ``shift_rule_edges``
     - pass
     - 47 s
     - the run of each failing case ends after 24 us with LAST_ERROR 2 and STEP_COUNT 0, and its
       upload is one or two memory writes; ``shift_edges`` runs to the end with its volume equal
   * - ``shift_commit_during_run``
     - pass
     - 98 s
     - ``shift_second`` uploaded and committed during the first run, both volumes equal
   * - ``shift_reset_engine_mid_fetch``
     - pass
     - 42 s
     - 7 window bursts in flight at the engine reset, START taken at the first try, volume equal

On the RTL of ``cc2b06a``, from before the shift RTL, the six tests failed as they should. The
volumes differed in 64,841 (``shift_calibration``) or 65,536 of 65,536 words, the first failing
case of ``shift_rule_edges`` ran to the end with code 0 and 24 steps, and ``shift_off_detector``
counted no tap off the detector. ``shift_calibration_pacing_a`` also failed on a copy of
``shift_calibration`` with zero shifts, at the check of the case's shifts.

.. list-table:: Checks against planted faults on c74f0ad
   :header-rows: 1

   * - RTL
     - Test
     - First error
   * - live per-lane origin in ``coord_unit`` (``make sim-shift-fault``)
     - ``shift_calibration_pacing_a``
     - WINDOW_MISS_COUNT is 218,060, 0 expected; 65,097 of 65,536 volume words differ from the
       model
   * - ``fetch_engine`` checks every view of the term load, ``n_views`` and beyond
     - ``shift_rule_edges``
     - ``shift_edges`` ends with code 2 and STEP_COUNT 0
   * - ``fetch_engine`` checks only the low 20 bits of the shifted axis
     - ``shift_rule_edges``
     - ``shift_wrap_u`` ends with code 0 and 24 steps, and so does ``shift_wrap_v``

The last two faults were edited by hand into copies of the same RTL and have no make target.
With the live origin the lanes' windows no longer hold every tap, so the miss count is the first
error in the smoke frame, although the failing case of row D1 of the Design review has none.

Release 1.2 tests
-----------------

The 23 top-level tests of release 1.2 are in ``SIM_CI_TESTS``. In the coverage run of the release
run at 3980c80 all 71 top-level tests passed (run record "Release 1.2"). The table gives what the
22 first ones showed in CI at 9cf2315, where they took 1 s to 184 s each (run record "Tests and
planted faults of integrity and recovery"). ``volume_checksum_mismatch`` and the changes that make
the fault tests follow the host recovery procedure came after 9cf2315, and
``frame_error_event_crc`` and ``link_timeout_twice`` after the release commit (run record "Host
recovery procedure in the top-level tests, and the parser's loss choice"), so 73 tests are in CI.

.. list-table::
   :header-rows: 1

   * - Test
     - Seen in CI at 9cf2315
   * - ``lost_dma_completion``
     - status 7 after two link bounds, one SDRAM reset, LINK_TIMEOUT and SDRAM_ERROR set,
       LINK_TIMEOUT_COUNT 1, the write resent and the next write, read and scan equal to the model
   * - ``lost_payload_word``
     - status 7 after one link bound, no SDRAM reset, LINK_TIMEOUT_COUNT 1, then as above
   * - ``lost_read_word``
     - trailer status 7 after one link bound, no SDRAM reset, then as above
   * - ``window_read_lost_engine_reset``, ``run_start_after_error``
     - the engine bound fires once, ENGINE_TIMEOUT_COUNT 1, the next run's volume and VOLUME_CRC
       equal to the model
   * - ``malformed_writeback_full``
     - run code 3 with the write-back crossing full at the malformed header, the crossing drained,
       the next run equal to the model
   * - every other release 1.2 test
     - pass, with the time-out counters at zero

A first run of the same tests on the uncommitted tree passed 16 and failed 6, on checks of the
testbench that were then finished and on the second link bound, which did not yet set
SDRAM_ERROR.

.. list-table:: Planted faults and the engine bound bench, on the uncommitted tree
   :header-rows: 1

   * - Target
     - Result
     - First error
   * - ``make sim-gray-fault``
     - caught
     - ``smoke_pacing_a``: the Gray assertion of ``dma_write_fifo``, write pointer 0000000001 to
       0000000010
   * - ``make sim-origin-fault``
     - caught
     - ``shift_calibration_pacing_a``: WINDOW_MISS_COUNT 1,778, then 256 of 65,536 volume words
       differ and VOLUME_CRC differs from the model's
   * - ``make sim-crc-fault``
     - caught
     - ``frame_error_register_data``: no loss event within 10 ms after the flipped COMMIT
   * - ``make engine-reset-test``
     - pass
     - 19 passed, 0 failed; the bound fired 41.00 us after the reset on a lost window read and
       40.97 us after the run end on the start wait
   * - ``make engine-reset-negative``
     - caught
     - both planted faults of ``reset_ctrl`` (``counts_init``, ``no_sdram_reset``)

Release 1.3 tests
-----------------

The release 1.3 tests run on a board model. The SDRAM parts drive read data an access time after
their clock edge and hold it for the output hold time, the chip drives its outputs after its
clock-to-output delay, ``bd_clk`` reaches the card through the clock network's insertion delay,
and the input register stand-ins give random bits to a word that changes inside their setup and
hold window. The DELAYF and PLL stand-ins move by the steps that the card interface description
states. The nominal board keeps the timing of the released runs, and the figures of each board
model are in the testbench board model table of the clock and I/O section of the specification.

The results and times in the table below are those of c7a2336, eight at a time beside place and
route, unless the result names another tree. On the RTL of release 1.3 (e156864, the RTL of
38cc7df and 7ebba3d) every test passed again: the 91 of CI then and the five of ``make sim-long``; and
``.ci/run`` at ec9de99 passed all 92 top-level tests of CI, and again at e293574 after the timing
changes in ``sdram_dma_write`` and ``bridge_if``. ``make bringup-plants`` caught
``PLANT_MEMTEST_MASK``, ``PLANT_TRIAL_NO_REVERT`` and ``PLANT_HEADER_LATE`` at ec9de99, and
``PLANT_MARK_RELEASED`` at 9641fbf, which has the same RTL. Each bring-up test also has a bad
board or host input of its own (``make bringup-negative``), and at 9641fbf all 15 failed on them,
as they must. The link tests were seen failing with their fault removed in copies of the
testbench while they were written, and the two bound tests fail on the RTL of release 1.2.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - Result
   * - ``memtest_address_lines``
     - the address-line memory test on the nominal board passes, every result register and BUILD_ID
       read as specified; also the memory test case of the netlist smoke test
     - pass, 4 s
   * - ``bringup_phase_sweep_late``
     - a read round trip 3.9 ns longer than nominal, so the memory test fails at the build phase
       first; the 32-position sweep, the middle of the longest passing run set, a whole scan
       uploaded in ordinary writes clears both marks, COMMIT answers 0 and the volume equals the
       model
     - pass, 1901 s
   * - ``bringup_phase_sweep_wrap``
     - a board whose passing positions straddle the wrap of the circle; the run is joined across it,
       then as above
     - pass, 1722 s
   * - ``bringup_delay_sweep_early``
     - a board whose hold edge lies 4 steps (0.10 ns) below 108; the delay sweep finds the one edge,
       sets the value by the one-edge rule, reports the open side, and whole scans equal the model
       under both host pacings
     - pass, 296 s
   * - ``bringup_delay_sweep_late``
     - a board whose setup edge lies inside the range (passing 0 to 120); as above, value 80
     - pass, 384 s
   * - ``bringup_delay_search``
     - a board on which 108 misses setup by 0.19 ns, so no request reaches the card; after a bridge
       reset the host's repeated sync frames start the search, the status 5 and new sync frame tell
       the host it got through, it confirms the trial, and a whole scan equals the model
     - pass, 177 s
   * - ``bringup_frame_error_no_search``
     - a frame error in a write with a long payload behind it, on the nominal board, does not start
       the search
     - pass, 81 s
   * - ``bringup_trial_revert``
     - a trial value at which no request arrives intact reverts within the trial bound, DELAY_REVERT
       set, the link restarts through the loss path
     - pass, 205 s
   * - ``bringup_trial_revert_clock_stop``
     - the same with a bridge clock stop during the trial, which ends it at once
     - pass, 3 s
   * - ``bringup_delay_write_clock_stop``
     - a bridge clock stop between a BRIDGE_DELAY write and its response: the move is cancelled and
       the value reads back unchanged
     - pass, 1 s
   * - ``bringup_interlock``
     - the memory test and a phase write refused with status 1 after COMMIT, during a run, with a
       start pending and with a memory transfer open; COMMIT, START, a memory write and a memory
       read answer status 1 during a memory test and during a phase change
     - pass, 259 s
   * - ``bringup_reset_keeps_settings``
     - phase and delay moved, ENGINE_RESET, SDRAM_RESET, a bridge reset and a board reset applied,
       the registers read unchanged, the stored values written again without a move, whole scan
       equal to the model
     - pass, 145 s
   * - ``bringup_memtest_stuck_dq``
     - one DQ line stuck: mismatch count, first failing address and read word, and the line mask as
       specified
     - pass, 3 s
   * - ``bringup_memtest_open_address``
     - one open address line: the first failing address as specified
     - pass, 2 s
   * - ``bringup_memtest_resets``
     - ENGINE_RESET during a memory test (the test goes on and passes) and SDRAM_RESET (result 4)
     - pass, 31 s
   * - ``header_check_scan_buffer``
     - a bit of the address and a bit of the length of a write into a scan buffer flipped, with
       COMMIT and START pipelined behind it: no word written (SDRAM compared), the event names the
       write with frame set, no mark, recovery and a whole scan equal to the model
     - pass, 224 s
   * - ``header_check_free_volume``
     - the same for a write into the free volume
     - pass, 229 s
   * - ``header_check_held_volume``
     - the same for a write into a host-held volume
     - pass, 359 s
   * - ``link_bound_completion_taken``
     - the link bound after the parser had taken the read's completion: status 7, no SDRAM reset,
       the run in progress ends equal to the model
     - pass, 125 s
   * - ``link_bound_command_not_taken``
     - the link bound while the command crossing never took a write's command: status 7, no SDRAM
       reset, no mark, the run in progress ends equal to the model
     - pass, 228 s
   * - ``bad_frame_header_bit_error``
     - status 5 after a bit error in a header, followed by the host procedure and a whole scan equal
       to the model
     - pass, 123 s
   * - ``engine_bound_twice``
     - the engine bound fires twice in a row; ENGINE_RESET then SDRAM_RESET as the procedure says,
       whole scan equal to the model
     - pass, 129 s
   * - ``frame_error_event_e0``
     - a bit error in E0 of a loss event, recovery, whole scan equal to the model
     - pass, 120 s
   * - ``frame_error_event_e2``
     - a bit error in E2 of a loss event, recovery, whole scan equal to the model
     - pass, 117 s

``reset_engine_mid_fetch`` failed on the board model at c7a2336: the window-burst watch of the
testbench sampled the request handshake 1 ns after the ``clk_sdram`` edge, and an engine reset
between that sample and the next edge withdrew a request that the watch had counted. Since ec9de99
the watch samples at the edge; the test passes with 6 bursts in flight, which is the crossing's
count of 48 words owed, and it fails, as does ``shift_reset_engine_mid_fetch``, on a copy of the
RTL that releases the core domain without waiting for the owed words.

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

Netlist smoke test
==================

The smoke test also runs on the netlist that synthesis writes for the whole design. ``make
netlist-smoke`` takes the ``synth_ecp5`` result of ``make synth``, writes it as Verilog with
``write_verilog -noattr`` and builds the top-level testbench around it in Verilator. No file of
``rtl/`` is compiled. The bridge chip, the host and the SDRAM models are those of the RTL runs, and
the test is ``smoke_pacing_a``. It passes only when the volume read back over the link equals the
model's volume bit for bit and no other check of the testbench has failed.

.. list-table:: Cell models
   :header-rows: 1

   * - Cells of the netlist
     - Simulated by
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - the ECP5 simulation library of yosys (``ecp5/cells_sim.v`` under ``yosys-config --datdir``),
       read where it is installed
   * - ``DP16KD``
     - ``tb/netlist/DP16KD.sv``
   * - ``MULT18X18D``
     - ``tb/netlist/MULT18X18D.sv``
   * - ``TRELLIS_IO``
     - ``tb/netlist/TRELLIS_IO.sv``, which hands each bidirectional pad to the ``BB`` stand-in
   * - ``EHXPLLL``, ``DELAYF``, ``ODDRX1F``
     - the stand-ins of ``tb/standin/``, as in the RTL runs

Yosys 0.69 installs ``DP16KD`` only as an empty black box and ``MULT18X18D`` only in its black-box
library, so the project models both. The models cover the modes that ``synth_ecp5`` produces and
stop the simulation at time zero on any other. The block RAM has no output register and is either
a 36-bit pseudo dual port, written on port A with byte enables on ``ADA[3:0]`` and read on port B
into ``DOA`` and ``DOB``, or an 18-bit true dual port. Narrow words and ``INITVAL`` are laid out as
yosys lays them out when it maps a memory. The multiplier is modelled without its input, pipeline
and output registers.
The cell files come before the yosys library on the Verilator command line, and Verilator keeps
the first definition of a module, so the ``DP16KD`` and ``TRELLIS_IO`` of the library are ignored
(the ``MODDUP`` warnings of the build log). Synthesis maps the I/O-cell registers to
``TRELLIS_FF``, so in this run they are simulated by the yosys model, not by the stand-ins.

The monitors and forces in ``tb_top`` that name signals inside ``card_core`` have no target in a
flat netlist. The build therefore compiles a copy of ``tb_top`` without the lines from the comment
``window miss injection`` up to the declaration ``int seed = 1;``, and fails if the copy still
contains ``dut.``. A new monitor of that kind must be placed inside that range. The tests that use
them cannot run on the netlist.

``make netlist-fault`` checks the test itself. It copies the netlist with the truth table of one
``LUT4`` complemented, the one that drives bit 3 of the scaled voxel in the output scaler
(``card.engine.u_scaler.voxel[3]``), builds the testbench on the copy and runs the same test. The
target passes only when the test fails with the volume comparison as its first error. It fails
when no single ``LUT4`` drives that net.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Action
   * - ``make netlist``
     - the synthesis netlist as Verilog in ``build/netlist/oropendola_top.v``
   * - ``make netlist-smoke``
     - builds the testbench on the netlist and runs ``NETLIST_TEST`` (``smoke_pacing_a``);
       prints ``PASS`` or ``FAIL`` and ``N passed, N failed``, and fails on a failed test, a build
       error or a time-out of ``NETLIST_TIMEOUT`` (10,800 s)
   * - ``make netlist-fault``
     - the planted fault above

Neither target is part of ``make ci``. The build compiles with ``-O1`` and three jobs
(``NETLIST_CFLAGS``, ``NETLIST_JOBS``).

.. list-table:: Results
   :header-rows: 1

   * - Commit
     - Target
     - Result
   * - ``1465735``
     - ``make netlist-smoke``
     - pass: 65,536 volume words equal the model, and the run ends at the same time with the same
       STATUS as in the RTL run; 8.1 ms simulated in 542 s, nine times slower than the RTL
   * - ``1465735``
     - ``make netlist-fault``
     - pass: the test fails with 65,536 of 65,536 volume words different from the model
   * - ``31e1717``, ``3f130cc``
     - ``make netlist-smoke``
     - pass on both, with the read trailer in the link and the testbench; the run ends at the same
       time with the same STATUS as in the RTL run

The runs and their times are in the run record of the netlist smoke test.

The netlist run has no cell or routing delays, so it shows the function of the synthesized design
and says nothing about timing, which is judged by the place and route reports. Every flip-flop
starts at its reset value and every block RAM at its ``INITVAL``, as after configuration. The
netlist is the one that place and route reads, not the routed design. A mapping error that the
block RAM model shares with yosys, for example in the layout of narrow words, would not be seen,
because the model follows the layout that yosys assumes.

Limits
======

The following is not checked, or checked more weakly than the plan asks.

* A window miss is produced only by a force on an internal signal (``window_miss_count``). The
  test names ``fetch_engine``'s ``bound_v_org``, the gather unit's ``step_start``, ``column_valid``,
  ``view_valid``, ``u_origin`` and ``v_origin`` and the coordinate unit's step registers, and
  must follow them when they are renamed.
* An SDRAM reset meets a memory transfer only through a force on ``reset_ctrl``'s ``sdram_reset``
  input, and the first burst of a read is held by a force on ``mem_rdata_space``. The window
  return monitor reads ``rst_core_n``, ``rst_sdram_n`` and the ``mem_wreq`` and ``mem_wrsp``
  signals of ``card_core``. These tests must follow those names.
* The core domain now leaves reset about 0.5 us after an engine reset alone, so the register and
  memory reads of ``reset_each_domain`` around the engine reset are all served, and none meets the
  status 6 of a core counter.
* At the top level only an SDRAM reset holds window returns back, so a late return is always the
  notice of that reset and never a data word. The monitor checks that no data word of an abandoned
  burst arrives after the core domain has left reset, but no top-level test can delay one that
  long. A run of bursts held inside the controller's queue is not tested.
* Both SDRAM models check each row against 64 ms from the refresh row counter. The 66 ms
  retention run of the SDRAM unit testbench is the only run long enough to reach that limit, so
  the top-level cases check the average refresh rate only.
* Setup and hold at the SDRAM balls are judged with the fixed board delays of the testbench,
  not with routed delays, and the bridge input delay element has no delay in its stand-in.
* The bridge clock stops only after a falling edge, at any bridge clock cycle of a transfer but
  not at an arbitrary phase.
* Verilator 5.046 with ``-Wall`` reports no warning for a signal that is declared and neither
  driven nor used. A planted width truncation in ``oropendola_top`` fails ``make sim-lint`` as it
  should.
* The full-size reconstruction (256^3 voxels, 300 views) is not part of this testbench's CI set.
* Shifts past n_views are written only at view 21 of a 21-view scan, which the engine reads with
  view 20, and at view 299, which it does not read.
* No test isolates the three columns of a step that are still in the column pipeline at the next
  step's start. ``make sim-origin-fault`` plants a fault that gives the last columns of a step the
  next step's origin. ``shift_calibration_pacing_a`` fails on it, first on the window miss count,
  so the fault is not silent in this testbench.
* The bound and drain tests reach their faults only through forces on internal signals, and must
  follow those signals when they are renamed. The link bound is never reached without a force.
* The frame check tests flip single bits. The CRC's coverage of other error patterns is taken from
  its definition, not tested.
* Streaming is tested only against the chip model's refusals, whose shortest length the test sets.
  Whether a real chip holds ``bd_txe_n`` high for five edges is a board requirement.
* The CI set runs seed 1 alone. Seeds 2 and 3 of ``smoke_pacing_b`` and ``release_behind_read``,
  and seed 3 of ``commit_during_run``, passed on ``fe43c17``.
