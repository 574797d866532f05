#!/usr/bin/env python3
import json
import re
import sys


def main():
    packed_path, log_path = sys.argv[1], sys.argv[2]
    failures = []

    with open(log_path, errors="replace") as handle:
        log = handle.read()
    blocks = re.findall(r"Info: Device utilisation:\n((?:Info: \s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", log)
    if not blocks:
        sys.exit(f"check_pack: no device utilisation section in {log_path}")
    used = {name: (int(count), int(total))
            for name, count, total in re.findall(r"Info: \s+(\S+):\s+(\d+)/\s*(\d+)", blocks[-1])}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        if name not in used:
            sys.exit(f"check_pack: utilisation in {log_path} has no {name} line")
    for name, (count, total) in sorted(used.items()):
        if count > total:
            failures.append(f"{name} needs {count} of {total} ({100 * count // total}%)")

    with open(packed_path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"check_pack: expected one module in {packed_path}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    iologic = [name for name, cell in cells.items() if cell["type"] in ("IOLOGIC", "SIOLOGIC")]
    delays = [name for name in iologic
              if int(str(cells[name]["parameters"].get("DELAY.DEL_VALUE", "0")).strip() or "0", 2) != 0]
    stray = sorted(name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell["attributes"])
    if not iologic:
        failures.append("no i/o register packed into an i/o cell")
    for name in stray[:20]:
        failures.append(f"i/o register {name} was left in the fabric")

    for failure in failures:
        print(f"check_pack: {failure}", file=sys.stderr)
    summary = ", ".join(f"{name} {used[name][0]}/{used[name][1]}"
                        for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
                        if name in used)
    print(f"pack: {'FAIL' if failures else 'pass'}, {summary}, {len(iologic)} i/o cells with registers "
          f"({len(delays)} with input delay), {len(stray)} i/o registers left in the fabric")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
