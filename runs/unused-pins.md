# Unused pins

The state of the 93 unconstrained pins of the CABGA381 package was read back from a bitstream with
`make unused-pins` at commit d4d534f (a copy of that commit, because the working tree was being
edited). Synthesis and `make pack` of the whole design took 150 s and passed (pack: TRELLIS_COMB
32734/83640, 100 i/o cells with registers).

No routed bitstream of the whole design was available, because only `make pnr` builds one and it was
not run. The check therefore read the I/O ring bitstream. It is made from the synthesized netlist by
keeping the 68 pads, 136 I/O registers, 34 delays, 2 DDR outputs and the PLL, and is placed, routed
and packed by nextpnr and ecppack with the same constraints. nextpnr writes nothing into the PIO of a
pin without a cell, so the unused pins should read the same in the routed bitstream, but that was
not compared. After `make pnr` the target reads `seed1/oropendola.bit` instead.

| Bank | Unused | Direction | Driver | Pull | VCCIO setting |
|------|--------|-----------|--------|------|---------------|
| 0 | 23 | none | off | down | 3.3 V |
| 1 | 28 | none | off | down | 3.3 V |
| 2 | 2 | none | off | down | 3.3 V |
| 3 | 6 | none | off | down | 3.3 V |
| 6 | 12 | none | off | down | 3.3 V |
| 7 | 9 | none | off | down | 3.3 V |
| 8 | 13 | none | off | down | none (configuration bank) |

    unused pins: pass, 93 of 205 pins unused, banks 0:23 1:28 2:2 3:6 6:12 7:9 8:13, none driving, 93 pull down

Every unused PIO is left at the all-zero state, which the Trellis database reads as no I/O type and
a pull-down. ecpunpack leaves bits it cannot place in a setting as unknown. In the tiles shared with
used pins there are such bits (for example F0B0 and F6B3 in the tile of D20 and E19), and the
database names each of them in the BASE_TYPE of a used neighbour (C20 and D19 there), so they are
not counted against the unused pin. A bit that no setting or an unused pin's own setting names
fails the check.

`make unused-pins-negative` turns A6 into a 3.3 V output with 8 mA drive, packs and unpacks it again,
and adds an unparsed line to a second copy. Both were rejected:

    PASS driven.unpacked rejected: unused_pins: A6 (bank 0): left driving, output SSTL18_II, settings {... 'DRIVE': '8' ...}
    PASS unparsed.config rejected: ... unparsed.config:5: cannot parse 'bogus line'
    2 passed, 0 failed

The output of A6 is decoded as SSTL18_II, because the output standards share their bits in the PIO
tile, so the table gives the direction and drive reliably and the standard of an output only as one
of several equal decodes. `make unused-pins` ran in 13 s from the synthesized netlist, the negative
target in 7 s. The state of the dedicated configuration, JTAG and power balls is not in the
bitstream and was not checked.
