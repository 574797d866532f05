#!/usr/bin/env python3
import json
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"check_iologic: expected one module in {path}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    iologic = [name for name, cell in cells.items() if cell["type"] in ("IOLOGIC", "SIOLOGIC")]
    delays = [name for name in iologic
              if int(str(cells[name]["parameters"].get("DELAY.DEL_VALUE", "0")).strip() or "0", 2) != 0]
    stray = sorted(name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell["attributes"])
    for name in stray[:20]:
        print(f"check_iologic: i/o register {name} was left in the fabric", file=sys.stderr)
    print(f"pack: {len(iologic)} i/o cells with registers, {len(delays)} with an input delay, "
          f"{len(stray)} i/o registers left in the fabric")
    return 1 if stray or not iologic else 0


if __name__ == "__main__":
    sys.exit(main())
