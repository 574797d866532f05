#!/usr/bin/env python3
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--under", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("info")
    args = parser.parse_args()

    # lcov records: SF opens a file, DA gives line and count, end_of_record closes it
    lines = collections.defaultdict(dict)
    current = None
    with open(args.info) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = text[3:]
            elif text.startswith("DA:"):
                line, count = text[3:].split(",")[:2]
                known = lines[current]
                known[int(line)] = max(known.get(int(line), 0), int(count))
            elif text == "end_of_record":
                current = None
            elif text and not text.startswith(("TN:", "FN", "BR", "LF:", "LH:", "BRF", "BRH")):
                print(f"unparsed line {number} of {args.info}: {text}")
                return 1

    selected = {path: known for path, known in lines.items() if args.under in path}
    if not selected:
        print(f"no coverage recorded for files under {args.under}")
        return 1

    total = 0
    hit = 0
    print(f"{'file':50s} {'lines':>6s} {'hit':>6s} {'%':>6s}")
    for path in sorted(selected):
        known = selected[path]
        file_hit = sum(1 for count in known.values() if count > 0)
        total += len(known)
        hit += file_hit
        name = path[path.index(args.under):]
        print(f"{name:50s} {len(known):6d} {file_hit:6d} {100.0 * file_hit / len(known):6.1f}")
    percent = 100.0 * hit / total
    print(f"{'total':50s} {total:6d} {hit:6d} {percent:6.1f}")
    print(f"line coverage of {args.under}: {percent:.1f} % (target {args.target:.0f} %)")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
