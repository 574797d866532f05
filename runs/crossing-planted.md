# Crossing check on a planted unsynchronized crossing

`make crossing-check-planted` was run at commit 4ffa5d6, whose RTL is that of 7b864f5. The rule
takes `rtl/` from the commit, changes one line of `memory_crossings.sv` to

```
    else              mem_link_lost <= link_lost_sdram | link_lost_ctrl;
```

so the `clk_sdram` register `mem_link_lost` also takes the `clk_ctrl` register `link_lost_ctrl`
directly, beside its synchronized copy. The copy was synthesized and placed and routed on seed 1
with the constraints and floorplan of `make pnr` (nextpnr-ecp5 0.11.1, static placer, one thread,
`--timing-allow-fail`), and the crossing check ran on the routed design. The check script was
that of 27c81cd, which differs from 4ffa5d6 only in the stage counts of its listing. It met all four clocks
(`clk_core` 105.85 MHz, `clk_sdram` 141.84 MHz, `clk_ctrl` 147.54 MHz, `bd_clk` 116.73 MHz).
The check failed on the planted path, and the target passed:

```
crossing check: unsynchronized crossing clk_ctrl -> clk_sdram into card.crossings.lost_sync.chain_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_DI_Q[0].DI from card.crossings.lost_sync.d
crossing check: card.link.u_engine_busy.chain[1].DI: first stage of card.link.u_engine_busy is fed through logic from 3 sources (...)
crossing check: FAIL, 1037 crossing paths, 35 of 35 list rows matched, 16 gray pointers, 2 violations, list in build/xing_h/crossing_planted/fpga/pnr/seed1/crossings.txt
PASS the planted crossing was caught
```

Synthesis keeps none of the register's own names, so the endpoint appears under a generated
name. The source `link_lost_ctrl` appears under its other name `lost_sync.d`, the input port of
the synchronizer it also feeds.

For comparison the same commit was placed and routed without the fault (`make pnr FPGA_SEEDS=1`
on an export of 4ffa5d6, seed 1, 23.4 min). It meets every clock with no hold violation
(`clk_core` 115.21 MHz, `clk_sdram` 148.92 MHz, `clk_ctrl` 132.80 MHz, `bd_clk` 116.35 MHz), and
`make crossing-check` on it gives:

| rule | paths | worst arrival | limit |
|---|---|---|---|
| synchronizer | 43 | 1.19 ns | 8.00 ns |
| gray pointer | 104 | 1.20 ns, skew at most 0.46 ns | 8.00 ns, skew 8.00 or 10.00 ns |
| LUT RAM read (k = 3) | 136 | 4.11 ns | 23.77 ns |
| held data (k = 2) | 720 | 5.96 ns | 19.77 ns |
| reset synchronizer | 32 | not bounded | |
| asynchronous preset | 1 | not bounded | |

```
crossing check: card.link.u_engine_busy.chain[1].DI: first stage of card.link.u_engine_busy is fed through logic from 3 sources (card.link.cmd_valid_k_TRELLIS_FF_DI_Q[2], card.link.cmd_valid_k_TRELLIS_FF_DI_Q[3], card.link.cmd_valid_k_TRELLIS_FF_DI_Q[4])
crossing check: FAIL, 1036 crossing paths, 35 of 35 list rows matched, 16 gray pointers, 1 violations, list in out/fpga/pnr/seed1/crossings.txt
```

The check of the previous commit (5d2b4cd), which bounded every crossing endpoint by the
destination period whatever its structure, passes both designs:

| routed design | check before (5d2b4cd) | check after (4ffa5d6) |
|---|---|---|
| 4ffa5d6 with the planted path | pass, 1033 endpoints, planted endpoint at 1.17 ns against 8.00 ns | fail, planted path unsynchronized |
| 4ffa5d6 | pass, 1032 endpoints | fail, `u_engine_busy` fed through logic |

## What failed or was not checked

The unplanted design fails the check. `engine_busy` reaches the first stage of `u_engine_busy`
through a LUT that decodes three `clk_core` state registers of the sequencer
(`busy = state != S_IDLE`). A change of several state bits can glitch the decoded level, and the
`clk_ctrl` side can capture the glitch. A register on `busy` in the core domain before the
crossing removes the path. The check is right to fail until then.

Only seed 1 was routed, once with and once without the fault. Seed 1 of 5d2b4cd was stopped after
36 min in the placer's strict legalisation, and seed 1 of b7b0fc8 missed `clk_core` (90.00 MHz)
and `clk_sdram` (108.06 MHz). Neither affects the crossing verdicts, and the four-seed runs are
reported with the place and route runs. The check on b7b0fc8, whose RTL has no
`u_window_idle`, failed on that row of the list as it should.

The arrival of a LUT RAM read or held-data path is the largest arrival at its endpoint, which can
belong to the endpoint's own clock, so those figures are upper bounds. The Gray coding of the
pointers is not checked by any tool.
