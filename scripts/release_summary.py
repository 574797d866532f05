#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time


class Missing(Exception):
    pass


def last(pattern, log):
    matches = re.findall(pattern, log, re.M)
    if not matches:
        raise Missing(f"no line matching '{pattern}'")
    return matches[-1]


def judge_synth(log, tree):
    cells = last(r"^synth: oropendola_top: (.*)$", log)
    return True, cells


def judge_cases(log, tree):
    configs = sorted(name[:-4] for name in os.listdir(os.path.join(tree, "tests/cases")) if name.endswith(".cfg"))
    lines = re.findall(r"fdk_cases tests/cases/(\S+)\.cfg", log)
    if not lines:
        raise Missing("no fdk_cases command, the cases were not written by this run")
    return True, f"{len(configs)} cases, model tools built"


def judge_accuracy(log, tree):
    verdict, percent, required = last(r"^(pass|FAIL): ([\d.]+) % within one step against ([\d.]+) % required", log)
    largest = re.findall(r"largest difference ([\d.]+)", log)
    figure = f"{percent} % of voxels within one step against {required} %"
    if largest:
        figure += f", largest difference {largest[-1]} steps"
    return verdict == "pass", figure


def judge_envelope(log, tree):
    totals = re.findall(r"^time ([\d.]+) s, (\d+) failed$", log, re.M)
    if len(totals) != 2:
        raise Missing(f"{len(totals)} envelope runs ended with a tally, 2 expected")
    failed = sum(int(count) for _, count in totals)
    worst = last(r"worst window after bounding (\d+ x \d+)", log)
    checks = len(re.findall(r"^\s+pass: ", log, re.M))
    return failed == 0, f"both radii, {checks} checks passed, {failed} failed, worst window {worst}"


def judge_model(log, tree):
    with open(os.path.join(tree, "protocol/runs.list")) as runs:
        expected = sum(1 for line in runs if line.strip())
    passed = re.findall(r"^pass (\S+):", log, re.M)
    failed = re.findall(r"^FAIL (\S+):", log, re.M)
    if len(passed) + len(failed) != expected:
        raise Missing(f"{len(passed) + len(failed)} verdicts for {expected} runs")
    return not failed, f"{len(passed)} of {expected} model runs pass"


def judge_sim_4state(log, tree):
    line = last(r"^((?:PASS|FAIL).*)$", log)
    return line.startswith("PASS"), line


def judge_sim_cov(log, tree):
    percent, target = last(r"^line coverage of rtl/: ([\d.]+) % \(target (\d+) %\)", log)
    passed, failed = last(r"^(\d+) passed, (\d+) failed$", log)
    met = float(percent) >= float(target) and int(failed) == 0
    return met, f"{percent} % of the lines of rtl/ against {target} %, CI tests {passed} passed, {failed} failed"


def judge_pnr(log, tree):
    seed, state, others_met, others = last(
        r"^pnr: committed seed (\d+) (meets|misses) timing, (\d+) of (\d+) other seeds meet it", log)
    seeds = re.findall(r"^seed (\d+): (pass|FAIL)", log, re.M)
    if len(seeds) != int(others) + 1:
        raise Missing(f"{len(seeds)} seeds reported, {int(others) + 1} expected")
    met = state == "meets" and int(others_met) >= 1
    listing = ", ".join(f"seed {number} {verdict.lower()}" for number, verdict in seeds)
    return met, f"committed seed {seed} {state} timing, {others_met} of {others} others meet it ({listing})"


def judge_crossing_check(log, tree):
    line = last(r"^crossing check: (pass|FAIL), (.*)$", log)
    return line[0] == "pass", line[1]


def judge_placement_png(log, tree):
    path, width, height = last(r"^placement: (\S+), (\d+) x (\d+) pixels", log)
    return os.path.getsize(path) > 0, f"{os.path.basename(path)}, {width} x {height} pixels"


def judge_bitstream(log, tree):
    path, size = last(r"^bitstream: (\S+), (\d+) bytes$", log)
    return int(size) > 0, f"{os.path.basename(path)}, {int(size):,} bytes"


def judge_netlist_smoke(log, tree):
    line = last(r"^((?:PASS|FAIL) smoke\S*.*)$", log)
    passed, failed = last(r"^(\d+) passed, (\d+) failed$", log)
    return line.startswith("PASS") and int(failed) == 0, re.sub(r" \(\d+ s\)$", "", line)


def judge_rate(log, tree):
    verdict = last(r"^(PASS|FAIL) rate run$", log)
    figures = []
    for pattern in (r"^whole run: (.*)$", r"^(?:PASS|FAIL) sdram occupancy: (.*)$", r"^(?:PASS|FAIL) volume: (.*)$"):
        found = re.findall(pattern, log, re.M)
        if not found:
            raise Missing(f"no line matching '{pattern}'")
        figures.append(found[-1])
    return verdict == "PASS", "; ".join(figures)


# order of the summary, make target and judge
ITEMS = [
    ("synth", "make synth", judge_synth),
    ("cases", "make cases", judge_cases),
    ("accuracy", "make accuracy", judge_accuracy),
    ("envelope", "make envelope", judge_envelope),
    ("model", "make model", judge_model),
    ("sim-4state", "make sim-4state", judge_sim_4state),
    ("sim-cov", "make sim-cov", judge_sim_cov),
    ("pnr", "make pnr", judge_pnr),
    ("crossing-check", "make crossing-check", judge_crossing_check),
    ("placement-png", "make placement-png", judge_placement_png),
    ("bitstream", "ecppack on the committed seed", judge_bitstream),
    ("netlist-smoke", "make netlist-smoke", judge_netlist_smoke),
    ("rate", "make rate-run", judge_rate),
]

# what each target prints when it passes, for the dry run
STUBS = {
    "synth": ["synth: oropendola_top: LUT4 16799, PFUMX 1524, CCU2C 6171, TRELLIS_FF 37740, DP16KD 111"],
    "cases": ["build/model/fdk_cases tests/cases/smoke.cfg --out build/cases/smoke --accuracy"],
    "accuracy": ["largest difference 1.958 steps",
                 "pass: 99.9251 % within one step against 99.5000 % required, run error 0, window misses 0"],
    "envelope": ["  worst window after bounding 56 x 31, columns (view 262, tile x 192, y 0, z 0)",
                 "  pass: every window fits 64 x 32", "time 136.8 s, 0 failed",
                 "  worst window after bounding 61 x 31, columns (view 31, tile x 192, y 224, z 32)",
                 "  pass: the run ends with the window error", "time 142.4 s, 0 failed"],
    "model": [],
    "sim-4state": ["PASS tb_4state: no unknown control output after reset, ID read"],
    "sim-cov": ["29 passed, 0 failed", "line coverage of rtl/: 97.0 % (target 90 %)"],
    "pnr": ["seed 1: pass (nextpnr exit 0, 0 hold violations)", "seed 2: FAIL", "seed 3: pass", "seed 4: FAIL",
            "pnr: committed seed 1 meets timing, 1 of 3 other seeds meet it"],
    "crossing-check": ["crossing check: pass, 1027 crossing endpoints in 10 clock pairs"],
    "placement-png": ["placement: {dir}/placement.png, 1128 x 1156 pixels, 90 KB"],
    "bitstream": ["bitstream: {dir}/oropendola.bit, 1170000 bytes"],
    "netlist-smoke": ["PASS smoke_pacing_a (600 s)", "1 passed, 0 failed"],
    "rate": ["whole run: 38912 steps, 1024 tiles, core cycles from start to done 640457366, 6.4046 s at 100 MHz",
             "PASS volume: 1024 tiles, 8388608 words compared with the model, 0 differ",
             "PASS sdram occupancy: 27.30 % mean, 62.20 % busiest step, limit 70.0 %", "PASS rate run"],
}


def stub(item, directory):
    # a planted failure, a missing result line or a hang, chosen by item name
    time.sleep(1)
    if item in os.environ.get("RELEASE_DRY_HANG", "").split():
        time.sleep(3600)
    if item in os.environ.get("RELEASE_DRY_SILENT", "").split():
        print(f"{item}: stub prints no result line")
        return 0
    if item in ("placement-png", "bitstream"):
        with open(os.path.join(directory, "placement.png" if item == "placement-png" else "oropendola.bit"), "wb") as out:
            out.write(b"\0" * 16)
    lines = [line.format(dir=directory) for line in STUBS[item]]
    if item == "model":
        with open(os.path.join(directory, "tree/protocol/runs.list")) as runs:
            lines = [f"pass {line.split(':')[0]}: stub" for line in runs if line.strip()]
    if item in os.environ.get("RELEASE_DRY_FAIL", "").split():
        print(f"{item}: stub fails as planted")
        return 1
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--stub")
    parser.add_argument("--dry", action="store_true")
    parser.add_argument("--rate-target", default="make rate-run RATE_STEPS=38912")
    args = parser.parse_args()

    if args.stub:
        return stub(args.stub, args.directory)

    tree = os.path.join(args.directory, "tree")
    commit_path = os.path.join(args.directory, "commit")
    commit = open(commit_path).read().strip() if os.path.exists(commit_path) else "unknown"
    rows = []
    failures = 0
    for item, target, judge in ITEMS:
        if item == "rate":
            target = f"make {args.rate_target}"
        log_path = os.path.join(args.directory, "logs", f"{item}.log")
        status_path = os.path.join(args.directory, "status", item)
        seconds = ""
        try:
            if not os.path.exists(status_path):
                raise Missing("did not run")
            code, seconds = open(status_path).read().split()
            with open(log_path, errors="replace") as handle:
                log = handle.read()
            passed, figure = judge(log, tree)
            if code == "124":
                passed, figure = False, f"timed out; {figure}"
            elif code != "0":
                passed, figure = False, f"exit {code}; {figure}"
        except Missing as problem:
            passed, figure = False, str(problem)
            if seconds and code == "124":
                figure = f"timed out; {figure}"
            elif seconds and code != "0":
                figure = f"exit {code}; {figure}"
        except (OSError, ValueError) as problem:
            passed, figure = False, f"cannot judge: {problem}"
        failures += not passed
        minutes = f"{int(seconds) / 60:.1f}" if seconds else ""
        rows.append(f"| {item} | {target} | {'pass' if passed else 'FAIL'} | {figure} | {minutes} | logs/{item}.log |")

    title = "Release dry run" if args.dry else "Release"
    text = [f"# {title} of {commit}", "",
            "| item | run | result | figure | minutes | log |", "|---|---|---|---|---|---|"] + rows
    text += ["", f"{len(ITEMS) - failures} passed, {failures} failed"]
    with open(os.path.join(args.directory, "summary.md"), "w") as summary:
        summary.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
