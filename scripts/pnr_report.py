#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# timed clocks and their constraints in MHz
CLOCKS = {
    "clk_core": 100.0,
    "clk_sdram": 125.0,
    "clk_ctrl": 50.0,
    "bd_clk": 100.0,
}
# drives only the sdram clock pins, so nextpnr times nothing on it
UNTIMED_CLOCKS = {"clk_sdram_shift": 125.0}

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
               "TRELLIS_IO", "IOLOGIC", "EHXPLLL", "DCCA"]


class ReportError(Exception):
    pass


def clock_name(event_or_net):
    name = re.sub(r"^(posedge|negedge) ", "", event_or_net)
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def unit_of(cell, depth=3):
    parts = cell.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_log(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def parse_utilization(log, path):
    blocks = re.findall(r"Info: Device utilisation:\n((?:Info: \s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", log)
    if not blocks:
        raise ReportError(f"{path}: no device utilisation section")
    used = {}
    for name, count, total in re.findall(r"Info: \s+(\S+):\s+(\d+)/\s*(\d+)", blocks[-1]):
        used[name] = (int(count), int(total))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        if name not in used:
            raise ReportError(f"{path}: utilisation has no {name} line")
    return used


def parse_seed(directory, expect_clocks=True, ooc_freq=None):
    log_path = os.path.join(directory, "nextpnr.log")
    log = read_log(log_path)
    rc_path = os.path.join(directory, "nextpnr.rc")
    if not os.path.exists(rc_path):
        raise ReportError(f"{rc_path} missing, nextpnr did not finish")
    with open(rc_path) as handle:
        text = handle.read().strip()
    if not text.isdigit():
        raise ReportError(f"{rc_path}: cannot parse exit status '{text}'")
    exit_code = int(text)

    errors = re.findall(r"^ERROR: (.*)$", log, re.M)
    timing_errors = [e for e in errors if e.startswith(("Max frequency for clock", "Hold"))]
    other_errors = [e for e in errors if e not in timing_errors]
    if other_errors:
        raise ReportError(f"{log_path}: nextpnr failed: {other_errors[0]}")
    if exit_code != 0 and not timing_errors:
        raise ReportError(f"{log_path}: nextpnr exited with {exit_code} and no error line")
    if exit_code == 0 and "Program finished normally" not in log:
        raise ReportError(f"{log_path}: log does not end normally")
    ignored = re.findall(r"net '([^']+)' does not exist in design, ignoring clock constraint", log)
    if ignored:
        raise ReportError(f"{log_path}: clock constraint ignored for {', '.join(ignored)}")

    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(report_path):
        raise ReportError(f"{report_path} missing")
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            raise ReportError(f"{report_path}: no '{key}' section")

    result = {"directory": directory, "exit": exit_code, "utilization": parse_utilization(log, log_path)}

    clocks = {}
    for net, figures in report["fmax"].items():
        clocks[clock_name(net)] = (figures["achieved"], figures["constraint"])
    problems = []
    if expect_clocks:
        for name, frequency in CLOCKS.items():
            if name not in clocks:
                problems.append(f"clock {name} not timed")
            elif abs(clocks[name][1] - frequency) > 0.01:
                problems.append(f"clock {name} constrained to {clocks[name][1]} MHz, expected {frequency}")
        for name in clocks:
            if name not in CLOCKS:
                problems.append(f"unexpected clock {name}")
        for name, frequency in UNTIMED_CLOCKS.items():
            patterns = [rf"Derived frequency constraint of {frequency:.1f} MHz for net {re.escape(name)}$",
                        rf"constraining clock net '{re.escape(name)}' to {frequency:.2f} MHz"]
            if not any(re.search(pattern, log, re.M) for pattern in patterns):
                problems.append(f"clock {name} has no {frequency} MHz constraint")
    else:
        if not clocks:
            problems.append("no clock timed")
        for name, (achieved, constraint) in clocks.items():
            if abs(constraint - ooc_freq) > 0.01:
                problems.append(f"clock {name} constrained to {constraint} MHz, expected {ooc_freq}")
    result["clocks"] = clocks
    result["problems"] = problems

    # nextpnr prints hold figures only for violations
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    result["hold_violations"] = sum(int(count) for count in hold[-1:])
    if not hold and any(e.startswith("Hold") for e in errors):
        result["hold_violations"] = len([e for e in errors if e.startswith("Hold")])
    hold_lines = re.findall(r"Hold/min time violation for (?:path|clock) '([^']*)'.*?(-?[\d.]+) ns", log)
    result["hold_worst"] = hold_lines[:3]

    paths = []
    for path in report["critical_paths"]:
        if not path["path"]:
            continue
        launch, capture = clock_name(path["from"]), clock_name(path["to"])
        first, last = path["path"][0], path["path"][-1]
        delay = sum(segment["delay"] for segment in path["path"])
        logic = sum(segment["delay"] for segment in path["path"] if segment["type"] != "routing")
        paths.append({"launch": launch, "capture": capture, "delay": delay, "logic": logic,
                      "source": first["from"]["cell"], "sink": last["to"]["cell"],
                      "levels": sum(1 for segment in path["path"] if segment["type"] == "logic")})
    result["paths"] = paths
    result["passed"] = (not problems and result["hold_violations"] == 0 and exit_code == 0 and
                        all(achieved >= constraint for achieved, constraint in clocks.values()))
    return result


def print_seed(result, label):
    print(f"{label}: {'pass' if result['passed'] else 'FAIL'} (nextpnr exit {result['exit']}, "
          f"{result['hold_violations']} hold violations)")
    used = result["utilization"]
    print("  utilisation: " + ", ".join(
        f"{name} {used[name][0]}/{used[name][1]}" for name in UTILIZATION if name in used))
    for name in sorted(result["clocks"]):
        achieved, constraint = result["clocks"][name]
        verdict = "pass" if achieved >= constraint else "FAIL"
        print(f"  {name:<18} {achieved:8.2f} MHz against {constraint:6.2f} MHz  {verdict}")
    for problem in result["problems"]:
        print(f"  FAIL {problem}")
    for path, slack in result["hold_worst"]:
        print(f"  hold {path}: {slack} ns")
    for path in result["paths"]:
        if path["launch"] != path["capture"]:
            continue
        print(f"  worst {path['launch']}: {path['delay']:.2f} ns ({path['logic']:.2f} logic, "
              f"{path['levels']} logic cells) {path['source']} [{unit_of(path['source'])}] -> "
              f"{path['sink']} [{unit_of(path['sink'])}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directories", nargs="+")
    parser.add_argument("--committed", help="seed that must pass")
    parser.add_argument("--ooc", action="store_true")
    parser.add_argument("--freq", type=float)
    args = parser.parse_args()

    if args.ooc:
        if args.freq is None or len(args.directories) != 1:
            sys.exit("pnr_report: --ooc needs --freq and one directory")
        try:
            result = parse_seed(args.directories[0], expect_clocks=False, ooc_freq=args.freq)
        except ReportError as error:
            print(f"ooc: FAIL {error}")
            return 1
        print_seed(result, f"ooc {os.path.basename(os.path.normpath(args.directories[0]))}")
        return 0 if result["passed"] else 1

    results = {}
    for directory in args.directories:
        seed = re.sub(r"^seed", "", os.path.basename(os.path.normpath(directory)))
        try:
            results[seed] = parse_seed(directory)
        except ReportError as error:
            results[seed] = None
            print(f"seed {seed}: FAIL {error}")
            continue
        print_seed(results[seed], f"seed {seed}")

    committed = args.committed or next(iter(results))
    others = [seed for seed in results if seed != committed]
    committed_ok = results.get(committed) is not None and results[committed]["passed"]
    others_ok = [seed for seed in others if results[seed] is not None and results[seed]["passed"]]
    print(f"pnr: committed seed {committed} {'meets' if committed_ok else 'misses'} timing, "
          f"{len(others_ok)} of {len(others)} other seeds meet it")
    return 0 if committed_ok and others_ok else 1


if __name__ == "__main__":
    sys.exit(main())
