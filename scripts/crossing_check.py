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
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21", "DELAYG", "DELAYF", "DCCA"}
# cells whose outputs depend on some inputs only. a DELAYF passes its pad input to Z, and MOVE,
# DIRECTION and LOADN only set the delay, so a control never becomes a data path through Z
THROUGH = {"DELAYF": {"Z": ("A",), "CFLAG": ("MOVE", "DIRECTION", "LOADN")},
           # F1, FXA and FXB come from the neighbouring luts into the wide mux on OFX alone. counted
           # towards F they close false loops through the mux trees
           "TRELLIS_COMB": {"F": ("A", "B", "C", "D", "FCI"), "FCO": ("A", "B", "C", "D", "FCI"),
                            "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB")}}
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC", "VCC", "GND"}
SOURCES = {"TRELLIS_IO", "EHXPLLL", "GSR"} | CONSTANTS
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "ECLK", "SCLK"}
PIN = "<pin>"
# a register takes its data on DI from its own slice, or on M from elsewhere
DATA_PORTS = ("DI", "M")

# a register reset in SRMODE ASYNC clears without a clock, in LSR_OVER_CE at its clock edge
RESET_MODES = ("ASYNC", "LSR_OVER_CE")
RESET_CELLS = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
RESET_INVERSIONS = ("LSR", "INV")
# block ram and dsp resets, which the check follows only in synchronous mode
HARD_RESETS = {"DP16KD": re.compile(r"^RST[AB]$"), "MULT18X18D": re.compile(r"^RST\d$"),
               "ALU54B": re.compile(r"^RST\d$")}

# a dpram slice is written on WCK from these ports and read combinationally from its address
RAM_WRITE_PORTS = re.compile(r"^(WD\d*|WAD\d*|WRE)$")

KINDS = ("async_fifo", "handshake_xing", "snapshot_xing", "sync_bits", "reset_sync", "domain reset",
         "asynchronous preset")

# synchronizers inside each kind, and whether they carry From to To or back
SYNCHRONIZERS = {
    "async_fifo": {".u_wr_gray": ("gray pointer", True), ".u_rd_gray": ("gray pointer", False),
                   ".u_reset.u_a_alive": ("synchronizer", True), ".u_reset.u_b_alive": ("synchronizer", False)},
    "handshake_xing": {".u_request": ("synchronizer", True), ".u_ack": ("synchronizer", False),
                       ".u_reset.u_a_alive": ("synchronizer", True), ".u_reset.u_b_alive": ("synchronizer", False)},
    "snapshot_xing": {".u_xing.u_request": ("synchronizer", True), ".u_xing.u_ack": ("synchronizer", False),
                      ".u_xing.u_reset.u_a_alive": ("synchronizer", True),
                      ".u_xing.u_reset.u_b_alive": ("synchronizer", False)},
    "sync_bits": {"": ("synchronizer", True)},
}
RESET_SYNCHRONIZERS = {
    "async_fifo": (".u_reset.u_a_reset", ".u_reset.u_b_reset"),
    "handshake_xing": (".u_reset.u_a_reset", ".u_reset.u_b_reset"),
    "snapshot_xing": (".u_xing.u_reset.u_a_reset", ".u_xing.u_reset.u_b_reset"),
    "reset_sync": ("",),
    "domain reset": ("",),
}
# data held at the source until a synchronizer has passed its flag: the source side is found by its
# reset net, its reset synchronizer or the name of the hold register, and the second entry is the
# synchronizer of the flag
HELD_DATA = {"handshake_xing": ((".src_side_rst_n", ".u_reset.u_a_reset", ".hold"), ".u_request"),
             "snapshot_xing": ((".u_xing.src_side_rst_n", ".u_xing.u_reset.u_a_reset", ".u_xing.hold"),
                               ".u_xing.u_request")}
FIFO_QUALIFIER = ".u_wr_gray"
# registers of a reset_sync, named below its instance path
RESET_REGISTERS = re.compile(r"^(g_\w+\.)?(chain|caught|rst_n_out)$")

MAX_STAGES = 8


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


def integers(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f"{what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path}: cannot parse, {error}")


def read_crossing_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"crossing list {path}: {error.strerror}")

    start = next((index for index, line in enumerate(lines)
                  if line.startswith(".. list-table:: Crossing list")), None)
    if start is None:
        raise CheckError(f"{path}: no list-table titled 'Crossing list'")

    rows, row = [], None
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        if not line.strip() or re.match(r"^   :[a-z-]+:", line):
            continue
        if not line.startswith("   "):
            break
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            row = [(number, match.group(1).strip())]
            rows.append(row)
            continue
        match = re.match(r"^     - (.*)$", line)
        if match and row is not None:
            row.append((number, match.group(1).strip()))
            continue
        match = re.match(r"^       (\S.*)$", line)
        if match and row is not None:
            last_number, last_text = row[-1]
            row[-1] = (last_number, f"{last_text} {match.group(1).strip()}")
            continue
        raise CheckError(f"{path}:{number}: cannot parse crossing list line '{line.strip()}'")

    if not rows or [text for _, text in rows[0]][:4] != ["Instance", "Kind", "From", "To"]:
        raise CheckError(f"{path}: the crossing list must start with the header Instance, Kind, From, To")
    entries = []
    for row in rows[1:]:
        number = row[0][0]
        if len(row) != 5:
            raise CheckError(f"{path}:{number}: crossing list row has {len(row)} cells, not 5")
        instance, kind, source, destination = (text.strip("`") for _, text in row[:4])
        if kind not in KINDS:
            raise CheckError(f"{path}:{number}: unknown kind '{kind}'")
        entries.append({"instance": instance, "kind": kind, "from": source, "to": destination,
                        "line": number, "matched": 0})
    if not entries:
        raise CheckError(f"{path}: the crossing list is empty")
    return entries


def read_cell_timing(path):
    database = load_json(path, "timing database")
    try:
        write = [max(entry["rising"] + entry["falling"]) for entry in database["SDPRAME"]
                 if entry["type"] == "IOPath" and entry["from_pin"] == "WCK"]
        register = [entry for entry in database["SLOGICB"]
                    if entry["type"] == "SetupHold" and entry["pin"].startswith("DI")]
        setup = max(max(entry["setup"]) for entry in register)
        hold = max(max(entry["hold"]) for entry in register)
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: cannot read the SDPRAME and SLOGICB figures ({error})")
    if not write:
        raise CheckError(f"{path}: SDPRAME has no WCK to F delay")
    return {"write": max(write) / 1000.0, "setup": setup / 1000.0, "hold": hold / 1000.0}


def synthesized_names(path, top):
    """every name yosys gave each net, keyed by the name nextpnr kept for it"""
    design = load_json(path, "synthesized design")
    modules = design.get("modules", {})
    module = modules.get(top)
    if module is None:
        tops = [module for module in modules.values()
                if _number(module.get("attributes", {}).get("top", "0") or "0")]
        module = tops[0] if len(tops) == 1 else None
    if module is None or "netnames" not in module:
        raise CheckError(f"{path}: no top module with netnames")
    names_of_bit = defaultdict(list)
    bit_of_name = {}
    for name, net in module["netnames"].items():
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            position = len(bits) - 1 - index if net.get("upto") else index
            key = name if len(bits) == 1 else f"{name}[{position + net.get('offset', 0)}]"
            names_of_bit[bit].append(key)
            bit_of_name[key] = bit
    return {key: names_of_bit[bit] for key, bit in bit_of_name.items()}


class Netlist:
    def __init__(self, path, synthesized):
        design = load_json(path, "routed design")
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        top, module = next(iter(modules.items()))
        if "cells" not in module or "netnames" not in module:
            raise CheckError(f"{path}: module has no cells or netnames")
        self.cells = module["cells"]

        # nextpnr keeps one name a net, so the other names come from the synthesized netlist
        aliases = synthesized_names(synthesized, top)
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in integers(net.get("bits", [])):
                self.names[bit].append(name)
                self.names[bit].extend(alias for alias in aliases.get(name, []) if alias != name)
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            if "type" not in cell or "port_directions" not in cell or "connections" not in cell:
                raise CheckError(f"{path}: cell {cell_name} has no type, ports or connections")
            for port, direction in cell["port_directions"].items():
                for bit in integers(cell["connections"].get(port, [])):
                    if direction == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))
        self._launches = {}
        self._reach = {}
        self._through = {}
        self._cleared = {}
        # registers of the domain resets and listed presets, whose clears the reset trace does not follow
        self.stops = set()

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net{bit}"
        glbnet = [name for name in names if name.startswith("$glbnet$")]
        if glbnet:
            return glbnet[0]
        return min(names, key=lambda name: (name.count("$"), len(name), name))

    def register_names(self, cell_name):
        bit = self.bit(cell_name, "Q")
        return {base_name(name) for name in self.names.get(bit, [])} if bit is not None else set()

    def reset_names(self, cell_name):
        """names of the reset net of a register, and of the reset synchronizer that drives it"""
        bit = self.bit(cell_name, "LSR")
        names = set()
        for _ in range(4):
            if bit is None:
                break
            names |= {base_name(name) for name in self.names.get(bit, [])}
            driver = self.driver.get(bit)
            if driver is not None and self.cells[driver[0]]["type"] == "TRELLIS_FF":
                names |= self.chain_instances(driver[0])
                for port in DATA_PORTS:
                    names |= self.chain_instances(driver[0], port)
            if driver is None or self.cells[driver[0]]["type"] not in COMBINATIONAL:
                break
            cell = self.cells[driver[0]]
            inputs = [input_bit for port, direction in cell["port_directions"].items() if direction == "input"
                      for input_bit in integers(cell["connections"].get(port, []))]
            bit = inputs[0] if len(inputs) == 1 else None
        return names

    def parameter(self, cell_name, name):
        value = self.cells[cell_name].get("parameters", {}).get(name)
        return None if value is None else str(value).strip()

    def live(self, cell_name, port):
        """the net on this port, unless it is open or tied to a constant"""
        bit = self.bit(cell_name, port)
        if bit is None:
            return None
        driver = self.driver.get(bit)
        if driver is not None and (driver[0] in CONSTANTS or self.cells[driver[0]]["type"] in CONSTANTS):
            return None
        return bit

    def reset_mode(self, cell_name):
        """SRMODE of a register whose reset is in use, None for a register without one"""
        if self.cells[cell_name]["type"] not in RESET_CELLS or self.live(cell_name, "LSR") is None:
            return None
        mode = self.parameter(cell_name, "SRMODE")
        inversion = self.parameter(cell_name, "LSRMUX")
        if mode not in RESET_MODES or inversion not in RESET_INVERSIONS:
            raise CheckError(f"register {cell_name} has its reset in use with SRMODE {mode} "
                             f"and LSRMUX {inversion}")
        return mode

    def check_hard_resets(self):
        for cell_name, cell in self.cells.items():
            pattern = HARD_RESETS.get(cell["type"])
            if pattern is None:
                continue
            used = [port for port in cell["connections"] if pattern.match(port) and self.live(cell_name, port)]
            mode = self.parameter(cell_name, "RESETMODE")
            if used and mode != "SYNC":
                raise CheckError(f"{cell['type']} {cell_name} has {used[0]} in use with RESETMODE {mode}, "
                                 f"and the check follows only synchronous resets of it")

    def data_input(self, cell_name, port):
        """inputs that a register takes at its clock edge"""
        if self.cells[cell_name]["type"] != "TRELLIS_FF":
            return False
        if port == "LSR":
            return self.reset_mode(cell_name) == "LSR_OVER_CE"
        return port in DATA_PORTS or port == "CE"

    def register_label(self, cell_name):
        bit = self.bit(cell_name, "Q")
        return self.net_name(bit) if bit is not None else cell_name

    def chain_instances(self, cell_name, port="Q"):
        bit = self.bit(cell_name, port)
        names = {base_name(name) for name in self.names.get(bit, [])} if bit is not None else set()
        return {name[:-len(".chain")] for name in names if name.endswith(".chain")}

    def clock_at(self, cell_name, clock_port):
        bit = self.bit(cell_name, clock_port)
        if bit is None:
            return None
        return clock_name(self.net_name(bit))

    def is_lut_ram(self, cell):
        return cell["type"] == "TRELLIS_COMB" and str(cell.get("parameters", {}).get("MODE", "")).strip() == "DPRAM"

    def _wide_ram(self, cell):
        parameters = cell.get("parameters", {})
        return any(_number(parameters.get(width)) == 36 for width in ("DATA_WIDTH_A", "DATA_WIDTH_B"))

    def _multiplier_clock(self, cell):
        clocks = [str(value).strip() for name, value in sorted(cell.get("parameters", {}).items())
                  if name.startswith("REG_") and name.endswith("_CLK") and str(value).strip() != "NONE"]
        return clocks[0] if clocks else None

    def output_clock(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        mapping = CLOCKED_OUTPUTS.get(kind)
        if mapping is None:
            return None
        clock_port = mapping.get("*")
        for prefix, candidate in mapping.items():
            if prefix != "*" and port.startswith(prefix):
                clock_port = candidate
        # a 36-bit wide block ram reads all 36 bits on port b
        if kind == "DP16KD" and self._wide_ram(cell):
            clock_port = "CLKB"
        if kind in ("MULT18X18D", "ALU54B"):
            clock_port = self._multiplier_clock(cell)
        if clock_port is None:
            return None
        return self.clock_at(cell_name, clock_port)

    def input_clock(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        if port in CLOCK_PORTS:
            return None
        # nextpnr packs a DELAYF into the IOLOGIC of its input register, and its MOVE, DIRECTION and
        # LOADN are then taken in that register's clock: controls from the bridge domain are no
        # crossing, and controls from any other domain are reported like any other input
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            return self.clock_at(cell_name, "CLK")
        if kind == "DP16KD":
            # a 36-bit wide block ram writes all 36 bits on port a
            if self._wide_ram(cell) and port.startswith("DI"):
                return self.clock_at(cell_name, "CLKA")
            match = re.match(r"^[A-Z]+?([AB])\d*$", port)
            return self.clock_at(cell_name, f"CLK{match.group(1)}") if match else None
        if kind in ("MULT18X18D", "ALU54B"):
            clock_port = self._multiplier_clock(cell)
            return self.clock_at(cell_name, clock_port) if clock_port else None
        if self.is_lut_ram(cell) and RAM_WRITE_PORTS.match(port):
            return self.clock_at(cell_name, "WCK")
        return None

    def feeding_bits(self, cell_name, port):
        """input bits of a combinational or unclocked output that reach that output without a clock"""
        cell = self.cells[cell_name]
        kind = cell["type"]
        ram = self.is_lut_ram(cell)
        for input_port, direction in cell["port_directions"].items():
            if direction != "input" or input_port in CLOCK_PORTS:
                continue
            if kind in THROUGH and input_port not in THROUGH[kind].get(port, ()):
                continue
            if ram and RAM_WRITE_PORTS.match(input_port):
                continue
            yield from integers(cell["connections"].get(input_port, []))

    def launches(self, bit):
        """registers (clock, cell, port, through lut ram) whose output reaches this net"""
        if bit in self._launches:
            return self._launches[bit]
        self._launches[bit] = frozenset()
        found = set()
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            clock = self.output_clock(cell_name, port)
            if clock is not None:
                found.add((clock, cell_name, port, False))
            elif kind in COMBINATIONAL or kind in CLOCKED_OUTPUTS:
                for input_bit in self.feeding_bits(cell_name, port):
                    found |= self.launches(input_bit)
                if self.is_lut_ram(cell):
                    write_clock = self.clock_at(cell_name, "WCK")
                    if write_clock is None:
                        raise CheckError(f"lut ram {cell_name} has no write clock")
                    found.add((write_clock, cell_name, "WCK", True))
            elif kind in SOURCES:
                found.add((PIN, cell_name, port, False))
            else:
                raise CheckError(f"cell {cell_name} of type {kind} is not known to the crossing check")
        self._launches[bit] = frozenset(found)
        return self._launches[bit]

    def cleared_from(self, cell_name):
        """launches of another clock that reach the output of this register through its asynchronous clear"""
        if cell_name in self._cleared:
            return self._cleared[cell_name]
        clock = self.clock_at(cell_name, "CLK")
        bit = self.live(cell_name, "LSR")
        found = frozenset((source, launch, port, cell_name)
                          for source, launch, port, _ in self.launches(bit) | self.through_clears(bit)
                          if source not in (PIN, clock))
        self._cleared[cell_name] = found
        return found

    def through_clears(self, bit):
        """launches that reach this net through the asynchronous clear of a register on the way, each
        with the register nearest the net"""
        if bit in self._through:
            if self._through[bit] is None:
                raise CheckError(f"reset trace does not finish, it loops through net {self.net_name(bit)}")
            return self._through[bit]
        self._through[bit] = None
        found = frozenset()
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if self.output_clock(cell_name, port) is not None:
                if cell_name not in self.stops and self.reset_mode(cell_name) == "ASYNC":
                    found = self.cleared_from(cell_name)
            elif kind in COMBINATIONAL or kind in CLOCKED_OUTPUTS:
                gathered = set()
                for input_bit in self.feeding_bits(cell_name, port):
                    gathered |= self.through_clears(input_bit)
                found = frozenset(gathered) if gathered else found
            elif kind not in SOURCES:
                raise CheckError(f"cell {cell_name} of type {kind} is not known to the crossing check")
        self._through[bit] = found
        return found

    def registers_reached(self, cell_name):
        """clocked cells whose inputs the output of this register reaches through logic alone"""
        if cell_name in self._reach:
            return self._reach[cell_name]
        reached = set()
        pending = [bit for port, direction in self.cells[cell_name]["port_directions"].items()
                   if direction == "output" for bit in integers(self.cells[cell_name]["connections"][port])]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            for sink, port in self.sinks.get(bit, []):
                if port in CLOCK_PORTS:
                    continue
                if self.input_clock(sink, port) is not None:
                    reached.add(sink)
                elif self.cells[sink]["type"] in COMBINATIONAL:
                    kind = self.cells[sink]["type"]
                    for output, direction in self.cells[sink]["port_directions"].items():
                        if direction != "output":
                            continue
                        if kind in THROUGH and port not in THROUGH[kind].get(output, ()):
                            continue
                        for next_bit in integers(self.cells[sink]["connections"].get(output, [])):
                            if next_bit not in seen:
                                seen.add(next_bit)
                                pending.append(next_bit)
        self._reach[cell_name] = reached
        return reached

    def stages(self, first_stages, endpoint, clock):
        """least number of registers in this clock from a synchronizer first stage to the endpoint"""
        depth = {cell: 0 for cell in first_stages}
        frontier = list(first_stages)
        for level in range(1, MAX_STAGES + 1):
            following = []
            for cell in frontier:
                for reached in self.registers_reached(cell):
                    if reached in depth:
                        continue
                    if reached != endpoint and (self.cells[reached]["type"] != "TRELLIS_FF"
                                                or self.clock_at(reached, "CLK") != clock):
                        continue
                    depth[reached] = level
                    following.append(reached)
            if endpoint in depth:
                return depth[endpoint]
            frontier = following
        return None


def read_report(path):
    report = load_json(path, "timing report")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    if "fmax" not in report:
        raise CheckError(f"{path}: no fmax section")
    period = {}
    for net, figures in report["fmax"].items():
        try:
            period[clock_name(net)] = 1000.0 / float(figures["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise CheckError(f"{path}: cannot parse the fmax entry of {net}")
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        if not isinstance(net, dict) or "endpoints" not in net:
            raise CheckError(f"{path}: cannot parse net timing entry {str(net)[:80]}")
        for sink in net["endpoints"]:
            try:
                cell, port, event, delay = sink["cell"], sink["port"], sink["event"], sink["delay"]
            except (KeyError, TypeError):
                raise CheckError(f"{path}: cannot parse endpoint {str(sink)[:80]} of net {net.get('net')}")
            if isinstance(delay, (int, float)) and not isinstance(delay, bool):
                delay = [delay, delay]
            if (not isinstance(delay, list) or len(delay) != 2
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in delay)):
                raise CheckError(f"{path}: cannot parse delay {delay} at {cell}.{port}")
            if event == "<async>":
                continue
            arrivals[(cell, port)].append((min(delay), max(delay)))
    if not arrivals:
        raise CheckError(f"{path}: no timed endpoints")
    return period, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--synth", required=True, help="synthesized netlist that nextpnr read")
    parser.add_argument("--list", default="doc/spec/clocks_io.rst", help="document holding the crossing list")
    parser.add_argument("--timing", required=True, help="Trellis cells.json of the speed grade")
    parser.add_argument("--listing", help="file for the list of every crossing path")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    failures = []
    crossings = []
    try:
        entries = read_crossing_list(args.list)
        cell_timing = read_cell_timing(args.timing)
        netlist = Netlist(args.routed, args.synth)
        netlist.check_hard_resets()
        period, arrivals = read_report(args.report)

        # what the list names, by instance path
        synchronizer_of, reset_of, preset_of, fifo_of, held_of = {}, {}, {}, {}, {}
        for entry in entries:
            instance, kind = entry["instance"], entry["kind"]
            for suffix, (label, forward) in SYNCHRONIZERS.get(kind, {}).items():
                synchronizer_of[instance + suffix] = (entry, label, forward)
            for suffix in RESET_SYNCHRONIZERS.get(kind, ()):
                reset_of[instance + suffix] = entry
            if kind == "asynchronous preset":
                preset_of[instance] = entry
            if kind == "async_fifo":
                fifo_of[instance + ".ram_q"] = entry
            if kind in HELD_DATA:
                resets, flag = HELD_DATA[kind]
                for suffix in resets:
                    held_of[instance + suffix] = (entry, instance + flag)

        # registers inside a listed reset synchronizer, found by the names of their output. synthesis often
        # leaves the last stage without a name of its own, so a register is taken in as well when an earlier
        # stage feeds it alone and both run on one clock and one clear
        registers = sorted(name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF")
        members = {}
        for cell_name in registers:
            found = set()
            for name in netlist.register_names(cell_name):
                parts = name.split(".")
                found |= {".".join(parts[:end]) for end in range(1, len(parts))
                          if RESET_REGISTERS.match(".".join(parts[end:]))}
            members[cell_name] = found & set(reset_of)
        for _ in range(MAX_STAGES):
            grown = False
            for cell_name in registers:
                clear = netlist.live(cell_name, "LSR")
                for port in DATA_PORTS:
                    bit = netlist.bit(cell_name, port)
                    driver = netlist.driver.get(bit) if bit is not None else None
                    if (driver is None or not members.get(driver[0]) or members[driver[0]] <= members[cell_name]
                            or len(netlist.sinks.get(bit, [])) != 1
                            or netlist.clock_at(driver[0], "CLK") != netlist.clock_at(cell_name, "CLK")
                            or netlist.live(driver[0], "LSR") != clear
                            or netlist.reset_mode(driver[0]) != netlist.reset_mode(cell_name)):
                        continue
                    members[cell_name] |= members[driver[0]]
                    grown = True
            if not grown:
                break
        domain_resets = {instance: entry for instance, entry in reset_of.items() if entry["kind"] == "domain reset"}
        for instance, entry in sorted(domain_resets.items()):
            cells = [cell_name for cell_name in registers if instance in members[cell_name]]
            if cells:
                entry["matched"] += 1
            for cell_name in cells:
                netlist.stops.add(cell_name)
                clock = netlist.clock_at(cell_name, "CLK")
                if clock != entry["to"]:
                    failures.append(f"row {instance} (line {entry['line']}) is a domain reset of {entry['to']}, "
                                    f"but its register {netlist.register_label(cell_name)} runs on {clock}")

        # a listed preset is judged where it clears, and its register then launches on its own clock
        for cell_name in registers:
            clear = netlist.live(cell_name, "LSR")
            if clear is not None and {base_name(name) for name in netlist.names.get(clear, [])} & set(preset_of):
                netlist.stops.add(cell_name)

        first_stages = defaultdict(set)
        paths = []
        for cell_name, cell in sorted(netlist.cells.items()):
            for port, direction in sorted(cell["port_directions"].items()):
                if direction != "input":
                    continue
                capture = netlist.input_clock(cell_name, port)
                if capture is None:
                    continue
                bit = netlist.bit(cell_name, port)
                if bit is None:
                    continue
                # asynchronous clears are judged with the reset assertions
                if port == "LSR" and netlist.reset_mode(cell_name) == "ASYNC":
                    continue
                launches = netlist.launches(bit)
                by_source = defaultdict(list)
                for launch in launches:
                    if launch[0] not in (PIN, capture):
                        by_source[launch[0]].append(launch)
                for source, group in sorted(by_source.items()):
                    paths.append((cell_name, port, capture, source, group, launches))
                    if netlist.data_input(cell_name, port):
                        for instance in netlist.chain_instances(cell_name):
                            first_stages[instance].add(cell_name)
        if not paths:
            raise CheckError("no clock crossing found in the routed design")

        def arrival(cell_name, port):
            entries_here = arrivals.get((cell_name, port))
            if not entries_here:
                raise CheckError(f"no timing for crossing endpoint {cell_name}.{port} in {args.report}")
            return min(low for low, _ in entries_here), max(high for _, high in entries_here)

        def limit_of(clock):
            if clock not in period:
                raise CheckError(f"clock {clock} has no constraint in {args.report}")
            return period[clock]

        def some(names):
            names = sorted(names)
            return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")

        def launch_names(group):
            return some({cell if through_ram is True or netlist.bit(cell, port) is None
                         else netlist.net_name(netlist.bit(cell, port)) for _, cell, port, through_ram in group})

        def assertion_names(group):
            vias = {netlist.register_label(via) for *_, via in group if isinstance(via, str)}
            return launch_names(group) + (f" through {some(vias)}" if vias else "")

        def stray_sinks(cell_name, clock):
            return [sink for sink, sink_port in netlist.sinks.get(netlist.bit(cell_name, "Q"), [])
                    if not netlist.data_input(sink, sink_port) or netlist.clock_at(sink, "CLK") != clock]

        window = cell_timing["setup"] + cell_timing["hold"]
        for cell_name, port, capture, source, group, launches in paths:
            endpoint = f"{netlist.register_label(cell_name)}.{port}"
            record = {"endpoint": endpoint, "source": source, "capture": capture, "from": launch_names(group)}
            # yosys merges equal synchronizers and reset chains, so a register can carry several names
            chains = netlist.chain_instances(cell_name)
            synchronizers = sorted(instance for instance in chains if instance in synchronizer_of)
            fifo = next((name for name in netlist.register_names(cell_name) if name in fifo_of), None)

            def direction_of(entry, forward):
                return (entry["from"], entry["to"]) if forward else (entry["to"], entry["from"])

            # a source side named by every launching register or its reset, and listed for this direction
            sides = None
            for _, launch_cell, _, through_ram in group:
                names = set()
                if not through_ram:
                    names = netlist.reset_names(launch_cell) | netlist.register_names(launch_cell)
                found = {name for name in names if name in held_of
                         and direction_of(held_of[name][0], True) == (source, capture)}
                sides = found if sides is None else sides & found

            if netlist.data_input(cell_name, port) and synchronizers:
                agreeing = [instance for instance in synchronizers
                            if direction_of(synchronizer_of[instance][0], synchronizer_of[instance][2])
                            == (source, capture)]
                if not agreeing:
                    entry, _, forward = synchronizer_of[synchronizers[0]]
                    expected = direction_of(entry, forward)
                    failures.append(f"{endpoint}: {source} -> {capture}, but row {entry['instance']} "
                                    f"(line {entry['line']}) gives {expected[0]} -> {expected[1]}")
                    agreeing = synchronizers[:1]
                for instance in agreeing:
                    synchronizer_of[instance][0]["matched"] += 1
                instance = agreeing[0]
                record.update(rule=synchronizer_of[instance][1], instance=instance)
                feeding = [launch for launch in launches if netlist.cells[launch[1]]["type"] not in CONSTANTS]
                if len(feeding) != 1:
                    failures.append(f"{endpoint}: first stage of {instance} is fed through logic from "
                                    f"{len(feeding)} sources ({launch_names(feeding)})")
                strays = stray_sinks(cell_name, capture)
                if strays:
                    failures.append(f"{endpoint}: first stage of {instance} also drives {strays[0]}")
                low, high = arrival(cell_name, port)
                record.update(low=low, high=high, limit=limit_of(capture), figure=high)
            elif fifo is not None and all(launch[3] for launch in group):
                entry = fifo_of[fifo]
                entry["matched"] += 1
                if direction_of(entry, True) != (source, capture):
                    failures.append(f"{endpoint}: {source} -> {capture}, but row {entry['instance']} "
                                    f"(line {entry['line']}) gives {entry['from']} -> {entry['to']}")
                qualifier = entry["instance"] + FIFO_QUALIFIER
                stages = netlist.stages(first_stages.get(qualifier, ()), cell_name, capture)
                record.update(rule="lut ram read", instance=entry["instance"], stages=stages)
                if stages is None:
                    failures.append(f"{endpoint}: not reached from the first stage of {qualifier} "
                                    f"within {MAX_STAGES} registers")
                else:
                    _, high = arrival(cell_name, port)
                    record.update(figure=cell_timing["write"] + high,
                                  limit=stages * limit_of(capture) - window)
            elif sides:
                # the tightest bound among the instances the source registers could belong to
                reached = []
                for side in sorted(sides):
                    entry, qualifier = held_of[side]
                    stages = netlist.stages(first_stages.get(qualifier, ()), cell_name, capture)
                    if stages is not None:
                        reached.append((stages, entry))
                if not reached:
                    entry, qualifier = held_of[sorted(sides)[0]]
                    record.update(rule="held data", instance=entry["instance"])
                    failures.append(f"{endpoint}: not reached from the first stage of {qualifier} "
                                    f"within {MAX_STAGES} registers")
                else:
                    stages, entry = min(reached, key=lambda item: item[0])
                    entry["matched"] += 1
                    _, high = arrival(cell_name, port)
                    record.update(rule="held data", instance=entry["instance"], stages=stages, figure=high,
                                  limit=stages * limit_of(capture) - window)
            else:
                record.update(rule="unsynchronized")
                failures.append(f"unsynchronized crossing {source} -> {capture} into {endpoint} "
                                f"from {record['from']}")
            if "figure" in record and record["figure"] >= record["limit"]:
                failures.append(f"{endpoint}: {record['rule']} {record['figure']:.2f} ns against "
                                f"{record['limit']:.2f} ns")
            crossings.append(record)

        # reset assertions into every asynchronous clear, traced on through the clears of registers on the way
        unsynchronized_resets = set()
        assertion_count = 0
        for cell_name in sorted(netlist.cells):
            if netlist.reset_mode(cell_name) != "ASYNC":
                continue
            capture = netlist.clock_at(cell_name, "CLK")
            bit = netlist.live(cell_name, "LSR")
            by_source = defaultdict(list)
            for launch in netlist.launches(bit) | netlist.through_clears(bit):
                if launch[0] not in (PIN, capture):
                    by_source[launch[0]].append(launch)
            instances = sorted(members.get(cell_name, ()))
            reset_net = {base_name(name) for name in netlist.names.get(bit, [])}
            preset = next((name for name in sorted(reset_net) if name in preset_of), None)
            for source, group in sorted(by_source.items()):
                assertion_count += 1
                endpoint = f"{netlist.register_label(cell_name)}.LSR"
                record = {"endpoint": endpoint, "source": source, "capture": capture,
                          "from": assertion_names(group)}
                if instances:
                    for instance in instances:
                        reset_of[instance]["matched"] += 1
                    record.update(rule="reset synchronizer", instance=instances[0])
                elif preset is not None:
                    preset_of[preset]["matched"] += 1
                    record.update(rule="asynchronous preset", instance=preset)
                else:
                    unsynchronized_resets.add((cell_name, source))
                    record.update(rule="unsynchronized reset")
                    failures.append(f"unsynchronized reset assertion {source} -> {capture} into {endpoint} "
                                    f"from {record['from']}")
                crossings.append(record)

        # inputs taken at a clock edge from a register that a reset of another clock has cleared. inside a
        # reset synchronizer this is the input of its next stage, which the trace follows even in a domain reset
        for cell_name, cell in sorted(netlist.cells.items()):
            instances = members.get(cell_name, set())
            for port, direction in sorted(cell["port_directions"].items()):
                if direction != "input":
                    continue
                capture = netlist.input_clock(cell_name, port)
                bit = netlist.bit(cell_name, port)
                if capture is None or bit is None or (port == "LSR" and netlist.reset_mode(cell_name) == "ASYNC"):
                    continue
                found = set(netlist.through_clears(bit))
                if instances:
                    for _, launch, _, _ in netlist.launches(bit):
                        if (launch in netlist.stops and members[launch] & instances
                                and netlist.reset_mode(launch) == "ASYNC"):
                            found |= netlist.cleared_from(launch)
                by_source = defaultdict(list)
                for launch in found:
                    if launch[0] not in (PIN, capture):
                        by_source[launch[0]].append(launch)
                for source, group in sorted(by_source.items()):
                    vias = sorted({via for *_, via in group})
                    shared = set(instances)
                    for via in vias:
                        shared &= members.get(via, set())
                    stage = bool(shared) and netlist.data_input(cell_name, port)
                    # a load of a register already reported at its own clear is not reported again
                    if not stage and all((via, source) in unsynchronized_resets for via in vias):
                        continue
                    assertion_count += 1
                    endpoint = f"{netlist.register_label(cell_name)}.{port}"
                    record = {"endpoint": endpoint, "source": source, "capture": capture,
                              "from": assertion_names(group)}
                    if stage:
                        for instance in shared:
                            reset_of[instance]["matched"] += 1
                        instance = sorted(shared)[0]
                        record.update(rule="reset synchronizer stage", instance=instance)
                        feeding = [launch for launch in netlist.launches(bit)
                                   if netlist.cells[launch[1]]["type"] not in CONSTANTS]
                        if len(feeding) != 1:
                            failures.append(f"{endpoint}: stage of {instance} is fed through logic from "
                                            f"{len(feeding)} sources ({launch_names(feeding)})")
                        for via in vias:
                            strays = stray_sinks(via, capture)
                            if strays:
                                failures.append(f"{endpoint}: stage {netlist.register_label(via)} of {instance} "
                                                f"also drives {strays[0]}")
                        low, high = arrival(cell_name, port)
                        record.update(low=low, high=high, limit=limit_of(capture), figure=high)
                        if high >= record["limit"]:
                            failures.append(f"{endpoint}: reset synchronizer stage {high:.2f} ns against "
                                            f"{record['limit']:.2f} ns")
                    else:
                        record.update(rule="unsynchronized reset")
                        failures.append(f"unsynchronized reset assertion {source} -> {capture} into {endpoint} "
                                        f"from {record['from']}")
                    crossings.append(record)

        # bits of one gray pointer must not arrive further apart than a source period
        pointers = defaultdict(list)
        for record in crossings:
            if record.get("rule") == "gray pointer":
                pointers[record["instance"]].append(record)
        skews = []
        for instance, members in sorted(pointers.items()):
            skew = max(member["high"] for member in members) - min(member["low"] for member in members)
            limit = limit_of(members[0]["source"])
            skews.append((instance, len(members), skew, limit))
            if skew >= limit:
                failures.append(f"gray pointer {instance}: skew {skew:.2f} ns against {limit:.2f} ns "
                                f"of {members[0]['source']}")

        for entry in entries:
            if entry["matched"] == 0:
                failures.append(f"row {entry['instance']} ({entry['kind']}, line {entry['line']}) "
                                f"matches no crossing in the routed design")
    except CheckError as error:
        print(f"crossing check: FAIL, {error}")
        return 1

    rules = defaultdict(list)
    for record in crossings:
        rules[record["rule"]].append(record)
    print(f"{'rule':<24} {'paths':>6} {'worst ns':>9} {'limit ns':>9}")
    for rule, members in sorted(rules.items()):
        timed = [member for member in members if "figure" in member]
        if timed:
            worst = min(timed, key=lambda member: member["limit"] - member["figure"])
            print(f"{rule:<24} {len(members):>6} {worst['figure']:>9.2f} {worst['limit']:>9.2f}")
        else:
            print(f"{rule:<24} {len(members):>6} {'-':>9} {'-':>9}")
    print(f"{'gray pointer':<52} {'bits':>4} {'skew ns':>8} {'limit ns':>9}")
    for instance, count, skew, limit in skews:
        print(f"{instance[-52:]:<52} {count:>4} {skew:>8.2f} {limit:>9.2f}")

    listing = args.listing or os.path.join(os.path.dirname(args.routed), "crossings.txt")
    with open(listing, "w") as handle:
        for record in crossings:
            figure = f"{record['figure']:.3f} {record['limit']:.3f}" if "figure" in record else "- -"
            stages = f" after {record['stages']} stages" if record.get("stages") else ""
            handle.write(f"{record['rule']} {record['source']} -> {record['capture']} {figure} "
                         f"{record.get('instance', '-')}{stages} {record['endpoint']} from {record['from']}\n")

    for failure in failures:
        print(f"crossing check: {failure}", file=sys.stderr)
    matched = sum(1 for entry in entries if entry["matched"])
    unsynchronized = sum(1 for record in crossings if record["rule"] == "unsynchronized reset")
    print(f"crossing check: {'FAIL' if failures else 'pass'}, {len(crossings)} crossing paths, "
          f"{matched} of {len(entries)} list rows matched, {len(skews)} gray pointers, "
          f"{assertion_count} reset assertion paths with {unsynchronized} unsynchronized, "
          f"{len(failures)} violations, list in {listing}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
