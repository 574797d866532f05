# Engine reset by counted returns and SDRAM error answers

The core domain used to leave an engine reset after a fixed hold of 1,024 `clk_ctrl` cycles
(20 us). The window reads still in flight in the SDRAM subsystem kept returning after that, and
only the 2-bit run number kept their words out of the next run. With `clk_sdram` slowed, the
returns outlast the hold and the words of the abandoned run reach the engine side.

The hold is now a lower bound of 16 `clk_ctrl` cycles. `memory_crossings` counts the window words
owed in the sdram domain (eight for each request the window port takes, one off for each word it
answers) and drives `mem_window_idle` from a register. `reset_ctrl` synchronizes the level and
releases the core domain only when it is high. An SDRAM_RESET clears the count, because it fails
every request in flight.

The first version (commit b75c194) held the level high during an SDRAM_RESET, so an engine reset
inside an SDRAM_RESET was released at once. The top-level cases then failed: the run started
after the release took the window port's reset notice, which arrives after the SDRAM init, for a
failure of its own and ended with code 3. The level now also stays low from an SDRAM reset until
the window port has sent its notice, so the notice always meets the closed crossing of a core
domain in reset. The unit testbench check that expected the release inside the SDRAM reset was
changed to expect it after the SDRAM domain is back, with no notice seen by the engine.

## Top-level cases

`make sim-test SIM_TESTS="reset_engine_mid_fetch reset_engine_with_sdram_reset
reset_engine_during_sdram_reset reset_sdram_mid_fetch reset_each_domain" SIM_JOBS=3` on an export
of 79e7a4b, which contains b75c194, and on an export of b9e30ba with the notice rule (the files
committed as 2f3aa00).

| Case | Level high during SDRAM reset (79e7a4b) | Level low until the notice |
|---|---|---|
| reset_engine_mid_fetch | pass | pass |
| reset_engine_with_sdram_reset | fail, run ended with code 3 | pass |
| reset_engine_during_sdram_reset | fail, run ended with code 3 | pass |
| reset_sdram_mid_fetch | pass | pass |
| reset_each_domain | pass | pass |

```
engine reset alone: 7 window bursts in flight at the engine reset, 0 failed by an sdram reset; last return 0.42 us, core released 0.51 us, first START 3.75 us after the engine reset
engine reset, then sdram reset: 7 window bursts in flight at the engine reset, 1 failed by an sdram reset; last return 25.06 us, core released 25.15 us, first START 22.75 us after the engine reset
engine reset during an sdram reset: 0 window bursts in flight at the engine reset, 7 failed by an sdram reset; last return 25.06 us, core released 25.15 us, first START 22.75 us after the engine reset
```

With the level high during the SDRAM reset, the core was released 0.49 us and 0.37 us after the
engine reset in the two overlapped cases, inside the 22 us for which the testbench holds the sdram
domain in reset.

Because the core domain now also waits for the SDRAM init at power-up, the whole top-level CI set
was run afterwards with `make sim-test SIM_JOBS=3` on an export of 7b864f5, which contains
2f3aa00. It passed 39 of 39.

## Unit testbench

`tb/unit/engine_reset_tb.sv` was run by `make sdram-unit-test` on the export of b9e30ba with the
notice rule. The same testbench was built once by hand against the `reset_ctrl` of 5d2b4cd (fixed hold)
with everything else unchanged.

| Check | Fixed 20 us hold | Counted returns |
|---|---|---|
| power-up | pass | pass |
| window fetch | pass | pass |
| returns outlast 20 us | fail, 40 of 56 words pushed at the release | pass, last word 28.32 us after the reset |
| release waits for the last return | fail, released 0.87 us after the last push seen | pass, released 0.07 us after the last push |
| start at once after the release | fail, 12 old words after the release, 44 bad | pass, 0 old words |
| response FIFO emptied by the engine reset | fail | pass |
| engine released after the sdram domain is back | fail, released 20.55 us after the reset | pass, 2.67 us |
| fetch after both resets | fail | pass, no notice seen |
| SDRAM reset ends the wait | pass | pass, 83.94 us after the SDRAM reset with `clk_sdram` 60 times slower |
| fetch at the end | fail | pass |
| part model rules | pass | pass |
| total | 4 of 11 | 11 of 11 |

The fixed-hold build ran the earlier form of the fifth check (release inside the SDRAM reset),
which failed there as well.

```
  engine reset at 18.83 us, last old word pushed 28.32 us later, released 28.39 us later
pass  release waits for the last return released 0.07 us after the last push
pass  engine released after the sdram domain is back released 2.67 us after the reset
pass  sdram reset ends the wait released 83.94 us after the sdram reset, 7 of 56 words pushed
11 passed, 0 failed
```

Three other lines of the drafted testbench were changed. `wait_for` took its counter by reference,
which Verilator 5.046 rejects in a task with timing controls, so it now takes the run number. The
check after the engine reset inside an SDRAM_RESET compared the words of run 1 against a count of
run 3, and now counts from the words of run 1 seen before the fetch. That check now also requires
that no notice reached the engine.

The same `make sdram-unit-test` run passed the five seeds of the unit testbench (24 of 24 each),
the late capture and retention runs, the four planted faults and 97.4 % line coverage of
`rtl/sdram`, and `make sim-lint` and `make link-lint` passed on that tree. The top-level cases and
the unit tests were not rerun on 2f3aa00 itself, whose RTL differs from the export only in engine
files committed in between.

## Malformed write-back bursts

The write-back port dropped a malformed burst without an acknowledgement, so an engine that sent
one would have waited for it forever. It now answers each malformed burst with one error
acknowledgement and writes none of it (commit 9cae370). The unit testbench sends a burst with a
misaligned header, a burst cut short after three words, a good burst and three data words without
a header, then reads the region back. The same testbench was built once against the port of
5d2b4cd.

| Check (seed 1) | Port of 5d2b4cd | Port of 9cae370 |
|---|---|---|
| error flags: a stray word, then a good burst | fail, the stray word is not answered | pass |
| malformed write-back bursts | fail, 2 acks, 0 errors, 8 words wrong in the read-back | pass, 4 acks, 3 errors, 0 mismatches |

The engine ends its run on the first error acknowledgement with code 3, which the register block
shows as LAST_ERROR 3 with RUN_ERROR and SDRAM_ERROR set. This is read from the RTL of the engine
and the register block. No top-level test sends a malformed burst, because the engine never makes
one.

## DMA write failed part way through its payload

Link protocol case 24 (`write_error_drained`) is the run `Vsdram_tb +write_error_drained` of the
unit testbench. A write-back data word without a header (an SDRAM error that sets
`error_sticky`) is sent after 20 of the 64 payload words of a DMA write have been taken, and the
payload of a second write of 32 words follows the first in one stream. The DMA write channel has
a fault input since b7b0fc8, but `sdram_subsystem` leaves it unconnected (low), and no SDRAM
error fails a DMA write. The test therefore fails on the committed RTL:

```
  first write: status 0, count 64, 64 payload words taken at its completion
  second write: status 0, count 32, 2 completions in all, 0 payload words left
FAIL  write error drained 0 mismatches
```

A build with the write-back format error wired to the fault input, made only for this record and
not committed, passes it:

```
  first write: status 2, count 22, 64 payload words taken at its completion
  second write: status 0, count 32, 2 completions in all, 0 payload words left
pass  write error drained 0 mismatches
```

Which SDRAM errors must fail a DMA write is not specified, so the fault input stays unconnected
until that is decided.
