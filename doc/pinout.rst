======================
Pin and bank plan
======================

The card uses an LFE5U-85F in the CABGA381 package, speed grade 8. The USB 3 FIFO bridge sits on
the left side of the die (banks 6 and 7), the two x16 SDRAMs on the right side (banks 2 and 3),
and the board reset, status LEDs and test header on the top side (banks 0 and 1). Bank 8 on the
bottom side carries the configuration flash and is not used by the design. Every user bank runs
at 3.3 V and every pin is LVCMOS33. The design uses 112 of the 205 I/O of the package.

The constraints are in ``constraints/oropendola.lpf``. ``make pin-check`` checks them against the
port list of the elaborated top level and the Trellis package database.

Banks
=====

.. list-table::
   :header-rows: 1

   * - Side
     - Bank
     - VCCIO
     - Pins in bank
     - Used
     - Use
   * - Left
     - 7
     - 3.3 V
     - 32
     - 23
     - bridge data 15:0, byte enables 1:0, flags and strobes
   * - Left
     - 6
     - 3.3 V
     - 33
     - 21
     - bridge clock, data 31:16, byte enables 3:2, SIWU#, RESET#
   * - Right
     - 2
     - 3.3 V
     - 34
     - 32
     - SDRAM part 0 (DQ 15:0, DQM 1:0, clock 0) and the address bus
   * - Right
     - 3
     - 3.3 V
     - 33
     - 27
     - SDRAM part 1 (DQ 31:16, DQM 3:2, clock 1), bank, command, CKE, 25 MHz oscillator
   * - Top
     - 0
     - 3.3 V
     - 27
     - 4
     - test header
   * - Top
     - 1
     - 3.3 V
     - 33
     - 5
     - board reset, status LEDs
   * - Bottom
     - 8
     - (configuration)
     - 13
     - 0
     - configuration flash

The left side uses 44 of its 65 pins, the right side 59 of 67 and the top side 9 of 60.

Clock pins
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Function
     - Reason
   * - ``bd_clk``
     - H2
     - 6
     - PCLKT6_0
     - Primary clock input on the left side, next to the bridge pins. It reaches the global
       network through its dedicated path to the left DCCA (LDCC0) without a PLL, so that a
       stopped bridge clock cannot disturb the other domains.
   * - ``clk25``
     - U16
     - 3
     - LRC_GPLL0T_IN
     - Dedicated input of the lower-right PLL. nextpnr places the EHXPLLL at EHXPLL_LR
       (X124/Y94) and routes the reference on the dedicated path.
   * - ``sd_clk[0]``, ``sd_clk[1]``
     - K16, M17
     - 2, 3
     - general I/O
     - Driven by ODDRX1F in the I/O cell from ``clk_sdram_shift``, one clock per part, each
       beside its own data pins.

F2 (PCLKT7_0) is the other primary clock input on the left side and is left free as the
alternative pin for the bridge clock. Its complement E2 carries ``bd_rd_n``, which must move to a
free bank 7 pin if F2 is used. G1 and T17, the complements of H2 and U16, are left unused so that
no switching output sits in the same pair as a clock input.

Configuration and unused pins
=============================

Bank 8 holds the configuration pins and the SPI flash interface and carries no user I/O, so its
VCCIO follows the flash chosen for the board. The packed bitstream sets no configuration option,
so the mode is set by the board on the CFG pins. The constraints say nothing about the 93 unused
pins. Their state in the packed bitstream was not checked, so the board should leave them
unconnected or pull them to a defined level through resistors.

I/O cell registers
==================

Every input and output of the bridge and SDRAM interfaces is registered in its I/O cell, so the
timing at the pins does not depend on placement. The three registers of a bidirectional pin share
one clock and one set/reset net in the I/O cell, so none of the I/O registers uses its set/reset
input. Each register takes its REGSET value at configuration instead.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Registers
     - Value at configuration
   * - ``bd_data``
     - ``clk_bridge``
     - DELAYG, IFS1P3DX, OFS1P3DX, tristate OFS1P3BX
     - output 0, pin floating
   * - ``bd_be``
     - ``clk_bridge``
     - OFS1P3BX, tristate OFS1P3BX
     - pin floating
   * - ``bd_rxf_n``, ``bd_txe_n``
     - ``clk_bridge``
     - DELAYG, IFS1P3BX
     - 1 (no data, no space)
   * - ``bd_rd_n``, ``bd_wr_n``, ``bd_oe_n``, ``bd_siwu_n``
     - ``clk_bridge``
     - OFS1P3BX
     - 1 (inactive)
   * - ``sd_dq``
     - ``clk_sdram``
     - IFS1P3DX, OFS1P3DX, tristate OFS1P3BX
     - output 0, pin floating
   * - ``sd_addr``, ``sd_ba``
     - ``clk_sdram``
     - OFS1P3DX
     - 0
   * - ``sd_cke``
     - ``clk_sdram``
     - OFS1P3DX
     - 0 (clock disabled)
   * - ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_dqm``
     - ``clk_sdram``
     - OFS1P3BX
     - 1 (deselected, masked)
   * - ``sd_clk``
     - ``clk_sdram_shift``
     - ODDRX1F with D0 = 1, D1 = 0
     - 0

The bridge drives BE while it sends, so ``bd_be`` is bidirectional and floats together with
``bd_data``. The card ignores the received value. ``bd_rst_n``, ``board_rst_n``, ``led`` and
``test_point`` are not registered in the I/O cell because they are asynchronous or static.

Electrical settings
===================

All outputs of the two interfaces use DRIVE=8 and SLEWRATE=FAST. The LEDs and test points use
DRIVE=8 and SLEWRATE=SLOW. ``bd_rxf_n``, ``bd_txe_n``, ``bd_rst_n`` and ``board_rst_n`` have the
internal pull-up, so an unpowered bridge reads as idle and an open reset input reads as released.
The remaining inputs have no pull.

Pins
====

.. list-table:: Bridge, left side
   :header-rows: 1

   * - Port
     - Pins
     - Bank
   * - ``bd_clk``
     - H2
     - 6
   * - ``bd_rxf_n``, ``bd_txe_n``, ``bd_rd_n``, ``bd_wr_n``, ``bd_oe_n``
     - G3, F3, E2, H4, G5
     - 7
   * - ``bd_siwu_n``, ``bd_rst_n``
     - G2, F1
     - 6
   * - ``bd_be[1:0]``
     - H3, H5
     - 7
   * - ``bd_be[3:2]``
     - J5, J4
     - 6
   * - ``bd_data[7:0]``
     - C2, B2, B1, A2, E1, D2, D1, C1
     - 7
   * - ``bd_data[15:8]``
     - D3, C3, D5, E4, F5, E5, E3, F4
     - 7
   * - ``bd_data[23:16]``
     - K5, K4, K1, H1, J1, K2, K3, J3
     - 6
   * - ``bd_data[31:24]``
     - N3, P5, N4, N5, M4, M5, L5, L4
     - 6

.. list-table:: SDRAM, right side
   :header-rows: 1

   * - Port
     - Pins
     - Bank
   * - ``sd_clk[1:0]``
     - M17, K16
     - 3, 2
   * - ``sd_addr[12:0]``
     - C20, G20, F20, F19, E20, K18, J18, H20, G19, K20, J20, K19, J19
     - 2
   * - ``sd_ba[1:0]``
     - M20, L20
     - 3
   * - ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_cke``
     - L19, M19, L16, L17, L18
     - 3
   * - ``sd_dqm[1:0]``
     - D19, K17
     - 2
   * - ``sd_dqm[3:2]``
     - N16, M18
     - 3
   * - ``sd_dq[7:0]``
     - H16, G16, G18, F17, J16, J17, H17, H18
     - 2
   * - ``sd_dq[15:8]``
     - F16, E16, D17, C18, F18, E18, E17, D18
     - 2
   * - ``sd_dq[23:16]``
     - N19, T16, R17, R16, P16, N17, P17, N18
     - 3
   * - ``sd_dq[31:24]``
     - T19, U20, T20, R20, P20, P18, P19, N20
     - 3
   * - ``clk25``
     - U16
     - 3

.. list-table:: Board, top side
   :header-rows: 1

   * - Port
     - Pins
     - Bank
   * - ``board_rst_n``
     - A12
     - 1
   * - ``led[3:0]``
     - D13, C13, B13, A13
     - 1
   * - ``test_point[3:0]``
     - D7, E7, D6, E6
     - 0

Pins are listed from the most significant bit down.

Pin check
=========

``make pin-check`` elaborates the top level, reads its port list as yosys JSON and fails unless
all of the following hold:

* Every port bit has exactly one LOCATE and exactly one IOBUF with an IO_TYPE, and every LOCATE
  and IOBUF names a port of the top level.
* Every pin exists in CABGA381 and no pin is used twice.
* Bridge ports (``bd_*``) are in bank 6 or 7 on the left side, SDRAM ports (``sd_*``) in bank 2
  or 3 on the right side, and ``board_rst_n``, ``led`` and ``test_point`` in bank 0 or 1 on the
  top side.
* ``bd_clk`` is on a PCLKT pin of bank 6 or 7, and ``clk25`` is on LRC_GPLL0T_IN.
* The I/O standards of each bank need one VCCIO, and it matches the bank's BANK VCCIO statement.
* ``clk25`` and ``bd_clk`` have a FREQUENCY constraint.

``make pin-check-negative`` runs the same check on ``tests/cases/bad_pins.lpf`` (a data pin moved
to bank 3) and on six copies of the constraints with one fault each: the bridge clock on a pin
without clock function, a pin used twice, an IOBUF without IO_TYPE, a LVCMOS25 pin in a 3.3 V
bank, a port without LOCATE and a statement without its semicolon. Each copy must fail with its
own message.
