#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

# output ports of clocked cells and the clock port that launches them
CLOCKED_OUTPUTS = {
    "TRELLIS_FF": {"Q": "CLK"},
    "IOLOGIC": {"*": "CLK"},
    "SIOLOGIC": {"*": "CLK"},
    "DP16KD": {"DOA": "CLKA", "DOB": "CLKB"},
    "MULT18X18D": {"*": "CLK0"},
    "ALU54B": {"*": "CLK0"},
}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
SOURCES = {"TRELLIS_IO", "EHXPLLL", "DCCA", "GSR", "$PACKER_GND", "$PACKER_VCC", "VCC", "GND"}
GRAY = re.compile(r"gray", re.I)


class CheckError(Exception):
    pass


def clock_name(text):
    name = re.sub(r"^(posedge|negedge) ", "", text).replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def _number(value):
    if value is None:
        return None
    text = str(value).strip()
    return int(text, 2) if set(text) <= {"0", "1"} and len(text) > 8 else int(text)


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or name.startswith("$glbnet$")):
                    self.net_name[bit] = name
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)
        self._domains = {}

    def clock_of(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        mapping = CLOCKED_OUTPUTS.get(kind)
        if mapping is None:
            return None
        clock_port = mapping.get("*")
        for prefix, candidate in mapping.items():
            if prefix != "*" and port.startswith(prefix):
                clock_port = candidate
        parameters = cell.get("parameters", {})
        # a 36-bit wide block ram reads all 36 bits on port b
        if kind == "DP16KD" and any(_number(parameters.get(width)) == 36
                                    for width in ("DATA_WIDTH_A", "DATA_WIDTH_B")):
            clock_port = "CLKB"
        # a multiplier is clocked only through its register clock parameters
        if kind in ("MULT18X18D", "ALU54B"):
            clocks = [str(value).strip() for name, value in sorted(parameters.items())
                      if name.startswith("REG_") and name.endswith("_CLK") and str(value).strip() != "NONE"]
            if not clocks:
                return None
            clock_port = clocks[0]
        bits = cell["connections"].get(clock_port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return clock_name(self.net_name.get(bits[0], f"net{bits[0]}"))

    def launch_domains(self, bit, depth=0):
        if bit in self._domains:
            return self._domains[bit]
        if depth > 200:
            raise CheckError(f"combinational path deeper than 200 cells at net {self.net_name.get(bit, bit)}")
        self._domains[bit] = set()
        found = set()
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            clock = self.clock_of(cell_name, port)
            if clock is not None:
                found.add(clock)
            elif kind in COMBINATIONAL or kind in CLOCKED_OUTPUTS:
                for input_port, direction in cell.get("port_directions", {}).items():
                    if direction != "input":
                        continue
                    for input_bit in cell["connections"].get(input_port, []):
                        if isinstance(input_bit, int):
                            found |= self.launch_domains(input_bit, depth + 1)
            elif kind in SOURCES:
                found.add("<pin>")
            else:
                raise CheckError(f"cell {cell_name} of type {kind} is not known to the crossing check")
        self._domains[bit] = found
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--listing", help="file for the list of every crossing endpoint")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.routed)
        with open(args.report) as handle:
            report = json.load(handle)
        if "detailed_net_timings" not in report:
            raise CheckError(f"{args.report}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
        if "fmax" not in report:
            raise CheckError(f"{args.report}: no fmax section")
        period = {clock_name(net): 1000.0 / figures["constraint"] for net, figures in report["fmax"].items()}

        # one entry per endpoint and launch domain, all under the net that drives the endpoint
        endpoints = defaultdict(list)
        net_of = {}
        for net in report["detailed_net_timings"]:
            for sink in net["endpoints"]:
                if sink["event"] == "<async>":
                    continue
                delay = sink["delay"]
                if len(delay) != 2 or not all(isinstance(value, (int, float)) for value in delay):
                    raise CheckError(f"{args.report}: cannot parse delay {delay} at {sink['cell']}.{sink['port']}")
                key = (sink["cell"], sink["port"], clock_name(sink["event"]))
                endpoints[key].append((min(delay), max(delay)))
                net_of[key] = net["net"]
        if not endpoints:
            raise CheckError(f"{args.report}: no timed endpoints")

        crossings = []
        for (cell_name, port, capture), delays in sorted(endpoints.items()):
            if cell_name not in netlist.cells:
                raise CheckError(f"endpoint cell {cell_name} not in {args.routed}")
            bits = netlist.cells[cell_name]["connections"].get(port, [])
            if len(bits) != 1 or not isinstance(bits[0], int):
                raise CheckError(f"endpoint {cell_name}.{port} has no single net in {args.routed}")
            launches = netlist.launch_domains(bits[0]) - {"<pin>", capture}
            if not launches:
                continue
            if capture not in period:
                raise CheckError(f"capture clock {capture} has no constraint in {args.report}")
            # with several launch domains the report does not say which entry is which, so take the worst
            crossings.append({
                "cell": cell_name, "port": port, "capture": capture, "launch": sorted(launches),
                "net": net_of[(cell_name, port, capture)],
                "min": min(low for low, _ in delays), "max": max(high for _, high in delays),
                "limit": period[capture]})
        if not crossings:
            raise CheckError("no clock crossing found in the routed design")
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"crossing check: FAIL, {error}")
        return 1

    failures = []
    pairs = defaultdict(list)
    for crossing in crossings:
        for launch in crossing["launch"]:
            pairs[(launch, crossing["capture"])].append(crossing)
        if crossing["max"] > crossing["limit"]:
            failures.append(f"{crossing['net']} -> {crossing['cell']}.{crossing['port']}: {crossing['max']:.2f} ns "
                            f"against {crossing['limit']:.2f} ns of {crossing['capture']}")

    gray_groups = defaultdict(list)
    for crossing in crossings:
        if GRAY.search(crossing["net"]) and len(crossing["launch"]) == 1:
            gray_groups[(bus_base(crossing["net"]), crossing["launch"][0], crossing["capture"])].append(crossing)
    gray_lines = []
    for (base, launch, capture), members in sorted(gray_groups.items()):
        if launch not in period:
            failures.append(f"gray pointer {base}: launch clock {launch} has no constraint")
            continue
        skew = max(m["max"] for m in members) - min(m["min"] for m in members)
        gray_lines.append((base, launch, capture, len(members), skew, period[launch]))
        if skew >= period[launch]:
            failures.append(f"gray pointer {base}: skew {skew:.2f} ns against {period[launch]:.2f} ns of {launch}")

    print(f"{'launch':<12} {'capture':<12} {'endpoints':>9} {'worst ns':>9} {'limit ns':>9}")
    for (launch, capture), members in sorted(pairs.items()):
        worst = max(m["max"] for m in members)
        print(f"{launch:<12} {capture:<12} {len(members):>9} {worst:>9.2f} {period[capture]:>9.2f}")
    print(f"{'gray pointer':<52} {'bits':>4} {'skew ns':>8} {'limit ns':>9}")
    for base, launch, capture, count, skew, limit in gray_lines:
        print(f"{base[-52:]:<52} {count:>4} {skew:>8.2f} {limit:>9.2f}")

    listing = args.listing or os.path.join(os.path.dirname(args.routed), "crossings.txt")
    with open(listing, "w") as handle:
        for crossing in crossings:
            handle.write(f"{','.join(crossing['launch'])} -> {crossing['capture']} {crossing['max']:.3f} "
                         f"{crossing['min']:.3f} {crossing['net']} {crossing['cell']}.{crossing['port']}\n")

    for failure in failures:
        print(f"crossing check: {failure}", file=sys.stderr)
    print(f"crossing check: {'FAIL' if failures else 'pass'}, {len(crossings)} crossing endpoints in "
          f"{len(pairs)} clock pairs, {len(gray_lines)} gray pointers, {len(failures)} violations, "
          f"list in {listing}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
