Clocks, resets and I/O timing
=============================

Clocks
------

The board oscillator (25 MHz on ``clk25``) feeds the lower-right PLL, which makes the core, SDRAM
and control clocks. The bridge supplies its own 100 MHz clock on ``bd_clk``, which is not related to
the oscillator and reaches the logic through the global network without a PLL, so that a stopped
bridge clock disturbs no other domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Content
   * - ``clk_core``
     - PLL CLKOP
     - 100 MHz
     - ``engine_core``: lanes, accumulators, fetch engine, output scaler, write-back
   * - ``clk_sdram``
     - PLL CLKOS
     - 125 MHz
     - ``sdram_subsystem``: controller, arbiter, DMA channels, SDRAM I/O registers
   * - ``clk_sdram_shift``
     - PLL CLKOS2
     - 125 MHz, 4.0 ns after ``clk_sdram`` at configuration, moved at run time in 0.25 ns steps
     - the two ODDRX1F that drive ``sd_clk``, nothing else
   * - ``clk_ctrl``
     - PLL CLKOS3
     - 50 MHz
     - registers, ownership, run start and end, reset controller, clock monitor
   * - ``clk_bridge``
     - ``bd_clk`` pin H2
     - 100 MHz
     - bridge pin protocol, framing parser, bridge sides of the FIFOs, bridge I/O registers

.. list-table:: PLL settings (EHXPLLL at EHXPLL_LR)
   :header-rows: 1

   * - Output
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase
   * - CLKOP (feedback)
     - 5
     - 4
     - 0
     - 100 MHz
     - 0
   * - CLKOS
     - 4
     - 3
     - 0
     - 125 MHz
     - 0
   * - CLKOS2
     - 4
     - 5
     - 0
     - 125 MHz
     - 4.0 ns (180 degrees) at configuration
   * - CLKOS3
     - 10
     - 9
     - 0
     - 50 MHz
     - 0

CLKI_DIV is 1, CLKFB_DIV is 4 and the feedback is CLKOP, so the VCO runs at 25 x 4 x 5 = 500 MHz
and each output runs at 500 MHz / DIV. An output is at zero phase with CPHASE = DIV - 1, and each
further CPHASE step delays it by one VCO cycle (2 ns) and each FPHASE step by an eighth of one.
CLKOS and CLKOS2 share the divider 4, so the 4.0 ns between them holds whatever the zero-phase
convention of the part. The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8) are those that
ecppll gives for this VCO.

Dynamic phase of CLKOS2
~~~~~~~~~~~~~~~~~~~~~~~

The PLL is built with DPHASE_SOURCE "ENABLED", so the phase of CLKOS2 can be moved at run time
while the other outputs stay where they are. A step moves it by one eighth of the 2 ns VCO cycle
(0.25 ns), the size of one FPHASE step, so the 8 ns period holds 32 positions on a circle. The
SDRAM_PHASE register counts the steps from the build phase, and the phase of ``clk_sdram_shift``
against ``clk_sdram`` is p = 4.00 ns + 0.25 ns x SDRAM_PHASE, modulo 8 ns. SDRAM_PHASE 15
(p = 7.75 ns) therefore lies next to -16 (p = 0.00 ns). No fabric path is clocked by
``clk_sdram_shift``, so a move changes no timed path.

The control pins follow ecppll's generated template for a PLL with dynamic control. It gives the
select of an output as its index minus one, so PHASESEL is 01 for CLKOS2. PHASEDIR 0 delays the
output (lagging) and 1 advances it. A step is applied at the falling edge of PHASESTEP, which must
be high for at least 5 ns, with PHASESEL and PHASEDIR settled at least 5 ns before it. The
template gives a step of 45 degrees, which is taken here as 45 degrees of the VCO (0.25 ns) and
not of the output. The settle time of the output after a step (1 us) and a LOCK that stays high
through the steps are assumed. PHASELOADREG is tied low.

``phase_ctrl`` drives PHASESEL, PHASEDIR and PHASESTEP from ``clk_ctrl`` registers. PHASESEL is
held at 01. PHASEDIR is set one ``clk_ctrl`` cycle (20 ns) before PHASESTEP rises, and PHASESTEP is
high for one cycle, so the select and direction are settled 40 ns before the falling edge and the
pulse lasts 20 ns. After each step ``phase_ctrl`` waits 64 cycles (1.28 us) for the output to
settle. A step takes 67 ``clk_ctrl`` cycles (1.34 us) in all. The sequence of a change, which holds
the sdram domain in reset while the phase moves, is described under Resets.

The constraints give only ``clk25`` (25 MHz) and ``bd_clk`` (100 MHz). nextpnr-ecp5 derives
100, 125, 125 and 50 MHz for the four PLL outputs from the PLL parameters and logs each derived
constraint. ``make pnr-report`` fails unless the four timed clocks carry exactly these constraints
and ``clk_sdram_shift`` has its derived 125 MHz.

Clock crossings
---------------

Every crossing is asynchronous. Data crosses in gray-pointer FIFOs (``async_fifo``), requests and
responses in four-phase handshakes (``handshake_xing``), counters as snapshots
(``snapshot_xing``) and single status levels through two-register synchronizers (``sync_bits``).
A domain reset driven from another domain enters through a reset synchronizer (``reset_sync``).
Every FIFO and handshake is reset as a whole from both sides, and each side takes the reset at an
edge of its own clock (see Resets).

The crossing list names every crossing instance by its path in the netlist, with the clock that
sends its data (From) and the clock that receives it (To). The bridge clock is named by its net,
``bd_clk``. A domain reset row names the domain's clock as To and the source of the synchronizer
input as From, and its Content gives the reason why the synchronizer output asserts only together
with the reset of that domain. ``make crossing-check`` reads this table and fails on a row that
matches no crossing of the routed design.

.. list-table:: Crossing list
   :header-rows: 1

   * - Instance
     - Kind
     - From
     - To
     - Content
   * - ``card.crossings.window_request_fifo``
     - async_fifo
     - clk_core
     - clk_sdram
     - window read requests (LUT RAM)
   * - ``card.crossings.window_response_fifo``
     - async_fifo
     - clk_sdram
     - clk_core
     - window read data (block RAM)
   * - ``card.crossings.writeback_fifo``
     - async_fifo
     - clk_core
     - clk_sdram
     - write-back words (LUT RAM)
   * - ``card.crossings.writeback_ack_fifo``
     - async_fifo
     - clk_sdram
     - clk_core
     - write-back acknowledgements (LUT RAM)
   * - ``card.crossings.run_sync``
     - sync_bits
     - clk_core
     - clk_sdram
     - run start toggle, which ends the write-back drain
   * - ``card.crossings.dma_command_fifo``
     - async_fifo
     - bd_clk
     - clk_sdram
     - DMA commands with their 4-bit command number (LUT RAM, 47 bits)
   * - ``card.crossings.dma_write_fifo``
     - async_fifo
     - bd_clk
     - clk_sdram
     - DMA write data (block RAM)
   * - ``card.crossings.dma_read_fifo``
     - async_fifo
     - clk_sdram
     - bd_clk
     - DMA read data (block RAM, read through a three-word register queue on bd_clk)
   * - ``card.crossings.dma_done_fifo``
     - async_fifo
     - clk_sdram
     - bd_clk
     - DMA completions with the command number echoed (LUT RAM, 23 bits)
   * - ``card.crossings.abort_sync``
     - sync_bits
     - bd_clk
     - clk_sdram
     - link abort level
   * - ``card.crossings.abort_reset``
     - reset_sync
     - bd_clk
     - clk_sdram
     - flush reset of ``abort_sync``
   * - ``card.crossings.lost_sync``
     - sync_bits
     - clk_ctrl
     - clk_sdram
     - link lost level
   * - ``card.crossings.power_reset``
     - domain reset
     - clk_ctrl
     - clk_sdram
     - power-up reset of the sdram domain. Its input ``rst_ctrl_n`` asserts only when the PLL lock
       or ``board_rst_n`` falls, which asserts ``rst_sdram_n`` at the same time
   * - ``card.link.u_request_xing``
     - handshake_xing
     - bd_clk
     - clk_ctrl
     - register requests
   * - ``card.link.u_response_xing``
     - handshake_xing
     - clk_ctrl
     - bd_clk
     - register responses
   * - ``card.link.u_startup_xing``
     - handshake_xing
     - clk_ctrl
     - bd_clk
     - start-up and loss event
   * - ``card.link.u_write_cut``
     - sync_bits
     - bd_clk
     - clk_ctrl
     - write cut-off level
   * - ``card.link.u_clock_monitor.u_flag``
     - sync_bits
     - bd_clk
     - clk_ctrl
     - clock monitor flag
   * - ``card.link.u_hold_sync``
     - sync_bits
     - clk_ctrl
     - bd_clk
     - loss hold
   * - ``card.link.u_hold_echo``
     - sync_bits
     - bd_clk
     - clk_ctrl
     - loss hold echoed back
   * - ``card.link.bridge_freeze``
     - asynchronous preset
     - clk_ctrl
     - bd_clk
     - preset of the loss hold register ``frozen``
   * - ``card.link.u_command_xing``
     - handshake_xing
     - clk_ctrl
     - clk_core
     - run commands
   * - ``card.link.u_done_xing``
     - handshake_xing
     - clk_core
     - clk_ctrl
     - run end and error, volume checksum and word count
   * - ``card.link.u_stream``
     - sync_bits
     - clk_ctrl
     - bd_clk
     - read-back mode (CONTROL.STREAM)
   * - ``card.link.u_order_xing``
     - handshake_xing
     - bd_clk
     - clk_ctrl
     - transmit order error
   * - ``card.link.u_revert_xing``
     - handshake_xing
     - bd_clk
     - clk_ctrl
     - bridge input delay reverted (DELAY_REVERT)
   * - ``card.link.u_bringup_busy``
     - sync_bits
     - clk_ctrl
     - bd_clk
     - bring-up busy level (STATUS.BRINGUP_BUSY)
   * - ``card.link.u_memtest_start_xing``
     - handshake_xing
     - clk_ctrl
     - clk_sdram
     - memory test start with its mode, range and seed
   * - ``card.link.u_memtest_result_xing``
     - handshake_xing
     - clk_sdram
     - clk_ctrl
     - memory test result, error count, first failing address and word, failing line mask
   * - ``card.link.u_engine_busy``
     - sync_bits
     - clk_core
     - clk_ctrl
     - engine busy level
   * - ``card.link.u_window_miss_snapshot``
     - snapshot_xing
     - clk_core
     - clk_ctrl
     - window miss count
   * - ``card.link.u_steps_snapshot``
     - snapshot_xing
     - clk_core
     - clk_ctrl
     - step count
   * - ``card.link.u_run_cycles_snapshot``
     - snapshot_xing
     - clk_core
     - clk_ctrl
     - run cycle count
   * - ``card.link.u_stall_cycles_snapshot``
     - snapshot_xing
     - clk_core
     - clk_ctrl
     - stall cycle count
   * - ``card.link.u_busy_cycles_snapshot``
     - snapshot_xing
     - clk_sdram
     - clk_ctrl
     - SDRAM busy cycle count
   * - ``card.link.u_total_cycles_snapshot``
     - snapshot_xing
     - clk_sdram
     - clk_ctrl
     - SDRAM total cycle count
   * - ``card.link.u_init_done``
     - sync_bits
     - clk_sdram
     - clk_ctrl
     - SDRAM init done
   * - ``card.link.u_sdram_error``
     - sync_bits
     - clk_sdram
     - clk_ctrl
     - SDRAM error
   * - ``card.link.u_reset_ctrl.u_window_idle``
     - sync_bits
     - clk_sdram
     - clk_ctrl
     - window reads idle level
   * - ``card.link.u_reset_ctrl.u_core_released``
     - sync_bits
     - clk_core
     - clk_ctrl
     - core reset released
   * - ``card.link.u_reset_ctrl.u_sdram_released``
     - sync_bits
     - clk_sdram
     - clk_ctrl
     - sdram reset released
   * - ``card.link.u_reset_ctrl.u_ctrl``
     - domain reset
     - pins
     - clk_ctrl
     - ctrl domain reset (``rst_ctrl_n``) from the PLL lock and ``board_rst_n``
   * - ``card.link.u_reset_ctrl.u_core``
     - domain reset
     - clk_ctrl
     - clk_core
     - core domain reset (``rst_core_n``)
   * - ``card.link.u_reset_ctrl.u_sdram``
     - domain reset
     - clk_ctrl
     - clk_sdram
     - sdram domain reset (``rst_sdram_n``)
   * - ``card.link.u_reset_ctrl.u_bridge``
     - domain reset
     - clk_ctrl
     - bd_clk
     - bridge domain reset (``rst_bridge_n``), also after a clock loss

The clock monitor flag changes every eighth bridge clock edge (80 ns). The ctrl domain declares
the bridge clock lost after 64 ``clk_ctrl`` cycles (1.28 us) without a change.

The preset ``bridge_freeze`` of the loss hold register ``frozen`` is asynchronous because it must
take effect while the bridge clock is stopped. It is raised only when the synchronized hold has
not come back, and it falls only after the hold is echoed with the register input already high,
so its release never changes the register. While the bridge clock still runs, the preset can meet
a clock edge and the register can go metastable. The row names the preset net, because the
register keeps no name of its own in the netlist.

The link flush resets the four DMA crossings from their bridge side. ``dma_bridge_rst_n`` is a
``bd_clk`` register in ``memory_crossings`` that goes low for four bridge cycles (40 ns) after
each ``dma_flush`` pulse of the parser. It is the write-side reset of ``dma_command_fifo`` and
``dma_write_fifo`` and the read-side reset of ``dma_read_fifo`` and ``dma_done_fifo``. Inside each
FIFO it is combined with the sdram-side reset and drives the reset synchronizers of both sides, as
it does through ``abort_reset``. The check matches the paths into these synchronizers to the four
FIFO rows and to ``abort_reset``, and it judges the registers that their outputs reset as
described under Reset assertions. A FIFO reopens only after each side has seen the
other leave reset through its alive synchronizer, and the parser's waits for the crossings to
close and to reopen are each ended by one link bound (see Bounded waits in the link protocol
section).

``card.link.u_pin_reset`` crosses no clock and is not listed. It synchronizes a ``bd_clk``
register that ``bd_rst_n`` sets asynchronously, and a pin launches no crossing.
``card.link.u_reset_ctrl.u_ctrl`` takes only the PLL lock and ``board_rst_n`` and is listed as the
domain reset of ``clk_ctrl``.

The dynamic phase inputs of the PLL (PHASESEL0, PHASESEL1, PHASEDIR and PHASESTEP) are driven by
``clk_ctrl`` registers in ``card.link.u_phase_ctrl`` and are not listed. The PLL is not a fabric
clock domain, so they are asynchronous PLL inputs, and the check does not trace paths into it.
Their timing is given under Dynamic phase of CLKOS2. The 34 DELAYF cells on the bridge data, RXF#
and TXE# inputs have LOADN tied high and take MOVE and DIRECTION from ``bd_clk`` registers of the
parser, so their controls cross no clock either. A DELAYF is combinational from A to Z, as the
DELAYG of release 1.2 was.

Crossing check
~~~~~~~~~~~~~~

nextpnr does not time paths between unrelated clocks, and ``set_false_path`` has no effect in
it, so ``make crossing-check`` traces the routed netlist itself. Every input of a clocked cell is
followed back through combinational cells to the registers that launch it. A path whose launching
clock is not the clock of its endpoint is a crossing. Pins and the PLL lock output launch no
crossing. An endpoint reached from several clocks is judged once for each source clock, and every
crossing path must end in one of the structures below, inside an instance of the crossing list
whose From and To clocks match the path. The data inputs of a register are DI, M, the clock
enable CE and a synchronous reset (LSR with SRMODE LSR_OVER_CE), so a synchronous reset from
another clock is an ordinary crossing. An asynchronous reset (SRMODE ASYNC) is judged as a reset
assertion instead. In a logic cell the output F follows A to D and the carry input, and only the
wide mux output OFX also follows M, F1, FXA and FXB.

.. list-table::
   :header-rows: 1

   * - End of the path
     - Structure required
     - Bound
   * - Synchronizer first stage: the first ``chain`` register of a ``sync_bits``, or of the
       request, acknowledge and alive synchronizers inside the FIFOs and handshakes
     - fed by exactly one register and no other source except constants, and drives only data
       inputs of registers on its own clock
     - arrival below one destination period
   * - Gray pointer: the first stage of ``u_wr_gray`` or ``u_rd_gray`` in an ``async_fifo``
     - as a synchronizer first stage
     - as a synchronizer, and the arrivals of all bits of the pointer within one source period
   * - FIFO read register: ``ram_q`` of an ``async_fifo`` built on LUT RAM
     - reached from the write clock only through the LUT RAM
     - write clock to RAM output plus the routed arrival below k destination periods less the
       register window
   * - Held data: any destination register reached from the source side of a ``handshake_xing``
       or ``snapshot_xing``
     - every launching register of that clock is the ``hold`` register of the instance or is reset
       by its source-side reset synchronizer
     - routed arrival below k destination periods less the register window
   * - Reset synchronizer: the asynchronous reset of a register of a ``reset_sync`` or domain reset
       row, or of the reset synchronizers inside the FIFOs and handshakes
     - none
     - none, because the chain releases the reset on its own clock
   * - Reset synchronizer stage: a data input of a reset synchronizer register, reached through
       the asynchronous reset of an earlier register of the same synchronizer
     - as a synchronizer first stage, for the earlier register
     - arrival below one destination period
   * - Asynchronous preset: a reset input driven by the listed net
     - none
     - none, see ``frozen`` above

nextpnr keeps one name for each net, so the check takes every other name of a net from the
synthesized netlist that nextpnr read. Synthesis also drops names and merges synchronizers and
reset chains that have the same input and clock. The check therefore finds an instance by the
names that survive on the register's own output, its input or its reset synchronizer, and a
merged register stands for every row whose direction it matches.

The arrival of a path is its routed arrival time from the launching clock edge (clock to output,
logic and routing) in the nextpnr detailed timing report. The report gives one arrival for each
launching clock of an endpoint but does not say which is which. Where a source clock is the only
one that reaches the endpoint, the figure is exact. Where the endpoint is also reached from its
own clock, the check takes the largest arrival at the endpoint, which bounds the crossing path
from above.

LUT RAM and held data rely on the synchronizer that passes their flag. A word written at a write
clock edge t0 is joined by the new write pointer at that edge. The first stage of the pointer
synchronizer can capture the new pointer no earlier than the read clock edge e1 >= t0 - t_hold,
and the read register loads the word no earlier than e1 + k T, where T is the destination period
and k is the least number of destination registers from the first stage to the read register, as
traced in the netlist. The word must therefore be settled at the read register within
k T - t_setup - t_hold of t0. In ``async_fifo`` k is 3 (two synchronizer stages and the pointer
register), and in ``handshake_xing`` k is 2 (two synchronizer stages, then the destination
register loads on ``dst_valid``). nextpnr does not time the path from the write clock through the
LUT RAM, so the check adds the write clock to output delay of the RAM (SDPRAME WCK to F, 0.717 ns)
to the routed arrival at the read register. The register window t_setup + t_hold is 0.232 ns
(SLOGICB DI). Both figures are taken from the Trellis database for LFE5U-85F speed 8 when the check
runs. The FIFOs on block RAM read their data out of the RAM on the read clock, so their read
register is not a crossing in the netlist and the same pointer latency covers them.

The check fails when the routed or synthesized netlist, the timing report, this list or the
timing database is missing, when a line of any of them cannot be parsed, when a cell type is
unknown to it, and when an endpoint that needs a figure has no arrival in the report.
``make crossing-check-planted`` places and routes the committed RTL with one unsynchronized
crossing added and passes only when the check fails on that path.
``make crossing-check-planted-reset`` does the same with the ``clk_sdram`` register
``mem_link_lost`` cleared asynchronously by ``rst_core_n``. The Gray coding of the
pointer registers is not visible in the netlist. It is checked in simulation instead, by an
assertion in ``async_fifo`` that each Gray pointer changes by at most one bit per edge of its own
clock. The assertion is disabled while either side of the FIFO is in reset, because the
asynchronous clear may move any number of bits. Every testbench that builds a FIFO carries it, and
``make sim-gray-fault`` must fail a top-level test on RTL in which the DMA write crossing sends a
binary write pointer (define ``PLANT_BINARY_POINTER``).

Reset assertions
~~~~~~~~~~~~~~~~

A register with an asynchronous reset (SRMODE ASYNC) is cleared when its reset asserts, at any
point of its own clock cycle, and its output changes at that point. ``make crossing-check`` follows
the reset input of every such register back through combinational cells, and on through the
asynchronous reset of every register it meets, to the registers that launch the assertion. Each
launching register gives a clock. An assertion launched on the clock of the cleared register stays
inside its domain. One launched on another clock is allowed only in two places:

* into a register of a reset synchronizer (a ``reset_sync`` or domain reset row, or ``u_a_reset``
  and ``u_b_reset`` inside a FIFO or handshake), which is there to take it
* into a register of clock D from the output of a domain reset of D

A domain reset is a reset synchronizer whose output asserts only together with the reset of its
own domain, so that no register of the domain still runs when it asserts. The four synchronizers
of ``reset_ctrl`` are domain resets, and any other must be listed with its reason. The trace stops
at the output of a domain reset, and every register of a domain reset row must run on the To clock
of the row. A listed asynchronous preset is accepted as described above, and the trace does not
follow it through its register. Every other assertion from another clock fails the check as an
unsynchronized reset assertion, and the message names the launching registers and the cleared
register that the assertion passed through.

A register belongs to a reset synchronizer when a name of its output lies below the instance path
(``chain``, ``caught`` in a synchronizer with a synchronous output, or ``rst_n_out``). Synthesis
often drops every such name from the last stage, so a register also belongs to it when an earlier
stage feeds it on the same clock and the same reset.

A register cleared from another clock changes its output between two edges of its own clock, so
the registers that load this output see a crossing as well. Such a load is reported only when the
cleared register is not reported itself. Inside a reset synchronizer it is the input of the next
stage, which is judged as a synchronizer input. A synchronizer that clears only its first register
asynchronously and passes it on through plain registers therefore asserts its output at an edge of
its own clock. The registers that take this output as a synchronous reset (SRMODE LSR_OVER_CE) see
a path of their own clock, and only the input of the second register is a crossing.

The check fails when a register uses its reset without SRMODE ASYNC or LSR_OVER_CE and LSRMUX LSR
or INV in the routed netlist, when a block RAM or multiplier uses a reset in a mode other than
SYNC, and when a reset trace loops back on itself. The summary line gives the number of reset
assertion paths, one for each cleared register or load and each source clock, and how many of them
are unsynchronized.

Resets
------

Each domain has its own synchronizer, with asynchronous assertion and synchronous release.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Release
   * - ctrl
     - PLL lock low, ``board_rst_n`` low
     - first, because the release timers of the other domains run on ``clk_ctrl``
   * - sdram
     - PLL lock low, ``board_rst_n`` low, SDRAM_RESET register, the engine bound, the second link
       bound, the hold of a phase change
     - after ctrl and before core, so that refresh starts before the engine, and after a phase
       change only once the steps are done
   * - core
     - PLL lock low, ``board_rst_n`` low, ENGINE_RESET register
     - after sdram has completed its init sequence, and after an engine reset only once every
       window read in flight has returned or been failed by an SDRAM reset
   * - bridge
     - PLL lock low, ``board_rst_n`` low, recovery after a bridge clock loss or a ``bd_rst_n``
       pulse (the pin itself starts a recovery and resets nothing directly)
     - on its own clock
   * - ``clk_sdram_shift``
     - none
     - drives only the SDRAM clock pins; its phase is kept through every reset

ENGINE_RESET abandons the reconstruction and keeps SDRAM and the link alive. SDRAM_RESET reruns the
init sequence and fails every request in flight with the error status. A crossing is always reset
as a whole. Either domain's reset is caught on each side by a register that it clears
asynchronously, so that a pulse of any width is held, and reaches the side's registers through two
plain registers of the side's own clock as a synchronous reset. A domain that keeps running
therefore sees the crossing close at one of its clock edges, and every register that samples the
crossing sees the same cycle. A word that a side passes or takes before its reset acts, two or
three of its cycles after the assertion, is passed or taken whole, or lost whole. A side leaves
reset 16 cycles of its own clock after the reset is released, and only once it has seen the other
side's alive flag low through a synchronizer that no reset clears. The hold, at least 128 ns at
125 MHz, outlasts the other side's entry into reset while both clocks run, which takes at most four
cycles of the slowest clock (80 ns at 50 MHz), and the watch keeps a side closed while the other
side's clock is stopped, until that side has been reset. While a domain is in reset,
every port into it refuses transfers (status 6 on the link).

The core domain is released only when no window read is in flight and the window port of the
sdram domain is open. ``memory_crossings`` counts the window words owed in the sdram domain. The
count rises by eight when the window port takes a request from ``window_request_fifo`` and falls
by one for every word that the port answers with ``wrsp_err`` low. A register holds the level
``mem_window_idle`` high while the count is zero and the port has sent its error notice since the
last reset of the sdram domain. ``reset_ctrl`` brings the level into the ctrl domain through
``u_window_idle`` and releases the core domain once the engine reset hold of 16 ``clk_ctrl``
cycles (320 ns) has passed and the synchronized level is high. The hold covers a request that the
sdram side took in the cycles before the engine reset acted on the sdram side of
``window_request_fifo``, which reaches the
synchronized level within three ``clk_ctrl`` cycles. The words that return while the core domain
is in reset meet the closed ``window_response_fifo`` and are dropped, so no word of an abandoned
run reaches the engine.

An SDRAM_RESET fails every request in flight and clears the count with the rest of the sdram
domain. The level stays low until the window port has sent its notice after the init sequence.
An engine reset that waits for returns is therefore released shortly after an SDRAM_RESET
completes, and an engine reset during an SDRAM_RESET is released only after it. In both cases the
notice meets the closed crossing and is lost, because the engine would otherwise take it for a
failure of the run started after the release. At power-up the core domain is released after the
SDRAM init sequence in the same way.

A run that ends on an SDRAM error (code 3) abandons the window reads it has in flight without a
reset. ``reset_ctrl`` therefore also holds the next run after every run end (``run_ended`` in,
``start_allowed`` out) for the same hold of 16 ``clk_ctrl`` cycles, which covers a request still in
``window_request_fifo``, and then until the same level shows that the ended run's window reads have
returned or been failed. No word of an abandoned run then reaches a later run, whatever the sequence
of runs, resets and SDRAM errors. Window reads still carry a 2-bit run number, which is no longer
the only guard.

The I/O registers have no reset. They take their configuration values (listed in the pin and bank
plan) when the device configures, and they follow the core logic from the first clock edge on.

Phase change
~~~~~~~~~~~~

``phase_ctrl`` runs on ``clk_ctrl`` in ``link_subsystem``. When ``ctrl_regs`` accepts an SDRAM_PHASE
write that moves the phase, it sets BRINGUP_BUSY and starts ``phase_ctrl``, which raises its hold
level at least 8 ``clk_ctrl`` cycles later. The parser sees BRINGUP_BUSY through ``u_bringup_busy``
before the SDRAM crossing closes. The hold is ORed with the SDRAM_RESET request at the
``sdram_reset`` input of ``reset_ctrl``, so the sdram domain is reset as by SDRAM_RESET and stays in
reset for as long as the hold is high. ``phase_ctrl`` waits until SDRAM_READY is clear, takes the
step count d = (t - c) modulo 32 in -16 to 15 from the current position c to the target t, and
issues as many steps as the magnitude of d, in the direction of its sign (PHASEDIR 0 for a positive
d). SDRAM_PHASE moves one step, wrapped into -16 to 15, when PHASESTEP rises. After the last step
the hold falls, ``reset_ctrl`` releases the sdram domain after its 64-cycle SDRAM hold, and the
controller runs its warm init. ``phase_ctrl`` stays busy, and with it BRINGUP_BUSY, until
SDRAM_READY is set again.

A change of 16 steps keeps the sdram domain in reset for about 1,080 ``clk_ctrl`` cycles (21.6 us)
and then for the 64 cycles of the SDRAM hold, about 23 us in all. The refresh gap is then about
3,900 sdram cycles, below the 5,552 that keep every row within 64 ms (see Reset in the SDRAM
section), but a phase outside the window can mis-sample the refreshes and commands of the init, so
the contents are not relied upon. The bring-up operation marks both scan buffers instead (see
Incomplete marks in the card interface description).

Settings kept through resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PLL keeps its phase and every DELAYF keeps its delay through every card reset and board reset,
because the RST input of the PLL is tied low and the LOADN inputs of the DELAYF are tied high, so
only configuration sets them. The registers that name those positions therefore
have no reset at all. They take their values when the device configures and keep them through
ENGINE_RESET, SDRAM_RESET, the engine and link bounds, every recovery of the bridge domain and
``board_rst_n``.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers without reset
     - Value at configuration
   * - ``phase_ctrl``
     - position (read as SDRAM_PHASE), state machine, goal, step and settle counter, hold,
       PHASEDIR and PHASESTEP registers
     - position 0, idle, hold low
   * - ``bridge_delay``
     - current value, confirmed value, trial and search trial flags, search results (SEARCH_LOW,
       SEARCH_HIGH, LOW_OPEN, HIGH_OPEN, SEARCH_FOUND, SEARCHED)
     - 108, 108, no trial, no search

A phase change in progress when ``board_rst_n`` falls is not stopped. Its hold still reaches
``reset_ctrl``, so the sdram domain stays in reset after the ctrl domain is released until the
steps are done, and SDRAM_PHASE always names the position of the PLL. ``ctrl_regs`` is reset with
the ctrl domain, and its BRINGUP_BUSY follows the busy level of ``phase_ctrl`` again from the
first cycle after the release.

The rest of ``bridge_delay`` (the move engine, the trial counter, the search bookkeeping and the
MOVE, DIRECTION and ``rx_pause`` registers) is reset with the bridge domain, through a synchronizer
of its own. ``rst_bridge_n`` sets a flag asynchronously, and the flag passes two ``bd_clk``
registers before it resets the controller synchronously. The commands from the parser are
registered under the same synchronized reset. An asynchronous reset could cut a MOVE pulse short
or fall between the step of the DELAYF and the step of the current value, and the two would then
disagree for good. In the first cycle after its reset the controller compares its settings. When a
trial was running, or the current value differs from the confirmed one because a move or a search
was cut short, it moves back to the confirmed value before the parser takes its start-up data, and
a reverted trial pulses the event that sets DELAY_REVERT. A move that was still pending is dropped.

Engine bound
~~~~~~~~~~~~

Both waits on ``u_window_idle``, the release after an engine reset and the run-start wait, are
bounded by one counter of ``clk_ctrl`` cycles in ``reset_ctrl`` (parameter ``ENGINE_BOUND``). It is
held at zero from every reset of the sdram domain until the idle level has been seen once after the
release, which happens only after the SDRAM init and the window port's notice. The power-up wait and
every SDRAM init are therefore left out, and the bound can neither fire inside an init nor restart
one. At the bound ``reset_ctrl`` resets the sdram domain as for SDRAM_RESET, pulses
``engine_timeout`` (sticky ENGINE_TIMEOUT and ENGINE_TIMEOUT_COUNT in ``ctrl_regs``), and releases
the core domain, or allows the start, once the SDRAM init has completed and the window port has sent
its notice. The reset fails the window reads still in flight. After an engine reset their notice
meets the closed crossing, and after a run end the idle engine discards it, as it discards the
notice of any SDRAM_RESET between runs. ``reset_ctrl`` also takes ``link_sdram_reset`` and handles
it as SDRAM_RESET. ``ctrl_regs`` raises this pulse, and sets the sticky SDRAM_ERROR, when the parser
reports its second link bound through ``u_request_xing``, which it does only while the sdram side
still holds the transfer (see Bounded waits in the link protocol section). The value of the bound,
the longest wait of a working card and the refresh gap of one automatic reset are derived under
Bounds in the card interface description.

I/O timing
----------

Every input and output register of the two external interfaces is in the I/O cell, so each
interface has a fixed budget that placement cannot change. nextpnr does not time these paths, so
the budgets below rest on the listed figures.

The I/O cell figures are taken from the Trellis database for LFE5U-85F speed 8, the cell timing
that nextpnr-ecp5 uses for this grade. It gives a minimum, typical and maximum delay for each path
and has no fast-process corner. The slow corner takes the maximum, and the fast corner is assumed
to be 60 % of the minimum. Each budget is closed at both corners, because the clock network, the
input buffer and the delay element of one device move together. Every other figure is assumed and
must be checked against the parts and the board that are built. The budgets set the build phase of
``sd_clk`` and the build value of the bridge input delay. Both can be measured and set on the board
at run time, with the sweeps described under Board bring-up in the card interface description.

.. list-table:: I/O cell figures (Trellis database for LFE5U-85F speed 8)
   :header-rows: 1

   * - Trellis cell
     - Path
     - Minimum
     - Maximum
   * - ``IOLOGIC:MODE=OREG``
     - CLK to IOLDO
     - 1.018 ns
     - 1.018 ns
   * - ``IOLOGIC:MODE=ODDRX1F``
     - CLK to IOLDO
     - 0.739 ns
     - 0.743 ns
   * - ``IOLOGIC:MODE=TSREG``
     - CLK to IOLTO
     - 0.763 ns
     - 0.763 ns
   * - ``IOLOGIC:MODE=IREG``
     - DI setup to CLK, hold after CLK
     - 0.317 ns, 0.258 ns
     - 0.317 ns, 0.258 ns
   * - ``PIO:IOTYPE=LVCMOS33``
     - PADDO to PAD (output buffer)
     - 1.819 ns
     - 2.193 ns
   * - ``PIO:IOTYPE=LVCMOS33``
     - PADDT to PAD (output enable)
     - 2.113 ns
     - 2.542 ns
   * - ``PIO:IOTYPE=LVCMOS33``
     - PAD to PADDI (input buffer)
     - 0.921 ns
     - 0.970 ns

The database has no figure for the wire between the buffer and the register inside the I/O cell,
which is taken as zero, nor for the global clock network and the delay element, which are assumed
below.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Source
   * - Output register clock to pad (OREG and LVCMOS33 output buffer)
     - 3.21 ns
     - 1.70 ns
     - Trellis database, fast assumed
   * - ODDRX1F clock to pad (ODDRX1F and LVCMOS33 output buffer)
     - 2.94 ns
     - 1.54 ns
     - Trellis database, fast assumed
   * - Tristate register clock to pad (TSREG and LVCMOS33 output enable)
     - 3.31 ns
     - 1.73 ns
     - Trellis database, fast assumed
   * - Pad to input register (LVCMOS33 input buffer)
     - 0.97 ns
     - 0.55 ns
     - Trellis database, fast assumed
   * - Input register setup, hold (IREG)
     - 0.317 ns, 0.258 ns
     - same
     - Trellis database
   * - Skew of ``clk_sdram_shift`` against ``clk_sdram`` at the I/O cells, with PLL phase error
       and jitter
     - +-0.30 ns
     - +-0.30 ns
     - assumed
   * - Difference between two output paths of the same kind
     - +-0.10 ns
     - +-0.10 ns
     - assumed
   * - ``bd_clk`` pad to the I/O cells through DCCA and the global network
     - 3.5 ns
     - 1.5 ns
     - assumed
   * - DELAYF step
     - 27.5 ps
     - 22.5 ps
     - assumed (25 ps +-10 %)
   * - SDRAM access time tAC (CL3), output hold tOH
     - 5.4 ns, 2.7 ns
     -
     - assumed, 512 Mbit x16 SDR part rated for 133 MHz at CL3
   * - SDRAM input setup tIS, hold tIH
     - 1.5 ns, 0.8 ns
     -
     - assumed, same part
   * - Bridge clock to DATA, BE, RXF#, TXE#
     - 1.0 to 7.0 ns
     -
     - assumed, FT601-class bridge in 245 synchronous FIFO mode
   * - Bridge input setup, hold
     - 1.0 ns, 0 ns
     -
     - assumed, same part
   * - Board traces: ``sd_clk``, SDRAM DQ, bridge clock, bridge signals
     - 0.4 to 0.6 ns
     -
     - assumed
   * - Board traces: SDRAM address and command (two loads)
     - 0.4 to 0.8 ns
     -
     - assumed

SDRAM commands and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands, addresses, masks and write data leave their output registers on ``clk_sdram``. The
SDRAM samples them on ``sd_clk``, which leaves its ODDRX1F on ``clk_sdram_shift``, delayed by a
phase p. Both paths are on the same device, so only their difference counts. At the SDRAM balls the
clock edge follows the command by

  d = p + (ODDRX1F path - output register path) + (clock trace - command trace) +- 0.30

The two output paths differ by -0.275 ns (slow) or -0.167 ns (fast), which is -0.375 to -0.067 ns
with 0.10 ns of mismatch. The traces differ by -0.4 to +0.2 ns. So d lies between p - 1.075 ns and
p + 0.433 ns.

* Setup at the SDRAM needs p - 1.075 >= tIS = 1.5, so p >= 2.575 ns.
* Hold at the SDRAM needs 8.0 - (p + 0.433) >= tIH = 0.8, so p <= 6.767 ns.

Write data has the shorter DQ traces and lies inside the same bounds.

SDRAM read data
~~~~~~~~~~~~~~~

The SDRAM drives a read word tAC after an edge of ``sd_clk`` and holds it until tOH after the next
edge. The input registers capture it on ``clk_sdram``. Relative to the ``clk_sdram`` edge whose
shifted copy made that SDRAM edge, the word is valid at the input register

* At the slow corner it is valid from p + 0.30 + 2.94 + 0.6 + 5.4 + 0.6 + 0.97 = p + 10.81 ns to
  p - 0.30 + 2.94 + 0.4 + 8.0 + 2.7 + 0.4 + 0.97 = p + 15.11 ns.
* At the fast corner it is valid from p + 0.30 + 1.54 + 0.6 + 5.4 + 0.6 + 0.55 = p + 8.99 ns to
  p - 0.30 + 1.54 + 0.4 + 8.0 + 2.7 + 0.4 + 0.55 = p + 13.29 ns.

The capture edge two periods later (16 ns) needs 16 - 0.317 >= p + 10.81 at the slow corner and
16 + 0.258 <= p + 13.29 at the fast corner, so 2.97 ns <= p <= 4.87 ns. The other two conditions
(p >= 1.15 ns, p <= 6.69 ns) are weaker. The valid window for p is 1.90 ns wide, and together with
the command bounds p must lie between 2.97 ns and 4.87 ns.

The PLL sets p in steps of 0.25 ns (see Dynamic phase of CLKOS2). The window holds the eight
positions SDRAM_PHASE -4 to 3 (p = 3.00 ns to 4.75 ns). The build phase p = 4.00 ns (two VCO
cycles, SDRAM_PHASE 0) is the position nearest the middle, 3.92 ns. It leaves these margins:

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - Read, setup at the input register (slow corner)
     - 0.87 ns
   * - Read, hold at the input register (fast corner)
     - 1.03 ns
   * - Command and write data, setup at the SDRAM
     - 1.43 ns
   * - Command and write data, hold at the SDRAM
     - 2.77 ns

With p = 4.00 ns, a READ command that ``sdram_subsystem`` drives on its ``sd_*`` outputs from
``clk_sdram`` edge n is loaded into the output registers at edge n + 1 and sampled by the SDRAM
6.7 ns later (nominal). The first read word is captured by the input registers at edge n + 5 and
is on ``sd_dq_i`` from edge n + 5 until edge n + 6, the next word one cycle later. This is CAS
latency 3 plus the output and the input register. The capture edge is the same for every p inside
the window, because the window was derived for the edge two periods after the SDRAM edge, so
CAPTURE_DELAY stays 5 at every position that the phase sweep accepts.

The window is derived for both corners and the assumed skew of the PLL outputs. A board sits at
one corner and has its own traces, so it passes at other positions, and usually at more of them.
The phase sweep measures them directly. A position passes when the memory test of the address-line
set passes there, which needs the commands, the write data and the read data to be sampled right,
so the passing positions are those at which p lies inside both the read window and the command
window of that board, to 0.25 ns. A longer ``sd_clk`` trace moves both windows earlier by its
extra delay, and a longer DQ trace moves the read window earlier, so a board whose read round trip
is long can fail at the build phase and pass a few positions below it. The passing run is taken
around the circle and may straddle p = 0. Its width in positions times 0.25 ns is the window that
the board gives, measured to one step, and the sweep sets the middle of it.

Bridge inputs
~~~~~~~~~~~~~

The bridge launches DATA, BE, RXF# and TXE# on the rising edge of its clock, and the input
registers capture DATA, RXF# and TXE# on the next rising edge of ``clk_bridge``. The bridge clock
has no PLL, so the input registers see it after the global network, 1.5 ns to 3.5 ns after the
pin. Relative to the bridge clock edge, with an input delay D:

* The clock reaches the registers 3.9 ns to 4.1 ns after the bridge clock edge at the slow
  corner and 1.9 ns to 2.1 ns at the fast corner.
* The data reaches them no earlier than 1.0 + 0.4 + 0.97 + D = 2.37 ns + D (slow) or
  1.95 ns + D (fast), and no later than 7.0 + 0.6 + 0.97 + D = 8.57 ns + D (slow) or
  8.15 ns + D (fast).

Without the delay element the hold check fails at both corners: 2.37 ns against
4.1 + 0.258 = 4.36 ns (slow) and 1.95 ns against 2.36 ns (fast). The bridge inputs therefore pass
through the I/O delay element. The 32 data lines, RXF# and TXE# (34 inputs) each have a DELAYF with
DEL_MODE "USER_DEFINED", DEL_VALUE 108 and LOADN tied high. The byte enables received from the chip
are ignored and have no input path. The DELAYF takes DEL_VALUE at configuration and moves one step
at a time under dynamic control, and the delay controller in the bridge domain moves all 34
together (see Bridge input delay in the card interface description). It has 128 values, 0 to 127,
so its range covers 2.86 ns (fast) to 3.49 ns (slow).

With DELAYF at n steps, hold at the slow corner needs 2.37 + 0.0275 n >= 4.36, so n >= 73, and
setup at the fast corner needs 8.15 + 0.0225 n + 0.317 <= 10 + 1.9, so n <= 152. Setup at the slow
corner (8.57 + 0.0275 n + 0.317 <= 13.9, n <= 182) and hold at the fast corner (n >= 19) are
weaker. Every value from 73 to 127 therefore meets both checks at both corners, and the setup edge
lies beyond the end of the range. The build value n = 108 (about 2.7 ns) balances the two binding
margins at 0.98 ns (hold, slow) and 1.00 ns (setup, fast).

The window for n is wide only because the clock network, input buffer and delay element are taken
to track each other. If the 1.5 ns to 3.5 ns of the clock network were a spread between devices
at the same corner, n would have to be 108 or 109, with about 20 ps of margin. The insertion delay
and the step of the delay element are the least certain figures of this budget, so the value is
measured on the board.

A delay sweep measures the window of one board directly. A value passes when the host's words
arrive intact at it, that is, when every one of the 34 inputs meets setup and hold at its input
register. The low end of the passing run is the hold edge, where the earliest change of the data
plus the delay just clears the clock at the register plus the hold time, and the high end is the
setup edge. The sweep thus measures the bridge's clock-to-output times, the traces, the input
buffer and the delay against the insertion delay of the global network as they are on that board,
which this budget can only bound. With the chip's full output delay spread of 6.0 ns and 0.2 ns of
trace difference, the window is 10 - 6.2 - 0.575 = 3.2 ns wide, about the range of the DELAYF, so
a sweep usually finds one edge. An end of the run at 0 or 127 is open, because the edge beyond it
was not found. On a board that matches the figures above, the hold edge lies between 19 (fast)
and 73 (slow) and the setup edge beyond 127, so the high end is open. The value is then set
40 steps (1.0 ns, the binding margin of the build value) from the measured edge toward the open
end, and the margin on the open side is reported as not measured. The rule for every case is
given under Delay search in the card interface description.

Bridge outputs
~~~~~~~~~~~~~~

DATA, BE, RD#, WR#, OE# and SIWU# leave their output registers on ``clk_bridge`` and are sampled by
the bridge on its next clock edge.

* For setup they arrive 0.6 + 3.5 + 3.21 + 0.6 = 7.91 ns after the edge (slow corner), against
  10 - 1.0 = 9.0 ns, a margin of 1.09 ns.
* For hold they change no earlier than 0.4 + 1.5 + 1.70 + 0.4 = 4.00 ns after the edge (fast
  corner), against 0 ns, a margin of 4.00 ns.
* The data bus is enabled or released 0.6 + 3.5 + 3.31 + 0.6 = 8.01 ns after a bridge clock edge at
  the slow corner, within the cycle.

The turn-around of the data bus between the bridge and the card is set by the pin protocol (OE#
and the one-cycle register delay on both sides), not by these figures.

Testbench board model
~~~~~~~~~~~~~~~~~~~~~

The simulation stand-ins of the output registers, the ODDRX1F and the I/O buffers have no delay.
The stand-ins of the input registers take a pseudo-random value when their input changes within
the setup or hold time of the IREG figures (0.317 ns, 0.258 ns) around the clock edge, so a capture
outside the window fails as it would on the hardware. The DELAYF stand-in delays its input by
25 ps a step, and the PLL stand-in moves CLKOS2 with the figures under Dynamic phase of CLKOS2. The
testbench adds every other delay as a board delay. Its nominal board uses the delays below, which
follow this section (the bridge side at the slow corner).

.. list-table:: Nominal testbench board
   :header-rows: 1

   * - Path
     - Delay
     - Window that follows
   * - card pins to the SDRAM (``sd_clk``, commands), SDRAM to the card (DQ)
     - 3 ns, 1 ns
     - read word at the input registers from p + 25.4 ns to p + 30.7 ns after the edge that loads
       the READ into its output register (29.4 ns to 34.7 ns at p = 4.00 ns), so p from 1.56 ns to
       6.28 ns, SDRAM_PHASE -9 to 9
   * - ``bd_clk`` pin to the input registers
     - 4.0 ns
     -
   * - bridge clock edge to a change at the DELAYF input (clock to output, trace, input buffer)
     - 2.37 ns to 8.57 ns
     - DELAYF from 76 (hold edge) to beyond 127 (setup edge at 204)

The windows of the nominal board are wider than those of the budget, because it models one corner
with no skew between paths. The build phase and the build delay lie well inside them.
