Link protocol
=============

The host and the card exchange 32-bit words over the bridge. The host sends transfers (register
write, register read, memory write, memory read), each framed by a header with an 8-bit tag, and the
card answers each with a response that carries the same tag. Framing, status codes and the register
map are given in the interface description. This section fixes the rules that order transfers,
protect the scan buffers and the volume, check every frame, bound every wait on another domain, and
recover the link after the bridge clock stops or a frame fails its check. The rules were checked
with the message model described below before the bridge RTL settled, and every counterexample found
on the way is listed as a testbench case.

Normal operation
----------------

Order
~~~~~

The card handles one transfer at a time. It takes the header of a transfer only after the chip
has taken the last word of the previous response. A transfer therefore takes effect after every
earlier transfer has finished its SDRAM accesses (a memory read has finished when its last word
has left SDRAM) and after its response was handed to the chip, whatever the host's pacing. The
host may send ahead of the responses, and transfers take effect in the order sent.

A memory read is checked against the memory map and the ownership states after its CRC word, and a
memory write after its header check word, in both cases before any data moves. A refused write still
consumes its payload. The outcome of the check stays valid until the transfer ends, because during a
transfer only the engine and the sequencer change ownership, and they move a scan buffer or the
volume towards the host (run end) or take a free volume (engine start). The sequencer holds an
engine start while a host memory transfer into the volume region is between its check and its
completion, so a transfer admitted on a free volume never meets a running engine.

Frame check
~~~~~~~~~~~

Every request, response and loss event ends with a CRC-32 word over the words before it. The CRC
definition, its check value and the words that each frame covers are given under Frame check in
the card interface description. Sync frames carry no CRC word, because the card finds them by
their fixed words and the seq echo while it hunts.

Both directions update their CRC in the bridge domain with ``crc32_word``, one 32-bit word per
cycle, each output bit the parity of a fixed set of CRC and data bits (three LUT4 levels), and
feed it from registers. The receive side captures each request word as the parser accepts it and
folds it in a cycle later, so in the cycle after the CRC word the register holds the CRC of the
words before it and the check compares the CRC word with its complement. The first word of a frame
is captured with the complement of the settled CRC folded into it, which gives the same result as
a register restarted at all ones and keeps the restart out of the CRC loop.

The parser holds a register write, a register read and a memory read until the CRC word has
checked good, and only then passes the request to the ctrl domain or the DMA command to the
sdram domain. A memory write cannot be held that long, because its payload can be 65,535 words and
the receive FIFO holds 16. Its third word is the header check word, the CRC of the header and the
address word alone, which the parser compares as it compares a CRC word and then folds into the
running CRC, so the CRC word at the end covers it as well. Only a good header check lets the write
go on to the bring-up and crossing checks, the range and ownership check in the ctrl domain, the
DMA command and the first payload word. The payload then goes to the write crossing as it arrives,
and the CRC word checks it at the end. A corrupted op, tag, length or address of a memory write
therefore never moves data. A corrupted payload word is found only at the CRC word, after the
payload has been written over the write's own range, which the header check has confirmed (see
Request CRC failure).

The transmit side takes each word as it enters the transmit store, so a word replayed after a
refusal counts once, and the CRC stays out of the path from ``bd_txe_n`` to the data output
register. A memory read's trailer is composed after the completion has come back from the sdram
domain, and the response CRC word follows it.

Ownership
~~~~~~~~~

The states of the two scan buffers (host, committed, active) and of the volume (free, engine,
host), with the transitions between them, are tabled under Ownership in the card interface
description.

COMMIT of a buffer in the host state without an incomplete mark succeeds. COMMIT of a marked
buffer answers status 2 and of a committed or active buffer status 1. START of a committed buffer
completes at once with status 0 and sets the start-pending flag with the buffer number, unless a
start is already pending, which answers status 1. The sequencer starts the engine when a start is
pending, the engine is idle, the volume is free and no host transfer touches the volume. RELEASE
frees the volume in the host state and does nothing in the others.

A START never waits for the volume. A start that waited would hold the parser, and the RELEASE
that it waits for sits behind it, so the link would stop for good. A host that wants to queue a
second START must first see the start-pending bit clear in STATUS, or retry after status 1.

Host rules
~~~~~~~~~~

The host, and so the testbench host model, must observe these rules.

* Tags of transfers that have no response yet are distinct.
* RELEASE is sent only after the host holds the whole response of every volume read that it
  still needs. The ordering rule keeps a queued RELEASE behind the read however the host paces
  the link, but a response that the card has handed to the chip can still be lost when the clock
  stops, and by then the RELEASE and a pending START may have let the engine overwrite the volume.
* A START is sent while another start is pending only if status 1 is acceptable.
* After a loss the host resends as described under Recovery, and sends nothing else until its own
  sync frame has gone out.
* The host checks the CRC word of every response and loss event. A mismatch, and a response that
  has not begun 50 ms after the last word from the card while the host drains the chip, are
  answered with a pulse on ``bd_rst_n`` and the recovery after a loss.

Clock loss
----------

Detection
~~~~~~~~~

The bridge domain toggles a flag every eighth bridge clock edge. The monitor in the ctrl domain
declares the clock lost when the flag has not changed for 64 ctrl cycles (1.28 us), and back after
16 clean changes in a row. The toggle and its divider are outside every bridge-domain reset,
because a toggle held in reset during recovery or by a long assertion of ``bd_rst_n`` reads as a
lost clock with the clock running. A stop shorter than the detection time is ridden through, and
it is assumed that the bridge chip keeps its FIFOs across such a stop.

Drain
~~~~~

When the loss is declared, the ctrl domain asserts a hold on the bridge pin logic (``bd_rd_n``,
``bd_oe_n`` and ``bd_wr_n`` high), and it is released only at the end of the bridge reset. A word
that the chip hands over at the first edges after the return is ignored. Without the hold, a
parser that resumes where it stopped takes the rest of a cut transfer, or the next words, as if
nothing had happened.

The hold reaches the bridge domain through a two-register synchronizer, and the bridge side
echoes it back to the ctrl domain through another. With the bridge clock running, the echo
returns within about three ctrl cycles, and the bridge logic sees the hold only at a clock edge.
When the echo has not returned after six ctrl cycles, the clock is taken to be stopped, and the
ctrl domain also sets the hold flop through its asynchronous preset, so the hold is in force at the
first edge of the returning clock. The preset is released only after the echo has returned, when
the flop's input is already high, so the release cannot change the flop. The preset can meet a
running clock only when the clock returns within two bridge clock periods before the six cycles
expire. A clock that returns after the loss was declared and before the six cycles expire runs
for at most two edges before the synchronized hold arrives, which extends by about 120 ns the
stops that are assumed to leave the chip's FIFOs intact (see Detection).

While the clock is away, the other domains finish what the card had received:

* a transfer received whole is executed, a held register write included, and a memory write's
  payload already in the crossing is written to SDRAM;
* a memory write cut short is dropped; the DMA writes the words it holds and stops, the words
  already written stay, and the buffer is marked incomplete when the ctrl domain had admitted the
  write (see below);
* a register access or memory read cut short has no effect, and a memory read in progress stops;
* the response of the transfer in progress, and any response not handed to the chip whole, is
  discarded.

The ctrl domain records which transfer was cut and which response was lost before anything is
reset, because the parser's registers are cleared by the reset that follows.

Reset and restart
~~~~~~~~~~~~~~~~~

When the work above has drained and the clock is back, the bridge domain and every crossing into it
are reset as a whole. Resetting earlier would clear payload that must still be written or a register
write that must still take effect, while the loss event would report them as executed. The engine
and SDRAM refresh run on throughout. An answer of the ctrl domain that still waits for the response
crossing when the reset starts is dropped, because it would otherwise answer the first request after
the restart. An assertion of ``bd_rst_n`` is handled exactly like a clock loss (hold, drain, reset,
sync frame and event), so that it never cuts a transfer without telling the host. A low pulse of any
width sets a capture flop asynchronously, with the bridge clock running or stopped, and the flop is
synchronized into the bridge domain and cleared once the bridge domain has seen it. A pulse that
ends before the card has queued its sync frame and loss event is ignored, because the link is being
restarted already. A later pulse is a new loss, also while the chip still holds back that sync
frame. The card interface description gives the window at the pins.

After the reset the card sends its sync frame and the loss event, then hunts for the host's sync
frame and discards every other word. The word formats are given in the card interface
description. The card accepts only a host sync frame whose seq equals that of its own last sync
frame. A host sync frame left over from before a second loss carries the old seq and is
ignored; accepted, it would lock the card on a stale boundary, and the host's next sync frame
would then be parsed as a header.

Request CRC failure
~~~~~~~~~~~~~~~~~~~

A request whose CRC word fails, and a memory write whose header check word fails, are reported by
the parser through its loss report path, the path of the ``bd_rst_n`` capture flop, so the card
handles each as a loss at that transfer: hold, drain, bridge reset, sync frame and loss event, then
the hunt for the host's sync frame. Nothing the host sent behind the failed request is parsed, so a
COMMIT or START pipelined behind a corrupted write never takes effect. The failed transfer counts
as cut and not sent, and E1 has its frame bit set. A failure of either check counts in
FRAME_ERROR_COUNT and sets FRAME_ERROR. It leaves LOSS_COUNT and LINK_LOSS alone, so that those
still count only clock losses and bridge resets. The ctrl domain clears ``search_armed`` in the
start-up data that follows, so the hunt after a failed check does not arm the delay search, because
the host may have sent long transfers behind the failed one.

A memory write whose header check word fails has not reached the ctrl domain. It has moved no
word, sets no mark, and its payload and CRC word are dropped by the hunt. A memory write whose
header check passed and whose CRC word fails has already written its payload. It ends its DMA write
as a write cut by a loss does, and its scan buffer is marked incomplete over the write's range.

A bit error on the way to the host is found by the host's CRC check. The host then pulses
``bd_rst_n``, which the card handles as any bridge reset in the phase it is in. The recovery is
the same as after a clock loss, and the host takes what the event reports over what it received.

Loss event
~~~~~~~~~~

The event follows the card's sync frame and ends with its own CRC word. Word E1 names the last
transfer whose header the card took, with a cut bit that is set when that transfer was not executed,
and E2 names the same transfer with a bit that is set when its response was not handed to the chip
whole. A named bit in both words is clear when the card has taken no header since it last accepted a
host sync frame. Naming the last transfer taken, rather than the next one expected, lets the host
find it among its own outstanding transfers without assuming consecutive tags.

An event stays pending until the card accepts the host's sync frame. If the clock stops again
before that, the card sends the same E1 and E2 after the next recovery, because no transfer can
have been taken in between. Clearing the event when it is sent is not enough, because the chip may
drop the event itself. The next event would then name no transfer, and the host would resend a
write that was already executed.

Recovery by the host
~~~~~~~~~~~~~~~~~~~~

The host learns of a clock loss from its driver (the device is reset or goes away), of a request CRC
failure from the card's sync frame in place of a response, and of its own ``bd_rst_n`` pulse because
it gave it. It discards any partial response and hunts for a sync frame (S0, S1, S2 and an S3 equal
to S0). The first thing it accepts after the sync frame is the loss event. It then works through its
outstanding transfers in send order. If the named bit is clear, or the named tag is not among them,
none of them was executed. Otherwise every transfer sent before the named one was executed, the
named one was executed unless the cut bit of E1 is set, and the later ones were not. The host sends
its sync frame, echoing the card's seq, after any words of a transfer already committed to its
driver, and then resends in the original order every outstanding read and every write that was not
executed. A write that was executed but whose response was lost is not resent. Its outcome is read
from STATUS (buffer states, incomplete marks, sticky bits). With the frame bit set, the named
transfer failed its CRC word or header check word, was not executed and is resent with every later
one. The steps for every other outcome are tabled under Host recovery procedure in the card
interface description.

Incomplete mark
~~~~~~~~~~~~~~~

Each scan buffer has one mark, a word range [lo, hi) that BUFn_DROP_LO and BUFn_DROP_HI give. A
memory write that the ctrl domain admitted and that then did not complete marks its scan buffer
incomplete over the whole range of the write, and a write into a marked buffer widens the mark to
the hull of both. This covers a write cut by a loss, a write whose CRC word failed, a write that
ended with status 4, and a write ended by the link bound (status 7) after its DMA command had
crossed. COMMIT and START of a marked buffer answer status 2. Writes into the volume region are
never marked.

A write leaves no mark when the card knows that it has moved no data. This is a write cut before the
ctrl domain admitted it, between its header and its header check word included, a write whose header
check word failed, and a write whose DMA command the command crossing never took when the link bound
fired, which the parser reports with the result "not started". The buffer then holds exactly what
the executed writes put there, and the host must resend the write that the event or the status
names.

A memory write that completes with status 0 over [a, e), with a <= lo and e > lo, raises the low
end of its buffer's mark to e, and the mark clears when lo reaches hi. A write that covers the
whole mark therefore clears it at once, and an upload of the marked range in increasing address
order clears it in writes of any length. A write that starts above lo, or ends at or below it,
leaves the mark as it is. The rule matters for the marks of the bring-up operations, which cover a
whole scan buffer of 10,485,760 words, while a write carries at most 65,535. A phase change and a
memory test of the address-line set mark both scan buffers whole, and a range test marks each
buffer with the hull of its mark and the tested words inside it. These marks are set when the
operation is accepted.

SDRAM errors
------------

An SDRAM error or an SDRAM_RESET can meet a memory transfer after its check, when the host has
already been told that the transfer was admitted. The link then answers the host from the
transfer itself and keeps running. The formats and every outcome seen by the host are tabled in
the card interface description, under Memory read trailer and Memory write errors.

Reads
~~~~~

The read header goes out before the first word leaves SDRAM, because holding it until the whole
read had completed would need a buffer as long as the longest read. The outcome is therefore
sent after the data, in a trailer that carries the status and the number of good words. A status
in the last data word was not chosen, because the data words are full 32-bit samples with no
spare bit. A second transfer (a STATUS read after every memory read) was not chosen, because it
halves the rate of short reads and cannot say which words were good.

The bridge sends the trailer only after the DMA read has completed, so its status covers every
word. After an SDRAM error the words that the SDRAM side no longer delivers are sent as zero, so
the response keeps its length and the host can count the words without reading them. After an
SDRAM_RESET the read crossing is cleared as a whole and the bridge pads from the word after the
last one it took. A read cut by a loss has no trailer, which is how the host tells it from a read
that failed, and the trailer belongs to the response for the not-sent bit of the loss event.

Writes
~~~~~~

Each DMA write command is answered by the SDRAM side with one completion (status 0 ok, 1 aborted, 2
SDRAM error, and the count of words written). Without a loss, the SDRAM side sends it only after it
has taken the whole payload from the write crossing, also after an error, in which case it drops the
words it can no longer write. The parser therefore forwards every payload word it has admitted,
never finds a completion while it is still forwarding, and the write crossing is empty when the next
write starts. Only the abort on a loss or at the link bound ends a write with words still to come,
and the crossings are then reset as a whole before the link reopens. A completion that arrives while
the parser still forwards the payload is an error of the model.

When the SDRAM crossing closes during a write (SDRAM_RESET), nothing is forwarded any more. The
parser takes the rest of the payload from the chip and drops it, then answers status 4. A parser
that answered at once would read the rest of the payload as the next header. A write that ends
with status 4 marks its scan buffer like a cut write, does not count as executed, and is named
with the cut bit set by a loss event that follows, also when its status 4 response was already
handed to the chip. Without that, a host that loses the response believes the write executed and
commits a buffer whose data never landed.

Host rules for SDRAM errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The data of a memory read is used only after its trailer has arrived with status 0, or up to
  the good count when the trailer has status 4. A read whose trailer does not arrive, or that ends
  with status 4, is sent again.
* A memory write that answers status 4 is sent again, whole.
* A COMMIT or a read that depends on a write is sent after that write has answered status 0, or
  is sent again after the write has been resent.

Bounded waits
-------------

The parser waits for the sdram domain at four places: a read word owed while the transmit store
has room, the completion owed after the last payload word (``S_DMA_DONE``), a payload word held by
a full write crossing, and a DMA command not yet taken by the command crossing. A counter in the
bridge domain counts the consecutive cycles spent in these waits. It restarts at every step of
progress and is held at zero while the link is lost, because the loss rules then decide the
transfer. It runs on the bridge clock, so a stopped clock stops it, and a host that stops draining
or sending never puts the parser in one of these waits. Its bound and the longest wait of a working
card are derived under Bounds in the card interface description.

At the bound the parser reports the link time-out to the ctrl domain (sticky LINK_TIMEOUT,
LINK_TIMEOUT_COUNT) and acts on the sdram side only if that side still holds the transfer, that is,
when the command crossing has taken the DMA command and the parser has not yet taken its
completion. The parser raises ``dma_abort`` exactly when the bound fires outside ``S_DMA_CMD``
with no completion of the command taken (``done_seen`` and ``done_hit`` both low). The channel of
the command in progress then ends it. A write stops taking words and writes the burst it is filling
with the words it has, as on a loss, and a read requests no further burst and drops what it has.
Either completes with status 1. The parser takes completions until one carries the aborted
command's number, drops it, and then pulses ``dma_flush``, which resets the four DMA crossings as a
whole and reopens them. Resetting the crossings first would leave the channel waiting for words that
never come, and its old completion would be taken for the next command's.

In the other cases the parser raises no abort, waits for no completion and pulses ``dma_flush`` at
once. A command that the command crossing has not taken when the bound fires is withdrawn in the
same cycle (``dma_cmd_valid`` is held low while the bound is due), so the sdram side never sees
it. A transfer whose completion the parser has taken owes the sdram side nothing, which happens
when a read still waits for words to send after the read crossing has delivered its completion.

Either way the transfer ends with status 7 once the crossings have been reset and reopened. A
write takes the rest of its payload and its CRC word from the chip and drops them. It marks its
buffer when its command had crossed, and it reports the result "not started" and leaves no mark
when it had not. A read whose command had crossed sends zeros for the rest of its length and a
trailer with status 7 and the good count, and a read whose command never crossed is answered with
header status 7 and no data.

If the aborted command's completion has not come within a second bound, the sdram side is taken
to be stuck. The parser sends a second link bound message to the ctrl domain, where ``ctrl_regs``
sets SDRAM_ERROR and pulses ``link_sdram_reset`` to ``reset_ctrl``, which resets the sdram domain
as SDRAM_RESET does. The parser then flushes the crossings and ends the transfer with status 7. The
second bound therefore raises an SDRAM reset only while the sdram side holds the transfer. A
command that never crossed and a completion already taken raise none and set no SDRAM_ERROR, so a
run in progress beside the transfer goes on. The second bound is not counted in
LINK_TIMEOUT_COUNT. The waits for the crossings to close and to reopen after the flush are each
ended by one more bound.

Every DMA command carries a 4-bit number (``dma_cmd_number``), counted up by the parser for each
command, and every completion echoes it (``dma_done_number``). The parser takes only the
completion with the number of the command it waits for, so a completion that arrives after its
transfer was given up cannot end a later one. Sixteen numbers are far more than can be in flight,
because a command is given up only after its completion has been dropped or the sdram domain has
been reset.

Message model
-------------

The message model (``protocol/link_messages.m``, run by ``make model``) contains the host with its
resend rules and driver, the two chip FIFOs, the card's parser with the one-transfer rule, the
register side with two scan buffers of two words, the volume of two words, the sequencer and an
abstract engine that copies the active buffer into the volume one word at a time, the DMA write and
read channels with one-word crossings, the clock monitor, the hold, the drain, the bridge reset, the
sync frames in both directions and the loss event. Both chip FIFOs hold two words. The receive FIFO
holds four words in ``request_crc_failure`` and ``header_check_held_volume``, so that a COMMIT and a
START can reach the chip behind a write that fails its CRC word, and eight in
``header_check_scan_buffer``, because behind a failed header check the rest of the write must fit as
well. The bridge clock can stop, or the bridge reset pin be asserted, at any point and up to twice
per run. A stop empties both chip FIFOs, while the host's driver keeps sending the rest of the
transfer it was writing. In two scenarios the SDRAM side can also fail once per run: an SDRAM error
in a DMA write or read, or an SDRAM reset that clears both DMA crossings while a memory transfer is
under way. A word or a completion that a state does not expect is an error.

Every frame ends with its CRC word, and a memory write carries its header check word between the
address and the first payload word. The parser checks the header check word before anything else
happens for the write, and only then checks ownership, starts the DMA write and forwards payload.
A failing header check is handled by the loss rules like a failing CRC word, but the write has
moved nothing and sets no mark. A write whose CRC word fails after a good header check has written
its payload, and its range is marked as received, which the header check has confirmed. Three
scenarios corrupt one request word per run and one corrupts a word on its way to the host, each
with one loss on top. In ``request_crc_failure`` the corrupted word keeps its kind, length and
address. In the two header check scenarios it is the header, the address word or the header check
word of a memory write, and a corrupted header may carry another length and a corrupted address
another region and offset, as long as the range stays inside the model's memory. The host answers a
response or event that fails its check with a pulse on the bridge reset pin.

The incomplete mark follows the rule of release 1.3. A memory write with status 0 that starts at or
below the low end of its buffer's mark and ends above it raises the low end to its own end, and the
mark clears when it is empty.

Each run checks these properties:

* ownership: no memory write lands in a committed or active buffer or in the volume while the
  engine owns it, no memory read touches the engine's volume, the engine starts only on a
  committed buffer without a mark, and a buffer the engine owns is never marked;
* data: every memory read that the host accepts holds what it waited for, the words of a failed
  read below its good count hold memory contents and the others are zero, a committed buffer holds
  what the host wrote, a commit never succeeds while a word left behind by a cut or failed write
  has not been rewritten, and a memory write that failed its header check has written no word and
  set no mark;
* order: every write takes effect exactly once and after every earlier write, and a register write
  takes effect with no SDRAM access of an earlier transfer in flight;
* recovery: the loss event is the first thing the host accepts after a loss, the clock is
  never declared lost while it runs, and a request that failed its CRC word is never executed;
* progress: from every reachable state the host can still complete all its transfers (a liveness
  property), and no state is stuck.

A scenario must also reach the situations it exists for, written as cover properties: a loss in
the payload of a write, a loss while a write received whole is still being written, a second loss
before the host's sync frame, a leftover payload word discarded by the hunting card, a loss with
a volume read in flight, a start pending while the host holds the volume, an engine start held
for a host transfer on the volume, the refusals of a write, a START and a COMMIT, and a mark whose
low end a write raised without clearing it. The SDRAM error scenarios must also reach an SDRAM
error and an SDRAM reset in the payload of a write, a write answered with status 4, a read padded
after good words, a read failed before any data word, a loss with a buffer read in flight and a
loss between the last data word and the trailer. The frame check scenarios must reach a write
failed on its CRC word with a COMMIT and a START pipelined behind it, a write failed after
forwarding a corrupted word, a register write and a memory read failed on their CRC words, a clock
stop before the host has answered a CRC failure, and the host rejecting a read response, a write
response and a loss event. The header check scenarios must reach a header check failure on a
changed length, on an address moved into the other scan buffer, into the free volume and into the
held volume, on a write into the held volume, and with length and address unchanged, a failure
with a COMMIT and a START pipelined behind the write, and a clock stop before the host has answered
the failure. A cover that is not reached fails the run.

.. list-table:: Scenarios
   :header-rows: 1

   * - Run
     - Host sequence
     - Stops
     - States at release 1.2
     - States
     - Time (s)
   * - ``one_scan``
     - write buffer 0, COMMIT, START, poll for the run end, read the volume, RELEASE
     - 2
     - 150,481
     - 151,694
     - 19.3
   * - ``next_scan_during_run``
     - as above, with buffer 1 written, committed and started during run 0, and its volume read
       after the RELEASE
     - 2
     - 602,272
     - 617,597
     - 120.4
   * - ``collisions``
     - second COMMIT, write into a committed or active buffer, COMMIT and START of the other
       buffer, RELEASE, a write and a read of the volume at any point of the runs
     - 2
     - 1,556,130
     - 1,633,627
     - 130.1
   * - ``incomplete_buffer``
     - a host that resends neither a cut nor a failed write: two writes, COMMIT, rewrite, COMMIT,
       with one SDRAM error or SDRAM reset allowed
     - 2
     - 598,911
     - 633,647
     - 43.1
   * - ``pipelined_release_no_loss``
     - the sequence of ``next_scan_during_run`` with RELEASE queued behind the read
     - 0
     - 2,852
     - 2,900
     - 12.6
   * - ``sdram_errors``
     - write buffer 0, read it back, COMMIT, each sent after the one before has been answered,
       with one SDRAM error or SDRAM reset allowed in the write or the read
     - 2
     - 101,283
     - 105,847
     - 17.3
   * - ``request_crc_failure``
     - the sequence of ``one_scan``, with one request word corrupted
     - 1
     - 158,027
     - 167,818
     - 22.5
   * - ``response_crc_failure``
     - the sequence of ``one_scan``, with one word sent by the card corrupted
     - 1
     - 148,683
     - 149,052
     - 20.7
   * - ``header_check_scan_buffer``
     - the sequence of ``one_scan``, with the header, address or header check word of the write
       corrupted
     - 1
     - not a scenario then
     - 91,846
     - 17.6
   * - ``header_check_held_volume``
     - the host holds the volume (1, 1) of a finished run, writes its second word, writes,
       commits and starts buffer 1, reads the volume and releases it, with the header, address or
       header check word of either write corrupted
     - 1
     - not a scenario then
     - 88,116
     - 16.7

Every scenario ended with no error, the liveness property proved and every cover reached, and every
planted bug below was caught as expected. ``make model`` runs 32 runs one after the other, the ten
scenarios and 22 runs with a planted bug. They took 12 min 42 s in all with Rumur v2025.02.02-1 on a
machine shared with other jobs, and the slowest run took 130.1 s (``collisions``). The times in the
table include the translation and the C compile, about 12 s per run. The states of the released
scenarios rose by up to 6 % against release 1.2, because a memory write has one word more,
``request_crc_failure`` can also corrupt the header check word, and a mark in ``incomplete_buffer``
can now shrink. At release 1.2 the 28 runs took 8 min 32 s (run record "Message model with the frame
check").

.. list-table:: Planted bugs
   :header-rows: 1

   * - Bug
     - Run
     - Caught as
   * - the parser takes the next transfer while a memory read still reads SDRAM
     - pipelined release
     - register write with an SDRAM access in flight
   * - the host queues RELEASE behind a volume read, one stop allowed
     - next scan during run
     - resent volume read refused
   * - START waits for the volume
     - next scan during run
     - deadlock
   * - bridge reset before the drain
     - one scan
     - a write reported executed never took effect
   * - monitor toggle inside the bridge reset
     - one scan
     - clock declared lost while it runs
   * - mark cleared by any write into the buffer
     - incomplete buffer
     - commit with a word left behind by a cut write
   * - engine start not held for a host transfer on the volume
     - collisions
     - memory write lands in the engine's volume
   * - host sync frame accepted with any seq
     - one scan
     - bad frame
   * - pin logic runs between the clock return and the reset
     - one scan
     - bad frame
   * - no named bit, tag 0 reported after a parser reset
     - one scan
     - a write skipped
   * - event cleared when sent instead of when the host answers
     - one scan
     - a write executed twice
   * - trailer of a failed read reports status 0
     - SDRAM errors
     - a read accepted by the host returns wrong data
   * - good count of a failed read one too high
     - SDRAM errors
     - a padded word reported as good
   * - DMA write sends its completion at the error, before the rest of the payload
     - SDRAM errors
     - completion while the parser still forwards the payload
   * - write answered with status 4 leaves no mark
     - incomplete buffer
     - commit with a word left behind by a failed write
   * - parser answers at once when the SDRAM crossing closes, leaving the rest of the payload
     - SDRAM errors
     - bad frame
   * - DMA write stops taking words after an error
     - SDRAM errors
     - deadlock
   * - failed write named as executed once its response was handed to the chip
     - SDRAM errors
     - a read accepted by the host returns wrong data
   * - a request executed although its CRC word failed
     - request CRC failure
     - a request that failed its CRC went on to be executed
   * - the host takes a response or event whose CRC word failed
     - response CRC failure
     - a write took effect before an earlier write
   * - the parser acts on the header check only after the first payload word has moved
     - header check scan buffer, header check held volume
     - a memory write that failed its header check wrote a word

The last bug is caught in both header check scenarios by the check that a failed write has written
nothing. In a copy of the model without that check, ``header_check_held_volume`` still stops on "a
memory read accepted by the host returned wrong data", because a buffer 1 write moved into the held
volume has overwritten a word of it. ``header_check_scan_buffer`` then passes, because the stray word
lands in buffer 1, which nothing reads, in the free volume, which the engine overwrites, or in a
range that the resent write covers. A test of the header check must therefore compare the memory
with what the host wrote, since a whole scan alone does not show the fault. A copy without the check
on written words stops on "a memory write that failed its header check marked its buffer".

The bridge reset pin is modelled as a loss that the card sees at once while the clock runs. It
reaches no state that a stop does not reach, and the state counts are unchanged by it. The model
leaves out tag wrap (tags are distinct script positions), the engine reset, the effect of an
SDRAM reset on the engine (the run end with code 3), refusals with status 6, bad addresses, bad
frames sent by the host, stops shorter than the detection time, and data words that happen to
equal a sync word. SDRAM errors and resets are modelled in two scenarios only, once per run, and
only on scan buffer 0. The model has no completion of a read separate from its last data word, so
an SDRAM reset between the two (status 4 with a whole good count) is argued, not checked. Payload
words are distinct from sync words in the model. A payload that contains a whole sync frame with
the card's current seq, left over from a cut write or from a write that failed its header check,
would be taken as the host's sync frame. The echo of the seq makes this need four chosen words, and
the risk is accepted. The host is assumed to hear of every clock loss from its driver. Without
that notice the host cannot tell a cut read response from the sync frame that follows it.

With buffers of two words, one write can cover any mark, so the model cannot show why the mark rule
of release 1.3 is needed (a whole-buffer mark of 10,485,760 words against writes of at most 65,535).
It checks only that the rule never clears a mark over a word that a cut or failed write left
behind.

The bring-up operations of release 1.3 are not in the model. It has no SDRAM clock phase change, no
memory test, no bring-up interlock or status 1 answers while BRINGUP_BUSY is set, no marks set by a
bring-up operation, no bridge input delay with its trials, reverts and search, and no BUILD_ID.

The frame check and header check scenarios leave out the following, which is argued here or in the
card interface description and not checked by the model:

* the error coverage of the CRC itself, which is assumed to catch every corrupted word (a
  corrupted word in the model is marked bad and always fails its check);
* a corrupted sync frame word in either direction, which carries no CRC word (the card keeps
  hunting on a bad host sync frame, and the host's response time-out ends the wait);
* a bit error that changes a header's op or tag, or the length or address of a request other than
  a memory write. The header check word of a memory write sits where a read's CRC word sits, so an
  op changed between a memory write and a read fails at that word, and an op changed between a
  memory write and a register write fails at the word taken as the CRC word. Bad frames and an
  event that names a tag the host did not send are argued under Request CRC failure and Host
  recovery procedure in the card interface description;
* more than one corrupted word per run, a corrupted word together with an SDRAM error, and a
  corrupted word in host sequences other than those of the four corruption scenarios;
* the host's response time-out, the link bound with its abort, command numbers and second bound,
  the engine bound, and the two link fixes of release 1.3 (the second bound's SDRAM reset only while
  the sdram side holds the transfer, and no mark for a write whose command never crossed), because
  the model has no time;
* the streaming transmitter and its order error, which the transmit model covers.

Pipeline model
~~~~~~~~~~~~~~

No cycle model of the parser and its crossings was written. The parser checks ownership in the ctrl
domain and the DMA writes later, but with one transfer at a time no other host transfer can change
an ownership state in between. The only changes in that window come from the sequencer and the
engine, and the message model already lets them fire between any two steps of a transfer, with the
check taken at the header check word and the ownership asserted again at every word that lands. A commit
cannot arrive during a write, because it is a later transfer. The one race found this way (an engine
start on a volume that a host transfer was admitted to) is closed by the start hold above, and
planted bug 7 shows that the model sees it.

Transmit pipeline
-----------------

Every bridge pin passes an I/O register. A word that ``bridge_if`` chooses at one edge is driven
on ``bd_data`` with ``bd_wr_n`` low from the next edge, the chip samples it with its own
``bd_txe_n`` at the edge after that, and that ``bd_txe_n`` reaches the logic through its input
register one edge later. The card therefore learns whether a word was taken three edges after
choosing it. A chip that may raise ``bd_txe_n`` for a single edge can refuse one word and take the
next, and a transmitter that has already driven the next word then delivers the two out of order.
No transmitter is order-safe against single-edge refusals at more than one word per three edges.

By default the card keeps one word in flight. ``bridge_if`` drives a word, waits until it sees
whether the chip took it, and then drives the next word or the refused one again. The transmit
bench sends 66,000 words through ``bridge_if`` alone and modelled I/O registers, and checks order
and count. Its parameter ``TX_ONE_IN_FLIGHT`` drives the transmitter's ``tx_stream`` input, which
CONTROL.STREAM drives in the card.

.. list-table:: Transmit rate with one word in flight
   :header-rows: 1

   * - Chip
     - Words per clock
     - Volume read-back
   * - no refusals (6,000 words)
     - 0.333
     - 252 ms
   * - single-edge and longer refusals (60,000 words, 7,806 refusals)
     - 0.299
     - 281 ms

The volume holds 0x800000 words, which would take 84 ms at one word per clock of 100 MHz. The whole
scan stays within the specification's 8 s, with 0.10 s for the upload (301 x 32,768 words at the
0.993 words per clock that the link unit bench measures for writes), 6.40 s for the reconstruction
(run record "Rate run at full size") and 0.25 s to 0.28 s for the read-back, 6.78 s at most. The
rates were measured by ``make bridge-tx-test`` at commit abed791 (run record "Transmit pipeline
runs").

Streaming (``tx_stream`` high) drives a word at every edge and, after a refusal, drives again
from the first word not taken, out of a store of 16 words. It keeps order against a chip that
holds ``bd_txe_n`` high for at least five edges once it refuses, and it loses order with refusals
of four edges. It is meant only for a chip whose refusals are known to last that long, which is
a board requirement for every board that sets CONTROL.STREAM. The host selects it for memory read
data with CONTROL.STREAM. The value reaches the bridge domain through ``u_stream`` and is applied
only between two responses, so no response changes mode part way.

``bridge_if`` sees the fate of every word three edges after driving it. A word taken while a word
driven before it was refused has overtaken that word, and ``bridge_if`` raises ``tx_order_event``
and holds ``tx_order_error`` (``test_point[3]``). The event reaches the ctrl domain through
``u_order_xing`` and sets ORDER_ERROR, and the read whose response was in flight ends with trailer
status 8. Both detection and trailer come too late to stop the words from reaching the host out of
order, so the host's CRC check is what keeps it from using them. A streamed read-back of the whole
volume takes at least 84 ms, the time of 0x800000 words at one per clock, and its run is listed in
the Design review.

.. list-table:: Transmit bench runs
   :header-rows: 1

   * - Target
     - Transmitter and chip
     - Outcome
   * - ``bridge-tx-test``
     - one word in flight, single-edge and longer refusals
     - order kept, rates above
   * - ``bridge-tx-stream-5``
     - streaming, refusals of 5 to 40 edges, 30 % source gaps
     - order kept
   * - ``bridge-tx-stream-4-negative``
     - streaming, refusals of exactly 4 edges
     - order lost, which the target requires

The transmit model (``protocol/bridge_tx.m``, run by ``make bridge-tx-model``) steps the store, the
logic and I/O registers and a chip FIFO of four words one rising edge per rule, and sends 24 words
from a store of 16. The chip refuses for a chosen shortest number of edges. Each run checks that
the chip receives the words in order, that every word is delivered (a liveness property) and that
no state is stuck, and must reach a replayed word, two words taken on consecutive edges and, where
allowed, a refusal of one edge.

.. list-table:: Transmit model runs at commit abed791
   :header-rows: 1

   * - Run
     - Transmitter
     - Shortest refusal (edges)
     - Outcome
     - States
   * - ``one_in_flight_any_refusal``
     - one word in flight
     - 1
     - pass
     - 48,351
   * - ``gated_replay_any_refusal``
     - replay gated by ``bd_txe_n``
     - 1
     - fails, a word lost (kept)
     - 303
   * - ``gated_replay_refusal_3``
     - replay gated by ``bd_txe_n``
     - 3
     - pass
     - 78,139
   * - ``probe_replay_refusal_5``
     - replay with probe words (streaming ``bridge_if``)
     - 5
     - pass
     - 109,752
   * - ``limit_gated_replay_refusal_2``, ``limit_probe_replay_refusal_4``,
       ``limit_replay_refusal_8``
     - the three replay designs
     - 2, 4, 8
     - a word lost, as required
     - 205, 1,222, 256
   * - six ``bug`` runs
     - one planted fault each
     - 3 or 1
     - caught, as required
     - 272 to 40,147

``make bridge-tx-model`` reports 12 passed and 1 failed. The failing run,
``gated_replay_any_refusal``, is kept in the list. Against single-edge refusals even the replay
gated by the last ``bd_txe_n`` seen drives two words less than three edges apart, which is the
limit stated above. The ``limit`` runs show the longest refusal that each replay design cannot
survive.

Cases raised against the plan
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Settled by
   * - Clock loss during volume read-back with RELEASE and START queued behind the read
     - A rule change. The ordering rules cannot help, because the card cannot know whether a
       response handed to the chip reached the host. The host sends RELEASE only after it holds
       the whole read response. Planted bug 2 shows the failure without this rule.
   * - Frame boundary after a loss, including the rest of a cut memory write arriving after the
       return
     - Sync frames in both directions, the hold on the pin logic from detection to the end of the
       reset, and a host sync frame that must echo the card's seq. The card discards everything,
       the rest of a cut write included, until that frame. The hold and the seq check were added
       (planted bugs 8 and 9).
   * - A START held for the volume blocking the RELEASE it waits for
     - Already handled: START completes at once and sets the pending flag. Planted bug 3 deadlocks.
       The model also found that a second START is refused while the first is pending, so the
       host waits for the pending bit to clear.
   * - Bridge reset on loss corrupting transfers that must still be executed, and the monitor
       toggle
     - The reset waits for the drain and for the clock, and the toggle is outside every bridge
       reset (planted bugs 4 and 5). ``bd_rst_n`` is handled as a loss for the same reason.
   * - Clearing the incomplete mark
     - The range is the hull of the cut writes' whole ranges. A write with status 0 that starts at
       or below its low end and reaches into it raises the low end past its own last word, so one
       write over the whole range, or an upload of the range in increasing address order, clears
       it. Planted bug 6 shows the failure of a weaker rule. A write cut before its header check
       word has checked leaves no mark, and the host must resend it.

Two more rules came out of the model. The loss event names the last transfer taken with a named
bit, and it stays pending until the host's sync frame arrives (planted bugs 10 and 11).

The SDRAM error scenarios gave two more. A write that failed after its data had all been written
(an SDRAM_RESET between its last word and its response) was first named as executed by a loss
event that followed, and the host committed a marked buffer. The cut bit now covers a write that
ended with status 4, also after its response was handed to the chip (planted bug 18). The order
check then had to treat a write answered with status 4 as not executed, because a host may
already have sent the next transfer.

Testbench cases
---------------

Each case starts from a card after power-up with the sync frames exchanged, uses short transfers
and checks every response word, the loss event, STATUS and LOSS_COUNT. Every response and event
is checked against its CRC word, and a case that forces no fault ends with FRAME_ERROR_COUNT,
LINK_TIMEOUT_COUNT and ENGINE_TIMEOUT_COUNT at zero. "Stop" means the bridge
clock stops for at least 2 us and the bridge chip model empties both FIFOs.

1. ``start_before_release``. Write and commit buffer 0, START 0, wait for the run end. Write and
   commit buffer 1, START 1: status 0, STATUS shows start pending on buffer 1 and the volume host.
   RELEASE: status 0, the run starts, pending clears. Read the volume after the run: it matches
   the model for buffer 1.
2. ``start_while_start_pending``. With run 0 finished and its volume not released, START 1
   (pending), then START 0 after recommitting buffer 0: status 1, pending still names buffer 1.
3. ``release_behind_read``. After a run, send a volume read, RELEASE and START of the other
   buffer back to back, and stop draining the link for 3 ms halfway through the read data. The
   read returns the first run's volume whole, and the second run starts only after it.
4. ``clock_stop_mid_read``. Read the volume and stop the clock after the chip has taken the whole
   response but before the host has read it. E1 names the read with cut clear. The host resends
   the read and gets the same data, then sends RELEASE.
5. ``clock_stop_after_write_header``. Stop the clock after the card has taken the header of a
   memory write and before its address word. E1 names the write with cut set. No mark is set.
   The host resends the write, and COMMIT succeeds.
6. ``clock_stop_mid_write``. Stop the clock after half the payload of a 64-word write into buffer
   0. E1 names it with cut set, STATUS shows buffer 0 incomplete, BUF0_DROP_LO and BUF0_DROP_HI
   give the write's range, COMMIT answers status 2. Resending the whole write clears the mark and
   COMMIT succeeds.
7. ``resync_after_cut``. As case 6, but the chip model delivers the rest of the cut write and one
   more header after the clock returns. The card answers nothing until the host's sync frame,
   then executes the resent write.
8. ``clock_stop_after_write_received``. Stop the clock when the last payload word of a write has
   been taken and the DMA is still writing. E1 names the write with cut clear, and E2 has not
   sent set. The data in SDRAM is complete, no mark is set, and COMMIT succeeds without a resend.
9. ``clock_stop_register``. Stop the clock once inside each part of a COMMIT (header, address,
   data, response). A cut COMMIT is not executed, a COMMIT received whole is executed once, and
   STATUS agrees with E1 in every case.
10. ``clock_stop_twice_before_host_sync``. Stop the clock mid-write, let the card send its sync
    frame and event, and stop it again before the host's sync frame. The second event repeats E1
    and E2 of the first. LOSS_COUNT rises by two.
11. ``clock_stop_before_first_header``. After recovery, queue one memory write in the chip and
    stop the clock before the card takes its header. E1 and E2 have named clear. The host resends
    the write and it executes once.
12. ``stale_host_sync``. After a stop, send a host sync frame with the seq of an older card sync
    frame, then a valid header. The card ignores both. A sync frame with the right seq is
    accepted.
13. ``volume_write_during_engine_start``. With a start pending and the volume host, send RELEASE
    and at once a memory write of 1,024 words into the volume region. The rules fix no delay for
    the start, so two outcomes are legal. Either the engine has started when the write is checked
    and the write answers status 1 with its payload consumed, or the write is accepted and the
    engine starts only after its response. The next transfer is parsed normally and the run
    result matches the model in both. In this RTL the write is checked after RELEASE has taken
    effect and the start follows within two ctrl cycles, so status 1 is the outcome seen.
14. ``ownership_refusals``. A memory write into a committed and into an active buffer answers
    status 1 and consumes its payload, and the next transfer is parsed normally. A memory read
    and write of the volume during a run answer status 1.
15. ``commit_twice``. A second COMMIT of a committed buffer answers status 1.
16. ``partial_rewrite_keeps_mark``. Cut a 64-word write into buffer 1 as in case 6, then rewrite
    the upper half first. It starts above the mark's low end and leaves the mark as it was. The
    lower half then raises the low end to the middle of the range, and COMMIT still answers status
    2 with the upper half marked. One write over the whole range clears the mark, and COMMIT
    succeeds.
17. ``bridge_reset_mid_write``. Assert ``bd_rst_n`` for 2 us during the payload of a memory write.
    The card handles it as case 6, with LOSS_COUNT raised by one and no second loss declared.
18. ``clock_drift``. Run a long transfer with the bridge clock 200 ppm fast, then 200 ppm slow, with
    cycle jitter. No loss is declared. A real stop is declared within 1.28 us plus two synchronizer
    stages.
19. ``read_sdram_reset_mid_read``. Write 3,000 words, read them back and assert SDRAM_RESET after
    about 1,000 words have reached the host. The response has its header with status 0, 3,000
    data words and a trailer with status 4 and a good count n. Words below n match what was
    written and the others are zero. STATUS shows SDRAM_ERROR. Once SDRAM_READY is set again, the
    read is resent and returns every word with a trailer of status 0 and count 3,000.
20. ``read_sdram_reset_before_data``. Assert SDRAM_RESET between the read's header and its first
    data word (the test holds the sdram side's first burst). The trailer has status 4 and good
    count 0, and every data word is zero.
21. ``write_sdram_reset_mid_write``. Assert SDRAM_RESET during the payload of a 3,000-word write
    into buffer 0. The write answers status 4, the next transfer (an ID read) is answered
    normally, STATUS shows buffer 0 incomplete with the write's range in BUF0_DROP_LO and
    BUF0_DROP_HI, and COMMIT answers status 2. The resent write answers status 0 and COMMIT
    succeeds.
22. ``write_failed_then_stop``. As case 21, but stop the bridge clock after the card has handed the
    status 4 response to the chip and before the host has read it. E1 names the write with cut
    set and E2 with not sent clear. The host resends the write.
23. ``read_stop_before_trailer``. Stop the bridge clock after the last data word of a read has
    reached the host and before the trailer. E1 names the read with cut clear and E2 with not
    sent set. The host discards the data and reads again.
24. ``write_error_drained``. In the bench of the DMA write channel alone (``make
    link-dma-write-test``), raise the channel's fault input part way through the payload of a
    200-word write. The channel takes the rest of the payload, sends one completion with status 2
    after the last word with the count of words written, and the next write receives none of the
    dropped words.
25. ``frame_error_header``, ``frame_error_address``, ``frame_error_register_data``,
    ``frame_error_crc``. One bit of a request's header, address word, register data word or CRC
    word is flipped on its way to the card. The transfer is not executed and gets no response. The
    card's sync frame and loss event follow, naming the transfer with cut, not sent and frame set.
    FRAME_ERROR is set, FRAME_ERROR_COUNT counts each failure, and LOSS_COUNT and LINK_LOSS are
    unchanged. The host resends the transfer, and it is executed once. A scan write whose length
    loses its top bit, and one whose address bit 15 is flipped, fail their header check word. No
    word is written, neither over the range sent nor over the range that the corrupted word points
    at, and no mark is set. In the header, address and register data cases the COMMIT and START
    sent behind the failed request never take effect, and after the resend a whole scan equals the
    model. The CRC case fails a memory write, a COMMIT and a memory read in turn.
26. ``frame_error_payload_stop``. One bit of a payload word of a scan buffer write is flipped, with
    COMMIT and START sent behind the write, and the bridge clock stops before the host has answered
    the card's event. The buffer is marked over the write's range, COMMIT and START never take
    effect, and the event after the stop repeats E1 and E2. After the host's recovery and resend,
    a whole scan gives the model's volume.
27. ``frame_error_response``. One bit is flipped on its way to the host in a memory read data word,
    a trailer, a register read data word, a response CRC word and the status of a COMMIT response.
    Each time the host's check fails, it pulses ``bd_rst_n`` and recovers from the event. The reads
    are sent again and return the memory contents, and the COMMIT, which took effect, is not sent
    again. LOSS_COUNT rises by one for each of the five pulses and FRAME_ERROR stays clear.
28. ``host_pause_mid_read``, ``host_pause_mid_write``. The host stops draining the chip for 4 ms
    halfway through a 20,000-word read, once with one word in flight and once streamed, or stops
    sending for 4 ms halfway through the payload of a 20,000-word write and before the CRC word of
    a 64-word write. 4 ms is longer than two link bounds. Every transfer ends with status 0 and
    its data, and LINK_TIMEOUT_COUNT stays 0.
29. ``clock_stop_completion_owed``. The bridge clock stops for longer than the link bound after the
    last payload word of a write, while its completion is owed. The loss rules decide the outcome,
    as in case 8, and LINK_TIMEOUT_COUNT stays 0.
30. ``lost_dma_completion``, ``lost_payload_word``, ``lost_read_word``. The testbench removes a DMA
    completion, a payload word between the write crossing and the channel, or a read word. The
    transfer ends with status 7 (in the trailer for the read), LINK_TIMEOUT is set and its count is
    1, and the next writes and reads and a whole scan equal the model. Only the lost completion
    leaves the command with the sdram side until the second bound, so only it raises an SDRAM reset
    and sets SDRAM_ERROR.
31. ``stream_readback_pacing_a``, ``stream_readback_pacing_b``, ``stream_mode_switch``. The volume
    is read with CONTROL.STREAM set against a chip whose refusals last at least five edges, and the
    mode is switched between queued reads. Every response is whole with trailer status 0,
    ORDER_ERROR stays clear and the volume equals the model.
32. ``stream_order_error``. Eight streamed reads against a chip that refuses for single edges. At
    least one read ends with trailer status 8 or a response CRC mismatch, every other read returns
    its data, ORDER_ERROR is set and ERROR_CLEAR clears it, and with STREAM clear the memory reads
    back whole.
33. ``frame_error_event_crc``. As in case 25 a COMMIT's data bit is flipped, and then one bit of
    the card's loss event and of the repeated event's CRC word is flipped on the way to the host.
    The host pulses ``bd_rst_n`` after each failed event, and the card sends the same event again
    behind each pulse until the host's sync frame follows a good one. FRAME_ERROR_COUNT is 1,
    LOSS_COUNT rises by the two pulses, and the resent transfers end with a whole scan equal to
    the model.
34. ``link_timeout_twice``. The completion of a write and of its resend are both removed. Each
    ends with status 7 after the second bound, LINK_TIMEOUT_COUNT is 2, and after SDRAM_RESET the
    next resend, writes, reads and a whole scan equal the model.
35. ``header_check_scan_buffer``. A write into scan buffer 0 has its address bit 15 flipped, which
    points it at another view, and a second write has its top length bit flipped, over a range
    that holds other words. COMMIT and START are pipelined behind each. The header check word fails, the
    event names the write with cut, not sent and frame set, and the memory at the range sent and
    at the range the corrupted word points to holds what it held before. No mark is set and no run
    starts. After the resend, the memory holds the write, and a whole scan equals the model. A
    build with ``PLANT_HEADER_LATE``, which moves the payload before the header check has decided,
    must fail this case.
36. ``header_check_free_volume``. The same with writes into the free volume. A write into the
    engine's volume whose header check word fails is a loss, not status 1, because the header check
    comes first, and its resend then answers status 1.
37. ``header_check_held_volume``. The same with writes into a volume that the host holds after a
    run. The held volume still equals the model after each failure, and the START behind the
    resent write stays pending until RELEASE.
38. ``link_bound_completion_taken``. During a run, the read crossing passes no word to the parser
    after the first few of a memory read, while the channel completes and the parser takes the
    completion. At the link bound the read ends with trailer status 7 and a good count equal to the
    words taken. No SDRAM reset is raised, SDRAM_ERROR stays clear and the run ends with the
    model's volume.
39. ``link_bound_command_not_taken``. During a run, the command crossing takes no DMA command, once
    for a memory write and once for a memory read. The write ends with status 7, nothing written
    and no mark, and the read with header status 7 and no data. No SDRAM reset is raised, and each
    run ends with the model's volume.
40. ``bad_frame_header_bit_error``. The op of a scan write is flipped to the unknown op 0xB, and the
    length of a COMMIT to 3. Each is answered with status 5 and the card's sync frame, with no loss
    event, no frame error and nothing written, and the host resends everything from the failed
    transfer on. A whole scan then equals the model.
41. ``engine_bound_twice``. A window read word is lost at two engine resets in a row, so the engine
    bound fires twice. The host follows its procedure, ENGINE_RESET and then SDRAM_RESET, and a
    whole scan equals the model.
42. ``frame_error_event_e0``, ``frame_error_event_e2``. A write fails its header check word, or its
    CRC word after a payload bit flip, and one bit of E0 or E2 of the loss event is flipped on its
    way to the host. The host pulses ``bd_rst_n``, the card sends the same event again, and after
    the resend a whole scan equals the model. The write that failed its header check leaves no mark
    and writes nothing, and the one that failed its CRC word marks its own range.
