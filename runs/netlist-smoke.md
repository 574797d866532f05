# Netlist smoke test

`make netlist-smoke` ran `smoke_pacing_a` on the `synth_ecp5` netlist of the whole design, with
yosys's ECP5 simulation library read where yosys installs it and the block RAM, multiplier and pad
models of `tb/netlist/`. The first runs were made on commit 1465735 in a worktree of that commit,
because the shared tree held uncommitted RTL edits. At that commit the link RTL and the testbench
agree, and the same test in the RTL testbench (`make sim-test SIM_TESTS=smoke_pacing_a`) was run
beside it for comparison. The test was repeated on 31e1717, after the read trailer had landed in
both, and on 3f130cc. Yosys 0.69, Verilator 5.046.

## First build

The rules of `mk/netlist.mk` had never been run. The testbench did not build, because `tb_top`
had since gained the window miss monitor and force, which name signals inside `card_core` and
find nothing in a flat netlist:

```
%Error: tb/tb_top.sv:59:51: Can't find definition of 'card' in dotted scope/variable: 'dut.card'
%Error: tb/tb_top.sv:59:56: Can't find definition of 'engine' in dotted scope/variable: 'dut.engine'
```

The netlist build now compiles a copy of `tb_top` without those monitors and fails if a reference
into the design is left in the copy. Nothing else stopped the build. Yosys's library defines
`DP16KD` as an empty black box and `TRELLIS_IO` with its own pad behaviour, and Verilator kept the
project's models named first on the command line, as the `MODDUP` warnings show.

## Results

| Figure | RTL | netlist |
|---|---|---|
| synthesis and netlist write | | 3 min 1 s and 6 s |
| testbench build | 1 min 12 s (2 jobs) | 10 min 7 s (3 jobs, machine load about 14) |
| simulated time | 8.12 ms | 8.12 ms |
| wall time of the test | 62 s | 542 s |
| simulation speed | 136.5 us/s | 15.0 us/s |
| run end | 4,776.0 us after START, STATUS 0x00407080 | the same |
| volume | 65,536 words equal the model | 65,536 words equal the model |
| result | PASS | PASS |

The netlist run ended at the same simulated time as the RTL run, and both SDRAM models counted
the same commands (2,758 activates, 25,362 reads, 13,330 writes and 1,044 refreshes each).

```
[6142610.0 ns] run 1 of smoke ended after 4776.0 us, STATUS 0x00407080
[8119610.0 ns] smoke: 65536 volume words equal the model
PASS smoke_pacing_a
- Verilator: $finish at 8ms; walltime 541.800 s; speed 15.015 us/s
```

## Runs on 31e1717 and 3f130cc

The link trailer after memory read data and the host's check of it landed in 11bbe91 and 79e7a4b.
The test was run again on 31e1717 and on 3f130cc through the release target (`make release` with
only the items synth, cases and netlist-smoke, plus sim-4state on 31e1717, each in an export of
its commit), and the RTL test was run on the same exports. Between the two commits the link
registers changed (3a59c47).

| Figure | RTL, 31e1717 | netlist, 31e1717 | RTL, 3f130cc | netlist, 3f130cc |
|---|---|---|---|---|
| synthesis | | 3 min 8 s | | 3 min 18 s |
| testbench build | 1 min 43 s (1 job) | 11 min 27 s (2 jobs) | 1 min 53 s (1 job) | 8 min 54 s (3 jobs) |
| wall time of the test | 39 s | 524 s | 52 s | 547 s |
| simulation speed | | 14.4 us/s | | 13.8 us/s |
| run end | 4,204.0 us after START, STATUS 0x00407080 | the same | the same | the same |
| volume | 65,536 words equal the model | the same | the same | the same |
| result | PASS | PASS | PASS | PASS |

```
[5570610.0 ns] run 1 of smoke ended after 4204.0 us, STATUS 0x00407080
[7547610.0 ns] smoke: 65536 volume words equal the model
PASS smoke_pacing_a
| netlist-smoke | make netlist-smoke | pass | PASS smoke_pacing_a (547 s) | 18.1 | logs/netlist-smoke.log |
```

## Seed tables

The nine seed tables are the only block RAMs with initial contents. Their `INITVAL` parameters in
the 1465735 netlist were decoded once as `tb/netlist/DP16KD.sv` decodes them, and all 1,024 entries
of each equal the values that `seed_table` computes. Bit 16 of every seed is 1, and synthesis ties
it off instead of storing it.

## Planted fault

`make netlist-fault` complemented the truth table of the LUT that drives bit 3 of the scaled voxel
in the output scaler and ran the same test on that netlist.

```
LUT4 \card.engine.u_scaler.voxel_LUT4_Z_10 driving \card.engine.u_scaler.voxel [3]: INIT 16'h33f0 -> 16'hcc0f
FAIL smoke_pacing_a: smoke: 65536 of 65536 volume words differ from the model (609 s)
0 passed, 1 failed
PASS planted fault caught by the volume compare
```

Every volume word differs, because each word holds two voxels and bit 3 of both is inverted. The
build of the faulty netlist and the run took 21 min 8 s with two compile jobs.

## Not covered

Only `smoke_pacing_a` was run on the netlist. The tests that reset a domain, stop the bridge
clock or force signals inside the design were not run, and those with monitors inside `card_core`
cannot be. The netlist has no cell or routing delay. The block RAM and multiplier models are the
project's own, written to the modes and the word layout that yosys uses, so a mapping error
shared by yosys and the model would pass.

## Run on 1a6bfff

The test was run once more on the RTL of 1a6bfff (`make netlist-smoke` in a worktree of that
commit), after the engine's busy level was registered and the DMA write channel was changed to end
a write on an SDRAM error. The run ended at 4,204.0 us after START with STATUS 0x00407080, as on
3f130cc, and every volume word equalled the model. It passed in 511 s of simulation (14.8 us/s), 20 min 21 s with
synthesis and the testbench build on a loaded machine.

```
[5570610.0 ns] run 1 of smoke ended after 4204.0 us, STATUS 0x00407080
[7547610.0 ns] smoke: 65536 volume words equal the model
PASS smoke_pacing_a (511 s)
```
