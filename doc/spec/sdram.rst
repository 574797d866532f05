SDRAM subsystem
===============

``sdram_subsystem`` runs in the sdram domain (``clk_sdram``, 125 MHz) and owns the 32-bit SDRAM
rank. It contains the controller (init, refresh and bank machine), a fixed-priority arbiter over
five ports, the port adapters for window reads and write-back, the two DMA channels and the memory
test. Every access is one BL8 burst of eight 32-bit words at an address aligned to eight words.

.. list-table:: Files
   :header-rows: 1

   * - Module
     - Content
   * - ``sdram_subsystem``
     - arbiter, DMA command dispatch, write data select, status counters
   * - ``sdram_ctrl``
     - init sequence, refresh timer, request queue, bank machine, pin registers, read return
   * - ``sdram_window_port``
     - port 1, window reads, response credit, tags of bursts in flight
   * - ``sdram_writeback_port``
     - port 2, write-back stream, two burst buffers, acknowledgements, drain after a malformed
       burst
   * - ``sdram_dma_write``
     - port 3, DMA write, four burst buffers, masking, abort on link loss or link request
   * - ``sdram_dma_read``
     - port 4, DMA read, 32-word output buffer, dropping of words outside the range, abort on link
       request
   * - ``sdram_memtest``
     - port 5, memory test, pattern generator, compare pipeline, error count and first failure

Memory organisation
-------------------

Two x16 512 Mbit parts share address, bank and command lines and form one 32-bit rank of 4 banks
of 8,192 rows of 1,024 columns (128 MiB). A word address A[24:0] maps to column A[9:0], bank
A[11:10] and row A[24:12], so consecutive 1,024-word pages rotate through the four banks. The
mode register holds 0x033: burst length 8, sequential, CAS latency 3, programmed burst writes.

Part timing
-----------

Every part figure below is assumed (a 512 Mbit x16 SDR part rated for 133 MHz at CAS latency 3)
and must be checked against the parts that are fitted. The controller takes the figures in
picoseconds as parameters of ``sdram_ctrl`` and rounds each up to whole cycles of 8 ns, except the
refresh interval, which is rounded down.

.. list-table:: Timing parameters
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles at 125 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 3
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 20 ns
     - 3
   * - tRAS, ACTIVE to PRECHARGE
     - 44 ns
     - 6
   * - tRC, ACTIVE to ACTIVE in one bank
     - 66 ns
     - 9
   * - tRRD, ACTIVE to ACTIVE in different banks
     - 15 ns
     - 2
   * - tWR, last write word to PRECHARGE
     - 15 ns
     - 2
   * - tRFC, REFRESH to any command
     - 66 ns
     - 9
   * - tMRD, LOAD MODE to any command
     - 2 clocks
     - 2
   * - tREFI, 8,192 rows in 64 ms
     - 7.8125 us
     - 976
   * - Power-up wait
     - 100 us
     - 12,500

Rows are closed by explicit PRECHARGE commands, never by auto precharge, so the extra clock that
the part adds to tWR for auto precharge does not apply. The controller derives these command
spacings from the table:

.. list-table:: Derived spacings
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Reason
   * - READ or WRITE
     - READ or WRITE
     - 8
     - a burst is never interrupted
   * - READ
     - PRECHARGE of its bank
     - 8
     - an earlier PRECHARGE cuts the burst short
   * - WRITE
     - PRECHARGE of its bank
     - 7 + tWR = 9
     - write recovery after the eighth word
   * - READ
     - WRITE
     - CL + 8 + 1 = 12
     - DQ turn-around, see Pin timing, one more for each cycle that CAPTURE_DELAY exceeds 5
   * - WRITE
     - READ
     - 8
     - the read data follows the write data with no overlap

Init sequence
-------------

After ``rst_n`` is released, ``sd_cke`` goes high with NOP commands and the controller waits. After
power-up the wait is INIT_WAIT_PS (100 us by default, a parameter so that a testbench can shorten
it), and after a reset of the sdram domain alone it is WARM_WAIT cycles (see Reset). The controller
then issues PRECHARGE ALL, waits tRP, issues INIT_REFRESHES auto refreshes tRFC apart, loads the
mode register and raises ``init_done`` tMRD later. While ``rst_n`` is low, ``sd_cke`` is low,
``sd_cs_n`` is high and ``sd_dqm`` is all ones. The part needs only two refreshes here. The
controller issues 16, which only advance the part's row counter early and cost 1.2 us.

Refresh
-------

A refresh timer starts at ``init_done`` and marks a refresh due every 976 cycles, whether the
previous refresh was issued early or late, so lateness never accumulates. A due refresh has
priority over every request. The bank machine issues no further ACTIVE or column command, waits
until every open bank may be precharged (tRAS, the read burst and write recovery), issues
PRECHARGE ALL, waits tRP and issues REFRESH. Requests stay in the queue and reopen their rows
afterwards.

A refresh waits at most the 9 cycles of write recovery plus tRP and the command spacing below,
about 14 cycles. The schedule issues 8,192 refreshes in 8,192 x 976 = 7,995,392 cycles
(63.963 ms), which leaves 4,608 cycles for lateness within the part's 64 ms. If a due refresh has
waited more than 32 cycles, or a second refresh falls due before the first is issued,
``error_sticky`` is set.

Command scheduling
------------------

Requests enter a queue of four bursts in the order the arbiter grants them. Only the head of the
queue receives a column command, so every port sees its reads and writes complete in order, and
a write is visible to every later read. Rows stay open after an access (open-page policy). The
bank machine looks at the first three entries and, in a cycle in which the head cannot take its
column command, issues the PRECHARGE or ACTIVE that the earliest of them needs, provided no earlier
entry still needs the same bank. The ACTIVE for the next page is therefore issued under the
bursts of the current page, and the reads of a window stream back to back with one column command
every eight cycles.

Commands are chosen from flags (row hit, row miss, bank ready, timers expired) that are registered
in two stages and so are two cycles old. To keep those flags exact, a command is never issued
within two cycles of the previous one, and the timers are compared two cycles ahead. The part's
tRCD and tRP of three cycles fit this spacing exactly, and a column command every eight cycles
still leaves room for a PRECHARGE and an ACTIVE between two of them. A row command for a later
entry is held back when it would delay the column command of a head that hits its open row, so
the bursts keep streaming. This keeps the choice logic a few LUT levels deep.

Pin timing
----------

The ``sd_*`` outputs of ``sdram_subsystem`` are registers, and the top level loads them into the
I/O-cell output registers on the next ``clk_sdram`` edge. The SDRAM clock pins are driven from
``clk_sdram_shift``, and ``sd_dq_i`` comes from the I/O-cell input registers. A command and its
write data leave ``sdram_subsystem`` in the same cycle, so the first write word is on the pins with
the WRITE command. ``sd_dq_oe`` is high only in the eight cycles of write data, and ``sd_dqm`` is
all ones on a write word that is masked and zero otherwise, reads included.

The read capture delay CAPTURE_DELAY counts cycles from the cycle in which a READ is on the
``sd_*`` outputs to the cycle in which its first word is on ``sd_dq_i``. Its default of 5 is CAS
latency 3, plus one cycle in the output register, plus one cycle in the input register. It holds
for every phase inside the read window of the I/O timing budget (see the clocks and I/O timing
section), and so for the build phase of 4.0 ns and every position that a phase sweep accepts.
At the build phase the READ is sampled by the part about 6.7 ns after it leaves the output
register, and the first word, valid at the third clock edge of the part after that, is captured
by the input registers on the fifth ``clk_sdram`` edge after the READ left ``sdram_subsystem``. If
the budget is changed so that the capture falls one edge later, CAPTURE_DELAY must be set to 6,
which also delays the first write after a read by one cycle, because the read data then occupy DQ
one cycle later. The unit testbench runs both settings.

The READ to WRITE spacing of 12 cycles leaves one idle cycle on DQ. The part releases DQ at most
tHZ (5.4 ns, assumed) after the clock edge that ends the last read word, which comes 10 cycles and
about 6.7 ns after the READ leaves the output register. The first write word leaves its output
register 12 cycles after the READ did and reaches the pin at least 1.9 ns later, so DQ is free for
at least 5 ns between the two.

Ports and arbitration
---------------------

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Priority
     - Requester
     - Access
   * - refresh
     - highest
     - refresh timer
     - PRECHARGE ALL and REFRESH
   * - 1, window read
     - 1
     - fetch engine
     - one BL8 read per request
   * - 2, write-back
     - 2
     - output scaler
     - one BL8 write per header and eight words
   * - 3, DMA write
     - 3
     - bridge, memory write
     - BL8 writes, words outside the range masked
   * - 4, DMA read
     - 4
     - bridge, memory read
     - BL8 reads, words outside the range dropped
   * - 5, memory test
     - 5
     - MEMTEST_START register
     - BL8 writes and reads of whole bursts

The arbiter grants one burst per cycle to the highest-priority port that requests one, whenever
the queue has room. A granted burst waits one cycle in a register and then enters the queue. A
port requests a burst only when it can complete it without waiting: write ports hold all eight
words in their own buffer, and read ports have room for all eight response words. A lower port
can therefore never stall a higher one for longer than the bursts already in the queue. Each port
sees its own bursts complete in order.

Port 1, window read
~~~~~~~~~~~~~~~~~~~

A request (``wreq_valid``, ``wreq_ready``) carries a word address and a 16-bit tag. The address
must be aligned to eight words; the controller ignores ``wreq_addr[2:0]`` and sets
``error_sticky`` when they are not zero. The eight words of the burst follow in order on
``wrsp_valid``, ``wrsp_data``, each with the tag of its request and ``wrsp_err`` low.
``wrsp_valid`` has no ready. The port issues a burst only while ``wrsp_free`` is at least 16 more
than the words it has promised and not yet seen leave through ``wrsp_free``. A burst stays
promised until three cycles after its last word was on ``wrsp_valid``, so ``wrsp_free`` must count
a word within three cycles of its ``wrsp_valid``, which a FIFO whose free count follows its write
pointer does. At most seven bursts are in flight.

Port 2, write-back
~~~~~~~~~~~~~~~~~~

``wb_word`` carries a header ``{1, 7'b0, addr[24:0]}`` and then eight data words ``{0, data}``,
with ``wb_valid`` and ``wb_ready``. The port has two burst buffers. It requests the bus when a
buffer holds all eight words, and pulses ``wb_ack_valid`` with ``wb_ack_err`` low when the last
word of that burst has left for the pins. A header whose bits 31:25 or 2:0 are not zero, a header
before the eighth data word of the previous burst, or a data word without a header sets
``error_sticky``. A malformed burst is not written. It is answered with one ``wb_ack_valid``
with ``wb_ack_err`` high, so the requester does not wait for it.

A reset of the core domain clears ``writeback_fifo`` in the middle of a burst. While its read
side is closed (``wb_open`` low) the port drops the partial burst without an error, so the first
header of the next run starts a clean burst. Bursts already held whole in the two buffers are
still written.

.. list-table:: Malformed write-back bursts
   :header-rows: 1

   * - Burst
     - Error acknowledgement for
   * - header with bits 31:25 or 2:0 not zero
     - its eighth data word, or the next header if that comes first
   * - cut short by the next header
     - that header, which starts a new burst
   * - data words without a header
     - the first word of the run, the rest are dropped without one

After a malformed burst the port takes no word until its error acknowledgement has been sent, and
sends it only when both burst buffers are empty. The error acknowledgement therefore follows the
acknowledgement of every burst taken before the malformed one, and the engine, which ends its run
with code 3 on the first error acknowledgement, ends it only after those bursts have left for the
pins. An error acknowledgement still owed when ``wb_open`` falls is dropped with the partial burst.

Once the error acknowledgement has been sent, the port takes every word of the write-back crossing
and drops it, until the next run start reaches the sdram domain (``core_run_start``, carried by
``memory_crossings``). The engine's write-back module may be stopped part way through a burst
when the error comes, and with a closed port and a full crossing it would never finish the burst,
so the run would never end. With the drain its burst completes, the run ends with code 3 and the
crossing is left empty. The port reopens at the next run start, before that run's first header,
so no whole burst of the faulty run is written into the next run's volume.

Ports 3 and 4, DMA
~~~~~~~~~~~~~~~~~~

A command (``dma_cmd_valid``, ``dma_cmd_ready``) gives the direction ``dma_cmd_write``, the word
address ``dma_cmd_addr`` and the length ``dma_cmd_len`` in words, at any alignment. One command
runs at a time, and ``dma_cmd_ready`` is low while one runs. The transfer is split into bursts
aligned to eight words, and the address wraps at the top of the 32M-word space. Every command
ends with one ``dma_done_valid`` pulse. A command carries a 4-bit number (``start_number`` at the
channel), and its completion carries the same number (``done_number``), so the link can tell the
completion of a command it has given up from that of the next one.

.. list-table:: DMA completion
   :header-rows: 1

   * - ``dma_done_status``
     - Meaning
     - ``dma_done_count``
   * - 0
     - complete, every burst has left for the pins (write) or every word has been delivered (read)
     - the length
   * - 1
     - DMA write aborted on link loss, or DMA transfer aborted at the link's request
     - words written or delivered
   * - 2
     - reset notice, see Reset, or a DMA transfer ended by an SDRAM error
     - 0 for the notice, words written for a write, words delivered for a read

A DMA write takes words on ``dma_wdata_valid`` and ``dma_wdata_ready`` into four burst buffers and
writes each burst once it holds every word of the range that falls into it. Words of the burst
outside the range are masked with ``sd_dqm``, so their SDRAM contents do not change. A length of
zero completes at once with status 0.

An SDRAM error (a refresh issued late, a malformed write-back burst or a misaligned window request,
the events that set ``error_sticky``) ends the DMA transfer in progress. For a write, the burst
being filled is written with the words it has, the rest of the payload is taken and dropped, and
the command completes with status 2 after the last payload word, with the count of words written.
A read requests no further burst from the cycle after the error and delivers no further word from
the cycle after that. Its bursts still in flight return and are dropped with the words in its
output buffer, so none of them reaches the next command, and the command completes with status 2
and the count of words delivered. ``refresh_late`` stays set until ``rst_n``, so every DMA command
started after a late refresh also completes with status 2, and a read then completes with count 0.
A write that starts while the fault stands writes no word, not even the first burst, and
completes with count 0 after taking its payload.

A DMA write is aborted when its data runs dry while ``link_lost`` is high: in a cycle with
``dma_wdata_valid`` low and ``link_lost`` high, the burst being filled is written with the words it
has and the rest masked, and the command completes with status 1 and the number of words written.
The link declares the bridge clock lost only after it has been stopped for over a microsecond, so
every word that the bridge side wrote into the crossing has reached ``dma_wdata_valid`` by then,
and an empty crossing is final. While ``dma_wdata_valid`` is high, words are taken as usual, and a
transfer received whole completes normally even while ``link_lost`` is high.

The link also aborts a DMA transfer when one of its waits reaches the link bound, through
``abort_request`` of both channels. A write stops taking words at once, whatever the crossing still
holds, writes the burst being filled with the words it has and masks the rest. A read requests no
further burst, drops the bursts still in flight and the words in its output buffer, as after an
SDRAM error. Either completes with status 1 and its count, and the link drops that completion and
then resets the four DMA crossings as a whole.

A DMA read requests a burst only when its 32-word output buffer has room for eight words besides
those it holds and those it has already requested. Words of a burst outside the range are dropped on return.
Every cycle with ``dma_rdata_valid`` high delivers one word, and there is no ready.
``dma_rdata_ready_space`` is a room flag of the FIFO that takes the words (for example at least 16
entries free). The subsystem registers it and drives ``dma_rdata_valid`` only while the registered
flag is high and a word is buffered, so the flag must fall while the FIFO can still take two more
words. A plain ready does not meet this. The command completes when the last word has been
delivered.

Port 5, memory test
~~~~~~~~~~~~~~~~~~~

``sdram_memtest`` starts on a one-cycle pulse of ``memtest_start``, with ``memtest_lines``,
``memtest_base``, ``memtest_words`` and ``memtest_seed`` valid in the same cycle. These inputs
default to zero, so an instance that does not use the test is unchanged. With ``memtest_lines``
low it tests the bursts from ``memtest_base`` up to ``memtest_base`` + ``memtest_words``, which
the register side has checked to be multiples of eight. With ``memtest_lines`` high it tests the
23 bursts at word address 0 and 8 x 2^k for k = 0 to 21, each burst address after the first the
one before shifted left by one bit. The test runs four passes, each over every tested burst in
increasing order: write P, read and compare with P, write the complement of P, read and compare
with it, where P(a) = seed XOR {a[6:0], a[24:0]} for the word address a. A pass starts only once
every burst of the pass before has been written or compared.

The port computes its write words from the burst address and the word index as the controller
asks for them, and takes read words at any rate, so it meets the rule that a port requests a burst
only when it can complete it without waiting. It has the lowest priority and shares the bus with
refresh alone, because the bring-up interlock keeps the engine and the DMA channels idle while a
test runs (see Bring-up interlock in the card interface description).

Read words pass a compare pipeline of three stages (difference, mismatch, count). Every word that
differs from its pattern counts in ``memtest_errors``. The first one latches its word address in
``memtest_fail_address`` and the word read in ``memtest_fail_data``, and ``memtest_fail_lines``
collects the OR of the differences of every word. The two read passes compare at most 2^26 words,
so the 32-bit count never reaches its saturation value.

.. list-table:: Memory test results
   :header-rows: 1

   * - ``memtest_result``
     - End
   * - 2
     - every pass done, no word differed
   * - 3
     - every pass done, ``memtest_errors`` above 0
   * - 5
     - an SDRAM error (the events that set ``error_sticky``) stopped the requests, and the bursts
       in flight have returned

``memtest_busy`` is high from the start to the end, and ``memtest_done`` pulses for one cycle at
the end, with the results valid and held until the next start. A late refresh stands until
``rst_n``, so a test started after one ends at once with result 5. A reset of the sdram domain
clears the test with no done pulse, and the ctrl domain then gives result 4 because SDRAM_READY
fell during the test. The time of a test is given under Memory test in the card interface
description.

Bandwidth
---------

The bus peaks at 4 bytes per cycle at 125 MHz, 500 MB/s. Window reads and write-backs together
must stay within 70 % of it, which is 14,336 of the 20,480 sdram cycles of one step (16,384 core
cycles at 100 MHz). The largest step fetch is eight windows of 32 rows of five bursts,
1,280 bursts or 10,240 words, read back to back.

The output scaler paces the write-back by credits, one every S core cycles with up to eight
banked (see Tile write-back). In any interval of one step it starts at most
8 + floor(16,384 / S) + 1 bursts, the banked credits and those that fall due. Up to 12 bursts started earlier can still
be on their way to the bus: four reserved in the engine's write-back buffer, one in its output
register, parts of up to five in the 32-word crossing FIFO and two in the port's burst buffers. At
300 views S is 576 cycles, so at most 8 + 28 + 1 + 12 = 49 write-back bursts reach the bus in a
step.

.. list-table:: Worst step at 300 views
   :header-rows: 1

   * - Item
     - Cycles
   * - window data, 10,240 words
     - 10,240
   * - page changes, one ACTIVE every 40 bursts and one PRECHARGE for a reused bank
     - 0, issued under the current page
   * - refresh, 21 per step, each stopping the column commands for about 18 cycles (PRECHARGE ALL
       8 cycles after the last READ, REFRESH tRP later, ACTIVE tRFC later, READ tRCD later, each
       subject to the command spacing)
     - 378
   * - write-back data, 49 bursts
     - 392
   * - write-back overheads, READ to WRITE turn-around of 4 extra cycles and at worst a row change
       of 8 cycles in a bank being read, per burst
     - 588
   * - total
     - 11,598, 56.6 % of the step

Each write-back burst adds 20 cycles to the 10,618 of window data and refresh, so the step stays
within 14,336 cycles while it holds at most 185 write-back bursts. That allows
8 + floor(16,384 / S) + 1 to be at most 173, which S of 100 core cycles meets (172) and 99 does
not (174). The scaler therefore never spaces its credits closer than 100 cycles, whatever spacing
the sequencer asks for, and tiles of one or two steps no longer drain at full speed. With G steps
per tile and S = max(100, 16 (G - 2)) the worst step is 10,618 + 20 (21 + floor(16,384 / S))
cycles. It falls as G grows, so the highest bound is 69.8 %, reached at every view count up to 64.

.. list-table:: Worst step by view count
   :header-rows: 1

   * - Views
     - G
     - S
     - Write-back bursts
     - Cycles
     - Share of the step
   * - 1 to 64
     - 1 to 8
     - 100
     - 184
     - 14,298
     - 69.8 %
   * - 65 to 72
     - 9
     - 112
     - 167
     - 13,958
     - 68.2 %
   * - 73 to 80
     - 10
     - 128
     - 149
     - 13,598
     - 66.4 %
   * - 89 to 96
     - 12
     - 160
     - 123
     - 13,078
     - 63.9 %
   * - 145 to 152
     - 19
     - 272
     - 81
     - 12,238
     - 59.8 %
   * - 297 to 300
     - 38
     - 576
     - 49
     - 11,598
     - 56.6 %

Once the last step of a run has started, no window read is left and the write-back drains at full
speed. A burst then starts at most every 17 core cycles, which with the 12 buffered bursts is 976
bursts or 7,808 cycles of data in a step. In the full-size volume the stream changes page every 16
bursts, into the next bank. Charged at 8 cycles each, these changes and refresh bring the step to
8,674 cycles (42.4 %).

The bound charges every write-back burst with a turn-around and a row change, which few of them
meet, so the measured figures are lower. In the full-size rate run on 3c23f60 (run record
"Write-back pacing", 304 steps) the busiest step used 52.7 % of the bus and the run 27.4 %, and
no step carried more than 37 write-back bursts. In the whole-volume runs at 57 and 64 views on
42a961c (run record "Write-back at low view counts") the busiest interval of 20,480 sdram cycles
from the first step on used 57.91 %, and at 8 views on ef29953 the busiest of the whole run used
56.37 %.

The sequencer starts window fetches at least one step (16,384 core cycles) apart. The first
fetch of a run is read before the first step, and without this rule the fetch of the second step
would start with the first step, so that two full fetches share about one step of the bus. In the
57 and 64 view runs on 42a961c, made before the rule, the intervals that begin before the first
step reached 82.7 %.

DMA bursts take what is left at lower priority, so an upload during a reconstruction slows the
link, never the engine.

Reset
-----

``rst_n`` resets the whole sdram domain, asynchronously asserted and synchronously released. The
card core drives it from the PLL lock, the board reset, the SDRAM_RESET register, the engine bound,
the second link bound and the hold of a phase change, and resets every crossing of the domain as a
whole. A reset reruns the init sequence. State of requests in flight is lost, and the words of an
interrupted write burst may or may not have reached the SDRAM.

After power-up (PLL lock or board reset) the init sequence waits the full 100 us, and the SDRAM
contents are not kept. After a reset of the sdram domain alone the part is still powered and
holds its data, so the controller skips the power-up wait and keeps every row within 64 ms.

Reset of the sdram domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two cases are told apart by ``power_rst_n``, a second reset input of ``sdram_subsystem`` on
``clk_sdram``. The card core makes it from the ctrl domain reset, which follows only the PLL lock
and the board reset, through a three-register reset synchronizer on ``clk_sdram``
(``power_reset`` in ``memory_crossings``), so SDRAM_RESET never asserts it. Inside the subsystem a
flag on ``power_rst_n`` is set two cycles after ``init_done`` rises and is read by the init
sequence after every release of ``rst_n``. Flag and reader share ``clk_sdram``, so nothing crosses
a clock. ``init_done`` is registered before the flag because ``rst_n`` clears it asynchronously
in any cycle. A clear that lands in that register's setup window can leave either value, and both
are safe, because ``init_done`` was high only after a complete init. With ``power_rst_n`` tied low
(its default) every reset takes the full wait.

With the flag set, the controller waits WARM_WAIT = 14 cycles after the release of ``rst_n`` (the
largest command spacing, READ to WRITE, plus two), so that a command cut by the reset has
completed even if ``rst_n`` was low for a single cycle. It then runs the rest of the init sequence
as after power-up: PRECHARGE ALL, 16 refreshes and the mode register. While ``rst_n`` is low,
``sd_cke`` is low and the part is in power-down, or suspends a burst in progress. Write beats that
resume when ``sd_cke`` rises are masked by ``sd_dqm``, and read beats that resume end at the
PRECHARGE ALL, before the controller drives DQ.

Refresh stops while ``rst_n`` is low and restarts with the init refreshes. The time G from the
last refresh before the reset to the first refresh after it is at most

* one refresh interval and its 32 cycles of grace, 1,008 cycles, because the reset can fall just
  before a due refresh,
* the time ``rst_n`` is low, 64 ``clk_ctrl`` cycles of the SDRAM_RESET hold and three
  ``clk_sdram`` cycles of the synchronizer, about 163 cycles,
* the warm wait, the command pipeline and tRP before the first init refresh, about 22 cycles,

so G is at most about 1,193 cycles (9.5 us). The init refreshes and the refresh due at
``init_done`` only advance the row counter early. A row is therefore restored at most
8,191 x 976 + 32 + G cycles after its previous restore, which is 7,995,641 cycles (63.965 ms)
against the 8,000,000 cycles (64 ms) of the part, and stays within them as long as G is below
5,552 cycles (44.4 us). Two resets back to back add the second hold to G when the second comes
before the first refresh of the first init, so the rows are kept as long as the domain spends no
more than 36 us in reset and warm wait in all between two refreshes. A phase change of 16 steps
holds the domain in reset for about 23 us, which gives a G of about 3,900 cycles (see Resets in the
clocks section), but the refreshes after it run at the new phase, and the bring-up operation
marks the scan buffers rather than relying on their contents.

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low and until ``init_done``
     - In the cycle after ``init_done`` rises
     - From the next cycle
   * - 1, window read
     - ``wreq_ready`` low, no ``wrsp_valid``
     - one notice: ``wrsp_valid`` with ``wrsp_err`` high, ``wrsp_tag`` and ``wrsp_data`` zero,
       sent once ``wrsp_free`` is not zero
     - requests accepted
   * - 2, write-back
     - ``wb_ready`` low, no ``wb_ack_valid``
     - one notice: ``wb_ack_valid`` with ``wb_ack_err`` high
     - words accepted
   * - 3 and 4, DMA
     - ``dma_cmd_ready`` and ``dma_wdata_ready`` low, no ``dma_rdata_valid``
     - one notice: ``dma_done_valid`` with status 2 and count 0
     - commands accepted

The notice follows every reset, the first one after power-up included, and always precedes the
response to any request accepted after that reset. A requester fails every request that it issued
before the reset and has not seen complete, and discards the notice when it had none. A request
that enters the crossing between the reset and the notice is served normally after the notice, so
a requester that cannot tell such a request from an older one must hold its requests from the
moment its crossing closes until the notice arrives. A notice that meets a closed crossing (the
other domain in reset) is lost, which is harmless because the requester is then in reset itself.

Status
------

.. list-table:: Status outputs
   :header-rows: 1

   * - Output
     - Meaning
   * - ``init_done``
     - the init sequence has completed since the last reset
   * - ``error_sticky``
     - set by a refresh waiting more than 32 cycles or overtaken by the next one, a malformed
       write-back stream, or a window address not aligned to eight words; cleared only by ``rst_n``
   * - ``cnt_busy_cycles``
     - cycles in which the ``sd_*`` outputs carry a command other than NOP or deselect, or
       ``sd_dq_oe`` is high, or a read word is taken from ``sd_dq_i``; a cycle counts once
   * - ``cnt_total_cycles``
     - every cycle since ``rst_n`` was released

Both counters are 32 bits wide, wrap, and restart at zero after a reset. Their ratio over a
window of time is the bus occupancy. Read words are counted in the cycle in which they are taken,
CAPTURE_DELAY cycles after their READ, so a READ and an unrelated read word in the same cycle
count once.

Verification
------------

``make sdram-unit-test`` lints the RTL with ``verilator -Wall`` and runs the unit testbench
(``tb/unit/sdram_tb.sv``) in Verilator against a behavioural model of the part
(``tb/unit/sdram_part.sv``). The model keeps the data, applies the CAS latency and ``sd_dqm``, and
checks the init order, the mode word, every spacing of the timing tables above, that reads and
writes address an open row, and that DQ is never driven from both sides or turned around without an
idle cycle. It also keeps the restore time of each of the 8,192 rows of every bank from the first
completed init on. Each REFRESH restores the row that the part's refresh counter points to in all
four banks and advances the counter, and each ACTIVE restores its row. A row restored more than 64
ms after its previous restore is a violation. The top-level SDRAM model keeps the same check. The
testbench runs five seeds with the default capture delay, each with random initial values in every
register and memory, and once with a capture delay of 6 against a model whose data arrive one cycle
later. A retention run with the full 100 us power-up wait spans about 66 ms: it writes 18,432 words,
resets the sdram domain once early on, waits past 64 ms, then resets it in mid-traffic (window
reads, write-back and DMA reads) once alone, twice back to back with the second reset one cycle
after ``init_done``, and twice with the second reset inside the warm init, and finally reads every
word back. It fails on a row violation, a data mismatch or any other rule of the model. The
testbench then builds four faulty configurations (a capture delay that does not match the model, a
single init refresh, a refresh interval of 9 us, and the retention run with every reset taken as a
power-up) and fails unless the unit test reports the expected failure for each. The same target
fails when the testbench covers less than 90 % of the lines of ``rtl/sdram``.

The unit testbench also sends malformed write-back bursts (a bad header, a burst cut short, a run
of data words without a header, with a good burst between them) and checks that each is answered
with exactly one error acknowledgement and that only the good burst is written. It also closes
``wb_open`` while partial bursts are held and requires that they are dropped without an error
acknowledgement and that the good bursts around them are written and acknowledged. A separate run of
the same build (``+write_error_drained``) raises an SDRAM error part way through the payload of a
DMA write with a write-back data word without a header. It checks that the write takes its whole
payload and then ends with one completion of status 2 and the count of words written, and that
the next write, whose payload follows in the same stream, receives none of the dropped words.
A third run of the same build (``+dma_read_errors``), on every seed, raises a misaligned window
request, a write-back data word without a header and a refresh held back by a force until it is
late, each after about 100 words of a 1,500-word DMA read. Each read must complete with status 2
and the count of words delivered, and the next read must be whole, except after the late refresh,
where the next read must complete at once with status 2 and count 0 and the next write with status
2. The run also requires the error acknowledgement of a data word without a header to follow the
acknowledgement of the good burst before it.

The engine reset testbench (``tb/unit/engine_reset_tb.sv``, also run by ``make sdram-unit-test``)
builds ``reset_ctrl``, ``memory_crossings``, the subsystem and the part model, and slows
``clk_sdram`` 60 times at times so that window returns outlast a fixed hold. It checks that the
core domain is released only after the last word of every window read in flight has been
pushed, that no word of the abandoned reads reaches the engine side, that an engine reset during
an SDRAM_RESET is released only after the sdram domain is back and without the window notice
reaching the engine, and that an SDRAM_RESET ends the wait of an engine reset. For the engine
bound it loses a window word so that a wait never ends, and requires that the bound fires once,
no earlier than ``ENGINE_BOUND`` cycles after the wait began, that the SDRAM reset it raises fails
the lost read and that the next fetch is clean. It also requires that a start waits for the window
reads of the ended run, that the bound ends a run-start wait that never ends, that
``link_sdram_reset`` resets the sdram domain, and that an engine reset during the power-up init or
during the init after an SDRAM reset is released without the bound firing. ``make
engine-reset-test`` runs it, and ``make engine-reset-negative`` builds ``reset_ctrl`` once with a
bound that counts during the init and once with a bound that raises no SDRAM reset, and passes
only when the bench fails each.

The faults that the link bound and the write-back drain guard against cannot be produced by an
accepted scan or host sequence. The top-level tests of rows E2 and E5 of the Design review force
them through the testbench (a lost DMA completion, payload word, read word and window read, and a
malformed write-back burst with the crossing full) and then run a whole scan and compare its volume
with the model.