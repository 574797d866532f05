==============
Card interface
==============

The card is seen from outside through three interfaces: the 32-bit USB 3 FIFO bridge, which
carries every host transfer and the register bus, the 32-bit SDR SDRAM rank of two x16 parts, and
the board signals. This document describes what can be observed at the ports and through the
registers. The ordering and recovery rules behind it, and the model that checked them, are in the
link protocol section of the specification. Pin numbers, banks and I/O standards are in the pin
and bank plan.

Ports
=====

Top level
---------

``oropendola_top`` carries the package pins. Every bridge and SDRAM pin is registered in its I/O
cell, so the logic sees an input one cycle after the pin and drives an output one cycle before it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk25``
     - in
     - 1
     - 
     - 25 MHz board oscillator, PLL reference
   * - ``board_rst_n``
     - in
     - 1
     - async
     - board reset, resets every domain
   * - ``bd_clk``
     - in
     - 1
     - 
     - 100 MHz bridge clock, unrelated to ``clk25``
   * - ``bd_data``
     - inout
     - 32
     - ``bd_clk``
     - bridge data
   * - ``bd_be``
     - inout
     - 4
     - ``bd_clk``
     - byte enables, driven all ones on transmit, ignored on receive
   * - ``bd_rxf_n``
     - in
     - 1
     - ``bd_clk``
     - low while the chip holds a word for the card
   * - ``bd_txe_n``
     - in
     - 1
     - ``bd_clk``
     - low while the chip has space for a word from the card
   * - ``bd_rd_n``
     - out
     - 1
     - ``bd_clk``
     - read strobe
   * - ``bd_wr_n``
     - out
     - 1
     - ``bd_clk``
     - write strobe
   * - ``bd_oe_n``
     - out
     - 1
     - ``bd_clk``
     - low to let the chip drive ``bd_data`` and ``bd_be``
   * - ``bd_siwu_n``
     - out
     - 1
     - ``bd_clk``
     - held high
   * - ``bd_rst_n``
     - in
     - 1
     - async
     - bridge reset, handled as a clock loss, captured at any pulse width except while the card
       sends its sync frame after a reset or recovery
   * - ``sd_clk``
     - out
     - 2
     - ``clk_sdram_shift``
     - one SDRAM clock per part, from ODDRX1F
   * - ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``
     - out
     - 1 each
     - ``clk_sdram``
     - SDRAM command
   * - ``sd_ba``
     - out
     - 2
     - ``clk_sdram``
     - bank address
   * - ``sd_addr``
     - out
     - 13
     - ``clk_sdram``
     - row and column address
   * - ``sd_dqm``
     - out
     - 4
     - ``clk_sdram``
     - byte masks
   * - ``sd_dq``
     - inout
     - 32
     - ``clk_sdram``
     - SDRAM data
   * - ``led``
     - out
     - 4
     - 
     - bridge clock present, engine busy, any sticky error, link held after a loss (lit when high)
   * - ``test_point``
     - out
     - 4
     - 
     - monitor toggle, link lost, card hunting for a sync frame, transmit order error

Card core
---------

``card_core`` holds the four subsystems and their crossings. The top level drives it with the PLL
clocks and the registered pins. Its bridge ports are ``bd_data_i``, ``bd_rxf_n_i`` and
``bd_txe_n_i`` from the input registers, and ``bd_data_o``, ``bd_be_o``, ``bd_data_oe``,
``bd_rd_n_o``, ``bd_wr_n_o``, ``bd_oe_n_o`` and ``bd_siwu_n_o`` to the output registers. The SDRAM
ports carry the names of the pins, with ``sd_dq_o``, ``sd_dq_oe`` and ``sd_dq_i`` for the data.
The clocks are ``clk_core`` (100 MHz), ``clk_sdram`` (125 MHz), ``clk_ctrl`` (50 MHz) and
``clk_bridge`` (``bd_clk``). The resets come in as ``pll_lock``, ``board_rst_n`` and
``bridge_rst_n``.

Bridge pin protocol
-------------------

The bridge runs in 245 synchronous FIFO mode, and every signal is sampled at the rising edge of
``bd_clk``. To receive, the card drives ``bd_oe_n`` low and then ``bd_rd_n`` low, and one word
moves at each edge where ``bd_rd_n`` and ``bd_rxf_n`` are both low. The card can hold ``bd_rd_n``
low while ``bd_rxf_n`` is high, and no word moves then. To transmit, the card drives ``bd_data`` with ``bd_oe_n`` high, and a word moves at each edge
where ``bd_wr_n`` and ``bd_txe_n`` are both low. A word driven while ``bd_txe_n`` is high is not
taken and is driven again.

Transfers
=========

Framing
-------

The host sends transfers made of a header, an address word and a payload.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - header
     - op [31:28], zero [27:24], tag [23:16], length [15:0]
   * - address
     - register index, or SDRAM word address
   * - payload
     - one word for a register write, length words for a memory write, none otherwise

.. list-table::
   :header-rows: 1

   * - Op
     - Transfer
     - Length
     - Response data
   * - 1
     - register write
     - 1
     - none
   * - 2
     - register read
     - 1
     - one word when the status is 0
   * - 3
     - memory write
     - 1 to 65,535
     - none
   * - 4
     - memory read
     - 1 to 65,535
     - length words and a trailer when the status is 0

The response header is op [31:28], status [27:24], tag [23:16], length [15:0], with the op, tag
and length of the transfer. The card answers every transfer exactly once and in order, and takes
the next header only after the chip has taken the last word of the previous response. A memory
transfer must lie inside one region of the memory map (scan buffer 0, scan buffer 1, volume).
Memory above word address 0x1BFFFFF is refused.

Memory read trailer
-------------------

A memory read sends its header before the data leaves SDRAM, so the header status 0 only says
that the read was admitted. The outcome follows the data in a trailer word, which is the last word
of every memory read response with header status 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - marker
     - 0xD
   * - 27:24
     - status
     - 0 ok, 4 SDRAM error
   * - 23:16
     - tag
     - tag of the read
   * - 15:0
     - good count
     - number of leading data words that hold memory contents

The data words below the good count hold the contents of SDRAM. The words from the good count up
to the length are zero and hold nothing. With status 0 the good count equals the length. With
status 4 it is smaller, except when the error comes after the last word has left SDRAM and before
the read has completed, in which case every word is good and status 4 only reports the error. The
marker 0xD is used by no header, event or sync word, so a host that checks the marker and the tag
of the word after the data also checks its own word count.

A read ends with status 4 on an SDRAM_RESET and on every SDRAM error that sets SDRAM_ERROR
without a reset (a refresh issued late, a malformed write-back burst, a misaligned window
request). After such an error the SDRAM side delivers no further word and drops the bursts still
on their way, so the good count is the number of words delivered before the error. A late refresh
is an error of the controller itself and stands until an SDRAM_RESET, so every memory read and
write started after it also ends with status 4, a read with good count 0.

A host uses the data of a read only after it has received the whole trailer. A response that
stops before its trailer was cut by a loss, and the read is sent again (see the loss event). The
trailer is part of the response, so a loss after the last data word and before the trailer was
handed to the chip gives the same event as a loss in the data.

.. list-table:: What the host receives for a memory read
   :header-rows: 1

   * - Case
     - Response
     - Also
   * - no error
     - header status 0, length data words, trailer status 0 with good count = length
     -
   * - sdram domain in reset or not initialized when the read is checked, or its crossing closed
       before the read was started
     - header status 6, nothing else
     -
   * - SDRAM_RESET after the header, before any data word left SDRAM
     - header status 0, length zero words, trailer status 4 with good count 0
     - SDRAM_ERROR set
   * - SDRAM_RESET after n words
     - header status 0, n data words, length - n zero words, trailer status 4 with good count n
     - SDRAM_ERROR set. After a reset, n counts the words that the bridge side had taken from
       the read crossing, because the reset clears the crossing.
   * - SDRAM error without a reset after n words (late refresh, malformed write-back burst,
       misaligned window request)
     - header status 0, n data words, length - n zero words, trailer status 4 with good count n
     - SDRAM_ERROR set, n counts the words that the SDRAM side delivered before the error
   * - read started after a late refresh and before the next SDRAM_RESET
     - header status 0, length zero words, trailer status 4 with good count 0
     - SDRAM_ERROR stays set
   * - bridge clock loss or ``bd_rst_n`` in the data or before the trailer was handed to the chip
     - the words sent so far, then the card's sync frame
     - event E1 names the read with cut clear, E2 with not sent set. The host sends the read again.
   * - bridge clock loss after the trailer was handed to the chip
     - the whole response, unless the chip drops it
     - E2 not sent clear. A host that has not received the trailer sends the read again.

Memory write errors
-------------------

Every memory write takes exactly its length of payload words from the host, whatever its outcome,
and answers with one response header. The next header is parsed normally after it. A write that
fails after data has moved marks its scan buffer incomplete over the write's whole range, as a
cut write does (see Incomplete mark in the link protocol section of the specification), so the buffer cannot be committed until
one write covering the range has completed with status 0. A write into the volume region is never
marked, and the host learns of its failure from the status and from SDRAM_ERROR.

.. list-table::
   :header-rows: 1

   * - Cause
     - Status
     - Payload
     - Mark
   * - range outside the memory map or across two regions
     - 3
     - taken and dropped by the card
     - none
   * - target owned by the engine
     - 1
     - taken and dropped by the card
     - none
   * - sdram domain in reset or not initialized when the write is checked, or the crossing closed
       before the write was started
     - 6
     - taken and dropped by the card
     - none
   * - SDRAM error (a refresh issued late, a malformed write-back burst, a misaligned window
       request) during the write without an SDRAM reset, or a late refresh since the last
       SDRAM_RESET
     - 4
     - forwarded whole, the words after the error are dropped by the SDRAM side
     - set
   * - SDRAM_RESET during the payload
     - 4
     - the rest is taken and dropped by the card once the crossing has closed
     - set
   * - SDRAM_RESET after the last payload word, before the write has completed
     - 4
     - forwarded whole, some words may not have been written
     - set
   * - bridge clock loss or ``bd_rst_n`` in the payload
     - no response, see the loss event
     - the rest never reaches the card
     - set

A write that answered status 4 has not taken effect as far as the ordering rules are concerned,
and the host sends it again. A host that pipelines a COMMIT or a read behind a write must expect
status 2 from the COMMIT, or stale data in the read, when that write fails, and sends them again
after the write has succeeded.

The card follows these rules from VERSION 0x00020000 on. A card that reports VERSION 0x00010000
sends no trailer, pads a failed read with zeros behind its status 0 header and reports the error
only in STATUS, and can stop taking words when the SDRAM side ends a write early. A card that
reports 0x00020000 ignores the detector shifts of the term table and ends a read with an error
trailer only on an SDRAM_RESET.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - ok
   * - 1
     - refused, because the engine owns the target or the state does not allow it
   * - 2
     - refused, the scan buffer is marked incomplete
   * - 3
     - bad address, region boundary or register index
   * - 4
     - SDRAM error
   * - 5
     - bad frame (unknown op, memory transfer of length 0, register transfer of another length
       than 1), after which the card sends a sync frame and hunts for the host's
   * - 6
     - not ready, the logic behind the port is in reset

When several causes apply, a memory transfer is answered by the first of these: bad frame (5),
SDRAM crossing closed (6), bad address or region boundary (3), SDRAM not initialized (6), owner
(1). START answers 6 while the core or sdram domain is not ready, and 1 otherwise when the buffer
is not committed or a start is pending.

Sync frame and loss event
-------------------------

Both sides send a sync frame of four words after power-up and after every loss. The card also
sends one, without a loss event, after the response to a bad frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
   * - S0
     - 0xF5EC0000 | seq
   * - S1
     - 0x0FDC5EC5
   * - S2
     - 0xF023A13A
   * - S3
     - equal to S0

The card's seq counts the sync frames it has sent, modulo 2^16. The host's sync frame repeats the
seq of the card's last one, and the card ignores a host sync frame with another seq.

After a loss, the card's sync frame is followed by the loss event.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - E0
     - 0xE0000002
   * - E1
     - named [31], cut [30], zero [29:8], tag [7:0] of the last transfer whose header the card took
   * - E2
     - named [31], not sent [30], zero [29:8], the same tag [7:0]

Named is clear in both words, and the rest of each word zero, when the card has taken no header
since it last accepted a host sync frame. Cut is set when the named transfer did not take effect,
because it was cut short or because it is a memory write that ended with status 4. Not sent is set
when its response was not handed to the chip whole. A memory read response is whole only with its
trailer. The event is repeated, unchanged, after every further loss until the card accepts the
host's sync frame.

Registers
=========

Register map
------------

Registers are 32 bits wide and are addressed by the index in the address word of a register
transfer. An index that is not listed answers status 3, and so does a read of a W register or a
write of an R register. Counters that live in the core or sdram domain answer status 6 while that
domain is in reset, and the core counters for a few ctrl cycles after CORE_READY is set, until
their crossing has sent a fresh copy.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - R
     - 0x46444B31
   * - 0x01
     - VERSION
     - R
     - 0x00030000 with the per-view detector shifts and reads ended by any SDRAM error
   * - 0x02
     - STATUS
     - R
     - see below
   * - 0x03
     - ERROR_CLEAR
     - W
     - a one clears the sticky STATUS bit at the same position, except that an event in the same
       ctrl cycle keeps its bit set
   * - 0x04
     - COMMIT
     - W
     - data bit 0 selects the buffer
   * - 0x05
     - START
     - W
     - data bit 0 selects the buffer
   * - 0x06
     - RELEASE
     - W
     - frees the volume when the host holds it
   * - 0x07
     - ENGINE_RESET
     - W
     - resets the core domain alone, which stays in reset until every window read in flight has
       returned or been failed by an SDRAM_RESET, and the sdram domain has completed its init
   * - 0x08
     - SDRAM_RESET
     - W
     - resets the sdram domain alone
   * - 0x10
     - LOSS_COUNT
     - R
     - clock losses and bridge resets since the last reset of the ctrl domain
   * - 0x11
     - WINDOW_MISS_COUNT
     - R
     - voxels with a tap outside the window
   * - 0x12
     - STEP_COUNT
     - R
     - steps of the current or last run
   * - 0x13
     - RUN_CYCLES
     - R
     - core cycles of the current or last run
   * - 0x14
     - STALL_CYCLES
     - R
     - core cycles between steps spent waiting for windows
   * - 0x15
     - SDRAM_BUSY_CYCLES
     - R
     - sdram cycles with the bus busy
   * - 0x16
     - SDRAM_TOTAL_CYCLES
     - R
     - sdram cycles counted
   * - 0x17
     - RUN_COUNT
     - R
     - runs started since the last reset of the ctrl domain
   * - 0x18, 0x19
     - BUF0_DROP_LO, BUF0_DROP_HI
     - R
     - incomplete range of buffer 0, word addresses [lo, hi), zero when not marked
   * - 0x1A, 0x1B
     - BUF1_DROP_LO, BUF1_DROP_HI
     - R
     - the same for buffer 1

STATUS
------

Sticky bits are set by their event and cleared only by ERROR_CLEAR or a reset of the ctrl domain.
The other bits show the current state.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Content
   * - 1:0
     - BUF0_STATE
     - scan buffer 0: 0 host, 1 committed, 2 active
   * - 2
     - BUF0_INCOMPLETE
     - buffer 0 marked incomplete
   * - 4:3
     - BUF1_STATE
     - scan buffer 1, as BUF0_STATE
   * - 5
     - BUF1_INCOMPLETE
     - buffer 1 marked incomplete
   * - 7:6
     - VOLUME_STATE
     - 0 free, 1 engine, 2 host
   * - 8
     - START_PENDING
     - a START waits for the engine and the volume
   * - 9
     - PENDING_BUFFER
     - buffer of the pending start
   * - 10
     - RUN_ACTIVE
     - the sequencer has started a run that has not ended
   * - 11
     - ENGINE_BUSY
     - the engine reports busy
   * - 12
     - CORE_READY
     - the core domain is out of reset
   * - 13
     - SDRAM_READY
     - the sdram domain is out of reset and the SDRAM init sequence is done
   * - 14
     - CLOCK_PRESENT
     - the monitor sees the bridge clock
   * - 16:15
     - LAST_ERROR
     - end code of the last run: 0 ok, 1 window, 2 geometry, header or detector shift, 3 SDRAM
   * - 17
     - RUN_ERROR
     - sticky, a run ended with a non-zero code
   * - 18
     - LINK_LOSS
     - sticky, a clock loss or bridge reset
   * - 19
     - SDRAM_ERROR
     - sticky, an SDRAM request failed (controller reset, DMA status 2, run end code 3); an error
       of the controller itself (late refresh, misaligned window request, malformed write-back
       burst) holds it set until an SDRAM_RESET, so ERROR_CLEAR clears it only after one
   * - 20
     - WINDOW_MISS
     - sticky, WINDOW_MISS_COUNT became non-zero
   * - 21
     - ACTIVE_BUFFER
     - buffer of the run in progress, or of the last run when none is
   * - 23:22
     - LAST_RUN
     - run number of the last run started, modulo 4
   * - 24
     - WINDOW_ERROR
     - sticky, a run ended with the window error
   * - 25
     - GEOMETRY_ERROR
     - sticky, a run ended with the geometry error (header, detector shift or column math)
   * - 31:26
     - 
     - zero

Ownership
=========

.. list-table:: Scan buffer states
   :header-rows: 1

   * - State
     - Entered by
     - Host memory write
     - Left by
   * - host
     - reset, run end (ok or error), engine reset
     - accepted
     - COMMIT of a buffer without an incomplete mark
   * - committed
     - COMMIT
     - status 1
     - engine start on this buffer
   * - active
     - engine start
     - status 1
     - run end, engine reset

Host memory reads of a scan buffer are accepted in every state.

.. list-table:: Volume states
   :header-rows: 1

   * - State
     - Entered by
     - Host memory access
     - Left by
   * - free
     - reset, RELEASE in the host state
     - accepted, and an engine start waits until the transfer ends
     - engine start
   * - engine
     - engine start
     - status 1
     - run end, engine reset
   * - host
     - run end, engine reset
     - accepted
     - RELEASE

The engine starts when a start is pending, the engine is idle, the core domain is ready, the
volume is free and no host memory transfer into the volume region is between its check and its
end. The start makes the pending buffer active and the volume engine-owned, and clears the pending
flag.

Where requests meet
===================

Two host transfers never meet, because the card handles one at a time. The table lists every
place where a host request meets another request, a run, a reset or a loss on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - memory write into a committed or active buffer
     - status 1, payload consumed, no word written
   * - memory write or read of the volume while the engine owns it
     - status 1, payload of a write consumed
   * - memory transfer into a free volume while a start is pending
     - the transfer completes, then the engine starts
   * - memory write into a buffer whose run ends during the payload
     - the outcome of the check at the address word holds for the whole transfer
   * - COMMIT of a committed or active buffer (two commits)
     - status 1, state unchanged
   * - COMMIT of a buffer marked incomplete
     - status 2, state unchanged
   * - START of a buffer that is not committed
     - status 1
   * - START while the volume is engine-owned or not released
     - status 0, start pending; the run starts after the run end or RELEASE
   * - START while a start is pending
     - status 1, the pending start is kept
   * - START while the core domain is in reset, or while SDRAM_READY is clear
     - status 6, no start pending
   * - start pending when an SDRAM_RESET is written
     - the run starts only after SDRAM_READY is set again
   * - RELEASE queued behind a volume read
     - takes effect after the last word of the read has left SDRAM and its response went to the
       chip; a host must send it only after the whole read response has arrived (a loss can drop
       a response the chip already holds)
   * - RELEASE with the volume free or engine-owned
     - status 0, no effect
   * - STATUS read against a run start or end
     - order free, STATUS shows the state before or after
   * - host DMA and engine SDRAM traffic
     - order free, they never share an address while the ownership rules hold; the arbiter serves
       refresh, window read, write-back, DMA write, DMA read in that priority
   * - ENGINE_RESET during a run
     - run abandoned, its buffer and the volume go to the host with the volume partly written,
       the pending start is cleared, the link and SDRAM go on
   * - ENGINE_RESET with a start pending and no run
     - the pending start is cleared, buffer and volume keep their states
   * - ENGINE_RESET in the middle of a write-back burst
     - the bursts already taken whole by the SDRAM side are written, the part of the cut burst is
       dropped without an error, and the next run is not affected
   * - ERROR_CLEAR in the same ctrl cycle as the event of a sticky bit
     - the bit stays set
   * - transfer in the first cycles after an engine reset is released
     - START and core counters answer status 6 until CORE_READY is set, then normally
   * - SDRAM_RESET during a memory write
     - the write ends with status 4, the rest of its payload is taken and dropped, a scan buffer
       is marked incomplete over its range, and the next transfer is parsed normally
   * - SDRAM error during a memory write, without a reset
     - the SDRAM side drops the words it cannot write and takes the rest of the payload, the
       write ends with status 4 and a scan buffer is marked incomplete over its range
   * - SDRAM_RESET or SDRAM error during a memory read
     - header already sent with status 0, the remaining words are zero, the trailer has status 4
       and the good count, SDRAM_ERROR is set
   * - memory write ended with status 4, then a clock loss before its response reached the host
     - E1 names the write with cut set, so the host sends it again
   * - SDRAM_RESET during a run
     - the run ends with code 3, buffer and volume go to the host
   * - malformed write-back burst from the engine (not sent by a correct engine)
     - the burst is not written, and the run ends with code 3 (LAST_ERROR 3, RUN_ERROR and
       SDRAM_ERROR set) only after every burst taken before it has been written. Buffer and
       volume go to the host.
   * - memory transfer while the sdram domain is in reset
     - status 6 until SDRAM_READY is set
   * - ``bd_rst_n`` during a transfer
     - handled exactly as a clock loss in the same phase
   * - reset of the ctrl domain
     - only with PLL lock loss or ``board_rst_n``, which reset every domain; no transfer survives
       and the card restarts with a sync frame without an event
   * - clock loss with no transfer in progress
     - E1 names the last transfer taken with cut clear, or has named clear
   * - clock loss after the header, before the address word
     - transfer dropped, E1 cut set, no incomplete mark
   * - clock loss after the address word of a register read or memory read, up to the trailer
     - the read counts as executed and is not answered whole; E1 cut clear, E2 not sent set; the
       host reads again
   * - clock loss in the data word of a register write
     - transfer dropped, E1 cut set
   * - clock loss in the payload of a memory write
     - the words received are written, the rest dropped, the buffer marked incomplete over the
       write's whole range, E1 cut set
   * - clock loss after the last payload word of a memory write or the data word of a register
       write
     - executed in full while the clock is away, response discarded, E1 cut clear, E2 not sent set
   * - clock loss in the response
     - executed, response discarded, E1 cut clear, E2 not sent set
   * - clock loss after the response was handed to the chip
     - executed, E2 not sent clear; the chip may still drop the response, so the host decides from
       what it received
   * - second clock loss before the host's sync frame was accepted
     - the same E1 and E2 are sent again
