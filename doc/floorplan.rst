=========
Floorplan
=========

The design is placed with one placement region. The SDRAM subsystem (``card.memory``: the SDRAM
controller, the DMA read and write channels, the window port, the write-back port and the memory
test) is held in a box at the right edge of the die, beside the SDRAM pins of banks 2 and 3. Every
other cell is placed by nextpnr without a constraint, including the engine, the link and both sides
of every clock crossing. The region is created by ``constraints/floorplan.py``, which ``make pnr``
passes to nextpnr-ecp5 as its pre-place script, so every seed of every run is placed with it.

Coordinates are nextpnr tile coordinates. X runs from 0 at the left edge to 126 at the right edge
and Y from 0 at the top to 95 at the bottom. The I/O of banks 2 and 3 are in column 126 and those
of banks 6 and 7 in column 0.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - Logic sites (TRELLIS_COMB)
     - Contents
   * - ``sdram``
     - X 100 to 124, Y 20 to 72
     - 9,600
     - SDRAM subsystem cells whose outputs reach only ``clk_sdram`` registers

The SDRAM pins take column 126 from Y 11 to Y 89. The address, bank, command and clock pins lie
between Y 29 and Y 53. The box covers them with 9 rows to spare above and 19 below, so the
controller's command logic sits next to the output registers in the I/O cells. The box is 25
columns wide and 53 rows high. At commit 95c5a76 the region holds 3,126 cells (1,925 TRELLIS_COMB,
1,157 TRELLIS_FF and 44 TRELLIS_RAMW), about a fifth of its sites. The box is left this loose on
purpose, because the static placer's legaliser handles a full region badly (see below), and
because the subsystem then packs toward the pins by itself. In the seventh place and route run its
cells occupy Y 23 to 72 on the four seeds.

Membership
----------

The pre-place script reads the packed netlist and decides each cell as follows:

* A cell belongs to the SDRAM subsystem when its source is in ``rtl/sdram/`` or is
  ``rtl/top/sdram_pads.sv``, or when its name begins with ``card.memory.`` or ``memory_pads.``.
* A register of the subsystem is placed in the region when it is clocked by ``clk_sdram``.
* A LUT, LUT RAM or carry cell of the subsystem is placed in the region when every register its
  outputs reach through logic is clocked by ``clk_sdram``. A cell of ``rtl/sdram/`` is also placed
  there when its outputs reach no register, or only registers on no timed clock.
* A cell whose outputs reach a register of another domain is left free. Such a cell is shared by
  two clocks, and pinning it to one side stretches the other side's path across the die.
* Carry chains, wide multiplexers and LUT RAM are placed as one cluster, so a cluster takes the
  region of its members. A cluster with members bound for different regions is left free.
* Block RAMs are left free, because the static placer's legaliser has placed a block RAM outside
  the region that was meant to hold it.
* I/O cells and I/O registers follow the pin constraints, and the PLL and clock buffers are left to
  nextpnr.

Note that yosys names some cells of a clock crossing after a net of the subsystem, and such a cell
is taken into the region by its name. The fill register of the DMA read crossing, for example, is
named after the DMA read channel's ready input (``card.memory.dma_read.dma_rdata_ready_...``).

The script fails, and nextpnr with it, when a region would hold fewer than 2,000 cells (a renamed
instance would otherwise empty it silently) or when its cells would fill more than 40 % of the
region's sites of any type.

Placement
=========

.. figure:: ../runs/release-1-3.png

   Placement of seed 1 in the release 1.3 run at commit 7ebba3d. The black box is the
   ``sdram`` region. Each colour is the unit with the most cells in a slice.

In the release 1.3 run at 7ebba3d the region holds 3,564 cells (2,295 TRELLIS_COMB), the memory
test left outside it. They occupy Y 19 to 72 on seed 1, Y 19 to 71 on seed 2, Y 20 to 71 on seed
3 and Y 20 to 72 on seed 4, with 5, 2, 0 and 1 cells placed just outside the box. In the run at
38cc7df the region held 3,537 cells (2,280 TRELLIS_COMB).

In the release run of release 1.2 the region held 3,214 cells (1,986 TRELLIS_COMB) on every seed,
none outside the box. They occupy Y 20 to 72 on seed 1, Y 30 to 72 on seed 2, Y 26 to 72 on seed 3
and Y 25 to 66 on seed 4 (3,202 cells at release 1.1 and 3,083 at release 1.0).

The table gives where nextpnr puts each large unit on seed 1 of the seventh run at 95c5a76, as the median
tile of its cells and the range that holds the middle 80 % of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Median tile
     - Middle 80 %
   * - Fetch engine (``u_fetch``)
     - 7,545
     - X 81, Y 57
     - X 62 to 98, Y 43 to 68
   * - Accumulator banks and adder tree (``u_acc``)
     - 3,837
     - X 95, Y 32
     - X 83 to 104, Y 20 to 66
   * - Eight lanes (``g_lane``)
     - 44,432
     - X 51, Y 43
     - X 21 to 85, Y 12 to 80
   * - SDRAM subsystem (``card.memory``)
     - 3,082
     - X 116, Y 59
     - X 108 to 123, Y 42 to 69
   * - Crossings (``card.crossings``)
     - 1,842
     - X 109, Y 52
     - X 103 to 120, Y 36 to 68
   * - Link without the bridge interface (``card.link``)
     - 3,308
     - X 113, Y 32
     - X 100 to 122, Y 26 to 41
   * - Bridge interface (``card.link.u_bridge_if``)
     - 712
     - X 94, Y 37
     - X 65 to 102, Y 32 to 43
   * - Output scaler and write-back
     - 1,529
     - X 108, Y 48
     - X 86 to 114, Y 17 to 57

The lanes lie around the fetch engine and the accumulator banks on the three sides away from the
SDRAM region, as planned. The link, however, is not placed near the bridge pins on the left edge.
nextpnr puts it at the right, above the SDRAM subsystem and the DMA FIFOs it exchanges data with,
and stretches the bridge interface between the pins and the link. In the release run the bridge
clock domain outside the crossings has 76 nets to its pins but 354 nets into clock crossings whose
other sides lie at the right, in the SDRAM region or in the ctrl side of the link beside the engine
sequencer. Paths between clocks are not timed, so the placer weighs those nets by length alone and
draws the bridge side toward them. The bridge paths from the input registers in column 0 therefore
cross most of the die within one ``bd_clk`` period. They meet it with at least 1.05 ns of slack on
the four seeds.

In the release run the tightest ``bd_clk`` path ran from the DMA read crossing's block RAM, whose
output was not registered, through the parser into the transmit store (8.22 to 8.73 ns). The
crossing now passes the block RAM output through an output queue of registers first. At commit
74593d4 the worst ``bd_clk`` path runs from the parser's request logic into the drop flag of the
bridge interface instead, 8.38 to 8.83 ns on the four seeds, so the bridge margin is about what it
was (run record Bridge clock margin). In the release run of release 1.1 the worst ``bd_clk`` paths
take 8.07 to 8.39 ns, from the parser's request logic, the bridge's output enable or TXE_N into
the bridge interface, and ``bd_clk`` reaches 119.3 to 123.9 MHz on the four seeds.

In the release run of release 1.2, with the frame check and the bounds, ``bd_clk`` reaches 103.8,
120.2, 121.2 and 123.4 MHz. Seed 1 keeps only 0.36 ns of ``bd_clk`` slack, on a path from the parser's
request data into the transmit drop flag, and no worst ``bd_clk`` path passes through a CRC
update. ``clk_sdram`` keeps 0.54 to 0.90 ns (run record Release 1.2). At commit 9cf2315 the same
seeds gave ``bd_clk`` 103.6 to 126.5 MHz and ``clk_sdram`` only 0.01 ns of slack on seed 1 (run
record Place and route with the frame check and the bounds).

In the release 1.3 run at 7ebba3d, with the delay controller and the header check, ``bd_clk``
reaches 118.6, 97.1, 106.6 and 109.3 MHz and ``clk_sdram`` 136.1, 125.0, 111.6 and 124.6 MHz, so
only seed 1 meets every clock. The ``bd_clk`` miss of seed 2 goes out to the LUT that gates the
``bd_oe_n_o`` pad, which synthesis shares with the receive issue logic, and back into the receive
budget adder. The ``clk_sdram`` misses are the DMA write channel's fill slot loop. The same RTL at
38cc7df, whose BUILD_ID maps to another netlist, met on seeds 1 to 3 (run record Release 1.3
runs).

Hard places
-----------

The region holds no engine cell, so the three hard places of the core (the lane-to-accumulator
fan-in and accumulator loop, the window broadcast into the row buffers, and the multiplier chains of
the coordinate units) are placed as the placer chooses. ``make pnr-report`` prints the longest
routed net that starts or ends in each of them. On the four seeds of the seventh run these are
7.23 to 8.33 ns for the accumulator, 4.97 to 5.83 ns for the window broadcast and 7.81 to 8.67 ns
for the coordinate units, and the worst ``clk_core`` path on every seed has at least 1.19 ns of
slack.

Regions not used
================

An earlier floorplan used two tight boxes. One held the SDRAM subsystem and the sdram side of every
crossing (X 108 to 124, Y 28 to 64), the other the link and the bridge and ctrl sides of every
crossing (X 2 to 20, Y 28 to 66). It was placed and routed in the first pass of the seventh run and
lowered ``clk_core`` to 87.6 to 91.2 MHz and ``clk_sdram`` to 115.5 to 118.7 MHz on seeds 2 to 4.
Two effects caused this:

* The reset of a crossing is the AND of both domains' resets, and that one LUT drives the reset
  synchronizers of both sides. It was left free and was placed in the bridge box, so the path from
  the ``clk_sdram`` reset register through it to the sdram-side synchronizer crossed the die twice
  (8.66 ns against 8 ns).
* With the ctrl side of the link held at the left edge, the engine's busy level and the sequencer
  logic around it were pulled toward the synchronizers there. The worst ``clk_core`` path (11.42 ns,
  of which 0.94 ns was logic) crossed the die four times, through the LUT of the busy level placed
  beside its synchronizer in the bridge box and through sequencer logic pulled after it.

The static placer also left one to three of the constrained cells outside the 17-column box on each
seed, and on seed 1 its legaliser did not finish. A region therefore holds only the cells that
belong to one clock domain and have room to spare, and no crossing or link cell is constrained.

A second region for the bridge side alone (the ``bd_clk`` cells of the bridge interface and of the
crossings, X 2 to 30, Y 24 to 72) was tried on seed 4 of the netlist of a1532ae. It raised
``bd_clk`` on that seed from 108.6 to 136.6 MHz, but ``clk_sdram`` fell to 106.9 MHz on a 9.35 ns
path from the DMA read FIFO's write side into the DMA read channel, and the legaliser left 13 of the
region's 1,069 cells and 4 cells of the ``sdram`` region outside their boxes. It is not used.

Three bridge regions were placed and routed on seeds 1 to 4 at commits 293ceb4, c22a97f and
80cef3a (run record Bridge clock margin), each with a box at X 2 to 40, Y 14 to 88 for every cell
outside the crossings whose outputs reach only ``bd_clk`` registers (about 1,500 cells). The box held its cells with at most 3 outside and every seed
finished in 11 to 17 minutes. With the crossings free, ``bd_clk`` rose to 125.8 to 137.4 MHz, but
nextpnr placed the DMA read crossing whole beside the box, and ``clk_sdram`` missed on three seeds
on the path into the crossing's fill register, which carries a name of the DMA read channel and
was therefore held in the ``sdram`` region. Holding the sdram side of the DMA read crossing, or of
the DMA read and write crossings, in the ``sdram`` region moved the long route into ``bd_clk``
paths from the crossings' bridge-side reset logic instead (up to 9.11 and 10.15 ns). With both
crossings held, seed 2 missed ``clk_sdram`` on another path, and with the read crossing alone,
seed 3 missed ``bd_clk``. A crossing between two held regions is stretched across the die, and its
long route then lands in whichever timed path its free cells leave it in. None of the three is
used.

Without any region, the netlist of a1532ae misses ``clk_sdram`` on seed 3 (124.78 MHz, from the
controller's ``init_done`` register into the DMA read channel) and keeps only 0.32 ns of
``clk_core`` slack on seed 2, where the ``sdram`` region gives at least 140 MHz and 1.29 ns on all
four seeds.

Checks
======

``make pnr-report`` fails a seed when its floorplan report is missing or carries an error, when a
region constrains no cell, or when more than 1 % of a region's cells are placed outside its box. A
few cells just beyond the edge are tolerated because the legaliser leaves them there and timing is
judged on its own. The report prints, for each region, the number of cells, the logic sites used,
the tiles the cells actually occupy and the number of cells outside.
``make pnr`` stops a seed that runs longer than two hours, and the report then fails that seed,
because the legaliser has been seen to run without end under region constraints.
