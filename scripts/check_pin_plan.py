#!/usr/bin/env python3
"""Compare the LOCATE statements of the LPF with the pin tables of the pin and bank plan."""
import argparse
import re
import sys


def expand(names):
    ports = []
    for name in re.findall(r"``([^`]+)``", names):
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            ports += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        else:
            ports.append(name)
    return ports


def read_plan(path):
    text = open(path).read()
    section = text.split("\nPins\n====", 1)
    if len(section) != 2:
        sys.exit(f"{path}: no Pins section")
    plan = {}
    rows = re.findall(r"\* - (``[^\n]+)\n\s+- ([A-Z0-9, ]+)\n\s+- [0-9, ]+\n", section[1])
    if not rows:
        sys.exit(f"{path}: no pin rows in the Pins section")
    for names, pins in rows:
        ports = expand(names)
        sites = [pin.strip() for pin in pins.split(",")]
        if len(ports) != len(sites):
            sys.exit(f"{path}: {names} names {len(ports)} ports but {len(sites)} pins")
        for port, site in zip(ports, sites):
            if port in plan:
                sys.exit(f"{path}: {port} listed twice")
            plan[port] = site
    return plan


def read_lpf(path):
    located = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r'\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            located[match.group(1)] = match.group(2)
        elif line.lstrip().startswith("LOCATE"):
            sys.exit(f"{path}:{number}: cannot parse {line.strip()}")
    return located


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()
    plan = read_plan(args.plan)
    located = read_lpf(args.lpf)
    errors = []
    for port, site in sorted(plan.items()):
        if port not in located:
            errors.append(f"{port}: in the pin plan on {site} but not located in the LPF")
        elif located[port] != site:
            errors.append(f"{port}: pin plan says {site}, LPF says {located[port]}")
    for port in sorted(set(located) - set(plan)):
        errors.append(f"{port}: located on {located[port]} in the LPF but not in the pin plan")
    for error in errors:
        print(error)
    print(f"pin plan check: {len(plan)} ports in the plan, {len(located)} in the LPF, "
          f"{len(errors)} disagreements")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
