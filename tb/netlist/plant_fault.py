#!/usr/bin/env python3
import argparse
import re
import sys

LUT = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) (\S+)\s+\((.*?)\n  \);", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", default=r"\card.engine.u_scaler.voxel [3]")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # the lut that drives the net, with its truth table complemented
    driver = f".Z({args.net})"
    found = [match for match in LUT.finditer(text) if driver in match.group(3)]
    if len(found) != 1:
        print(f"{len(found)} LUT4 cells drive {args.net}, exactly one expected")
        return 1
    match = found[0]
    old = int(match.group(1), 16)
    new = old ^ 0xFFFF
    start, end = match.span(1)
    with open(args.output, "w") as output:
        output.write(text[:start] + f"{new:04x}" + text[end:])
    print(f"LUT4 {match.group(2)} driving {args.net}: INIT 16'h{old:04x} -> 16'h{new:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
