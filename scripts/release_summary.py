#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tempfile
import time


class Missing(Exception):
    pass


def last(pattern, log):
    matches = re.findall(pattern, log, re.M)
    if not matches:
        raise Missing(f"no line matching '{pattern}'")
    return matches[-1]


def case_names(directory):
    return sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(directory, "tree/tests/cases/*.cfg")))


def judge_synth(log, directory):
    return True, last(r"^synth: oropendola_top: (.*)$", log)


def judge_cases(log, directory):
    names = case_names(directory)
    if not names:
        raise Missing("no case configuration in the exported tree")
    logged = set(re.findall(r"fdk_cases tests/cases/(\S+)\.cfg", log))
    if not logged:
        raise Missing("no fdk_cases command, the cases were not written by this run")
    written = [name for name in names
               if name in logged and os.path.exists(os.path.join(directory, "build/cases", name, "expect.memh"))]
    missing = sorted(set(names) - set(written))
    figure = f"{len(written)} of {len(names)} cases written"
    if missing:
        figure += ", missing " + ", ".join(missing)
    return not missing, figure


def judge_accuracy(log, directory):
    verdict, percent, required = last(r"^(pass|FAIL): ([\d.]+) % within one step against ([\d.]+) % required", log)
    largest = last(r"^largest \|out - out_double\| ([\d.]+)", log)
    return verdict == "pass", f"{percent} % of voxels within one step against {required} %, largest difference {largest} steps"


def judge_accuracy_shift(log, directory):
    runs = re.findall(r"^full_size_(\w+): .*?^(pass|FAIL): ([\d.]+) % within one step against ([\d.]+) % required"
                      r".*?$", log, re.M | re.S)
    largest = re.findall(r"^largest \|out - out_double\| ([\d.]+)", log, re.M)
    if len(runs) != 2 or len(largest) != 2:
        raise Missing(f"{len(runs)} shift profiles judged, 2 expected")
    figure = "; ".join(f"{name} {percent} % against {required} %, largest {difference} steps"
                       for (name, _, percent, required), difference in zip(runs, largest))
    return all(verdict == "pass" for _, verdict, _, _ in runs), figure


def judge_envelope(log, directory):
    totals = re.findall(r"^time [\d.]+ s, (\d+) failed$", log, re.M)
    if len(totals) != 2:
        raise Missing(f"{len(totals)} envelope runs ended with a tally, 2 expected")
    failed = sum(int(count) for count in totals)
    worst = re.findall(r"worst window after bounding (\d+ x \d+)", log)
    if not worst:
        raise Missing("no worst window")
    checks = len(re.findall(r"^\s+pass: ", log, re.M))
    return failed == 0, f"{checks} checks passed, {failed} failed, worst window {worst[0]} at the reference geometry"


def judge_envelope_shift(log, directory):
    failed = int(last(r"^time [\d.]+ s, (\d+) failed$", log))
    worst = last(r"worst window after bounding (\d+ x \d+)", log)
    misses = last(r"full run: error (\d+), steps \d+ of \d+, window misses (\d+)", log)
    checks = len(re.findall(r"^\s+pass: ", log, re.M))
    return failed == 0, (f"{checks} checks passed, {failed} failed, worst window {worst} with shifts of up to "
                         f"16 samples, full run error {misses[0]}, {misses[1]} window misses")


def judge_model(log, directory):
    with open(os.path.join(directory, "tree/protocol/runs.list")) as runs:
        expected = [line.split(":")[0] for line in runs if line.strip()]
    passed = set(re.findall(r"^pass (\S+):", log, re.M))
    failed = dict(re.findall(r"^FAIL (\S+): (.*)$", log, re.M))
    unjudged = [name for name in expected if name not in passed and name not in failed]
    if unjudged:
        raise Missing(f"no verdict for {', '.join(unjudged)}")
    bad = [name for name in expected if name in failed]
    figure = f"{len(expected) - len(bad)} of {len(expected)} model runs pass"
    if bad:
        figure += f", first failure {bad[0]}: {failed[bad[0]]}"
    return not bad, figure


def judge_sim_4state(log, directory):
    line = last(r"^((?:PASS|FAIL) .*)$", log)
    return line.startswith("PASS "), line


def judge_sim_cov(log, directory):
    percent, target = last(r"^line coverage of rtl/: ([\d.]+) % \(target (\d+) %\)", log)
    passed, failed = last(r"^(\d+) passed, (\d+) failed$", log)
    met = float(percent) >= float(target) and int(failed) == 0
    return met, f"{percent} % of the lines of rtl/ against {target} %, CI tests {passed} passed, {failed} failed"


def judge_pnr(log, directory):
    committed, state, others_met, others = last(
        r"^pnr: committed seed (\d+) (meets|misses) timing, (\d+) of (\d+) other seeds meet it$", log)
    seeds = re.findall(r"^seed (\d+): (pass|FAIL)", log, re.M)
    if len(seeds) != 4 or int(others) != 3:
        raise Missing(f"{len(seeds)} seeds reported, the committed seed and three others expected")
    report = re.search(rf"^seed {committed}: .*?\n((?:  .*\n?)*)", log, re.M)
    clocks = re.findall(r"^  (\S+)\s+([\d.]+) MHz against", report.group(1) if report else "", re.M)
    if not clocks:
        raise Missing(f"no clock figures for seed {committed}")
    met = state == "meets" and int(others_met) >= 1
    listing = ", ".join(f"seed {number} {verdict.lower()}" for number, verdict in seeds)
    frequencies = ", ".join(f"{name} {value}" for name, value in clocks)
    return met, f"{listing}; seed {committed} in MHz: {frequencies}"


def judge_crossing_check(log, directory):
    verdict, figure = last(r"^crossing check: (pass|FAIL), (.*)$", log)
    return verdict == "pass", figure


def judge_placement_png(log, directory):
    path, width, height = last(r"^placement: (\S+), (\d+) x (\d+) pixels", log)
    return os.path.getsize(path) > 0, f"{os.path.basename(path)}, {width} x {height} pixels"


def judge_bitstream(log, directory):
    path, size = last(r"^bitstream: (\S+), (\d+) bytes$", log)
    return int(size) > 0 and os.path.getsize(path) == int(size), f"{os.path.basename(path)}, {int(size):,} bytes"


def netlist_tests(directory):
    with open(os.path.join(directory, "tree/mk/netlist.mk")) as rules:
        return last(r"^NETLIST_TEST \?= (.+)$", rules.read()).split()


def judge_netlist_smoke(log, directory):
    tests = netlist_tests(directory)
    verdicts = dict((name, verdict) for verdict, name in re.findall(r"^(PASS|FAIL) (\w+)", log, re.M))
    unjudged = [name for name in tests if name not in verdicts]
    if unjudged:
        raise Missing(f"no verdict for {', '.join(unjudged)}")
    passed, failed = last(r"^(\d+) passed, (\d+) failed$", log)
    lines = [last(rf"^((?:PASS|FAIL) {name}\b.*)$", log) for name in tests]
    met = all(verdicts[name] == "PASS" for name in tests) and int(failed) == 0 and int(passed) == len(tests)
    return met, "; ".join(lines)


def judge_rate(log, directory):
    verdict = last(r"^(PASS|FAIL) rate run$", log)
    figures = [last(pattern, log) for pattern in
               (r"^whole run: (.*)$", r"^(?:PASS|FAIL) volume: (.*)$", r"^(?:PASS|FAIL) sdram occupancy: (.*)$",
                r"^(upload time .*)$", r"^(?:PASS|FAIL) volume checksum: (.*)$", r"^(?:PASS|FAIL) link wait: (.*)$",
                r"^(?:PASS|FAIL) engine bound: (.*)$")]
    return verdict == "PASS", "; ".join(figures)


def judge_readback(log, directory):
    verdict = last(r"^(PASS|FAIL) readback_full$", log)
    figures = [last(pattern, log) for pattern in
               (r"^readback: (\d+ words in .*)$", r"^readback: ([\d.]+ words per bridge clock, [\d.]+ M words/s)",
                r"^readback: (VOLUME_CRC .*)$", r"^readback: (FRAME_ERROR_COUNT .*)$")]
    return verdict == "PASS", "; ".join(figures)


def judge_memtest_full(log, directory):
    verdict = last(r"^(PASS|FAIL) memtest_full$", log)
    figure, result, errors = last(r"^memtest-full: (result (\d+), (\d+) errors, .*)$", log)
    wall = last(r"^memtest-full: wall time (\d+ s)$", log)
    return verdict == "PASS" and result == "2" and errors == "0", f"{figure}, wall time {wall}"


def sweep_boards(directory, variable):
    with open(os.path.join(directory, "tree/mk/bringup.mk")) as rules:
        return last(rf"^{variable} \?= (.+)$", rules.read()).split()


def judge_sweep(log, directory, kind, variable, window):
    # one block per board, each ended by the board's wall time line
    boards = sweep_boards(directory, variable)
    blocks = dict((board, block) for block, board in
                  re.findall(rf"((?:.*\n)*?{kind}-sweep-full: board (\w+), wall time \d+ s)$", log, re.M))
    missing = [board for board in boards if board not in blocks]
    if missing:
        raise Missing(f"no run for board {', '.join(missing)}")
    met = True
    figures = []
    for board in boards:
        verdict = last(rf"^(PASS|FAIL) {kind}_sweep_full$", blocks[board])
        found = last(window, blocks[board])
        met = met and verdict == "PASS"
        figures.append(f"{board}: {found}")
    return met, "; ".join(figures)


def judge_phase_sweep_full(log, directory):
    return judge_sweep(log, directory, "phase", "PHASE_SWEEP_BOARDS", r"phase window: (.*?); board model")


def judge_delay_sweep_full(log, directory):
    return judge_sweep(log, directory, "delay", "DELAY_SWEEP_BOARDS", r"delay window (.*?); board model")


def judge_unused_pins(log, directory):
    verdict, figure = last(r"^unused pins: (pass|FAIL), (.*)$", log)
    source = last(r"^unused pins: reading (.*)$", log)
    return verdict == "pass" and source.endswith("oropendola.bit"), f"{figure}, from {source}"


def judge_rate_views(log, directory):
    blocks = re.split(r"^(?=rate-views: \d+ views)", log, flags=re.M)
    runs = {}
    for block in blocks:
        views = re.match(r"rate-views: (\d+) views", block)
        if views:
            runs[int(views.group(1))] = block
    if sorted(runs) != [8, 57, 64]:
        raise Missing(f"runs for {sorted(runs)} views, 8, 57 and 64 expected")
    met = True
    figures = []
    for views, block in sorted(runs.items()):
        verdict = last(r"^(PASS|FAIL) rate run$", block)
        occupancy = last(r"^(?:PASS|FAIL) sdram occupancy: (.*)$", block)
        volume = last(r"^(?:PASS|FAIL) volume: (.*)$", block)
        steps, cycles = last(r"^whole run: (\d+) steps, \d+ tiles, core cycles from start to done (\d+)", block)
        met = met and verdict == "PASS"
        figures.append(f"{views} views: {steps} steps in {cycles} cycles, {occupancy}, {volume}")
    return met, "; ".join(figures)


ITEMS = [
    ("synth", "make synth", judge_synth),
    ("cases", "make cases", judge_cases),
    ("memtest-full", "make memtest-full", judge_memtest_full),
    ("accuracy", "make accuracy", judge_accuracy),
    ("envelope", "make envelope", judge_envelope),
    ("accuracy-shift", "make accuracy-shift", judge_accuracy_shift),
    ("envelope-shift", "make envelope-shift", judge_envelope_shift),
    ("model", "make model", judge_model),
    ("sim-4state", "make sim-4state", judge_sim_4state),
    ("sim-cov", "make sim-cov", judge_sim_cov),
    ("pnr", "make pnr", judge_pnr),
    ("crossing-check", "make crossing-check", judge_crossing_check),
    ("unused-pins", "make unused-pins on the routed bitstream", judge_unused_pins),
    ("placement-png", "make placement-png", judge_placement_png),
    ("bitstream", "ecppack on the committed seed", judge_bitstream),
    ("netlist-smoke", "make netlist-smoke", judge_netlist_smoke),
    ("rate", "make rate-full", judge_rate),
    ("rate-views", "make rate-views-release", judge_rate_views),
    ("readback", "make readback-full", judge_readback),
    ("phase-sweep-full", "make phase-sweep-full", judge_phase_sweep_full),
    ("delay-sweep-full", "make delay-sweep-full", judge_delay_sweep_full),
]

# the checksum and bound lines of a rate run, passing in both of its samples
RATE_BOUND_LINES = [
    "PASS link wait: longest 4712 bridge cycles, completion owed of write 90, limit 131072",
    "PASS volume checksum: 0xd15207e9 over 8388608 words at run end, model 0xd15207e9 over 8388608, read back 0xd15207e9 over 8388608",
    "PASS engine bound: engine free to start 18 ctrl cycles after the run end, bound count at most 0 of 2048, 0 engine time-outs",
]

# The passing logs are in the format of each target's own output, and the failing ones are what
# the target prints on a failure that still exits 0 or that leaves its result line out.
PASSING = {
    "synth": ["synth: oropendola_top: LUT4 16886, PFUMX 1557, CCU2C 6171, TRELLIS_FF 37755, DP16KD 111, MULT18X18D 61"],
    "cases": [],
    "accuracy": ["largest |out - out_double| 1.958 at voxel (196, 56, 108), out 5375, out_double 5373.042",
                 "total 2412.0 s",
                 "pass: 99.9251 % within one step against 99.5000 % required, run error 0, window misses 0"],
    "envelope": ["  worst window after bounding 56 x 31, columns (view 262, tile x 192, y 0, z 0), rows (view 108, tile x 0, y 224, z 0)",
                 "  pass: every tile-view window fits 64 x 32", "time 136.8 s, 0 failed",
                 "  worst window after bounding 62 x 37, columns (view 189, tile x 0, y 0, z 32), rows (view 187, tile x 0, y 0, z 0)",
                 "  pass: some windows do not fit, no geometry error", "time 142.4 s, 0 failed"],
    "accuracy-shift": ["full_size_calibration: 256x256x256 voxels, 300 views, 256x256 detector",
                       "largest |out - out_double| 1.994 at voxel (215, 117, 150), out -615, out_double -616.994",
                       "pass: 99.9288 % within one step against 99.5000 % required, run error 0, window misses 0",
                       "full_size_extreme: 256x256x256 voxels, 300 views, 256x256 detector",
                       "largest |out - out_double| 1.939 at voxel (47, 109, 166), out 15090, out_double 15088.061",
                       "pass: 99.8439 % within one step against 99.5000 % required, run error 0, window misses 0"],
    "envelope-shift": ["  worst window after bounding 58 x 31, columns (view 262, tile x 224, y 0, z 0)",
                       "  full run: error 0, steps 38912 of 38912, window misses 0",
                       "  pass: every window fits 64 x 32", "time 17.6 s, 0 failed"],
    "model": [],
    "sim-4state": ["PASS four-state reset and register read"],
    "sim-cov": ["34 passed, 0 failed", "total                                                2636   2556   97.0",
                "line coverage of rtl/: 97.0 % (target 90 %)"],
    "pnr": ["seed 1: pass (nextpnr exit 0, 0 hold violations)",
            "  clk_core             117.83 MHz against 100.00 MHz  pass",
            "  clk_sdram            136.43 MHz against 125.00 MHz  pass",
            "seed 2: FAIL (nextpnr exit 0, 0 hold violations)",
            "  clk_sdram            107.76 MHz against 125.00 MHz  FAIL",
            "seed 3: pass (nextpnr exit 0, 0 hold violations)", "seed 4: FAIL (nextpnr exit 0, 0 hold violations)",
            "pnr: committed seed 1 meets timing, 1 of 3 other seeds meet it"],
    "crossing-check": ["crossing check: pass, 1027 crossing endpoints in 10 clock pairs, 16 gray pointers, 0 violations"],
    "placement-png": ["placement: {build}/fpga/pnr/seed1/placement.png, 1128 x 1156 pixels, 90 KB, 9 units, 70000 placed cells"],
    "bitstream": ["bitstream: {directory}/oropendola.bit, 16 bytes"],
    "netlist-smoke": ["PASS {test} (900 s)", "{count} passed, 0 failed"],
    "rate": ["whole run: 38912 steps, 1024 tiles, core cycles from start to done 640482918, 6.4048 s at 100 MHz, limit 699050667",
             "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
             "PASS rate: measured 640482918 cycles against 699050667, mean 74.0 cycles per step over the ideal",
             "PASS sdram occupancy: 27.30 % mean, 62.20 % busiest step, limit 70.0 %",
             "upload time 186.784 ms (18682154 bridge cycles), 210.5 MB/s against 400 MB/s",
             *RATE_BOUND_LINES,
             "PASS rate run"],
    "rate-views": ["rate-views: 8 views, 1024 steps, log run.log",
                   "whole run: 1024 steps, 1024 tiles, core cycles from start to done 104877457, 1.0488 s at 100 MHz",
                   "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
                   "PASS sdram occupancy: 13.44 % mean, 26.81 % busiest step, 56.37 % busiest window, limit 70.0 %",
                   "PASS rate run",
                   "rate-views: 57 views, 8192 steps, log run.log",
                   "whole run: 8192 steps, 1024 tiles, core cycles from start to done 134851877, 1.3485 s at 100 MHz",
                   "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
                   "PASS sdram occupancy: 42.97 % mean, 57.65 % busiest step, 60.10 % busiest window, limit 70.0 %",
                   "PASS rate run",
                   "rate-views: 64 views, 8192 steps, log run.log",
                   "whole run: 8192 steps, 1024 tiles, core cycles from start to done 134851901, 1.3485 s at 100 MHz",
                   "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
                   "PASS sdram occupancy: 47.51 % mean, 57.65 % busiest step, 60.10 % busiest window, limit 70.0 %",
                   "PASS rate run"],
    "readback": ["readback: 8388608 words in 256 reads of up to 32768, 106049.357 us from the first request to the last response, 10604936 bridge clocks",
                 "readback: 0.7910 words per bridge clock, 79.10 M words/s, 86344 refusals, 846453 words refused, the shortest 5 edges",
                 "readback: VOLUME_CRC 0xd21b7964 VOLUME_WORDS 8388608 VOLUME_RUN 1, model 0xd21b7964 over 8388608, host walk 0xd21b7964 over 8388608",
                 "readback: FRAME_ERROR_COUNT 0 LINK_TIMEOUT_COUNT 0 ENGINE_TIMEOUT_COUNT 0",
                 "PASS readback_full"],
    "memtest-full": ["memtest-full: result 2, 0 errors, first 0x0000000 reading 0x00000000, lines 0x00000000, 1091.110 ms",
                     "PASS memtest_full", "memtest-full: wall time 14160 s"],
    "unused-pins": ["unused pins: reading {build}/fpga/pnr/seed1/oropendola.bit",
                    "unused pins: pass, 93 of 205 pins unused, banks 0:23 1:28 2:2 3:6 6:12 7:9 8:13, none driving, 93 pull down"],
    "phase-sweep-full": ["[11913611.0 ns] phase sweep from -16 to 15: .......+++++++++++++++++++......",
                         "[11913611.0 ns] phase window: 19 positions (4.75 ns) from -9, middle 0; board model .......+++++++++++++++++++......, 19 from -9",
                         "phase-sweep-full: board {board}, middle 0", "PASS phase_sweep_full",
                         "phase-sweep-full: board {board}, wall time 175 s"],
    "delay-sweep-full": ["[10985360.0 ns] delay sweep, every fourth value from 0: ...................+++++++++++++",
                         "[10985360.0 ns] delay window 76 to 127 (high side open, not measured), value 116; board model 76 to 127, value 116",
                         "delay-sweep-full: board {board}, window 76 to 127, value 116", "PASS delay_sweep_full",
                         "delay-sweep-full: board {board}, wall time 146 s"],
}

FAILING = {
    "synth": ["ERROR: Module `card_core' referenced in module `oropendola_top' is not part of the design."],
    "cases": ["fdk_cases: cannot open tests/cases/smoke.cfg"],
    "accuracy": ["largest |out - out_double| 2.410 at voxel (12, 56, 108), out 5375, out_double 5372.590",
                 "FAIL: 99.4100 % within one step against 99.5000 % required, run error 0, window misses 0"],
    "envelope": ["  worst window after bounding 56 x 31, columns (view 262, tile x 192, y 0, z 0)",
                 "  FAIL: every tile-view window fits 64 x 32", "time 136.8 s, 1 failed",
                 "  worst window after bounding 62 x 37, columns (view 189, tile x 0, y 0, z 32)",
                 "  pass: some windows do not fit, no geometry error", "time 142.4 s, 0 failed"],
    "accuracy-shift": ["full_size_calibration: 256x256x256 voxels, 300 views, 256x256 detector",
                       "largest |out - out_double| 1.994 at voxel (215, 117, 150), out -615, out_double -616.994",
                       "pass: 99.9288 % within one step against 99.5000 % required, run error 0, window misses 0",
                       "full_size_extreme: 256x256x256 voxels, 300 views, 256x256 detector",
                       "largest |out - out_double| 3.102 at voxel (47, 109, 166), out 15090, out_double 15086.898",
                       "FAIL: 99.3100 % within one step against 99.5000 % required, run error 0, window misses 0"],
    "envelope-shift": ["  worst window after bounding 65 x 31, columns (view 262, tile x 224, y 0, z 0)",
                       "  full run: error 1, steps 12 of 38912, window misses 0",
                       "  FAIL: every window fits 64 x 32", "time 17.6 s, 2 failed"],
    "model": [],
    "sim-4state": ["ERROR sd_cs_n is x after reset", "FAIL four-state reset and register read, 1 errors"],
    "sim-cov": ["FAIL clock_drift: loss declared during drift (410 s)", "33 passed, 1 failed",
                "some tests failed, their coverage is counted all the same",
                "line coverage of rtl/: 97.0 % (target 90 %)"],
    "pnr": ["seed 1: FAIL (nextpnr exit 0, 0 hold violations)",
            "  clk_sdram            118.30 MHz against 125.00 MHz  FAIL",
            "seed 2: pass (nextpnr exit 0, 0 hold violations)",
            "  clk_sdram            136.04 MHz against 125.00 MHz  pass",
            "seed 3: pass (nextpnr exit 0, 0 hold violations)", "seed 4: pass (nextpnr exit 0, 0 hold violations)",
            "pnr: committed seed 1 misses timing, 3 of 3 other seeds meet it"],
    "crossing-check": ["crossing check: FAIL, 1027 crossing endpoints in 10 clock pairs, 16 gray pointers, 2 violations"],
    "placement-png": ["placement_png: no placed cell in {build}/fpga/pnr/seed1/routed.json"],
    "bitstream": ["ecppack: cannot open {build}/fpga/pnr/seed1/routed.config"],
    "netlist-smoke": ["FAIL {test}: 65536 of 65536 volume words differ from the model (900 s)",
                      "0 passed, {count} failed"],
    "rate": ["whole run: 38912 steps, 1024 tiles, core cycles from start to done 640482918, 6.4048 s at 100 MHz, limit 699050667",
             "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
             "FAIL sdram occupancy: 27.30 % mean, 71.49 % busiest step, limit 70.0 %",
             "upload time 186.784 ms (18682154 bridge cycles), 210.5 MB/s against 400 MB/s",
             *RATE_BOUND_LINES,
             "FAIL rate run"],
    "readback": ["readback: 8388608 words in 256 reads of up to 32768, 106049.357 us from the first request to the last response, 10604936 bridge clocks",
                 "readback: 0.7910 words per bridge clock, 79.10 M words/s, 86344 refusals, 846453 words refused, the shortest 5 edges",
                 "readback: VOLUME_CRC 0xd21b7964 VOLUME_WORDS 8388608 VOLUME_RUN 1, model 0xd21b7964 over 8388608, host walk 0x2a1b7964 over 8388608",
                 "ERROR host walk CRC 0x2a1b7964 differs from VOLUME_CRC 0xd21b7964",
                 "readback: FRAME_ERROR_COUNT 0 LINK_TIMEOUT_COUNT 0 ENGINE_TIMEOUT_COUNT 0",
                 "FAIL readback_full"],
    "memtest-full": ["memtest-full: result 3, 184 errors, first 0x0000010 reading 0x00010000, lines 0x00010000, 1091.110 ms",
                     "ERROR the whole memory test ended with result 3", "FAIL memtest_full", "memtest-full: wall time 14160 s"],
    "unused-pins": ["unused pins: reading {build}/fpga/pnr/seed1/oropendola.bit",
                    "unused pins: FAIL, 1 errors (1 pins left driving) in A6 (bank 0)"],
    "phase-sweep-full": ["[11913611.0 ns] phase sweep from -16 to 15: ................................",
                         "[11913611.0 ns] phase window: 0 positions (0.00 ns) from -16, middle -16; board model .......+++++++++++++++++++......, 19 from -9",
                         "phase-sweep-full: board {board}, middle -16", "FAIL phase_sweep_full",
                         "phase-sweep-full: board {board}, wall time 175 s"],
    "delay-sweep-full": ["[10985360.0 ns] delay sweep, every fourth value from 0: ...................+++++++++++++",
                         "[10985360.0 ns] delay window 76 to 127 (high side open, not measured), value 127; board model 76 to 127, value 116",
                         "delay-sweep-full: board {board}, window 76 to 127, value 127", "FAIL delay_sweep_full",
                         "delay-sweep-full: board {board}, wall time 146 s"],
}


# the failing rate-views log is the passing one with the 57-view run over the limit at its start
FAILING["rate-views"] = list(PASSING["rate-views"])
failed_run = FAILING["rate-views"].index("rate-views: 57 views, 8192 steps, log run.log")
FAILING["rate-views"][failed_run + 3:failed_run + 5] = [
    "FAIL sdram occupancy: 42.97 % mean, 57.65 % busiest step, 82.71 % busiest window, limit 70.0 %",
    "FAIL rate run"]


def sample(item, directory, lines, failing=False):
    # the files that a passing item leaves behind, and the model runs of the exported tree
    build = os.path.join(directory, "build")
    if item == "cases" and not failing:
        lines = [f"{build}/model/fdk_cases tests/cases/{name}.cfg --out {build}/cases/{name} --accuracy"
                 for name in case_names(directory)]
    if item == "model":
        with open(os.path.join(directory, "tree/protocol/runs.list")) as runs:
            names = [line.split(":")[0] for line in runs if line.strip()]
        return [f"{'FAIL' if failing and index == 0 else 'pass'} {name}: sample" for index, name in enumerate(names)]
    if not failing:
        if item == "cases":
            for name in case_names(directory):
                os.makedirs(os.path.join(build, "cases", name), exist_ok=True)
                open(os.path.join(build, "cases", name, "expect.memh"), "w").close()
        if item in ("placement-png", "bitstream"):
            path = os.path.join(build, "fpga/pnr/seed1/placement.png") if item == "placement-png" \
                else os.path.join(directory, "oropendola.bit")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "wb") as output:
                output.write(b"\0" * 16)
    if item in ("phase-sweep-full", "delay-sweep-full"):
        # the failing sample fails on the first board only, the others pass
        boards = sweep_boards(directory, "PHASE_SWEEP_BOARDS" if item == "phase-sweep-full" else "DELAY_SWEEP_BOARDS")
        return [line.format(board=board) for index, board in enumerate(boards)
                for line in (lines if index == 0 else PASSING[item])]
    if item == "netlist-smoke":
        tests = netlist_tests(directory)
        return [line.format(test=test, count=len(tests)) for line in lines[:1] for test in tests] + \
            [line.format(count=len(tests)) for line in lines[1:]]
    return [line.format(build=build, directory=directory) for line in lines]


def stub(item, directory):
    # dry-run stand-in of one item: a planted failure, no result line or a hang, chosen by item name
    time.sleep(1)
    if item in os.environ.get("RELEASE_DRY_HANG", "").split():
        time.sleep(3600)
    if item in os.environ.get("RELEASE_DRY_SILENT", "").split():
        print(f"{item}: stub prints no result line")
        return 0
    failing = item in os.environ.get("RELEASE_DRY_FAIL", "").split()
    print("\n".join(sample(item, directory, (FAILING if failing else PASSING)[item], failing)))
    return 0


def summarize(directory, rate_target, dry):
    commit_path = os.path.join(directory, "commit")
    commit = open(commit_path).read().strip() if os.path.exists(commit_path) else "unknown"
    rows = []
    failures = 0
    for item, target, judge in ITEMS:
        if item == "rate":
            target = f"make {rate_target}"
        status_path = os.path.join(directory, "status", item)
        code = seconds = ""
        try:
            if not os.path.exists(status_path):
                raise Missing("did not run")
            code, seconds = open(status_path).read().split()
            with open(os.path.join(directory, "logs", f"{item}.log"), errors="replace") as handle:
                log = handle.read()
            passed, figure = judge(log, directory)
        except Missing as problem:
            passed, figure = False, str(problem)
        except (OSError, ValueError, AttributeError) as problem:
            passed, figure = False, f"cannot judge: {problem}"
        if code == "124":
            passed, figure = False, f"timed out; {figure}"
        elif code not in ("", "0"):
            passed, figure = False, f"exit {code}; {figure}"
        failures += not passed
        minutes = f"{int(seconds) / 60:.1f}" if seconds.isdigit() else ""
        figure = figure.replace("|", "\\|")
        rows.append(f"| {item} | {target} | {'pass' if passed else 'FAIL'} | {figure} | {minutes} | logs/{item}.log |")

    title = "Release dry run" if dry else "Release"
    text = [f"# {title} of {commit}", "",
            "| item | run | result | figure | minutes | log |", "|---|---|---|---|---|---|"] + rows + [""]
    started = os.path.join(directory, "started")
    if os.path.exists(started):
        text.append(f"wall time {(time.time() - os.path.getmtime(started)) / 60:.0f} min")
    text.append(f"{len(ITEMS) - failures} passed, {failures} failed")
    with open(os.path.join(directory, "summary.md"), "w") as summary:
        summary.write("\n".join(text) + "\n")
    return failures, text


def self_test():
    # every item alone failed, missing, silent, crashed or timed out must fail the summary
    errors = []
    cases = 0
    with tempfile.TemporaryDirectory() as scratch:
        def release(name, broken=None, fault=None):
            directory = os.path.join(scratch, name)
            os.makedirs(os.path.join(directory, "tree/tests/cases"))
            os.makedirs(os.path.join(directory, "tree/protocol"))
            os.makedirs(os.path.join(directory, "tree/mk"))
            with open(os.path.join(directory, "tree/mk/netlist.mk"), "w") as rules:
                rules.write("NETLIST_TEST ?= smoke_pacing_a shift_pacing_a\n")
            with open(os.path.join(directory, "tree/mk/bringup.mk"), "w") as rules:
                rules.write("PHASE_SWEEP_BOARDS ?= nominal read_late wrap\nDELAY_SWEEP_BOARDS ?= nominal early late\n")
            os.makedirs(os.path.join(directory, "status"))
            os.makedirs(os.path.join(directory, "logs"))
            for case in ("smoke", "window_error"):
                open(os.path.join(directory, f"tree/tests/cases/{case}.cfg"), "w").close()
            with open(os.path.join(directory, "tree/protocol/runs.list"), "w") as runs:
                runs.write("one_scan:0:0:pass\ncollisions:2:0:pass\nlost_ack:2:3:invariant\n")
            for item, _, _ in ITEMS:
                if item == broken and fault == "not run":
                    continue
                failing = item == broken and fault == "failed"
                lines = sample(item, directory, (FAILING if failing else PASSING)[item], failing)
                if item == broken and fault == "silent":
                    lines = [f"make: *** [{item}] Killed"]
                code = {"crashed": 2, "timed out": 124}.get(fault, 0) if item == broken else 0
                with open(os.path.join(directory, "status", item), "w") as status:
                    status.write(f"{code} 60\n")
                if item == broken and fault == "no log":
                    continue
                with open(os.path.join(directory, "logs", f"{item}.log"), "w") as log:
                    log.write("\n".join(lines) + "\n")
            return summarize(directory, "rate-full", False)

        failures, text = release("clean")
        cases += 1
        if failures:
            errors.append("clean release judged failed:\n" + "\n".join(line for line in text if "| FAIL |" in line))
        for item, _, _ in ITEMS:
            for fault in ("failed", "not run", "silent", "no log", "crashed", "timed out"):
                failures, text = release(f"{item}-{fault.replace(' ', '_')}", item, fault)
                cases += 1
                rows = [line for line in text if line.startswith(f"| {item} |")]
                if failures != 1 or not rows or "| FAIL |" not in rows[0] or text[-1] != f"{len(ITEMS) - 1} passed, 1 failed":
                    errors.append(f"{item} {fault}: judged {text[-1]}, row {rows[0] if rows else 'missing'}")
    for error in errors:
        print(f"FAIL {error}")
    print(f"release summary self-test: {cases - len(errors)} of {cases} cases judged as expected")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?")
    parser.add_argument("--stub")
    parser.add_argument("--dry", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--rate-target", default="rate-full")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.directory:
        parser.error("the release directory is needed")
    if args.stub:
        return stub(args.stub, args.directory)

    failures, text = summarize(args.directory, args.rate_target, args.dry)
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
