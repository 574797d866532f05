# Link subsystem out of context

`link_subsystem` was placed and routed alone with `make link-ooc` (yosys `read_slang`, `synth_ecp5 -abc9`,
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context --placer static`). The bridge clock
was constrained to 133 MHz and the ctrl clock to 66 MHz, a third above their 100 MHz and 50 MHz.
The core and sdram clocks reach only the crossing flops here and were set to 133 MHz and 166 MHz.
Seeds 1, 2 and 3 were run on each version that mattered.

## Result

The subsystem's default keeps one transmit word on the pins at a time (`TX_ONE_IN_FLIGHT = 1`),
because the team's bridge host model may refuse a word for a single edge. Both settings meet
every clock on all three seeds.

| seed | clk_bridge, one in flight (15e39f4) | clk_ctrl | clk_bridge, streaming (bd49a7d) | clk_ctrl |
| --- | --- | --- | --- | --- |
| 1 | 142.96 MHz | 133.99 MHz | 145.90 MHz | 142.23 MHz |
| 2 | 149.79 MHz | 135.98 MHz | 156.86 MHz | 136.13 MHz |
| 3 | 157.43 MHz | 135.52 MHz | 136.02 MHz | 142.98 MHz |

The core and sdram clocks, which reach only crossing flops here, stay above 290 MHz and 318 MHz.
The lines below are from the streaming build, seed 3, the worst of all six runs.

```
Info: Max frequency for clock   'clk_ctrl': 142.98 MHz (PASS at 66.00 MHz)
Info: Max frequency for clock 'clk_bridge': 136.02 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source dma_wdata_ready_LUT4_C_D_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.35 Source u_response_xing.ack_LUT4_C_Z_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.52 ns routing
Info: 	          TRELLIS_FF:    1546/  83640     1%
Info: 	        TRELLIS_COMB:    2732/  83640     3%
Info: 	        TRELLIS_RAMW:      16/  10455     0%
```

Synthesis of the streaming build gives 1,970 LUT4, 256 CCU2C, 180 PFUMX, 16 TRELLIS_DPR16X4
and 1,546 flops, and no EBR (the default build 2,003 LUT4 and 1,545 flops). The two small FIFOs
of the pin layer are LUT RAM. The DMA FIFOs are not part of this unit. The worst seed has 2 %
margin, and its path (parser state to the acknowledge of the response crossing) is three
quarters routing.

## How it got there

| step | change | bridge, seed 1 / 2 / 3 (MHz) |
| --- | --- | --- |
| 1 | first version | 109.3 fail / - / - |
| 2 | receive slots and the cut-short test registered | 130.6 fail / - / - |
| 3 | refused read strobes enter the budget a cycle late | 133.1 / - / - |
| 4 | slots released a cycle late, read padding registered | 137.6 / 130.6 fail / 138.9 |
| 5 | register slice before the request crossing | 141.6 / 128.8 fail / 144.1 |
| 6 | transmit ready and empty registered, FIFO flags from pointer compares | 142.7 / 149.3 / 142.7 |
| 7 | protocol changes (reset pin as a loss, sync after a bad frame, sequence check) | 124.3 fail / 138.2 / 133.4 |
| 8 | receive FIFO output registered | 133.9 / 139.7 / 128.5 fail |
| 9 | parser state forced one-hot | 137.5 / 149.0 / 152.7 |
| 10 | budget zero test registered after the adder | 132.2 fail / 139.1 / 138.1 |
| 11 | budget zero test taken beside the adder instead | 144.1 / 148.9 / 143.4 |
| 12 | OE_N gated by the loss hold, one more output term | 142.0 / 148.6 / 132.9 fail |
| 13 | receive grants registered before the budget adder | 145.9 / 156.9 / 136.0 |
| 14 | one transmit word in flight made the default | 143.0 / 149.8 / 157.4 |
| 15 | memory write check held while link_lost is high | 151.3 / 151.0 / 135.4 |

The first failure ran from the input register of RXF# through the free-space subtraction of the
receive FIFO, the read-strobe decision and the 18-bit budget adder. The budget and the slot count
now take the pin outcome one cycle late, which only delays a re-issued strobe, and the slot count
is a register that errs on the side of fewer strobes.

The parser was the next limit. Its 26-state FSM was left in binary by yosys ("Users of register
don't seem to benefit from recoding"), and every state decode sat behind the LUT RAM read of the
receive FIFO and the 32-bit sync-word compares. The FIFO output became a register, the state
got `fsm_encoding = "one-hot"`, and the request to the ctrl side passes a register slice, so the
capture enable of the crossing no longer hangs off the parser's next-state logic.

Step 7 shows how close the margin was. The protocol changes added only a few terms, but seed 1
lost 18 MHz. Step 10 put the budget's zero test behind the adder's carry chain and failed seed 1
again. Step 11 builds the same flag from the old budget, the grant and the strobe. Step 12 failed
seed 3 by 0.1 MHz on a path from the parser's length register through the bad-frame test into the
budget adder, and step 13 registers the grant before the adder.

## Write check held for link_lost

Step 15 holds the ctrl side's acknowledge of a memory write check while link_lost is high, so that
a write resent soon after a recovery cannot meet a DMA channel that still takes an empty FIFO as a
cut. All three seeds still meet both clocks. The ctrl clock lost some of its margin, because its
worst path now runs from the write-cut synchronizer through the link_lost terms into the request
acknowledge and the range compare of the check (2.0 ns logic, 6.7 ns routing on seed 1).

| seed | clk_bridge, 15e39f4 | clk_bridge, held check | clk_ctrl, 15e39f4 | clk_ctrl, held check |
| --- | --- | --- | --- | --- |
| 1 | 142.96 MHz | 151.31 MHz | 133.99 MHz | 114.48 MHz |
| 2 | 149.79 MHz | 151.03 MHz | 135.98 MHz | 120.86 MHz |
| 3 | 157.43 MHz | 135.35 MHz | 135.52 MHz | 127.65 MHz |

```
Info: Max frequency for clock   'clk_ctrl': 114.48 MHz (PASS at 66.00 MHz)
Info: Max frequency for clock 'clk_bridge': 151.31 MHz (PASS at 133.01 MHz)
```

## Not checked here

nextpnr does not time paths between unrelated clocks, so the cross-domain lines of these reports
carry no weight. The crossings of this unit (request, response, start-up, engine command and
completion, six counter snapshots, the write-cut, busy, init-done and error levels, the reset
released levels, the clock monitor flag and the asynchronous loss hold into the bridge domain)
must be bounded in the routed top level by the crossing check. Hold was not examined out of
context. The bridge I/O registers are in the top level and were not part of this run.

## Frame check, link bound and run-time transmit mode

The link side of release 1.2 adds a CRC-32 update per direction in the bridge domain, the link
bound with its abort and flush states, command numbers, the CONTROL register and the order-error
crossing. Both units were run again at the same clocks: `make ooc UNIT=bridge_if FREQ=133` for the
pin layer and `make link-ooc` for the subsystem, seeds 1, 2 and 3. The before figures of the pin
layer are the released file run through the same target, and those of the subsystem are the held
write check above.

| unit and clock | before, seed 1 / 2 / 3 (MHz) | after, seed 1 / 2 / 3 (MHz) |
| --- | --- | --- |
| bridge_if, clk | 186.2 / 186.8 / 184.6 | 204.5 / 198.9 / 195.4 |
| link_subsystem, clk_bridge | 151.3 / 151.0 / 135.4 | 139.1 / 139.1 / 137.7 |
| link_subsystem, clk_ctrl | 114.5 / 120.9 / 127.7 | 132.9 / 126.8 / 124.2 |
| link_subsystem, clk_core | | 292.3 / 287.9 / 252.7 |
| link_subsystem, clk_sdram | | 399.7 / 404.7 / 422.1 |

Every clock meets its target on all three seeds, the bridge clock by 3.5 % to 4.6 %. The pin layer
keeps its margin. The transmit mode became an input, and the CRC never enters it, because the parser
folds each word into the response CRC a cycle after it has entered the transmit store, from a
register that captures every word pushed. Synthesis of the subsystem gives 2,836 LUT4, 334 CCU2C,
247 PFUMX, 9 L6MUX21 and 2,107 flops (1,970 LUT4, 256 CCU2C, 180 PFUMX and 1,546 flops before).

```
Info: Max frequency for clock   'clk_ctrl': 124.19 MHz (PASS at 66.00 MHz)
Info: Max frequency for clock 'clk_bridge': 137.68 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source dma_cmd_len_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  7.26 Source u_bridge_if.rx_grant_words_LUT4_Z_13_C_LUT4_B_C_LUT4_C_Z_TRELLIS_FF_Q.M
Info: 1.96 ns logic, 5.30 ns routing
```

| step | change | bridge, seed 1 / 2 / 3 (MHz) |
| --- | --- | --- |
| 16 | request CRC word compared with the running CRC on arrival | 132.7 fail / 135.0 / 130.1 fail |
| 17 | residue compared a cycle later, transmit capture without enable | 132.2 fail / 127.0 fail / 130.4 fail |
| 18 | link bound acts on its registered count | 130.8 fail / 126.9 fail / 127.9 fail |
| 19 | parser state one-hot again | 123.3 fail / 129.6 fail / 133.9 |
| 20 | received word captured before the request CRC | 138.0 / 134.2 / 133.4 |
| 21 | no restart term in either CRC register | 139.1 / 139.1 / 137.7 |

Run again before step 19, the parser of step 18 gave 132.6 fail / 131.6 fail / 134.4, so other
files of the unit had changed since that run. The worst paths ran from the receive FIFO's output
register through the request CRC into its register, and from the response CRC register back into
itself.

The one-hot state of step 9 had been lost. The link bound saved the state to return to in a 6-bit
register and loaded the state from it, and yosys then gave up on the state machine ("unexpected
cell type $adff ($driver$u_parser.resume_state) found in state selection tree"), so every state
decode became a 6-bit compare. The return point is now a 2-bit code that selects one of three
constant states, and the state is recoded one-hot again. On its own this left the worst paths on
the two CRC updates, and seed 1 fell to 123.3 MHz.

The request CRC took `rx_data` from the receive FIFO register under the pop decode, which in a write
payload includes the DMA FIFO's ready. Every word taken is now captured without an enable and folded
in a cycle later, as on the transmit side. In the cycle after the CRC word the register holds the
CRC of the words before it, so the check compares the CRC word register with the complement of the
CRC register instead of the residue, in the same state and cycle as before, and no pin or register
moves.

Step 20 kept only 0.3 % on seed 3, and a change to the ctrl registers made meanwhile (the second
link bound sets SDRAM_ERROR) took it to 131.4 fail / 130.1 fail / 131.7 fail, with the same parser
logic. The worst paths still ran from a CRC register through `crc32_word` and the restart to all
ones back into itself. Step 21 takes the restart out of both loops. The first word of a request or
response is captured xor the complement of the settled CRC, so that its fold gives the same bits as
a fold from all ones. The CRC has settled by then, because the last fold lands before the idle
state on the receive side and before the CRC word is sent on the transmit side.

The worst paths of step 21 are the response CRC (seed 1) and the request CRC (seed 2), each eight
logic levels from its register through `crc32_word` back into itself, and the decode of the request
length into the parser state (seed 3, nine levels). All are three quarters routing. `crc32_word`
unrolls 32 shift steps, which yosys maps to about eleven levels of LUTs and muxes: registered on both
sides and placed alone it reaches 157.4 MHz (seed 1). Written as one parity of a fixed mask per
output bit, the same function (equal on the 64 unit vectors and 200,000 random pairs) maps to three
levels and reaches 268.4 MHz. With that form, on the parser of step 20, the subsystem gave 132.5 fail
/ 140.5 / 141.6, limited by the same length decode.

`crc32_word` now has that form, for the parser and the output scaler alike. Both forms are linear
maps of the 64 input bits, so their agreement on the 64 unit vectors proves them equal. Timed
again from a clone of 9cf2315 (step 22), the subsystem gives the figures below, and the output
scaler, whose worst path was the checksum's own update, rises from 151.8 / 152.7 / 150.4 to
191.6 / 188.1 / 200.4 MHz against 133.

| step | change | bridge, seed 1 / 2 / 3 (MHz) | ctrl, seed 1 / 2 / 3 (MHz) |
| --- | --- | --- | --- |
| 22 | `crc32_word` as one parity per output bit | 131.6 fail / 137.3 / 139.9 | 137.9 / 135.2 / 135.3 |

Seed 1 misses the 133 MHz target by 1 %. Its worst path runs from the DMA completion handshake
through the read word's valid and the transmit push decode, 1.81 ns of logic and 5.45 ns of
routing. The DMA handshakes are module ports here, while in the card they come from FIFO
registers, and the routed card meets `bd_clk` on all four seeds (runs/pnr-integrity.md).

## Not checked for release 1.2

Cross-domain paths, hold and the bridge I/O registers were not examined out of context, as
before. The new crossings are in the crossing list and were checked in the routed card
(runs/pnr-integrity.md). Only seeds 1 to 3 were run. The ctrl register change above moved the
bridge clock by up to 6.6 MHz without touching a bridge path, so the margins of a few percent are
not far above that spread.

## At release 1.2 (3980c80)

The parser's loss choice was written once at 818976c, a change that yosys proves equal by
induction (run record "Host recovery procedure in the top-level tests, and the parser's loss
choice"). Synthesis still maps the new text differently, and the subsystem placed alone on the
RTL of 3980c80 gives:

| seeds | bridge, seed 1 / 2 / 3 (MHz) | ctrl, seed 1 / 2 / 3 (MHz) |
| --- | --- | --- |
| 9cf2315 (step 22) | 131.6 fail / 137.3 / 139.9 | 137.9 / 135.2 / 135.3 |
| 3980c80 | 141.5 / 122.8 fail / 135.5 | 125.3 / 131.1 / 125.3 |

Seed 2 now misses the 133 MHz unit target by 8 %. Its worst path starts at the receive FIFO's read
register in `bridge_if`, runs through the parser's payload and completion handshakes
(`dma_wdata_ready`, `dma_done_ready`) and ends at the enable of the request data register, eight
LUT levels with 6.31 ns of routing in 8.14 ns:

```
ERROR: Max frequency for clock 'clk_bridge': 122.82 MHz (FAIL at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source u_bridge_if.rd_d1_LUT4_A_D_LUT4_Z_B_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.14 Source req_data_b_LUT4_Z_60_C_..._TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 6.31 ns routing
```

The same seeds of the whole card meet `bd_clk` at 100 MHz in the release run, with 0.36 ns of
slack on seed 1 (runs/release-1-2.md). The path needs a register between the receive word's
valid and the parser's handshake decode, which is an RTL change and was left for after release
1.2.
