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

# the core's three hard places, by the cells at either end of a routed net
HARD_PLACES = {
    "accumulator": re.compile(r"^card\.engine\.u_acc\."),
    "window broadcast": re.compile(r"^card\.engine\.u_broadcast\."),
    "coordinate units": re.compile(r"^card\.engine\.g_lane\[\d+\]\.u_lane\.coordinates\."),
}

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
               "TRELLIS_IO", "IOLOGIC", "EHXPLLL", "DCCA"]


# the static placer's legaliser can leave a few constrained cells just outside a region. timing is
# judged on its own, so only a region that was not applied as a whole fails the seed.
OUTSIDE_LIMIT = 0.01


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


def check_floorplan(directory):
    path = os.path.join(directory, "floorplan.json")
    if not os.path.exists(path):
        raise ReportError(f"{path} missing, the floorplan script did not run")
    with open(path) as handle:
        floorplan = json.load(handle)
    if "error" in floorplan:
        raise ReportError(f"{path}: {floorplan['error']}")
    for key in ("regions", "cells", "used", "capacity"):
        if key not in floorplan:
            raise ReportError(f"{path}: no '{key}' section")

    routed_path = os.path.join(directory, "routed.json")
    if not os.path.exists(routed_path):
        raise ReportError(f"{routed_path} missing")
    with open(routed_path) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        raise ReportError(f"{routed_path}: expected one module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    regions = {}
    for region, box in floorplan["regions"].items():
        x0, y0, x1, y1 = box
        names = floorplan["cells"].get(region, [])
        if not names:
            raise ReportError(f"{path}: region {region} constrains no cell")
        outside, missing = [], []
        xs, ys = [], []
        for name in names:
            if name not in cells:
                missing.append(name)
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not match:
                raise ReportError(f"{routed_path}: cannot parse the bel of {name}")
            x, y = int(match.group(1)), int(match.group(2))
            xs.append(x)
            ys.append(y)
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                outside.append(f"{name} at X{x}/Y{y}")
        if missing:
            raise ReportError(f"{routed_path}: {len(missing)} cells of region {region} not found, "
                              f"first {missing[0]}")
        regions[region] = {"box": box, "cells": len(names), "outside": outside,
                           "placed": (min(xs), min(ys), max(xs), max(ys)),
                           "used": floorplan["used"][region], "capacity": floorplan["capacity"][region]}
    return regions


def parse_seed(directory, expect_clocks=True, ooc_freq=None, floorplan=False):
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
    if exit_code == 124:
        raise ReportError(f"{rc_path}: nextpnr stopped by the time-out")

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

    result["hard_places"] = None
    if "detailed_net_timings" in report:
        worst = {place: (0.0, "") for place in HARD_PLACES}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                delay = max(endpoint["delay"])
                for place, pattern in HARD_PLACES.items():
                    if delay > worst[place][0] and (pattern.match(net["driver"]) or pattern.match(endpoint["cell"])):
                        worst[place] = (delay, net["net"])
        result["hard_places"] = worst

    seconds_path = os.path.join(directory, "seconds")
    result["seconds"] = None
    if os.path.exists(seconds_path):
        with open(seconds_path) as handle:
            text = handle.read().strip()
        if not text.isdigit():
            raise ReportError(f"{seconds_path}: cannot parse run time '{text}'")
        result["seconds"] = int(text)
    if floorplan:
        result["floorplan"] = check_floorplan(directory)
        for region, figures in result["floorplan"].items():
            if len(figures["outside"]) > OUTSIDE_LIMIT * figures["cells"]:
                for cell in figures["outside"][:3]:
                    problems.append(f"region {region}: {cell} outside {figures['box']}")
                problems.append(f"region {region}: {len(figures['outside'])} of {figures['cells']} cells "
                                f"outside the region, more than {OUTSIDE_LIMIT:.0%}")
    result["passed"] = (not problems and result["hold_violations"] == 0 and exit_code == 0 and
                        all(achieved >= constraint for achieved, constraint in clocks.values()))
    return result


def print_seed(result, label):
    print(f"{label}: {'pass' if result['passed'] else 'FAIL'} (nextpnr exit {result['exit']}, "
          f"{result['hold_violations']} hold violations)")
    if result["seconds"] is not None:
        print(f"  run time: {result['seconds'] / 60:.1f} min")
    used = result["utilization"]
    print("  utilisation: " + ", ".join(
        f"{name} {used[name][0]}/{used[name][1]}" for name in UTILIZATION if name in used))
    for name in sorted(result["clocks"]):
        achieved, constraint = result["clocks"][name]
        verdict = "pass" if achieved >= constraint else "FAIL"
        slack = 1000.0 / constraint - 1000.0 / achieved
        print(f"  {name:<18} {achieved:8.2f} MHz against {constraint:6.2f} MHz, slack {slack:6.2f} ns  {verdict}")
    for region, figures in result.get("floorplan", {}).items():
        x0, y0, x1, y1 = figures["placed"]
        comb = figures["used"].get("TRELLIS_COMB", 0)
        print(f"  region {region:<8} {figures['cells']} cells, {comb} of {figures['capacity'].get('TRELLIS_COMB', 0)} "
              f"TRELLIS_COMB, placed in X{x0}-{x1} Y{y0}-{y1} of X{figures['box'][0]}-{figures['box'][2]} "
              f"Y{figures['box'][1]}-{figures['box'][3]}, {len(figures['outside'])} outside")
    if result["hard_places"] is not None:
        print("  longest net: " + ", ".join(f"{place} {delay:.2f} ns"
                                            for place, (delay, _) in result["hard_places"].items()))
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
    parser.add_argument("--floorplan", action="store_true", help="check every region of the floorplan")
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
            results[seed] = parse_seed(directory, floorplan=args.floorplan)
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
