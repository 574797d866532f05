============================================
Cone-beam backprojection card, specification
============================================

Design
======

The card is an LFE5U-85F (speed grade 8, CABGA381) beside the console PC of a cone-beam scanner.
The host does log conversion, cosine weighting and ramp filtering, and the card does the
backprojection. The host uploads a scan over the 32-bit USB 3 FIFO bridge into one of two scan
buffers in SDRAM, commits it and starts a reconstruction. The engine walks the volume tile by tile.
For each tile, the views pass in groups of eight, one view per lane, and every lane contributes to
the same voxel in the same cycle. An adder tree sums the eight contributions into one
read-modify-write of a 32-bit accumulator held in block RAM. When the last group has passed, the
tile is scaled to 16 bits and written back to the volume region of SDRAM, from where the host
reads it. Every frame on the link ends with a CRC word, the card reports a CRC of the volume it
wrote back, and every wait of one domain on another is bounded. For board bring-up the phase of
the SDRAM clock and the delay of the bridge inputs are set at run time, and a memory test checks
the SDRAM at a chosen phase.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Job
   * - Coordinate unit (``coord_unit``, ``column_math``)
     - 8
     - core
     - per column u, W, first v and v step of its lane's view, reciprocal by seed table and Newton step
   * - Gather, interpolate, weight (``gather_unit``)
     - 8
     - core
     - double-buffered window of 64 x 32 samples in four parity banks, bilinear taps, weight
   * - Adder tree and tile accumulators (``acc_tree``)
     - 1
     - core
     - sum of eight lanes, two banks of 32 EBRs, pipelined read-modify-write
   * - Window fetch engine (``fetch_engine``, ``window_bound``, ``window_broadcast``)
     - 1
     - core
     - window bounds per tile and view, BL8 reads, broadcast into the 32 row buffers
   * - Sequencer, output scaler, write-back (``engine_seq``, ``output_scaler``, ``writeback``)
     - 1
     - core
     - tile and group order, scaling to int16, BL8 write bursts of the volume
   * - SDRAM controller and arbiter (``sdram_subsystem``)
     - 1
     - sdram
     - init, refresh, bank machine, five prioritised ports, both DMA channels, memory test
   * - Bridge interface (``bridge_if``, ``link_parser``, ``bridge_delay``)
     - 1
     - bridge
     - pin protocol, framing, frame and header check, responses, sync and loss event, link bound,
       input delay control with trial, revert and search
   * - Registers, ownership, sequencer (``ctrl_regs``, ``clock_monitor``, ``reset_ctrl``,
       ``phase_ctrl``)
     - 1
     - ctrl
     - register file, scan buffer and volume ownership, bring-up interlock, run start, resets and
       the engine bound, clock monitor, dynamic phase of the SDRAM clock

Memory map
==========

The two x16 parts form one 32-bit bus of 32 M words. A word address A[24:0] maps to column A[9:0],
bank A[11:10] and row A[24:12], so consecutive 1,024-word pages rotate through the four banks.

.. list-table::
   :header-rows: 1

   * - Region
     - First word
     - Size in words
   * - Scan buffer 0
     - 0x0000000
     - 0x0A00000 (0x0968000 used by 300 views)
   * - Scan buffer 1
     - 0x0A00000
     - 0x0A00000
   * - Volume
     - 0x1400000
     - 0x0800000 (256 x 256 x 256 voxels of 16 bits)
   * - Unused
     - 0x1C00000
     - 0x0400000, host transfers refused, reached only by a range test of the memory test

The two scan buffers and the volume take 112 MiB of the 128 MiB. A full scan takes 301 x 32,768
words (39.5 MB), so the current scan, the next scan and the volume fit as the requirements state.

Scan buffer format
==================

Every per-scan parameter lives in the scan buffer, so it is covered by the commit and by the
ownership rules. Word offsets are relative to the buffer's first word.

.. list-table::
   :header-rows: 1

   * - Offset
     - Content
   * - 0x00000
     - header, 64 words (below)
   * - 0x00100 + 4n
     - view terms of view n: c, s, du, dv (c and s in bits 22:0, sign-extended, with bits 31:23
       ignored, du and dv the detector shifts, signed 32-bit in units of 2^-12 sample)
   * - 0x08000 (n + 1)
     - view n: detector row v at +128 v, sample u at word u >> 1, even u in bits 15:0

.. list-table:: Header
   :header-rows: 1

   * - Word
     - Field
     - Range
   * - 0
     - magic 0x46444B31
     -
   * - 1, 2, 3
     - nx, ny, nz
     - 32 to 256; nx and ny multiples of 32, nz a multiple of 16
   * - 4, 5
     - nu, nv
     - 2 to 256, nu even
   * - 6
     - n_views
     - 1 to 300
   * - 7
     - R6 = round(64 R)
     - below 2^18
   * - 8, 9
     - u0, v0 in units of 2^-12 sample
     - signed
   * - 10
     - out_mul
     - below 2^18
   * - 11
     - out_shift
     - 1 to 48
   * - 12 to 63
     - zero
     - ignored

Every view n below n_views must also meet the header rule on its shifted axis,
0 <= u0 + du(n) < nu 2^12 and 0 <= v0 + dv(n) < nv 2^12, taken on the whole 32-bit words. A header
or a term table that fails these checks ends the run with the geometry error before the first
step. The entries of views at n_views and above are read but not used. The volume voxel (i, j, k)
is at word 0x1400000 + ((k ny + j) nx + i) / 2, even i in bits 15:0.

Throughput budget
=================

A tile is 32 x 32 x 16 voxels, so the full volume has 1,024 tiles. The 300 views form 38 groups
(the last holds four views), and a step (one tile, one group) takes 16,384 cycles with eight
updates per cycle. The full reconstruction is therefore 1,024 x 38 x 16,384 = 637,534,208 cycles,
6.38 s at 100 MHz, with no stall.

The requirements ask for 90 % of the peak of eight updates per cycle, which is 720 M updates per
second. The reconstruction holds 256^3 x 300 = 5,033,164,800 updates, so it must end within
6.991 s, or 699,050,667 cycles. That leaves 61,516,459 stall cycles, or 1,581 per step. Both
figures sit inside the eight-second limit, so the requirements do not contradict each other here.

The fetch engine loads the next step's eight windows while the current step runs. The worst
window of the reference geometry is 56 x 31 samples after bounding (envelope run), and a row of
the 64-sample window costs at most five BL8 bursts, so a step reads at most 8 x 32 x 5 x 8 = 10,240 words in the
20,480 sdram cycles of a step. The SDRAM section derives the bus occupancy with activates,
refresh and write-back.

Tile write-back
===============

The two accumulator banks alternate between tiles. While a tile accumulates in one bank, the
output scaler reads the tile before it out of the other bank, scales it to int16 and sends it to
the write-back port as 1,024 bursts of eight words. The first step of a tile starts only when the
tile two before it has been read out of its bank completely, and a step held back for this reason
counts in STALL_CYCLES.

The output scaler paces its bursts by credits. A credit falls due every S core cycles and every
burst spends one. Up to eight credits are banked, so that bursts held back by a full write-back
path are made up later. With G steps per tile (G = ceil(n_views / 8)) of 3 or more the sequencer
asks for a spacing of 16 (G - 2) cycles, and the scaler raises any spacing below 100 cycles to 100,
which is the least spacing that keeps a step within the bus limit (see the Bandwidth section of
the SDRAM subsystem).

.. list-table:: Burst spacing
   :header-rows: 1

   * - Condition
     - S in core cycles
   * - G of 9 or more (65 views or more)
     - 16 (G - 2)
   * - G of 1 to 8
     - 100
   * - the last step of the run has started, or the run has stopped, after a tile of the run was
       paced at a spacing from the sequencer
     - full speed

At S = 16 (G - 2) the 1,024 bursts of a tile take G - 2 steps of 16,384 cycles, so the bank is
free about two steps before the tile after next needs it. At 300 views (G = 38) S is 576 cycles.
At S = 100 the write-back of a tile takes up to 1,024 spacings, 102,400 cycles, which is longer
than six steps (98,748 cycles at the step period of 16,458), so with 48 views or fewer the engine
waits for its bank at every tile. At full speed a burst starts at most every 17 cycles, because
it takes 16 accumulator reads. After the last step has started, no window read is left to share
the bus with, and the last tiles drain at full speed. The sequencer asks for a zero spacing for
tiles of one or two steps as well, so the scaler takes a zero as full speed only after a tile of
the same run has started with a spacing. The last tile of a scan of up to 16 views, or of a
volume of one tile, is therefore written back at S = 100.

Volume checksum
---------------

The output scaler keeps a CRC-32 over the data words that it hands to the write-back port
(``word_push``, ``word_data``), burst headers left out, and a 32-bit count of them. Both are
cleared with ``run_clear`` at run start. A word leaves the scaler at most every second cycle, and
the CRC takes a whole word per cycle in a parallel update (``crc32_word``), so it never holds the
drain back. ``engine_core`` presents the final value and the count as ``volume_crc`` and
``volume_words``. They travel to the ctrl domain with the run end in ``u_done_xing``, whose width
grows by 64 bits, so they arrive with the end code of their own run, and ``ctrl_regs`` latches
them there. The order of the words, the registers and the way a host reproduces the value are
given under Volume checksum in the card interface description. The fixed-point model writes the
same CRC and count for every case into ``checksum.memh`` beside ``volume.memh``.

.. include:: spec/arithmetic.rst

.. include:: spec/clocks_io.rst

.. include:: spec/sdram.rst

.. include:: spec/link_protocol.rst
