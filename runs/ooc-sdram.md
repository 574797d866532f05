# SDRAM subsystem out of context and bus rate

`sdram_subsystem` was synthesised alone and placed and routed out of context at 166 MHz, a third
above its 125 MHz clock, with `make sdram-ooc` (yosys `read_slang`, `synth_ecp5`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --placer static`).
The target passes on the committed seed (1) and on seeds 2, 3 and 4, which were run by hand with
the same command line and `--seed N` on the same netlist. The bus rate comes from the unit
testbench (`make sdram-unit-test`).

## Timing

The first cut chose each command in one cycle from the whole queue and bank state: four queue
entries, a row compare through a bank multiplexer, the timers, a priority chain, then the bank and
timer updates, about 30 LUT levels. It routed at 68.8 MHz. The choice now runs from flags that are
registered in two stages, so no command may follow another within two cycles. The part's tRCD and
tRP of three cycles fit that spacing, and the step fetch went from 10,428 to 10,445 cycles. The
other fixes were a register between the arbiter and the queue, 4-bit timers compared by small
tables instead of carry chains, a register on the read return, and counters in the DMA read and
window ports that no longer chain two adders behind the grant.

| Design state | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| one-cycle choice over the whole queue | 68.8 MHz | | | |
| one-stage registered flags, per-bank timer loads | 170.4 MHz | | | |
| plus four DMA write buffers (arbiter to queue path) | 163.1 MHz | | | |
| plus request register, split read credit sums | 173.6 MHz | 162.4 MHz | 164.5 MHz | |
| two-stage flags, table compares, read return register | 185.2 MHz | 183.0 MHz | 188.6 MHz | 178.6 MHz |
| same, one signal renamed | 189.2 MHz | 182.5 MHz | 183.5 MHz | 193.9 MHz |
| DMA read burst count and registered room flag | 187.5 MHz | 173.0 MHz | 188.4 MHz | 186.4 MHz |
| unreachable request-register branch removed (committed tree) | 196.1 MHz | 191.4 MHz | 173.2 MHz | 190.9 MHz |

Final run, seed 1:

```
Info: Max frequency for clock 'clk': 196.08 MHz (PASS at 166.00 MHz)
Info: 1.31 ns logic, 3.79 ns routing
Info:     Total LUT4s:      2206/83640     2%
Info: 	          TRELLIS_FF:    1121/  83640     1%
Info: 	        TRELLIS_RAMW:      44/  10455     0%
```

The critical paths now run either through the arbiter priority, between the port state and the
request register of the controller, or from the registered flags through the command choice into
the bank timers (seed 1 of the final tree), and are mostly routing. A rename alone moves the result by several
MHz, which is the spread to expect between seeds and small edits. Synthesis gives 1,668 LUT4, 137
CCU2C, 44 DPR16X4 and 1,121 flip-flops, well inside the estimate of 4,800 LUTs for the controller
and both DMA channels. The port buffers are LUT RAM, so the subsystem uses none of the 12 block
RAMs estimated for it.

## Bus rate

The testbench issues one step's window fetch in the engine's pattern: eight windows of 32 rows of
five BL8 bursts, rows 128 words apart, eight rows per page, pages rotating over the banks, and
windows that start away from a page boundary so that five pages are touched. The 27 write-back
bursts of one step are posted at the start, the worst case for turn-arounds. The response FIFO
is 256 deep and drained every cycle.

| Measurement | Cycles | Limit |
|---|---|---|
| window fetch, 10,240 words | 10,430 to 10,448 | 20,480 |
| window fetch and 216 write-back words | 10,732 to 10,739 (52.4 % of a step) | 14,336 (70 %) |
| window fetch with DMA writes and reads of 256 words running beside it | 10,433 to 10,449 | 20,480 |
| DMA write, 8,192 words, bus otherwise idle | 8,345 to 8,364 (0.98 words per cycle) | 10,240 (0.8) |
| DMA read, 8,192 words, bus otherwise idle | 8,343 to 8,359 (0.98 words per cycle) | 10,240 (0.8) |

The ranges cover the five seeds and the late-capture build of the final tree. The fetch reaches
98.0 % of the bus (490 MB/s). The 190 to 208 lost cycles are the latency to the first
word and ten or eleven refreshes of about 18 cycles each. The budget in the SDRAM section of the
specification allows 11,158 cycles for the same step with a worse write-back case.
The longest gap between two refreshes under load was 983 to 987 cycles against the 976-cycle
interval.

## Failures on the way

The first build with a capture delay of 6 and a part whose data arrive one cycle later failed its
model rules with 53 violations ("fpga drives dq in the cycle after read data"). The READ to WRITE
spacing was fixed at 12 cycles and did not move with the capture delay. It is now derived from
it, and both builds pass.

The same build later lost two words of a DMA read: a read of 2,560 words started with the last two
words of the burst that ended the previous read. A DMA read completed as soon as its last wanted
word was delivered, while the rest of its last burst was still returning, and the next command
took those words as its own. A read now completes only when every burst it requested has
returned. A test of short reads back to back was added, and it fails on the old read channel
(38 mismatches) in the default build as well. The testbench also counts words that arrive before
a read command.

The unit test is shown to fail on three planted faults, each built from the same sources with one
parameter changed:

| Fault | First failing check |
|---|---|
| capture delay 6 against a part with the default return | `FAIL  dma write and read 4934 mismatches` |
| one refresh in the init sequence | `sdram part: cycle 270: mode register load out of order` |
| refresh interval 9 us | `FAIL  refresh under load 82 refreshes in 74132 cycles, longest gap 1134` |

## Inside the top-level testbench

The top-level testbench was built from the working tree of the time into the SDRAM build folder
(`make sim-build SIM_DIR=build/sdram/tb`) and run on six of its tests. None passes, each for a
reason outside `sdram_subsystem`: every memory write is answered with length 0 where the host
expects the transfer length, and the clock-stop tests disagree on the loss event. Against the
testbench's own SDRAM model, with its board delays and every part rule, the subsystem raised no
violation, the smoke volume (65,536 words) matched the model, and the run cut by SDRAM_RESET
ended with the SDRAM error and was followed by a correct run.

In `reset_each_domain`, the host reads a written pattern across an SDRAM_RESET and gets wrong words
with status OK for about 45 us after the init ends:

```
[1979580.0 ns] ERROR memory read across a reset returns 0x2630e6e4 at word 0, 0x5eed0000 written (STATUS 0x00487000)
```

A monitor bound to `sdram_subsystem` (not committed) shows the subsystem taking every one of these
reads at the right address and delivering the right words (`dma_rdata` 0x5eed0000, 0xc0da79b9,
and so on) with status 0. The wrong words are therefore made between `dma_rdata` and the host, in
the DMA read crossing or the link. The cause was later found in the card core, where a memory read
admitted as init ended took the subsystem's reset notice as its own completion; the first
completion after each SDRAM reset is now dropped there, and `reset_each_domain` passes.

## Not checked

nextpnr reports no hold slack here, and the I/O paths are outside this run because the I/O
registers are in the top level. The behavioural part model in `tb/unit` checks the spacings of
the specification but not every rule of a real part (no tHZ or analogue timing, no power-down
rules). A controller reset that falls within tRFC of a REFRESH takes CKE low during the refresh,
which the model accepts and which was not checked against a datasheet. The top-level runs above
used uncommitted files of other units and are not a result of the committed tree.
