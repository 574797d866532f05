#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

PACKAGE = "CABGA381"

VOLTAGE = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL135_I": 1.35, "SSTL135_II": 1.35,
}

# first match wins
RULES = [
    (r"bd_clk", {6, 7}, "left", r"^PCLKT[67]_"),
    (r"bd_.*", {6, 7}, "left", None),
    (r"clk25", {3}, "right", r"^LRC_GPLL0T_IN$"),
    (r"sd_.*", {2, 3}, "right", None),
    (r"board_rst_n|led|test_point", {0, 1}, "top", None),
]


class Failure:
    def __init__(self):
        self.messages = []

    def __call__(self, message):
        self.messages.append(message)


def read_ports(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top not in modules:
        sys.exit(f"check_pins: module {top} not found in {path}")
    module = modules[top]
    ports = module.get("ports")
    if not ports:
        sys.exit(f"check_pins: module {top} in {path} has no ports")
    bits = {}
    for name, port in ports.items():
        width = len(port["bits"])
        net = module.get("netnames", {}).get(name, {})
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        if width == 1 and "offset" not in net:
            bits[name] = port["direction"]
            continue
        for index in range(width):
            number = offset + (width - 1 - index if upto else index)
            bits[f"{name}[{number}]"] = port["direction"]
    return bits


def parse_lpf(path, fail):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    statements = [s.strip() for s in text.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    else:
        fail(f"{path}: last statement has no terminating semicolon")
        statements = statements[:-1]
    locates = defaultdict(list)
    iobufs = defaultdict(list)
    frequencies = {}
    banks = {}
    for statement in statements:
        words = statement.split()
        if not words:
            fail(f"{path}: empty statement")
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"', statement)
        if match:
            locates[match.group(1)].append(match.group(2))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)*)', statement)
        if match:
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            iobufs[match.group(1)].append(attributes)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ', statement)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
            continue
        match = re.fullmatch(r"BANK\s+([0-9]+)\s+VCCIO\s+([0-9.]+)\s+V", statement)
        if match:
            banks[int(match.group(1))] = float(match.group(2))
            continue
        fail(f"{path}: cannot parse statement: {statement}")
    return locates, iobufs, frequencies, banks


def read_package(path):
    with open(path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        sys.exit(f"check_pins: package {PACKAGE} not in {path}")
    metadata = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = iodb["packages"][PACKAGE]
    max_col = max(p["col"] for p in pins.values())
    table = {}
    for pin, place in pins.items():
        meta = metadata[(place["col"], place["row"], place["pio"])]
        if place["col"] == 0:
            side = "left"
        elif place["col"] == max_col:
            side = "right"
        elif place["row"] == 0:
            side = "top"
        else:
            side = "bottom"
        table[pin] = {"bank": meta["bank"], "side": side, "function": meta.get("function", "")}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="yosys json of the elaborated top level")
    parser.add_argument("--top", default="oropendola_top")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", required=True)
    args = parser.parse_args()

    fail = Failure()
    ports = read_ports(args.ports, args.top)
    locates, iobufs, frequencies, banks = parse_lpf(args.lpf, fail)
    package = read_package(args.iodb)

    for name in sorted(set(locates) - set(ports)):
        fail(f"{name}: LOCATE for a port that the top level does not have")
    for name in sorted(set(iobufs) - set(ports)):
        fail(f"{name}: IOBUF for a port that the top level does not have")

    used = defaultdict(list)
    bank_voltage = defaultdict(set)
    bank_count = Counter()
    side_count = Counter()
    for name in sorted(ports):
        sites = locates.get(name, [])
        if len(sites) != 1:
            fail(f"{name}: {len(sites)} LOCATE statements, expected exactly one")
            continue
        site = sites[0]
        used[site].append(name)
        if site not in package:
            fail(f"{name}: pin {site} does not exist in {PACKAGE}")
            continue
        pin = package[site]

        buffers = iobufs.get(name, [])
        if len(buffers) != 1:
            fail(f"{name}: {len(buffers)} IOBUF statements, expected exactly one")
        else:
            io_type = buffers[0].get("IO_TYPE")
            if io_type is None:
                fail(f"{name}: IOBUF without IO_TYPE")
            elif io_type not in VOLTAGE:
                fail(f"{name}: unknown IO_TYPE {io_type}")
            else:
                bank_voltage[pin["bank"]].add(VOLTAGE[io_type])

        base = name.split("[")[0]
        rule = next((r for r in RULES if re.fullmatch(r[0], base)), None)
        if rule is None:
            fail(f"{name}: no bank rule for this port")
        else:
            _, allowed_banks, side, function = rule
            if pin["bank"] not in allowed_banks or pin["side"] != side:
                expected = " or ".join(str(b) for b in sorted(allowed_banks))
                fail(f"{name}: pin {site} is in bank {pin['bank']} ({pin['side']}), "
                     f"expected bank {expected} ({side})")
            if function and not re.search(function, pin["function"]):
                fail(f"{name}: pin {site} has function '{pin['function'] or 'none'}', "
                     f"expected a clock input matching {function}")
        bank_count[pin["bank"]] += 1
        side_count[pin["side"]] += 1

    for site, names in sorted(used.items()):
        if len(names) > 1:
            fail(f"pin {site} used by {', '.join(names)}")
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            fail(f"bank {bank}: I/O standards need {sorted(voltages)} V")
        declared = banks.get(bank)
        if declared is None:
            fail(f"bank {bank}: no BANK VCCIO statement")
        elif voltages and declared not in voltages:
            fail(f"bank {bank}: VCCIO {declared} V, I/O standards need {sorted(voltages)} V")
    for clock in ("clk25", "bd_clk"):
        if clock in ports and clock not in frequencies:
            fail(f"{clock}: no FREQUENCY constraint")

    if fail.messages:
        for message in fail.messages:
            print(f"check_pins: {message}", file=sys.stderr)
        print(f"pin check: FAIL, {len(fail.messages)} errors in {args.lpf}")
        return 1
    per_bank = " ".join(f"{bank}:{count}" for bank, count in sorted(bank_count.items()))
    per_side = " ".join(f"{side} {count}" for side, count in sorted(side_count.items()))
    print(f"pin check: pass, {len(ports)} port bits on {len(used)} of {len(package)} pins, "
          f"banks {per_bank}, {per_side}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
