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

The host sends transfers made of a header, an address word, a payload and a CRC word.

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
   * - CRC
     - frame check over every earlier word of the transfer (see Frame check)

.. list-table::
   :header-rows: 1

   * - Op
     - Transfer
     - Length
     - Request words
     - Response data
   * - 1
     - register write
     - 1
     - 4
     - none
   * - 2
     - register read
     - 1
     - 3
     - one word when the status is 0
   * - 3
     - memory write
     - 1 to 65,535
     - length + 3
     - none
   * - 4
     - memory read
     - 1 to 65,535
     - 3
     - length words and a trailer when the status is 0

The response header is op [31:28], status [27:24], tag [23:16], length [15:0], with the op, tag and
length of the transfer. The response data follow the header, and every response ends with a CRC
word, a response that carries only its status included. The card answers every transfer exactly once
and in order, and takes the next header only after the chip has taken the last word of the previous
response. A memory transfer must lie inside one region of the memory map (scan buffer 0, scan buffer
1, volume). Memory above word address 0x1BFFFFF is refused.

Frame check
-----------

Every request, response and loss event ends with a CRC word. The CRC is CRC-32 with the IEEE 802.3
polynomial in its reflected form (0xEDB88320), an initial value of all ones and a final XOR of all
ones. Each 32-bit word is fed least significant bit first, which gives the same value as the
common byte-wise CRC-32 over the word's four bytes in little-endian order. The CRC of the single
word 0x00000000 is 0x2144DF1C.

.. list-table:: Words covered by the CRC word
   :header-rows: 1

   * - Frame
     - Covered words
   * - register write
     - header, address, data word
   * - register read, memory read
     - header, address
   * - memory write
     - header, address, every payload word
   * - response with data
     - header, register read data or memory read data, and the trailer of a memory read
   * - response with a status only
     - header
   * - loss event
     - E0, E1, E2
   * - sync frame, either direction
     - none, a sync frame carries no CRC word

The card checks the CRC word of every request before the transfer takes effect. A register write,
a register read and a memory read are executed only after their CRC word has checked good. A
memory write is the exception. Its payload is forwarded to SDRAM as it arrives and is checked only
at its CRC word, so a write whose CRC word fails has already written its payload (see Payload
written before its CRC word). A request whose CRC word fails is handled as a loss at that transfer
(see Request CRC failure). A bad frame (status 5) is answered as before, with a response header, its CRC word and
the card's sync frame, and the card then hunts without looking for the request's CRC word.

The host checks the CRC word of every response and of every loss event. It treats a response
whose CRC word does not match, and a response owed that has not begun to arrive 50 ms after the
last word from the card while the host drains the chip, as a loss. It pulses ``bd_rst_n`` and
recovers from the card's loss event (see Host recovery procedure). The longest silence of a
working card is a transfer ended at the second link bound and followed by an SDRAM reset, under
2.7 ms (see Bounds), so the time-out leaves a margin of more than 18.

Memory read trailer
-------------------

A memory read sends its header before the data leaves SDRAM, so the header status 0 only says
that the read was admitted. The outcome follows the data in a trailer word, which comes after the
last data word of every memory read response with header status 0 and is followed only by the
response's CRC word.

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
     - 0 ok, 4 SDRAM error, 7 link time-out, 8 transmit order error (when several apply, 8 is
       given before 7 and 7 before 4)
   * - 23:16
     - tag
     - tag of the read
   * - 15:0
     - good count
     - number of leading data words that hold memory contents

The data words below the good count hold the contents of SDRAM, except after status 7 (see
below). The words from the good count up
to the length are zero and hold nothing. With status 0 the good count equals the length. With
status 4 it is smaller, except when the error comes after the last word has left SDRAM and before
the read has completed, in which case every word is good and status 4 only reports the error. The
marker 0xD is used by no header, event or sync word, so a host that checks the marker and the tag
of the word after the data also checks its own word count.

A read ends with status 4 on an SDRAM_RESET, on an SDRAM reset that the card raises at the
engine bound (see Bounds), and on every SDRAM error that sets SDRAM_ERROR
without a reset (a refresh issued late, a malformed write-back burst, a misaligned window
request). After such an error the SDRAM side delivers no further word and drops the bursts still
on their way, so the good count is the number of words delivered before the error. A late refresh
is an error of the controller itself and stands until an SDRAM_RESET, so every memory read and
write started after it also ends with status 4, a read with good count 0.

A read ends with trailer status 7 when the link bound fires while the read waits for a data word
or for its completion (see Bounds). The words from the good count on are zero, as after an SDRAM
error. The good count of status 7 counts the words that reached the link, and a word lost inside
the card cannot be located, so the host uses no data word of a read that ends with status 7. In the
``lost_read_word`` run listed under Release 1.2 tests in the verification description, the trailer
gave a good count of 399 of 400 words while the data differed from memory from word 99 on. A read whose DMA command the command crossing has not taken when the bound fires is
answered with header status 7 and no data. Status 8 is given only
in streaming mode, when the chip has taken a word of the response out of order (see Read-back
mode). The data words then reach the host but not all in their places, so none of them is used,
whatever the good count says. The CRC word is taken in the order sent, so it also fails on the host
unless the words exchanged are equal.

A host uses the data of a read only after it has received the whole trailer and the CRC word has
matched. A response that stops before its trailer was cut by a loss, and the read is sent again
(see the loss event). The trailer is part of the response, so a loss after the last data word and
before the trailer was handed to the chip gives the same event as a loss in the data. The same
holds for the CRC word.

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
   * - request CRC word failed
     - nothing, then the card's sync frame and loss event
     - E1 names the read with cut and frame set, E2 with not sent set, FRAME_ERROR set. The host
       sends the read again.
   * - link bound fired before the read's DMA command was taken by the command crossing
     - header status 7, nothing else
     - LINK_TIMEOUT set. No completion can come, so the second bound raises an SDRAM reset.
   * - link bound fired after n words
     - header status 0, n data words, length - n zero words, trailer status 7 with good count n
     - LINK_TIMEOUT set. The read's DMA command was aborted, and SDRAM_ERROR is set as well when
       the second bound raised an SDRAM reset.
   * - streaming mode, a word taken out of order by the chip
     - header status 0, length data words out of order, trailer status 8, a CRC word that does not
       match what the host received
     - ORDER_ERROR set. The host handles the CRC mismatch first.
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
   * - bridge clock loss or ``bd_rst_n`` in the data or before the CRC word was handed to the chip
     - the words sent so far, then the card's sync frame
     - event E1 names the read with cut clear, E2 with not sent set. The host sends the read again.
   * - bridge clock loss after the CRC word was handed to the chip
     - the whole response, unless the chip drops it
     - E2 not sent clear. A host that has not received the CRC word sends the read again.

Memory write errors
-------------------

Every memory write takes exactly its length of payload words and its CRC word from the host,
whatever its outcome, and answers with one response header and its CRC word. The next header is
parsed normally after it. A write whose own CRC word fails is the exception, because it is handled
as a loss and gets no response. A write that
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
   * - link bound fired while the write waited for the command crossing, the write crossing or
       its completion
     - 7
     - the rest and the CRC word are taken and dropped by the card
     - set
   * - request CRC word failed
     - no response, see the loss event
     - forwarded as it arrived and written over the received range
     - set over the received range
   * - bridge clock loss or ``bd_rst_n`` in the payload
     - no response, see the loss event
     - the rest never reaches the card
     - set

A write that starts while a late refresh stands writes no word at all. A write that answered
status 4 or 7 has not taken effect as far as the ordering rules are concerned, and the host sends
it again. A host that pipelines a COMMIT or a read behind a write must expect
status 2 from the COMMIT, or stale data in the read, when that write fails, and sends them again
after the write has succeeded.

The card follows these rules from VERSION 0x00020000 on. A card that reports VERSION 0x00010000
sends no trailer, pads a failed read with zeros behind its status 0 header and reports the error
only in STATUS, and can stop taking words when the SDRAM side ends a write early. A card that
reports 0x00020000 ignores the detector shifts of the term table and ends a read with an error
trailer only on an SDRAM_RESET. A card that reports 0x00030000 sends and checks no CRC word, puts no
bound on its waits for other domains, keeps one word in flight on every read and has neither
CONTROL nor the registers from 0x1C on.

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
   * - 7
     - link time-out, the link bound fired during this transfer (memory write response, memory
       read trailer, or memory read header when the DMA command was never taken)
   * - 8
     - transmit order error, the chip took a word of this read out of order in streaming mode
       (memory read trailer only)

When several causes apply, a memory transfer is answered by the first of these: bad frame (5),
a failed request CRC word (no response, a loss), SDRAM crossing closed (6), bad address or region
boundary (3), SDRAM not initialized (6), owner (1). START answers 6 while the core or sdram domain is not ready, and 1 otherwise when the buffer
is not committed or a start is pending.

Sync frame and loss event
-------------------------

Both sides send a sync frame of four words after power-up and after every loss. A loss is a
bridge clock loss, a pulse on ``bd_rst_n`` or a request whose CRC word failed. The card also sends
a sync frame, without a loss event, after the response to a bad frame. Sync frames carry no CRC
word.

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

After a loss, the card's sync frame is followed by the loss event and its CRC word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - E0
     - 0xE0000002
   * - E1
     - named [31], cut [30], frame [29], zero [28:8], tag [7:0] of the last transfer whose header
       the card took
   * - E2
     - named [31], not sent [30], zero [29:8], the same tag [7:0]
   * - CRC
     - frame check over E0, E1 and E2

Named is clear in both words, and the rest of each word zero, when the card has taken no header
since it last accepted a host sync frame. Cut is set when the named transfer did not take effect,
because it was cut short or because it is a memory write that ended with status 4. Not sent is set
when its response was not handed to the chip whole. A response is whole only with its CRC word,
and a memory read response only with its trailer as well. Frame is set when the named transfer was
ended by a failed request CRC word, and cut and not sent are then set as well. The event is
repeated, unchanged, after every further loss until the card accepts the host's sync frame.

Request CRC failure
-------------------

A request whose CRC word fails is not executed. The card reports it as a loss at that transfer,
through the same path as a pulse on ``bd_rst_n``. It holds the pins, drains, resets its bridge
side, sends its sync frame and the loss event, and hunts for the host's sync frame. The transfer
counts as cut and not sent. A register write does not take effect, and a memory read and a
register read are not answered. An admitted memory write has already written its payload. It
waits for its DMA completion and marks its range incomplete in a scan buffer, as a write cut by a
loss does. Every word that the host sent behind the
failed request is dropped by the hunt unexecuted, so a COMMIT or START sent behind a corrupted write
never takes effect. FRAME_ERROR_COUNT counts up and FRAME_ERROR is set. LOSS_COUNT and LINK_LOSS do
not change, so they keep counting clock losses and bridge resets alone.

A bit error in a header can also change the length, so that the card looks for the CRC word at
another word. A shorter length gives a CRC failure at a payload word. A longer length makes the card
take the next words as payload and wait for more, and the host's response time-out then ends the
transfer with a bridge reset, after which the event names the write with cut set and frame clear.
An error that turns the op into an unknown one, or the length of a register transfer into another
than 1, is answered as a bad frame (status 5).

Payload written before its CRC word
-----------------------------------

A memory write is parsed with the op, address and length as received. The receive FIFO holds 16
words and a payload can be 65,535 words, so the card cannot hold a payload until its CRC word has
checked. This departs from the architecture (section Later release: integrity and recovery), which
states that a corrupted length or address never moves data. The outcome of a write whose address,
length or op was corrupted on the link is the following.

* The range and ownership check runs on the received address and length before the first payload
  word moves. A received range in a committed or active buffer, in the volume while the engine
  owns it, across two regions or outside the memory map is refused, and no word is written.
* Otherwise the payload is written over the received range, which can be another place in a
  host-owned scan buffer (a flipped address bit 15 moves a view write by 0x8000 words). When the
  CRC word then fails, the card marks that received range incomplete. BUFn_DROP_LO and
  BUFn_DROP_HI give it, and COMMIT of the buffer answers status 2 until one write with status 0
  covers the range. The range marked is where the words went, which the resend of the named write
  need not cover.
* A received range in the volume region while the volume is free or held by the host is written
  and not marked, because the volume region has no mark. In a held volume the host finds it only
  when the volume it reads back does not match VOLUME_CRC.

``frame_error_address`` checks the second case. It flips address bit 15 of a scan write in buffer
0 with COMMIT and START pipelined behind it, and requires the loss event with frame set, no start,
buffer 0 marked over the moved range, status 0 for the resent write, status 2 for the resent COMMIT
and status 1 for START, and, after the moved range is rewritten, a whole scan equal to the model.
The refused and the volume cases are not tested.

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
     - 0x00040000 with the frame check, the bounded waits, the read-back mode and the volume
       checksum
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
       returned or been failed by an SDRAM reset, and the sdram domain has completed its init
       (see Bounds)
   * - 0x08
     - SDRAM_RESET
     - W
     - resets the sdram domain alone
   * - 0x09
     - CONTROL
     - RW
     - bit 0 STREAM: 1 sends memory read data with the streaming transmitter, 0 (after reset) with
       one word in flight (see Read-back mode)
   * - 0x10
     - LOSS_COUNT
     - R
     - clock losses and bridge resets since the last reset of the ctrl domain, request CRC
       failures not included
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
   * - 0x1C
     - VOLUME_CRC
     - R
     - CRC of the volume words of the last run that ended (see Volume checksum)
   * - 0x1D
     - VOLUME_WORDS
     - R
     - number of volume words that VOLUME_CRC covers
   * - 0x1E
     - VOLUME_RUN
     - R
     - the RUN_COUNT value of the run that VOLUME_CRC belongs to, 0 when no run has ended
   * - 0x1F
     - FRAME_ERROR_COUNT
     - R
     - requests whose CRC word failed since the last reset of the ctrl domain
   * - 0x20
     - LINK_TIMEOUT_COUNT
     - R
     - transfers ended by the link bound since the last reset of the ctrl domain (a second bound
       in the same transfer is not counted)
   * - 0x21
     - ENGINE_TIMEOUT_COUNT
     - R
     - firings of the engine bound since the last reset of the ctrl domain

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
     - sticky, an SDRAM request failed (a memory transfer ended with status 4, a run ended with
       code 3), the second link bound of a transfer raised an SDRAM reset, or the controller
       reported an error; an error of the controller itself (late
       refresh, misaligned window request, malformed write-back burst) holds it set until an
       SDRAM reset, so ERROR_CLEAR clears it only after one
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
   * - 26
     - LINK_TIMEOUT
     - sticky, the link bound fired
   * - 27
     - ENGINE_TIMEOUT
     - sticky, the engine bound fired and the card raised an SDRAM reset
   * - 28
     - FRAME_ERROR
     - sticky, a request's CRC word failed
   * - 29
     - ORDER_ERROR
     - sticky, the chip took a word out of order in streaming mode
   * - 31:30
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
end. After a run end it also waits until the window reads of the ended run have returned or been
failed (see Bounds). The start makes the pending buffer active and the volume engine-owned, and
clears the pending flag.

Integrity and bounds
====================

Read-back mode
--------------

By default the card keeps one word in flight towards the chip, which is order-safe against any
refusal of the chip and reads the volume back at about a third of the link rate. CONTROL.STREAM
selects the streaming transmitter for memory read data. It drives a word at every edge, keeps the
last 16 words in a replay store and, after a refusal, drives again from the first word not taken.
At one word per edge the volume of 0x800000 words takes 84 ms at 100 MHz. Both modes send the same
words. The value written to CONTROL is applied in the bridge domain only between two responses,
so every response is sent whole in one mode.

Streaming keeps the order only against a chip that, once it raises ``bd_txe_n``, holds it high for
at least five edges. This is a board requirement for every board that sets STREAM. The card learns
whether the chip took a word three edges after driving it. When a word was taken after an earlier
word of the same response had been refused, the card sets ORDER_ERROR, raises ``test_point[3]``
and ends the read with trailer status 8. The response CRC word is taken as the words enter the
transmit store, in the order sent, so the host's check of it fails as well.

Volume checksum
---------------

The output scaler keeps a CRC of the volume words that it hands to the write-back port, with the
definition of the frame check, and a count of those words. Burst headers are not included. Both
are cleared at run start. The words are taken in write-back order: tile after tile with x fastest,
then y, then z, and inside a tile for each of its 16 planes k, for each of its 32 rows j, the 16
words of the row from i = 0 up in steps of two. Each word holds voxel i in bits 15:0 and voxel
i + 1 in bits 31:16, so it equals the SDRAM word of the volume at
0x1400000 + ((k ny + j) nx + i) / 2, where k, j and i are the voxel's coordinates in the volume.

At every run end that the engine reports, whatever its end code, the ctrl domain latches the CRC
into VOLUME_CRC, the count into VOLUME_WORDS and the RUN_COUNT value of the ended run into
VOLUME_RUN. The three registers change only at the next run end. RELEASE, a START, the next run and
an ENGINE_RESET leave them as they are, because a run abandoned by ENGINE_RESET does not end in
this sense. A reset of the ctrl domain sets them to zero.

A run that ends with code 0 covers nx ny nz / 2 words. The host reproduces the checksum from the
volume it has read: it checks that VOLUME_RUN is the number of its own run, feeds the volume
words to the CRC in write-back order and compares the result with VOLUME_CRC and the number of
words with VOLUME_WORDS. The fixed-point model computes the same value. Every response is checked
by its own CRC word, so a mismatch with matching responses points at the write-back crossing, the
SDRAM or the DMA read.

Bounds
------

The link parser's waits on the sdram domain and the waits of the reset controller for window
reads are bounded by counters. Each bound is set well above the longest wait of a working card, so
it never fires in normal operation.

.. list-table::
   :header-rows: 1

   * - Bound
     - Counts
     - Value
     - Longest legitimate wait
   * - link bound
     - bridge clock cycles in which the link parser waits for another domain with the host side
       ready
     - 2^17 cycles (``LINK_BOUND_LOG2`` = 17), 1.31 ms at 100 MHz
     - a DMA burst behind the window reads and write-back of one step, about 115 us
   * - engine bound
     - ``clk_ctrl`` cycles in the engine reset wait and in the run-start wait, from the first idle
       level seen after the sdram domain was last released
     - ENGINE_BOUND = 2,048 cycles, 41 us at 50 MHz
     - at most seven window bursts in flight, a few microseconds

The link parser waits for the other domains at four places: a read word owed while the transmit
store has room, the completion owed after the last payload word of a write, a payload word held
by a full write crossing, and a command that the command crossing has not taken. The counter
counts only cycles in these states. It restarts at every word or event that moves the transfer on,
it stops with the bridge clock, and it is held at zero while the link is lost, when the loss rules
take over the transfer. A host that stops draining the chip fills the transmit store, so a host
pause of any length is never counted, and neither is a host that stops sending payload. A DMA
burst has the lowest priority on the SDRAM bus. Window reads and write-back take at most 14,336 of
the 20,480 sdram cycles of a step (see Bandwidth in the SDRAM section of the specification), so a
burst waits at most about 115 us, and the bound is eleven times that.

When the link bound fires, the card sets LINK_TIMEOUT, counts LINK_TIMEOUT_COUNT up once for the
transfer and aborts the DMA command of the transfer in the sdram domain. Every DMA command carries a 4-bit number that the
parser counts up per command and that its completion echoes. The parser waits for the completion
with the aborted command's number and drops it, and only then resets the four DMA crossings as a
whole and reopens them. A completion with another number is ignored, so no transfer ever takes the
words or the completion of another command. The transfer ends with status 7. A memory write takes
the rest of its payload and its CRC word and drops them, and its range is marked incomplete in a
scan buffer. A memory read sends the rest of its data as zeros and a trailer with status 7 and the
good count. A read whose command was never taken is answered with header status 7 alone. When
the completion of the aborted command has not come within a second link bound, the card raises an
SDRAM reset as SDRAM_RESET does, then resets the crossings and ends the transfer with status 7. A
command that the command crossing never took has no completion, so its transfer always meets the
second bound, and so does a read whose completion the parser had already taken before the bound.
The second bound does not count in LINK_TIMEOUT_COUNT. It sets SDRAM_ERROR, so a host can tell a
status 7 that came with an SDRAM reset from one that did not, and the first bound sets no
SDRAM_ERROR. The crossings close and reopen within a few microseconds after the flush or
the SDRAM reset, and a further link bound ends that wait too. A transfer therefore ends within two
link bounds (2.62 ms) and those few microseconds.

The engine bound covers two waits in the ctrl domain. After ENGINE_RESET the core domain stays in
reset until every window read in flight has returned or been failed. After every run end a new run
may start only when the window reads of the ended run have returned or been failed, so no word of
an abandoned run reaches a later run, for any sequence of runs, resets and SDRAM errors. At most
seven window bursts are in flight, and they return at the priority of window reads within a few
microseconds, so 41 us leaves a margin of ten or more. The counter is held at zero from every
reset of the sdram domain until the idle level is seen again, which happens only after the init
and the window port's notice, so the 100 us power-up wait and the init after an SDRAM reset are
never counted, and the bound never fires inside an init nor restarts one.

When the engine bound fires, the card raises an SDRAM reset as SDRAM_RESET does, sets
ENGINE_TIMEOUT and counts ENGINE_TIMEOUT_COUNT up. The reset fails the window reads still in
flight, and the core domain is released, or the pending start taken, after the init as after an
SDRAM_RESET. Every DMA transfer in progress ends with status 4, which sets SDRAM_ERROR. The refresh
gap of one SDRAM reset is at most about 1,193 sdram cycles, far below the 5,552 that keep every row
within the 64 ms of the part (see Reset in the SDRAM section of the specification), so the scan
buffers and the volume keep their contents.

Write-back drain
----------------

A malformed write-back burst is answered with an error acknowledgement. After it, the write-back
port takes every word of the write-back crossing and drops it, until the next run start reaches
the sdram domain. The engine's burst in progress therefore completes, even with the crossing full
at the error, the run ends with code 3 and the crossing is left empty. The port reopens at the next
run start, before that run's first header, so no word of the faulty run is written into the next
volume.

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
       the pending start is cleared, the link and SDRAM go on, and VOLUME_CRC, VOLUME_WORDS and
       VOLUME_RUN keep the values of the previous run end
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
       SDRAM_ERROR set) only after every burst taken before it has been written. The port drains
       and drops the rest of the write-back crossing, also when it was full, until the next run
       start. Buffer and volume go to the host, and the next run's volume is not affected.
   * - run end with window reads of the run still in flight (code 3 after an SDRAM error), then a
       pending start
     - the next run starts only when those reads have returned or been failed, or after the SDRAM
       reset raised by the engine bound and its init
   * - ENGINE_RESET while window reads are held longer than the engine bound
     - the card raises an SDRAM reset, ENGINE_TIMEOUT is set, the core domain is released after
       the init; memory transfers in progress end with status 4
   * - ENGINE_RESET during the power-up init or during an SDRAM reset
     - the engine bound is not counted until the init has completed, so it does not fire, and the
       core domain is released after the init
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
   * - request CRC word failed in a register write (COMMIT, START, RELEASE, ERROR_CLEAR, a reset or
       CONTROL)
     - not executed and not answered, E1 cut and frame set, E2 not sent set, FRAME_ERROR set,
       LOSS_COUNT unchanged
   * - request CRC word failed in a register read or memory read
     - not answered, E1 cut and frame set, E2 not sent set; the host reads again
   * - request CRC word failed in a memory write
     - the words forwarded before the CRC word may be written, the SDRAM write is ended, a scan
       buffer is marked incomplete over the write's whole range, E1 cut and frame set
   * - COMMIT or START pipelined behind a memory write whose CRC word failed
     - dropped unexecuted by the hunt; the host resends the write, then the COMMIT and START
   * - memory write whose address or length word was corrupted on the link
     - refused and nothing written when the received range is engine-owned or invalid; otherwise
       the payload is written over the received range before the CRC word fails, a scan buffer is
       marked over that range and its COMMIT answers status 2 until it is rewritten, and a free or
       host-held volume is written without a mark (see Payload written before its CRC word)
   * - bit error in a response on the way to the host
     - the host's CRC check fails, and its ``bd_rst_n`` pulse is handled as a bridge reset in the
       phase the card is in
   * - link bound during a memory write (write crossing full or completion owed)
     - command aborted, its completion dropped, DMA crossings reset, rest of the payload and the
       CRC word taken and dropped, status 7, scan buffer marked incomplete, LINK_TIMEOUT set
   * - link bound during a memory read (read word or completion owed)
     - command aborted, the rest padded with zeros, trailer status 7 with the good count,
       LINK_TIMEOUT set
   * - link bound while the DMA command of a memory transfer waits for the command crossing
     - no completion can come, so the second bound raises an SDRAM reset; a write takes and drops
       its payload and CRC word, answers status 7 and marks its range although no word was
       written; a read answers header status 7 with no data
   * - completion of the aborted command after the link bound
     - taken and dropped by the parser before the DMA crossings are reset; a completion with
       another command number is ignored, and none survives the reset of the crossings
   * - no completion within a second link bound
     - the card raises an SDRAM reset and sets SDRAM_ERROR, the transfer ends with status 7, a run
       in progress ends with code 3
   * - host stops draining during a read, or stops sending during a write, for any time
     - not counted by the link bound, the transfer completes normally
   * - bridge clock stop while a completion is owed
     - the link bound stops with the clock and is held at zero through the loss; the loss rules
       apply
   * - CONTROL write that changes STREAM while a read response is still in the transmit store
     - applied in the bridge domain only when no response is open and the transmit store is empty,
       so every response is sent whole in one mode
   * - streaming mode with a chip that refuses for fewer than five edges
     - a word can be taken out of order; trailer status 8, ORDER_ERROR set, the host's CRC check
       fails
   * - VOLUME_CRC, VOLUME_WORDS or VOLUME_RUN read after RELEASE and the start of the next run
     - the values of the last run that ended, until the next run ends

Host recovery procedure
=======================

A host driver recovers from every outcome below with three means: a pulse on ``bd_rst_n`` (bridge
reset), ENGINE_RESET and SDRAM_RESET, each used only where the outcome table calls for it. When it
needs more than one, it uses them in the order of the table below. The bridge reset comes first,
because the other two are register writes that need a working link. ENGINE_RESET comes before
SDRAM_RESET, so that the engine makes no further SDRAM request while the controller restarts. The
core domain can be released before the SDRAM_RESET arrives, so the host then waits until STATUS
shows both CORE_READY and SDRAM_READY.

.. list-table:: What each recovery keeps
   :header-rows: 1

   * - Action
     - Keeps
     - Ends or changes
   * - bridge reset
     - every register (CONTROL included), the ownership states, incomplete marks, the run in
       progress and the SDRAM contents; a transfer received whole is executed
     - the transfer cut by it, every response not handed to the chip whole and the four DMA
       crossings; LOSS_COUNT counts up and LINK_LOSS is set
   * - ENGINE_RESET
     - the SDRAM contents, the link, the SDRAM side, the checksum registers
     - the run in progress (buffer and volume back with the host) and a pending start; when a
       window read does not return within the engine bound, also what an SDRAM_RESET ends
   * - SDRAM_RESET
     - the SDRAM contents (every row stays within 64 ms), the link, the registers, a pending start
     - every SDRAM request in flight: memory transfers end with status 4, a run ends with code 3
       and latches its checksum registers, SDRAM_ERROR is set by those failures, the controller's
       own error is cleared so that a later ERROR_CLEAR clears SDRAM_ERROR, and the write-back
       drain ends

After a loss the host follows the recovery of the link protocol section of the specification: it
drops any partial response, hunts for the card's sync frame, checks the loss event's CRC word,
sends its own sync frame with the card's seq and resends, in the original order, every
outstanding read and every write that the event shows was not executed.

.. list-table:: Outcomes
   :header-rows: 1

   * - Outcome
     - Host action, in order
   * - response CRC word does not match
     - drop the response, pulse ``bd_rst_n``, recover from the loss event; the transfer is resent
       when the event shows it was not executed or was a read
   * - no word for 50 ms while a response is owed and the chip is drained
     - the same
   * - loss event whose CRC word does not match
     - pulse ``bd_rst_n`` again; the card repeats the same event until it accepts a host sync
       frame
   * - loss event with frame clear
     - the loss recovery above
   * - loss event with frame set
     - the loss recovery above; the named transfer was not executed and is resent with every
       later one. When the named tag is none of the host's own (a bit error in the header's tag),
       the failed transfer is the oldest one still without a response. When it is a memory write,
       read STATUS after the resend: a mark that the resend left lies where a corrupted address or
       length put the payload, and is rewritten from the host's copy before COMMIT.
   * - status 1
     - wait for the state that the transfer needs (run end, RELEASE, pending bit clear in STATUS),
       then send it again
   * - status 2
     - read BUFn_DROP_LO and BUFn_DROP_HI, rewrite that range in one write answered with status 0,
       then COMMIT again
   * - status 3
     - an error of the host; correct the address, length or index, never resend it unchanged
   * - status 4
     - read STATUS; when ERROR_CLEAR does not clear SDRAM_ERROR (a controller error), write
       SDRAM_RESET, wait for SDRAM_READY and write ERROR_CLEAR again; resend the write whole, or
       the read; START again when a run ended with code 3
   * - status 5
     - the card has sent its sync frame without an event: send the host sync frame with its seq
       and resend the transfer answered with status 5 and every later one; none of them was
       executed. A status 5 on a transfer the host built correctly points at a bit error in the
       header.
   * - status 6
     - poll STATUS until CORE_READY and SDRAM_READY are set, then send the transfer again
   * - status 7
     - poll STATUS until SDRAM_READY is set, which is clear while the SDRAM reset of a second
       bound is in progress. SDRAM_ERROR set with it means that the second bound raised that
       reset, and a run in progress has then ended with code 3. Resend the write whole or the
       read, then ERROR_CLEAR of LINK_TIMEOUT and SDRAM_ERROR. A second status 7 in a row calls
       for SDRAM_RESET.
   * - status 8, or ORDER_ERROR set
     - the chip does not meet the board requirement of streaming: write CONTROL with STREAM clear,
       ERROR_CLEAR of ORDER_ERROR, read the data again
   * - LINK_LOSS, FRAME_ERROR
     - already handled by the loss recovery; read the counters, then ERROR_CLEAR. FRAME_ERROR_COUNT
       rising steadily points at the bridge signals of the board.
   * - SDRAM_ERROR
     - ERROR_CLEAR; when it stays set, SDRAM_RESET, wait for SDRAM_READY, then ERROR_CLEAR again
   * - RUN_ERROR, WINDOW_ERROR, GEOMETRY_ERROR, WINDOW_MISS
     - the volume of that run is not valid; correct the scan or its geometry, ERROR_CLEAR, start
       again; no reset is needed
   * - LINK_TIMEOUT
     - the transfer has ended with status 7 and is handled as above; ERROR_CLEAR
   * - ENGINE_TIMEOUT
     - the card has raised an SDRAM reset itself: wait for SDRAM_READY, resend every transfer
       answered with status 4, START again when a run ended with code 3, then ERROR_CLEAR. A
       repeated firing calls for ENGINE_RESET, then SDRAM_RESET.
   * - volume checksum differs (VOLUME_RUN equal to the host's run, run code 0)
     - read the volume again before RELEASE. The same wrong value again means that the SDRAM holds
       a wrong volume: RELEASE, COMMIT and START the same buffer again, with SDRAM_RESET first when
       SDRAM_ERROR is set. A right value means that the first read was corrupted on its way out of
       SDRAM, and the second read is used.
   * - VOLUME_RUN not the host's run
     - the run has not ended yet or another run ended since; wait for the run end and read the
       three registers again
