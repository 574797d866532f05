#!/usr/bin/env python3
import re
import sys

WANTED = ["LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
          "ALU54B", "EHXPLLL", "TRELLIS_IO", "IFS1P3DX", "IFS1P3BX", "OFS1P3DX", "OFS1P3BX", "ODDRX1F", "DELAYG"]


def main():
    path, top = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^=== {re.escape(top)} ===$(.*?)(?=^=== |\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"synth_summary: no statistics for {top} in {path}")
    counts = {}
    for number, cell in re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?([A-Za-z_$][\w$]*)\s*$", match.group(1), re.M):
        counts[cell] = counts.get(cell, 0) + int(number)
    if "LUT4" not in counts and "TRELLIS_FF" not in counts:
        sys.exit(f"synth_summary: no LUT4 or TRELLIS_FF count for {top} in {path}")
    found = [f"{cell} {counts[cell]}" for cell in WANTED if cell in counts]
    print(f"synth: {top}: " + ", ".join(found))


if __name__ == "__main__":
    main()
