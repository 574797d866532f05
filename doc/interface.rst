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
The bridge inputs ``bd_data``, ``bd_rxf_n`` and ``bd_txe_n`` pass through a DELAYF element before
their input register (see Bridge input delay).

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
     - board reset, resets every domain; the SDRAM clock phase and the bridge input delay keep
       their values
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
     - bridge reset, handled as a clock loss, captured at any pulse width except before the card
       has queued its sync frame and loss event after a reset or loss (see Sync frame and loss
       event)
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
``bridge_rst_n``. The card core drives the DELAYF controls ``delay_move`` and ``delay_direction``
from bridge-domain registers, and the PLL phase controls ``pll_phase_sel``, ``pll_phase_dir`` and
``pll_phase_step`` from ``clk_ctrl`` registers. The top level takes the parameter ``BUILD_ID``
(default 0) and passes it down to the register file (see Build identification).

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

The host sends transfers made of a header, an address word, a payload and a CRC word. A memory
write also carries a header check word between its address word and its payload.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - header
     - op [31:28], zero [27:24], tag [23:16], length [15:0]
   * - address
     - register index, or SDRAM word address
   * - header check
     - memory write only, the CRC of the header and the address word (see Header check)
   * - payload
     - one word for a register write, length words for a memory write, none otherwise
   * - CRC
     - frame check over every earlier word of the transfer, the header check word included (see
       Frame check)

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
     - length + 4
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
   * - header check word of a memory write
     - header, address
   * - memory write
     - header, address, header check word, every payload word
   * - response with data
     - header, register read data or memory read data, and the trailer of a memory read
   * - response with a status only
     - header
   * - loss event
     - E0, E1, E2
   * - sync frame, either direction
     - none, a sync frame carries no CRC word

The header check word is computed as the CRC word of a frame made of the header and the address
word alone. The card checks the CRC word of every request before the transfer takes effect. A
register write, a register read and a memory read are executed only after their CRC word has
checked good. A memory write cannot be held that long, because its payload can be 65,535 words and
the receive FIFO holds 16. Its header and address are therefore checked first, by the header check
word, before the write goes to the ctrl domain and before any payload word moves (see Header
check). The payload is then forwarded to SDRAM as it arrives, and the CRC word at the end checks
it. A request whose CRC word or header check word fails is handled as a loss at that transfer (see
Request CRC failure). A bad frame (status 5) is decided on the header alone and answered as
before, with a response header, its CRC word and the card's sync frame. The card then hunts without
looking for a header check word or a CRC word.

The host checks the CRC word of every response and of every loss event. It treats a response
whose CRC word does not match, and a response owed that has not begun to arrive 50 ms after the
last word from the card while the host drains the chip, as a loss. It pulses ``bd_rst_n`` and
recovers from the card's loss event (see Host recovery procedure). The longest silence of a
working card is a transfer ended at the second link bound and followed by an SDRAM reset, under
2.7 ms (see Bounds), so the time-out leaves a margin of more than 18. A card whose trial delay
does not receive the host's requests sends its sync frame and loss event at the trial bound,
20.97 ms after the move, which is also inside the time-out (see Bridge input delay).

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
gave a good count of 399 of 400 words while the data differed from memory from word 99 on. A read
whose DMA command the command crossing has not taken when the bound fires is answered with header
status 7 and no data. Status 8 is given only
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
   * - a bring-up operation runs (BRINGUP_BUSY)
     - header status 1, nothing else
     -
   * - link bound fired before the read's DMA command was taken by the command crossing
     - header status 7, nothing else
     - LINK_TIMEOUT set. The command never reached the sdram side, so no SDRAM reset is raised
       and SDRAM_ERROR is not set.
   * - link bound fired after n words
     - header status 0, n data words, length - n zero words, trailer status 7 with good count n
     - LINK_TIMEOUT set. The read's DMA command was aborted. When its completion had not been
       taken and does not come within the second bound, the card raises an SDRAM reset and sets
       SDRAM_ERROR. A read whose completion had already been taken (a word lost inside the card)
       raises none.
   * - streaming mode, a word taken out of order by the chip
     - header status 0, data words of which some are sent again, so that the trailer (status 8)
       can come after more than length words, and a CRC word that does not match what the host
       received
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

A memory write whose header check word has checked good takes exactly its length of payload
words and its CRC word from the host, whatever its outcome, and answers with one response header
and its CRC word. The next header is parsed normally after it. A write whose header check word or
CRC word fails is the exception, because it is handled as a loss and gets no response. A write
that fails after data has moved marks its scan buffer incomplete over the write's whole range, as
a cut write does (see Incomplete marks), so the buffer cannot be committed until writes answered
with status 0 have cleared the mark. A write into the volume region is never marked, and the host
learns of its failure from the status and from SDRAM_ERROR.

.. list-table::
   :header-rows: 1

   * - Cause
     - Status
     - Payload
     - Mark
   * - header check word failed
     - no response, see the loss event
     - never taken by the parser, dropped by the hunt with the CRC word, no word written
     - none
   * - a bring-up operation runs (BRINGUP_BUSY)
     - 1
     - taken and dropped by the card
     - none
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
   * - link bound fired while the DMA command waited for the command crossing
     - 7
     - taken and dropped by the card with the CRC word, no word written
     - none
   * - link bound fired while the write waited for the write crossing or its completion
     - 7
     - the rest and the CRC word are taken and dropped by the card
     - set
   * - CRC word failed in a write admitted with status 0
     - no response, see the loss event
     - forwarded as it arrived and written over the write's range
     - set over the write's range
   * - CRC word failed in a write refused with status 1, 3 or 6
     - no response, see the loss event
     - taken and dropped by the card
     - none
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
CONTROL nor the registers from 0x1C on. A card that reports 0x00040000 takes a memory write
without a header check word (length + 3 words) and writes its payload before its CRC word has
checked the address and the length. It has no register from 0x22 on, reads STATUS bits 30 and 31
as zero, and runs no bring-up operation. It clears an incomplete mark only with one write that
covers the whole mark, and its second link bound raises an SDRAM reset also when the command never
crossed or its completion had been taken.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - ok
   * - 1
     - refused, because the engine owns the target, the state does not allow it or a bring-up
       operation runs
   * - 2
     - refused, the scan buffer is marked incomplete (COMMIT, START)
   * - 3
     - bad address, region boundary, register index or register data
   * - 4
     - SDRAM error
   * - 5
     - bad frame (unknown op, memory transfer of length 0, register transfer of another length
       than 1), after which the card sends a sync frame and hunts for the host's
   * - 6
     - not ready, the logic behind the port is in reset or the SDRAM is not initialized
   * - 7
     - link time-out, the link bound fired during this transfer (memory write response, memory
       read trailer, or memory read header when the DMA command was never taken)
   * - 8
     - transmit order error, the chip took a word of this read out of order in streaming mode
       (memory read trailer only)

When several causes apply, a memory write is answered by the first of these:

#. bad frame (5), decided on the header alone, with no header check word looked for,
#. a failed header check word (no response, a loss),
#. a bring-up operation running (1),
#. SDRAM crossing closed (6),
#. bad address or region boundary (3),
#. SDRAM not initialized (6),
#. owner (1).

A failed CRC word at the end of a memory write is a loss whatever these checks gave, and the write
is then not answered. A memory read is answered by the first of bad frame (5), a failed request CRC
word (a loss), a bring-up operation running (1), SDRAM crossing closed (6), and then the last three
checks of the list above. The parser answers 1 for a running bring-up operation from a synchronized
copy of BRINGUP_BUSY (see Bring-up interlock). A transfer that reaches the ctrl domain in the few
cycles before that copy is set is answered 1 there.

COMMIT answers 1 while a bring-up operation runs or when the buffer is committed or active, and 2
when it is marked incomplete. START answers the first of 1 while a bring-up operation runs, 6 while
the core or sdram domain is not ready, 2 when the buffer is marked incomplete, and 1 when the
buffer is not committed or a start is pending.

Sync frame and loss event
-------------------------

Both sides send a sync frame of four words after power-up and after every loss. A loss is a
bridge clock loss, a pulse on ``bd_rst_n``, a request whose CRC word failed, a memory write whose
header check word failed, or the end of a trial delay at its bound (see Bridge input delay). The
card also sends a sync frame, without a loss event, after the response to a bad frame. Sync frames
carry no CRC word.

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

The card's seq counts every sync frame it has sent since configuration or the last board reset,
modulo 2^16. A loss after a bad frame and before the card's sync frame has gone out skips that
frame's seq. The host's sync frame repeats the seq of the card's last one, and the card ignores a
host sync frame with another seq.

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
ended by a failed request CRC word or header check word, and cut and not sent are then set as
well. A loss raised by the trial bound names the last transfer taken as a bridge reset would. The
event is repeated, unchanged, after every further loss until the card accepts the host's sync
frame.

A pulse on ``bd_rst_n`` is ignored until the card has queued its sync frame and loss event,
because the link is being restarted already. At the pins, a pulse is ignored when it begins before
the first ``bd_clk`` edge at which ``bd_wr_n`` is low for S0 and ends no more than two cycles after
that edge. A later pulse is a new loss, also while the chip still holds back that sync frame. The
card then restarts again, sends a sync frame with the next seq and the same event, and LOSS_COUNT
counts the pulse. After a board reset, whose sync frame carries no event, both limits lie five
cycles earlier. A pulse after a bad frame is a loss wherever it falls, the card's sync frame
included.

Request CRC failure
-------------------

A request whose CRC word fails, and a memory write whose header check word fails, is not executed.
The card reports it as a loss at that transfer, through the same path as a pulse on ``bd_rst_n``.
It holds the pins, drains, resets its bridge side, sends its sync frame and the loss event, and
hunts for the host's sync frame. The transfer counts as cut and not sent. A register write does not
take effect, and a memory read and a register read are not answered. A memory write whose header
check word fails has moved no word and leaves no mark. A memory write that was admitted and whose
CRC word fails has already written its whole payload over its own range. It waits for its DMA
completion and marks that range incomplete in a scan buffer, as a write cut by a loss does. Every
word that the host sent behind the failed request is dropped by the hunt unexecuted, so a COMMIT or
START sent behind a corrupted write never takes effect. FRAME_ERROR_COUNT counts up and
FRAME_ERROR is set. LOSS_COUNT and LINK_LOSS do not change, so they keep counting clock losses and
bridge resets alone. The hunt after a failed request check does not arm the delay search (see
Delay search).

A bit error in a header can also change the op or the length. The header check word of a memory
write is the third word whatever the length, so a changed length or address fails there before
any payload word is taken. An error that turns the op into an unknown one, the length of a
register transfer into another than 1, or the length of a memory transfer into 0, is answered as
a bad frame (status 5). An error that turns a memory write into a register transfer of length 1
takes the header check word as the register data or the CRC word, which then fails its check.

Header check
------------

A memory write carries its header check word right after its address word. The card compares it
with the CRC of the header and the address word as received before it asks the ctrl domain for the
range and ownership check, before it sends a DMA command and before it takes any payload word
from the chip. A corrupted op, tag, length or address therefore never moves data. A write whose
header or address word was corrupted on the link, with a header that still parses as a memory
write, ends as follows, whatever range the corrupted words point to (a host-owned, committed or
active scan buffer, a free, engine-owned or host-held volume, a range across two regions or
outside the memory map).

* No word is written, and no incomplete mark is set or widened.
* The write is a loss at that transfer. E1 names it with cut and frame set and E2 with not sent
  set, FRAME_ERROR is set and FRAME_ERROR_COUNT counts up. LOSS_COUNT does not change.
* Its payload and CRC word, and every transfer behind it, are dropped by the hunt. A COMMIT or
  START pipelined behind the write never takes effect.

After the host's recovery and resend, the memory holds what it held before the corrupted write,
with the resent write added. A bit error in the payload or the CRC word is found only at the CRC
word, after the payload has been written over the write's own range. That range is marked
incomplete in a scan buffer, and the resent write, which starts at the low end of the range and
covers it, clears a mark that the failure alone had set. A write into the volume region is not
marked, and the resend rewrites the same words.

The cases are covered by ``header_check_scan_buffer``, ``header_check_free_volume`` and
``header_check_held_volume``, which flip an address bit and a length bit of a write into each kind
of target with COMMIT and START pipelined behind it and compare the memory with what it held. A
build with ``PLANT_HEADER_LATE``, which moves the payload before the header check has decided,
must fail ``header_check_scan_buffer``.

Registers
=========

Register map
------------

Registers are 32 bits wide and are addressed by the index in the address word of a register
transfer. An index that is not listed (0x0A to 0x0F, 0x2D to 0x2F, 0x34 and above) answers status
3, and so does a read of a W register or a write of an R register. A write ignores data bits that
the register does not name, and the card ignores the zero field of a request header. Counters that
live in the core or sdram domain answer status 6 while that domain is in reset, and the core
counters for a few ctrl cycles after CORE_READY is set, until their crossing has sent a fresh copy.
They count from zero after a reset of their domain, such as ENGINE_RESET for WINDOW_MISS_COUNT,
STEP_COUNT, RUN_CYCLES and STALL_CYCLES, and SDRAM_RESET for SDRAM_BUSY_CYCLES and
SDRAM_TOTAL_CYCLES. The bridge delay registers 0x30 to 0x33 are answered in the bridge domain by
the link parser, after the request's CRC word has checked good, and never reach the ctrl domain.
They answer normally while a bring-up operation runs.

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
     - 0x00050000 with the header check and the bring-up registers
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
     - bit 0 STREAM: 1 sends every word of the card with the streaming transmitter, 0 (after
       reset) with one word in flight (see Read-back mode)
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
     - steps completed in the current or last run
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
   * - 0x22
     - BUILD_ID
     - R
     - first 32 bits (8 hex digits) of the commit that the image was synthesized from (see Build
       identification)
   * - 0x23
     - SDRAM_PHASE
     - RW
     - phase of ``sd_clk`` as a signed step count of 0.25 ns from the build phase, -16 to 15, read
       sign-extended (see SDRAM clock phase)
   * - 0x24
     - MEMTEST_BASE
     - RW
     - first word address of a range test, bits 24:0
   * - 0x25
     - MEMTEST_WORDS
     - RW
     - word count of a range test, bits 25:0
   * - 0x26
     - MEMTEST_SEED
     - RW
     - seed of the test pattern
   * - 0x27
     - MEMTEST_START
     - W
     - starts a memory test, data bit 0 ADDRESS_LINES: 1 tests the address-line set, 0 the range
       given by MEMTEST_BASE and MEMTEST_WORDS (see Memory test)
   * - 0x28
     - MEMTEST_STATUS
     - R
     - see below
   * - 0x29
     - MEMTEST_ERRORS
     - R
     - mismatched words of the last test that ended, saturating at 0xFFFFFFFF
   * - 0x2A
     - MEMTEST_FAIL_ADDRESS
     - R
     - word address of the first mismatch, 0 when there is none
   * - 0x2B
     - MEMTEST_FAIL_DATA
     - R
     - word read at the first mismatch, 0 when there is none
   * - 0x2C
     - MEMTEST_FAIL_LINES
     - R
     - OR over every mismatch of the word read XOR the word expected, a mask of the failing DQ
       lines
   * - 0x30
     - BRIDGE_DELAY
     - RW
     - current DELAYF value in bits 6:0; a write of 0 to 127 sets a new trial value (see Bridge
       input delay)
   * - 0x31
     - BRIDGE_DELAY_CONFIRM
     - W
     - data equal to the current value confirms a running trial
   * - 0x32
     - BRIDGE_DELAY_CONFIRMED
     - R
     - last confirmed DELAYF value in bits 6:0
   * - 0x33
     - BRIDGE_DELAY_STATE
     - R
     - see below

MEMTEST_ERRORS, MEMTEST_FAIL_ADDRESS, MEMTEST_FAIL_DATA and MEMTEST_FAIL_LINES are cleared when a
test starts, and read 0 while a test runs and after a test that ended with result 4. SDRAM_PHASE,
BRIDGE_DELAY, BRIDGE_DELAY_CONFIRMED and BRIDGE_DELAY_STATE have no reset. They take their values
at configuration and keep them through every card reset and board reset.

The writes that start a bring-up operation or move the bridge input delay are checked in the order
below, and the first condition that applies gives the status.

.. list-table:: Writes of the bring-up registers
   :header-rows: 1

   * - Register
     - Condition
     - Status
     - Effect
   * - SDRAM_PHASE
     - data, taken as a signed 32-bit value, outside -16 to 15
     - 3
     - none
   * -
     - data equal to the current value
     - 0
     - none: no move, no SDRAM reset, no mark, whatever the interlock
   * -
     - bring-up interlock not met
     - 1
     - none
   * -
     - otherwise
     - 0
     - the phase change starts
   * - MEMTEST_START
     - ADDRESS_LINES clear, and MEMTEST_BASE or MEMTEST_WORDS not a multiple of 8, MEMTEST_WORDS
       below 8, or MEMTEST_BASE + MEMTEST_WORDS above 0x2000000
     - 3
     - none
   * -
     - bring-up interlock not met
     - 1
     - none
   * -
     - SDRAM_READY clear
     - 6
     - none
   * -
     - otherwise
     - 0
     - the test starts with the values of MEMTEST_BASE, MEMTEST_WORDS and MEMTEST_SEED
   * - BRIDGE_DELAY
     - data above 127
     - 3
     - none
   * -
     - otherwise
     - 0
     - the response goes out at the old value, then the move and a trial
   * - BRIDGE_DELAY_CONFIRM
     - data not equal to the current value
     - 3
     - none, a running trial goes on
   * -
     - no trial running
     - 1
     - none
   * -
     - otherwise
     - 0
     - the confirmed value becomes the current one and the trial ends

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
     - buffer of the pending start, meaningful only while START_PENDING is set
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
   * - 30
     - DELAY_REVERT
     - sticky, the delay controller moved a trial value back to the confirmed value
   * - 31
     - BRINGUP_BUSY
     - a phase change or a memory test runs

MEMTEST_STATUS
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Content
   * - 2:0
     - RESULT
     - 0 no test since the last reset of the ctrl domain, 1 running, 2 passed, 3 failed
       (MEMTEST_ERRORS above 0), 4 ended by a reset of the sdram domain (SDRAM_RESET, or the SDRAM
       reset raised by the engine bound or a second link bound), 5 ended by an error of the SDRAM
       controller (a late refresh or another error that the controller reports)
   * - 4
     - ADDRESS_LINES
     - the test tested the address-line set
   * - 3, 31:5
     -
     - zero

BRIDGE_DELAY_STATE
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Content
   * - 0
     - TRIAL
     - a trial runs
   * - 1
     - SEARCH_TRIAL
     - the running trial was set by the delay search
   * - 2
     - MOVING
     - a move is pending or in progress
   * - 14:8
     - SEARCH_LOW
     - low end of the longest passing run of the last search
   * - 22:16
     - SEARCH_HIGH
     - high end of the longest passing run of the last search
   * - 24
     - LOW_OPEN
     - the run of the last search reached 0
   * - 25
     - HIGH_OPEN
     - the run of the last search reached 127
   * - 26
     - SEARCH_FOUND
     - some value passed in the last search
   * - 31
     - SEARCHED
     - a search has run since configuration
   * - 7:3, 15, 23, 30:27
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
     - accepted, status 1 while a bring-up operation runs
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
     - reset, RELEASE in the host state, and from the host state a phase change or a range test
       that reaches into the volume region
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

Incomplete marks
----------------

Each scan buffer has one incomplete mark, a word range [lo, hi) that BUFn_DROP_LO and BUFn_DROP_HI
give, and that reads 0 and 0 when the buffer is not marked. A memory write sets the mark to its
whole range, or widens an existing mark to the hull of both, when it is cut by a loss after the
ctrl domain admitted it, when its CRC word fails after it was admitted, when it ends with status 4,
and when it ends with status 7 after its DMA command was taken. A write cut before its header check
word has checked, and a write whose command never crossed, leave no mark. Bring-up operations set
marks when they are accepted (see below). COMMIT and START of a marked buffer answer status 2.

A memory write answered with status 0 whose range [a, e) starts at or below the low end of its
buffer's mark and reaches into it (a <= lo and e > lo) raises the low end to e. The mark clears
when lo reaches hi. A write that covers the whole mark clears it, and so does an upload of the
marked range in increasing address order, in writes of any length, however large the mark. A
write that starts above lo, or ends at or below it, leaves the mark unchanged, so the words from lo
up must be written first. Writes into the volume region are never marked. A build with
``PLANT_MARK_RELEASED``, which clears a mark only by one write that covers it whole, must fail
``bringup_phase_sweep_late``.

A bring-up operation overwrites the memory it touches or, for a phase change, leaves no word of it
to be trusted, because the controller is held in reset while the phase moves and a phase outside
the window can mis-sample commands and refreshes. It marks the scan buffers it touches and frees a
host-held volume that it touches.

.. list-table:: Marks set by bring-up operations
   :header-rows: 1

   * - Operation
     - Scan buffers
     - Volume
   * - phase change (SDRAM_PHASE write that moves the phase)
     - both marked whole, [0, 0xA00000) and [0xA00000, 0x1400000)
     - free when it was held by the host
   * - memory test with ADDRESS_LINES
     - both marked whole
     - unchanged, because the address-line set lies below 0x1400000
   * - range test
     - each buffer marked with the hull of its existing mark and the tested words inside it
     - free when it was held by the host and the range reaches into [0x1400000, 0x1C00000)

Bring-up interlock
------------------

A phase change and a memory test are accepted only when

* both scan buffers are in the host state, neither committed nor active,
* no start is pending,
* no host memory transfer is open in the ctrl domain, that is, admitted with status 0 and not yet
  reported ended, and
* no bring-up operation runs.

Otherwise SDRAM_PHASE (with a value that moves the phase) and MEMTEST_START answer status 1 and
nothing changes. A run in progress keeps its buffer active, so it refuses both as well. While an
operation runs, STATUS.BRINGUP_BUSY is set, and COMMIT, START and every memory read and write answer
status 1. Every other register transfer is answered as usual.

BRINGUP_BUSY is set when the operation is accepted. A memory test clears it when it ends, and a
phase change when SDRAM_READY is set again after the init that follows the steps. The link parser
gets the bit through a synchronizer and answers status 1 for memory transfers itself, ahead of its
check of the SDRAM crossing (status 6), because a phase change closes that crossing. The ctrl domain
sets the bit at least 8 ctrl cycles before it asks for the sdram hold and clears it only after
SDRAM_READY is back, so the parser sees the bit over the whole time the crossing is closed.

Integrity and bounds
====================

Read-back mode
--------------

By default the card keeps one word in flight towards the chip, which is order-safe against any
refusal of the chip and reads the volume back at about a third of the link rate. CONTROL.STREAM
selects the streaming transmitter for every word that the card sends, sync frames and loss events
included. It drives a word at every edge, keeps the last 16 words in a replay store and, after a
refusal, drives again from the first word not taken. At one word per edge the volume of 0x800000
words takes 84 ms at 100 MHz. Both modes send the same words. The value written to CONTROL is
applied in the bridge domain only between two responses, so every response is sent whole in one
mode.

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
scan buffer when its command had been taken. A memory read sends the rest of its data as zeros and
a trailer with status 7 and the good count. A read whose command was never taken is answered with
header status 7 alone.

The second bound acts only while the sdram side still holds the transfer, that is, when the
command crossing took the command and the parser has not taken its completion. When the aborted
command's completion has not come within a second link bound, the card then raises an SDRAM reset
as SDRAM_RESET does, resets the crossings and ends the transfer with status 7. When the sdram side
no longer holds the transfer, because the command crossing never took the command or the parser
had already taken the completion (a read that still waits for its last words, or a write whose
completion was taken), no completion is owed. The card then raises no SDRAM reset, and the bound
sets no SDRAM_ERROR. The crossings are reset and the transfer ends with status 7 within the second
bound, a write without an incomplete mark when its command was never taken.

The second bound does not count in LINK_TIMEOUT_COUNT. It sets SDRAM_ERROR only when it raises an
SDRAM reset, so a host can tell a status 7 that came with an SDRAM reset from one that did not,
and the first bound sets no SDRAM_ERROR. The crossings close and reopen within a few microseconds
after the flush or the SDRAM reset, and a further link bound ends that wait too. A transfer
therefore ends within two link bounds (2.62 ms) and those few microseconds. The trial bound of the
bridge input delay and the word count that starts the delay search have counters of their own and
are derived under Bridge input delay and Delay search.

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

Bring-up functions
==================

The windows of both external interfaces rest on assumed part and board figures. The card lets a
board team measure them on the board and set a good value at run time, without a new image. The
phase of the SDRAM clock is judged with the memory test, and the bridge input delay with trial
values that the host confirms. When the build delay does not receive the host at all, the card
searches for a working value by itself.

SDRAM clock phase
-----------------

The PLL moves CLKOS2 (``clk_sdram_shift``), which drives only the two ODDRX1F of ``sd_clk``,
through its dynamic phase inputs. A step is one eighth of the 2 ns VCO cycle, 0.25 ns, so the
8 ns period holds 32 positions on a circle. SDRAM_PHASE gives the position as a signed step count
from the build phase, and the phase of ``sd_clk`` against ``clk_sdram`` is
p = 4.00 ns + 0.25 ns x SDRAM_PHASE, modulo 8 ns. With the figures of SDRAM read data in the I/O
timing section of the specification, p must lie between 2.97 ns and 4.87 ns, which holds for
SDRAM_PHASE from -4 to 3. No fabric path is clocked by ``clk_sdram_shift``, so a move changes no
timed path.

SDRAM_PHASE and the state machine that steps the PLL have no reset. They take their values at
configuration (0, idle) and keep them through every card reset and board reset, because the PLL
keeps its phase through them as well. The register therefore names the PLL's position at all
times, and a host writes its stored value after each configuration (see Board bring-up).

A change from the current value c to a target t runs as follows.

#. BRINGUP_BUSY is set, and the card waits 8 ctrl cycles.
#. The sdram domain is held in reset, as by SDRAM_RESET, for as long as the hold lasts. The card
   waits until SDRAM_READY is clear.
#. The step count d is (t - c) modulo 32, taken in -16 to 15, so the phase takes the shorter way
   around the circle. A positive d delays CLKOS2 (PHASEDIR 0) and a negative d advances it
   (PHASEDIR 1).
#. For each of the steps, as many as the magnitude of d, PHASESEL is set to 01 and PHASEDIR to
   the direction for one ctrl cycle, PHASESTEP is high for one cycle and then low, and the card
   waits 64 ctrl cycles for the output to settle. SDRAM_PHASE moves one step, wrapped into -16
   to 15, when PHASESTEP rises.
#. The hold is dropped and the controller runs its init without the power-up wait.
   BRINGUP_BUSY clears when SDRAM_READY is set again.

A step takes about 66 ctrl cycles (1.3 us), so a change of 16 steps holds the controller for
about 21 us before its init. The hold acts on the sdram domain also after a board reset, so a
board reset during a change does not stop it, and the sdram domain stays in reset until the steps
are done.

.. list-table:: PLL dynamic phase figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - select of CLKOS2
     - PHASESEL 01
     - ecppll's generated template, which gives the select as the output's index minus one
   * - direction
     - PHASEDIR 0 delays the output, 1 advances it
     - ecppll's generated template
   * - step
     - applied at the falling edge of PHASESTEP, which is high for at least 5 ns
     - ecppll's generated template
   * - PHASESEL and PHASEDIR before the falling edge of PHASESTEP
     - settled 5 ns
     - ecppll's generated template
   * - step size
     - 45 degrees of the 500 MHz VCO, 0.25 ns
     - PLL settings in the clocks section of the specification
   * - settle time after a step
     - 1 us (64 ctrl cycles, 1.28 us, are waited)
     - assumed
   * - LOCK during a step
     - kept
     - assumed

DPHASE_SOURCE is "ENABLED" and PHASELOADREG is tied low. PHASESEL, PHASEDIR and PHASESTEP come
from ``clk_ctrl`` registers, which keep the select and direction settled for 40 ns before the
falling edge and PHASESTEP high for 20 ns. The PLL is not a fabric clock domain, so these are
listed as asynchronous PLL inputs and not as crossings.

Memory test
-----------

The memory test is a client of the SDRAM arbiter in the sdram domain. It tests a set of whole
8-word bursts in four passes, each over every burst of the set in increasing address order.

#. Write P to every word.
#. Read every word and compare it with P.
#. Write the complement of P to every word.
#. Read every word and compare it with the complement of P.

For the word address a (25 bits) and the seed s (MEMTEST_SEED) the pattern word is
P(a) = s XOR {a[6:0], a[24:0]}, with a[6:0] in bits 31:25. Each DQ line thus carries both values
at every tested word.

.. list-table:: Tested bursts
   :header-rows: 1

   * - ADDRESS_LINES
     - Bursts
   * - 0 (range test)
     - from MEMTEST_BASE up to MEMTEST_BASE + MEMTEST_WORDS
   * - 1 (address-line set)
     - the 23 bursts at word address 0 and at 8 x 2^k for k = 0 to 21, whatever MEMTEST_BASE and
       MEMTEST_WORDS hold

A word address maps to column A[9:0], bank A[11:10] and row A[24:12] (see Memory map in the
specification). The burst at 8 x 2^k differs from the burst at 0 only in address bit k + 3, so
every column line above the burst offset, both bank lines and every row line has a pair of bursts
that differ only in that line, and each word is carried by both parts. The patterns of such a pair
differ in bit k + 3, so a line that does not switch makes one burst of the pair overwrite the other
and the compare fails. A range test may also cover [0x1C00000, 0x2000000), which no host transfer
reaches.

Every word whose compare fails counts one in MEMTEST_ERRORS. The first one latches its word address
in MEMTEST_FAIL_ADDRESS and the word read in MEMTEST_FAIL_DATA, and MEMTEST_FAIL_LINES collects the
word read XOR the word expected over every failing word, so each set bit names a failing DQ line.
The test uses the values that MEMTEST_BASE, MEMTEST_WORDS and MEMTEST_SEED held at MEMTEST_START.

Refresh goes on during the test, and ENGINE_RESET leaves the test running. A reset of the sdram
domain ends it, and the ctrl domain then sets result 4 because SDRAM_READY fell during the test.
An error of the controller (a late refresh, or another error that the controller reports) ends
it with result 5. The test moves one word per sdram cycle in each pass, so the whole 128 MB
(0x2000000 words) takes 4 x 0x2000000 x 8 ns = 1.07 s, about 1.1 s with refresh and row changes.
The address-line set takes well under a millisecond.

``memtest_address_lines``, ``bringup_memtest_stuck_dq``, ``bringup_memtest_open_address`` and
``bringup_memtest_resets`` cover the test. A build with ``PLANT_MEMTEST_MASK``, whose compare
ignores DQ bit 0, must fail ``bringup_memtest_stuck_dq`` with the stuck line on DQ 0.

Bridge input delay
------------------

The bridge inputs DATA[31:0], RXF# and TXE# (34 inputs) reach their input registers through DELAYF
elements with DEL_MODE "USER_DEFINED", DEL_VALUE 108 and LOADN held high. The byte enables received
from the chip are ignored and have no input path. The delay controller in the link parser moves all
34 together through two bridge-domain registers, ``delay_move`` on MOVE and ``delay_direction`` on
DIRECTION, so its controls cross no clock. The delay moves only the receive side. The transmit side
keeps its fixed timing, and a host judges it by the CRC failures of the responses it receives.

.. list-table:: DELAYF figures (assumed, no tool gives them)
   :header-rows: 1

   * - Figure
     - Value
   * - values
     - 128, from 0 to 127
   * - step
     - 25 ps +-10 %
   * - step trigger
     - one step per rising edge of MOVE
   * - direction
     - DIRECTION 0 adds delay, 1 removes it
   * - DIRECTION before MOVE rises
     - settled one bridge cycle
   * - MOVE
     - high for one cycle, low for at least one cycle between steps
   * - new delay valid
     - within 10 ns of the step

The Trellis database gives no figure for the delay element, so the step and its control timing are
assumed, as they were for DELAYG. The current value, the confirmed value, the trial state and the
search results have no reset. They
take their values at configuration (current and confirmed 108, no trial) and keep them through
every card reset, board reset and bridge recovery, as the DELAYF keeps its delay.

For a move the controller pauses the bridge pin logic, which then issues no read strobe and drives
no transmit word, and waits until no read strobe and no transmit word is in flight. It steps one
value at a time, waits 8 bridge cycles after the last step and ends the pause. Words that the host
sends meanwhile wait in the chip. A move of 127 steps at two bridge cycles a step takes about
2.6 us.

A BRIDGE_DELAY write answers status 0, and its response goes out at the old value. The move to the
new value starts after the chip has taken the last word of that response and before the next
header is read. A loss before then cancels the move, and the value stays as it was, with no trial.
When the move has ended the new value is a trial, also when it equals the old value and no step
was needed. The host waits 10 us after the response before it sends its next request.

.. list-table:: End of a trial
   :header-rows: 1

   * - Event during the trial
     - Outcome
   * - BRIDGE_DELAY_CONFIRM with its data equal to the current value and a good CRC word
     - status 0, the confirmed value becomes the current one, the trial ends
   * - BRIDGE_DELAY write
     - a move to the new value after the response, and a new trial from its end, with the
       confirmed value unchanged
   * - trial bound, 2^21 bridge cycles (``TRIAL_BOUND_LOG2`` = 21) from the end of the move
     - a loss as a pulse on ``bd_rst_n`` would raise it: LOSS_COUNT counts up, LINK_LOSS is set and
       the loss event names the last transfer taken. The delay moves back to the confirmed value
       and DELAY_REVERT is set.
   * - a loss (clock loss, bridge reset, failed request CRC word or header check word)
     - the loss is handled as usual. The delay moves back to the confirmed value when the bridge
       side restarts, before the hunt reads a word, and DELAY_REVERT is set.

A host confirms within 10 ms of the delay write's response. The trial bound is 2^21 bridge cycles,
20.97 ms at 100 MHz, about twice that. A host whose requests no longer arrive intact at the trial
value receives the card's sync frame and loss event about 21 ms after the move, before its
response time-out of 50 ms, and recovers as from any loss with the confirmed value in place. The
trial counter counts bridge cycles only, so it stops with the clock. It has nothing to do with the
link bound of 2^17 cycles, which bounds the parser's waits on other domains. A bad frame (status 5)
is no loss and leaves the trial running. The revert pulse reaches the ctrl domain through a
handshake and sets the sticky DELAY_REVERT, which ERROR_CLEAR clears.

``bringup_trial_revert``, ``bringup_trial_revert_clock_stop`` and
``bringup_delay_write_clock_stop`` cover the trial. A build with ``PLANT_TRIAL_NO_REVERT``, whose
trial bound never fires, must fail ``bringup_trial_revert``.

Delay search
------------

When the build value or the confirmed value fails on a board, no request reaches the card, the
delay registers included. The card then searches for a working value while the host repeats its
sync frame (see Board bring-up for the host's side).

The search is armed in the hunt that follows power-up, a clock loss, a bridge reset or a trial
revert at the bound. It is not armed in the hunt after a failed request CRC word or header check
word, nor after a bad frame, because the host learns of those only from the card's sync frame and
may have sent several long transfers behind the failed one. After a bridge reset or a clock loss
the host can still be sending one transfer, at most a memory write of 65,535 + 4 = 65,539 words,
plus the words that the chip holds, far fewer than 2^17 = 131,072 (``SEARCH_START_LOG2`` = 17). An
armed hunt therefore counts the words it receives without recognizing a host sync frame, and
starts the search at 131,072 words.

The search sets each value v from 0 to 127 in turn and takes the next 64 words after the move. v
passes when at least 8 whole host sync frames with the card's current seq are recognized among
them, half of the 16 frames that 64 words can hold. The card then takes the longest run of passing
values [low, high], the lowest run on a tie, and chooses the value by the rule below. An end of
the run at 0 or 127 is open, because the edge beyond it lies outside the range and was not found.
The margin of 40 steps is the 1.0 ns margin of the bridge input budget (see Bridge inputs in the
I/O timing section of the specification).

.. list-table:: Value chosen from the longest passing run
   :header-rows: 1

   * - Run
     - Value
   * - neither end open
     - (low + high) / 2, rounded down
   * - low = 0 only (LOW_OPEN)
     - max(high - 40, 0)
   * - high = 127 only (HIGH_OPEN)
     - min(low + 40, 127)
   * - both ends open
     - 63
   * - no value passed
     - back to the confirmed value with no trial, SEARCH_FOUND clear, and the word count starts
       again

The card moves to the chosen value, which becomes a trial with SEARCH_TRIAL set. Its trial bound
starts at the end of that move. The hunt then goes on as usual, so the next host sync frame with
the card's seq is accepted. BRIDGE_DELAY_STATE keeps the run, its open ends, SEARCH_FOUND and
SEARCHED until the next search. A loss during the search ends it, and the delay moves back to the
confirmed value when the bridge side restarts.

The search takes 128 dwells of 64 words, each behind a move, so about 8,200 of the host's words and
the moves, under 0.2 ms at the full link rate. With the 131,072 words before it, a host that sends
its sync frames at the full rate is through in about 1.5 ms.

``bringup_delay_search`` covers the search, and ``bringup_frame_error_no_search`` a frame error with
a long payload behind it, which must not start one.

Build identification
--------------------

BUILD_ID holds the first 32 bits (8 hex digits) of the commit that the image was synthesized from,
so a host can tell which image a card runs. Synthesis sets the parameter ``BUILD_ID`` of
``oropendola_top`` from ``git rev-parse --short=8 HEAD`` in a git checkout. In a tree made by
``git archive`` it reads the file ``build_id.txt`` at the top of the tree, which export-subst fills
with the commit. A build that can get neither fails with the message "BUILD_ID: no commit". A build
from a tree with uncommitted changes carries the commit that the changes start from. The testbench
sets its own value, and ``memtest_address_lines`` reads it back.

Board bring-up
==============

A board team measures both windows on its board with the functions above, chooses a value for
each, and stores the two values for the board. The host writes them again after every
configuration.

SDRAM phase sweep
-----------------

The sweep needs the bring-up interlock, so both scan buffers must be in the host state with no
start pending and no memory transfer open. For each of the 32 values of SDRAM_PHASE, from -16 to
15, the host

#. writes SDRAM_PHASE and polls STATUS until BRINGUP_BUSY is clear,
#. writes MEMTEST_START with ADDRESS_LINES set and polls MEMTEST_STATUS until RESULT is no longer
   1, and
#. counts the position as passing when RESULT is 2.

The host may add range tests at each position, for example a range across a row boundary, or the
whole memory at about 1.1 s a position. A position then passes only when every test passes. The
passing positions form runs on the circle of 32, where 15 lies next to -16. The host takes the
longest run, joined across the wrap, of n positions from a first position f, and sets the
position (n - 1) / 2 steps (rounded down) after f, wrapped into -16 to 15. The window is
n x 0.25 ns wide. A window centred at p = 0 ns, for example, passes 12 to 15 and -16 to -12, a run
of 9 positions and 2.25 ns, and its middle is -16. When every position passes, the build phase 0
is kept. When none passes, the SDRAM cannot be used at any phase.

After the sweep both scan buffers are marked whole, and a host-held volume has been freed. The host
writes the whole buffer in ordinary writes in increasing address order, its scan and then any
filler up to the buffer's end (0xA00000 words each), because the mark clears only when its low end
has reached the buffer's end. It then commits and starts as usual. ``bringup_phase_sweep_late`` and ``bringup_phase_sweep_wrap`` cover the
sweep on board models whose build phase fails and whose window straddles the wrap.

Bridge delay sweep
------------------

At each value v from 0 to 127 the host runs a trial.

#. It writes BRIDGE_DELAY with v and waits 10 us after the response.
#. It sends memory writes into a host-owned scan buffer that it will load afterwards, with a
   payload that toggles every data line on every word (0xAAAAAAAA and 0x55555555 alternating, and
   0x00000000 and 0xFFFFFFFF alternating), for example four writes of 4,096 words.
#. It reads STATUS and FRAME_ERROR_COUNT. v passes when every write answered status 0, no loss
   occurred, FRAME_ERROR_COUNT did not change and DELAY_REVERT is clear.
#. At a passing value it writes BRIDGE_DELAY_CONFIRM with v, within 10 ms of the response of
   step 1.

At a failing value the first request that arrives corrupted fails its header check word or CRC
word, which is a loss. The card moves back to the last confirmed value when it restarts and sets
DELAY_REVERT. A value at which nothing arrives intact ends with the loss at the trial bound. The
host recovers from the loss event, clears DELAY_REVERT and FRAME_ERROR with ERROR_CLEAR and goes on
with the next value. Because every passing value is confirmed, a revert always returns to a value
that passed.

The passing values form runs on the range 0 to 127, which is not a circle. The host takes the
longest run [low, high], the lowest on a tie, and sets the value by the rule of the delay search
(see Delay search). The bridge input window is about 3.2 ns wide with the bridge chip's full output
delay spread and wider on a real board, while the DELAYF covers about 3.2 ns, so a sweep usually
finds one edge. With both ends closed both edges were measured, and the window is
(high - low + 1) x 25 ps. With one end open only the other edge was measured. The value is then set
40 steps (1.0 ns) from the measured edge toward the open end, clamped to the range, and the margin
on the open side is reported as not measured, never as the width of the range. The host writes the
chosen value, waits 10 us and confirms it. ``bringup_delay_sweep_early`` and
``bringup_delay_sweep_late`` cover the sweep on an early board, whose hold edge lies less than
0.2 ns below 108, and on a late board, whose setup edge lies inside the range.

Stored values
-------------

The host stores SDRAM_PHASE and BRIDGE_DELAY for the board. Both are set only at configuration, to
0 and 108, and no card or board reset changes them, so after a reset they still name the hardware's
position and the stored values need not be written again. After every configuration the host
writes the stored phase, writes the stored delay, waits 10 us and confirms it, and then uploads
its scans, because the phase change has marked both scan buffers. An SDRAM_PHASE write equal to the
current value answers 0 and does nothing, and a BRIDGE_DELAY write equal to the current value
starts a trial without a step, so a host that is unsure whether the card was configured again may
simply write both values and confirm the delay. ``bringup_reset_keeps_settings`` covers this.

When the build delay does not receive the host on this board, the host reaches the card only
through the delay search. It follows the procedure of the table below and then writes its stored
delay as above.

.. list-table:: Host side of the delay search
   :header-rows: 1

   * - Step
     - Host action
   * - 1
     - A request sent after the host's sync frame gets no response within 50 ms. The host pulses
       ``bd_rst_n`` and takes the card's sync frame and loss event, which the transmit side
       delivers at any input delay.
   * - 2
     - The host sends its sync frame with the card's seq back to back, for up to 100 ms, until a
       word arrives from the card.
   * - 3
     - The word is a response with status 5. The card has found a value, accepted one of the
       host's sync frames at it and parsed the next frame as a request with op 0xF, a bad frame.
       The response header equals S0 of the card's last sync frame (op 0xF, status 5, tag 0xEC,
       length seq) and is followed by its CRC word and not by S1, so it is not taken for a sync
       frame. The card then sends a new sync frame with seq + 1.
   * - 4
     - The host stops repeating, sends one sync frame with the new seq, reads BRIDGE_DELAY and
       BRIDGE_DELAY_STATE, and writes BRIDGE_DELAY_CONFIRM with the current value within 10 ms of
       the status 5 response.

No word within the 100 ms means that no value passed or that the host's frames did not reach the
card. The card counts again after a search that found nothing, so the host may repeat the
procedure from step 1.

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
   * - START of a buffer marked incomplete
     - status 2, no start pending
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
   * - clock loss in a memory write after the address word, before the header check word has
       checked
     - transfer dropped, nothing written, E1 cut set, no incomplete mark
   * - clock loss after the address word of a read, before its CRC word
     - not answered, E1 cut set, E2 not sent set; the host reads again
   * - clock loss after the CRC word of a register read or memory read, up to the trailer
     - the read counts as executed and is not answered whole; E1 cut clear, E2 not sent set; the
       host reads again
   * - clock loss after the address word of a register write, before its CRC word
     - transfer dropped, E1 cut set
   * - clock loss in a memory write after the ctrl domain admitted it, before its CRC word
     - the words received are written, the rest dropped, the buffer marked incomplete over the
       write's whole range, E1 cut set
   * - clock loss after the CRC word of a memory write or a register write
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
   * - request CRC word failed in an admitted memory write
     - the whole payload is written, a scan buffer is marked incomplete over the write's whole
       range, E1 cut and frame set
   * - header check word failed in a memory write
     - nothing written, no mark, E1 cut and frame set, E2 not sent set, FRAME_ERROR set,
       LOSS_COUNT unchanged; the payload and CRC word are dropped by the hunt
   * - COMMIT or START pipelined behind a memory write whose CRC word or header check word failed
     - dropped unexecuted by the hunt; the host resends the write, then the COMMIT and START
   * - memory write whose header or address word was corrupted on the link
     - the header check word fails before any word moves, whatever range the corrupted words
       point to: a loss with nothing written and no mark (see Header check); an op that becomes
       unknown, or a length that becomes 0, answers status 5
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
     - no completion is owed, so no SDRAM reset is raised and SDRAM_ERROR is not set; a write
       takes and drops its payload and CRC word, answers status 7 and is not marked; a read
       answers header status 7 with no data; a run in progress goes on
   * - link bound after the parser has taken the completion (a read still owing words to the
       link, a write whose completion was taken)
     - no completion is owed, so no SDRAM reset is raised and SDRAM_ERROR is not set; a read ends
       with trailer status 7 and the good count, a write with status 7; a run in progress goes on
   * - completion of the aborted command after the link bound
     - taken and dropped by the parser before the DMA crossings are reset; a completion with
       another command number is ignored, and none survives the reset of the crossings
   * - no completion within a second link bound, the command taken by the sdram side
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
   * - SDRAM_PHASE write that moves the phase, or MEMTEST_START, with a scan buffer committed or
       active (after COMMIT or during a run), with a start pending, with a host memory transfer
       open in the ctrl domain, or while another bring-up operation runs
     - status 1, nothing changes
   * - SDRAM_PHASE write equal to the current value, in any state
     - status 0, no move, no SDRAM reset, no mark
   * - SDRAM_PHASE write out of range, MEMTEST_START with a bad range, BRIDGE_DELAY above 127,
       BRIDGE_DELAY_CONFIRM with another value than the current one
     - status 3, nothing changes; a running trial goes on
   * - MEMTEST_START while SDRAM_READY is clear (during an SDRAM reset or its init)
     - status 6
   * - COMMIT, START, memory write or memory read while a phase change or a memory test runs
     - status 1; a write's payload is taken and dropped
   * - other register transfers while a phase change or a memory test runs
     - answered as usual; the bridge delay registers included
   * - START of a buffer marked by a bring-up operation, after it has ended
     - status 2 until the mark is cleared by writes from its low end
   * - writes to MEMTEST_BASE, MEMTEST_WORDS or MEMTEST_SEED during a memory test
     - stored; the running test keeps the values taken at its start
   * - ENGINE_RESET during a memory test
     - the test goes on and ends as it would have
   * - ENGINE_RESET during a phase change
     - the core domain is released after the init that ends the change
   * - SDRAM_RESET, or the SDRAM reset of the engine bound, during a memory test
     - the test ends with result 4, MEMTEST_ERRORS to MEMTEST_FAIL_LINES read 0, BRINGUP_BUSY
       clears
   * - SDRAM_RESET during a phase change
     - the sdram domain is held in reset by the change anyway; the change completes and the init
       follows the hold
   * - controller error (late refresh) during a memory test
     - the test ends with result 5
   * - bridge reset or clock loss during a phase change or a memory test
     - the operation goes on; the link recovers as after any loss, and BRINGUP_BUSY still refuses
       memory transfers until the operation has ended
   * - board reset during a memory test
     - the test ends; MEMTEST_STATUS reads result 0, and the reset of the ctrl domain clears the
       marks, so the host loads both scan buffers again
   * - board reset during a phase change
     - the steps go on, the sdram domain stays in reset until they are done, SDRAM_PHASE names the
       PLL's position; the host loads both scan buffers again
   * - BRIDGE_DELAY write, then a loss before the chip has taken its response
     - the move is cancelled; with no trial running the value stays and no trial starts, and a
       running trial is reverted as at any loss; E1 names the write with cut clear and E2 with
       not sent set, so the host reads BRIDGE_DELAY before it writes again
   * - loss during a move (a clock stop inside its few microseconds)
     - the delay moves back to the confirmed value when the bridge side restarts
   * - BRIDGE_DELAY write during a trial
     - a new move and a new trial; the confirmed value stays
   * - BRIDGE_DELAY_CONFIRM with no trial running
     - status 1
   * - BRIDGE_DELAY_CONFIRM whose CRC word fails
     - a loss during the trial: the delay moves back to the confirmed value, DELAY_REVERT set
   * - trial bound while a transfer is in progress
     - the loss rules apply to the transfer as for a bridge reset in the same phase, then the
       revert
   * - bridge clock stop during a trial, shorter than the detection time
     - the trial counter stops with the clock, the trial goes on
   * - bridge clock loss or bridge reset during a trial
     - the revert is made when the bridge side restarts, before the hunt reads a word;
       DELAY_REVERT set
   * - bad frame (status 5) during a trial
     - no loss, the trial goes on; the hunt after it does not arm the search, and the trial bound
       ends a trial at which the host's sync frame is not recognized
   * - ENGINE_RESET, SDRAM_RESET, a run, COMMIT, START or a memory transfer during a trial
     - no effect on the trial; the delay registers are in the bridge domain
   * - board reset during a trial or a move
     - the delay moves back to the confirmed value when the bridge side restarts, before the
       hunt; DELAY_REVERT reads set only when the revert reaches the ctrl domain after its own
       reset has ended (order free)
   * - words received in an armed hunt after a clock loss or bridge reset
     - counted; the search starts at 131,072 words without a recognized host sync frame
   * - hunt after a failed request CRC word, a failed header check word or a bad frame
     - not armed, so no number of words starts the search
   * - loss during the delay search
     - the search ends, the delay moves back to the confirmed value when the bridge side restarts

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
       progress, a phase change or memory test in progress, the confirmed bridge delay and the
       SDRAM contents; a transfer received whole is executed
     - the transfer cut by it, every response not handed to the chip whole, the four DMA
       crossings and a running delay trial, which is reverted; LOSS_COUNT counts up and LINK_LOSS
       is set
   * - ENGINE_RESET
     - the SDRAM contents, the link, the SDRAM side, the checksum registers, a memory test in
       progress
     - the run in progress (buffer and volume back with the host) and a pending start; when a
       window read does not return within the engine bound, also what an SDRAM_RESET ends
   * - SDRAM_RESET
     - the SDRAM contents (every row stays within 64 ms), the link, the registers, a pending start
     - every SDRAM request in flight: memory transfers end with status 4, a run ends with code 3
       and latches its checksum registers, SDRAM_ERROR is set by those failures, the controller's
       own error is cleared so that a later ERROR_CLEAR clears SDRAM_ERROR, the write-back
       drain ends, and a memory test ends with result 4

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
       the failed transfer is the oldest one still without a response. A memory write that failed
       its header check wrote nothing, and one that failed its CRC word marked only its own range,
       which the resend clears.
   * - status 1
     - wait for the state that the transfer needs (run end, RELEASE, pending bit clear or
       BRINGUP_BUSY clear in STATUS), then send it again
   * - status 2
     - read BUFn_DROP_LO and BUFn_DROP_HI, rewrite that range in increasing address order in
       writes answered with status 0, the first starting at or below BUFn_DROP_LO, then COMMIT or
       START again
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
   * - DELAY_REVERT
     - a trial was moved back to the confirmed value, which BRIDGE_DELAY now reads: the value
       failed, the confirm did not arrive within the trial bound, or a loss cut the trial.
       ERROR_CLEAR, then write the value again and confirm it within 10 ms if it is still wanted.
   * - no response within 50 ms after a bridge reset and the host's sync frame
     - the input delay in place does not receive the host; follow the host side of the delay
       search (see Board bring-up), confirm the value found, then write the stored delay
   * - MEMTEST_STATUS result 3
     - read MEMTEST_ERRORS, MEMTEST_FAIL_ADDRESS, MEMTEST_FAIL_DATA and MEMTEST_FAIL_LINES; at the
       build phase, sweep the phase (see Board bring-up); a failure at every phase, or of the same
       DQ lines at every phase, points at the board
   * - MEMTEST_STATUS result 4
     - an sdram domain reset ended the test; wait for SDRAM_READY and start it again
   * - MEMTEST_STATUS result 5
     - SDRAM_ERROR is set by the controller error: SDRAM_RESET, wait for SDRAM_READY, ERROR_CLEAR,
       start the test again
