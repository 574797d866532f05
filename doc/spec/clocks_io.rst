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
     - 125 MHz, 4.0 ns after ``clk_sdram``
     - the two ODDRX1F that drive ``sd_clk``, nothing else
   * - ``clk_ctrl``
     - PLL CLKOS3
     - 50 MHz
     - registers, ownership, sequencer, reset controller, clock monitor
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
     - 4.0 ns (180 degrees)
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

The constraints give only ``clk25`` (25 MHz) and ``bd_clk`` (100 MHz). nextpnr-ecp5 derives
100, 125, 125 and 50 MHz for the four PLL outputs from the PLL parameters and logs each derived
constraint. ``make pnr-report`` fails unless the four timed clocks carry exactly these constraints
and ``clk_sdram_shift`` has its derived 125 MHz.

Clock crossings
---------------

Every crossing is asynchronous. Data crosses in gray-pointer FIFOs (``async_fifo``), requests and
responses in four-phase handshakes (``handshake_xing``), counters as snapshots
(``snapshot_xing``) and single status levels through two-register synchronizers (``sync_bits``).
Every FIFO and handshake is reset as a whole from both sides.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Carried by
   * - core
     - sdram
     - window read requests, write-back words
     - ``window_request_fifo``, ``writeback_fifo``
   * - sdram
     - core
     - window read data, write-back acknowledgements
     - ``window_response_fifo``, ``writeback_ack_fifo``
   * - bridge
     - sdram
     - DMA commands, DMA write data
     - ``dma_command_fifo``, ``dma_write_fifo``
   * - sdram
     - bridge
     - DMA read data, DMA completions
     - ``dma_read_fifo``, ``dma_done_fifo``
   * - bridge
     - sdram
     - link lost level
     - ``lost_sync``
   * - bridge
     - ctrl
     - register requests, write cut-off level, clock monitor flag
     - ``u_request_xing``, ``u_write_cut``, ``clock_monitor`` flag synchronizer
   * - ctrl
     - bridge
     - responses, start-up and loss event
     - ``u_response_xing``, ``u_startup_xing``
   * - ctrl
     - core
     - run commands
     - ``u_command_xing``
   * - core
     - ctrl
     - run end and error, busy level, counter snapshots
     - ``u_done_xing``, ``u_engine_busy``, four ``snapshot_xing``
   * - sdram
     - ctrl
     - init done, error, busy and total cycle snapshots
     - ``u_init_done``, ``u_sdram_error``, two ``snapshot_xing``
   * - every domain
     - ctrl
     - reset released levels
     - ``sync_bits`` in ``reset_ctrl``

The clock monitor flag changes every eighth bridge clock edge (80 ns). The ctrl domain declares
the bridge clock lost after 64 ``clk_ctrl`` cycles (1.28 us) without a change.

nextpnr times no path between unrelated clocks, so ``make crossing-check`` bounds the crossings in
the routed design. It traces every timed endpoint back through combinational cells of the routed
netlist to the clocks that launch it. An endpoint with a launch clock other than its own is a
crossing. Its arrival time from the launch edge (clock to output, logic and routing, from the
nextpnr detailed timing report) must be below the period of the destination clock. For every
gray pointer (a crossing driven by a net whose name contains ``gray``), the arrival of its
slowest bit minus that of its fastest bit must be below one period of the source clock. Endpoints
whose report entries mix several launch clocks are judged by their worst entry. nextpnr does not
time the path from the write clock through the LUT RAM of the small FIFOs to their read register.
That data is read only after its write pointer has passed the two-register synchronizer, at least
two destination cycles after the write.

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
     - with core and sdram
   * - sdram
     - PLL lock low, ``board_rst_n`` low, SDRAM_RESET register
     - first, so that refresh starts before anything else
   * - core
     - PLL lock low, ``board_rst_n`` low, ENGINE_RESET register
     - after sdram, and after an engine reset only once every request in flight has returned or
       been discarded
   * - bridge
     - power-up, ``bd_rst_n`` low, recovery from bridge clock loss
     - on its own clock
   * - ``clk_sdram_shift``
     - none
     - drives only the SDRAM clock pins

ENGINE_RESET abandons the reconstruction and keeps SDRAM and the link alive. SDRAM_RESET reruns the
init sequence and fails every request in flight with the error status. A crossing is always reset
as a whole: both sides are cleared, and the side whose clock runs stays closed until the other
side reports through a synchronized handshake that it has left reset. While a domain is in reset,
every port into it refuses transfers (status 6 on the link). Window reads carry a run number, so a
late return from an abandoned run is dropped.

The I/O registers have no reset. They take their configuration values (listed in the pin and bank
plan) when the device configures, and they follow the core logic from the first clock edge on.

I/O timing
----------

Every input and output register of the two external interfaces is in the I/O cell, so each
interface has a fixed budget that placement cannot change. nextpnr does not time these paths, so
the budgets below rest on the listed figures.

The FPGA figures come from the Trellis speed-8 timing database that nextpnr uses. It gives one
corner, which is taken as the slow corner. The fast corner is assumed to be 60 % of it. Each budget
is closed at both corners, because the clock network, the input buffer and the delay element of
one device move together. Every other figure is assumed and must be checked against the parts and
the board that are built.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Source
   * - Output register clock to pad (OREG 1.018 ns, LVCMOS33 buffer 2.193 ns)
     - 3.21 ns
     - 1.70 ns
     - Trellis, fast assumed
   * - ODDRX1F clock to pad (0.743 ns and buffer)
     - 2.94 ns
     - 1.54 ns
     - Trellis, fast assumed
   * - Tristate register clock to pad (0.763 ns, buffer enable 2.542 ns)
     - 3.31 ns
     - 1.73 ns
     - Trellis, fast assumed
   * - Pad to input register
     - 0.97 ns
     - 0.55 ns
     - Trellis, fast assumed
   * - Input register setup, hold
     - 0.317 ns, 0.258 ns
     - same
     - Trellis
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
   * - DELAYG step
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

The PLL sets p in steps of 0.25 ns. p = 4.00 ns (two VCO cycles) is the step nearest the middle,
3.92 ns. It leaves these margins:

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
latency 3 plus the output and the input register.

The simulation stand-ins of the I/O primitives have no delay. A testbench reproduces the window of
the hardware when it adds about 3 ns from the card's pins to the SDRAM and about 1 ns back, which
puts the read word at the input registers from about 29.4 ns to 34.7 ns after edge n + 1, around
the capture edge at 32 ns.

Bridge inputs
~~~~~~~~~~~~~

The bridge launches DATA, BE, RXF# and TXE# on the rising edge of its clock, and the input
registers capture them on the next rising edge of ``clk_bridge``. The bridge clock has no PLL, so
the input registers see it after the global network, 1.5 ns to 3.5 ns after the pin. Relative to
the bridge clock edge, with an input delay D:

* The clock reaches the registers 3.9 ns to 4.1 ns after the bridge clock edge at the slow
  corner and 1.9 ns to 2.1 ns at the fast corner.
* The data reaches them no earlier than 1.0 + 0.4 + 0.97 + D = 2.37 ns + D (slow) or
  1.95 ns + D (fast), and no later than 7.0 + 0.6 + 0.97 + D = 8.57 ns + D (slow) or
  8.15 ns + D (fast).

Without the delay element the hold check fails at both corners: 2.37 ns against
4.1 + 0.258 = 4.36 ns (slow) and 1.95 ns against 2.36 ns (fast). The bridge inputs therefore need
the I/O delay element. With DELAYG at n steps, hold at the slow corner needs
2.37 + 0.0275 n >= 4.36, so n >= 73, and setup at the fast corner needs
8.15 + 0.0225 n + 0.317 <= 10 + 1.9, so n <= 152. Setup at the slow corner
(8.57 + 0.0275 n + 0.317 <= 13.9) and hold at the fast corner are weaker. n = 108 (about 2.7 ns)
balances the two binding margins at 0.98 ns (hold, slow) and 1.00 ns (setup, fast).

The window for n is wide only because the clock network, input buffer and delay element are taken
to track each other. If the 1.5 ns to 3.5 ns of the clock network were a spread between devices
at the same corner, n would have to be 108 or 109, with about 20 ps of margin. The insertion delay
and the step of the delay element are the least certain figures of this budget, and the delay
value must be confirmed on the board.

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
