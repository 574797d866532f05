import json
import os
import re
import sys
from collections import Counter, defaultdict

# placement regions in tile coordinates (x to the right, y down), corners inclusive
REGIONS = {
    "sdram": (100, 20, 124, 72),
}

# a region whose own cells would fill more than this share of its slices is too tight
FILL_LIMIT = 0.40

SIDE_OF_CLOCK = {"clk_sdram": "sdram", "bd_clk": "bridge", "clk_ctrl": "ctrl", "clk_core": "core"}

# at least this many cells must land in each region, so a renamed instance fails here
MINIMUM_CELLS = {"sdram": 2000}

DEDICATED_INPUTS = {"FCI", "F1", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
EBR_PORT = re.compile(r"^(?:DI|AD|CS|CE|OCE|WE|RST|CLK)([AB])\d*$")


def clock_name(net_name):
    name = net_name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def source_file(cell):
    try:
        source = cell.attrs["src"]
    except (KeyError, IndexError, RuntimeError):
        return ""
    return str(source).split("|")[0].split(":")[0]


def fail(reason):
    report = os.environ.get("FLOORPLAN_REPORT")
    if report:
        with open(report, "w") as handle:
            json.dump({"error": reason}, handle)
    raise RuntimeError("floorplan: " + reason)


sys.setrecursionlimit(20000)

# netlist snapshot
cells = {}
nets = defaultdict(lambda: {"driver": None, "users": []})
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        output = str(port.type).endswith("PORT_OUT")
        ports[port_name] = (port.net.name, output)
        if output:
            nets[port.net.name]["driver"] = (name, port_name)
        else:
            nets[port.net.name]["users"].append((name, port_name))
    wide = False
    if cell.type == "DP16KD":
        try:
            wide = str(cell.params["DATA_WIDTH_A"]).strip('"').lstrip("0b") in ("36", "100100")
        except (KeyError, IndexError, RuntimeError):
            wide = False
    cells[name] = {"type": cell.type, "ports": ports, "source": source_file(cell), "wide": wide}


def port_clock(name, port_name):
    ports = cells[name]["ports"]
    return clock_name(ports[port_name][0]) if port_name in ports else None


def sink_sides(name, port_name, memo, active):
    cell = cells[name]
    kind = cell["type"]
    if kind == "TRELLIS_FF" or kind.endswith("IOLOGIC"):
        clock = port_clock(name, "CLK")
        return {SIDE_OF_CLOCK.get(clock, "other")} if clock else set()
    if kind == "DP16KD":
        # in 36-bit mode port b's data inputs carry the upper half of the write word
        match = EBR_PORT.match(port_name)
        side = "A" if cell["wide"] and port_name.startswith("DI") else (match.group(1) if match else None)
        clock = port_clock(name, "CLK" + side) if side else None
        return {SIDE_OF_CLOCK.get(clock, "other")} if clock else set()
    if kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "ALU54B"):
        return output_sides(name, memo, active)
    return set()


def output_sides(name, memo, active):
    if name in memo:
        return memo[name]
    if name in active:
        return set()
    active.add(name)
    sides = set()
    for port_name, (net_name, output) in cells[name]["ports"].items():
        if not output:
            continue
        for user, user_port in nets[net_name]["users"]:
            sides |= sink_sides(user, user_port, memo, active)
    active.discard(name)
    memo[name] = sides
    return sides


def in_subsystem(name, source):
    # the memory test runs alone on the bus and has no path that needs the pins, so it stays out of
    # the region and leaves the released ports their room
    if source == "rtl/sdram/sdram_memtest.sv" or name.startswith("card.memory.memtest."):
        return False
    if source.startswith("rtl/sdram/") or source == "rtl/top/sdram_pads.sv":
        return True
    return name.startswith(("card.memory.", "memory_pads."))


# the sdram subsystem goes beside its pins. a cell that also feeds another clock domain is left
# free, because a shared lut pinned to one side stretches the other side's path across the die.
memo = {}
region_of = {}
for name, cell in cells.items():
    if cell["type"] in ("TRELLIS_IO", "DCCA", "EHXPLLL") or cell["type"].endswith("IOLOGIC"):
        continue
    if not in_subsystem(name, cell["source"]):
        continue
    if cell["type"] == "TRELLIS_FF":
        sides = {SIDE_OF_CLOCK.get(port_clock(name, "CLK"), "other")}
    else:
        sides = output_sides(name, memo, set())
    if sides == {"sdram"} or (cell["source"].startswith("rtl/sdram/") and sides <= {"sdram", "other"}):
        region_of[name] = "sdram"

# carry chains, wide muxes and lut ram are placed as one cluster, so they share one region
parent = {}


def find(name):
    parent.setdefault(name, name)
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for net_name, net in nets.items():
    if net["driver"] is None:
        continue
    for user, user_port in net["users"]:
        if user_port in DEDICATED_INPUTS:
            parent[find(user)] = find(net["driver"][0])

members = defaultdict(list)
for name in parent:
    members[find(name)].append(name)
conflicts = 0
for group in members.values():
    regions = {region_of[name] for name in group if name in region_of}
    if len(regions) == 1:
        region = regions.pop()
        for name in group:
            region_of[name] = region
    elif len(regions) > 1:
        conflicts += 1
        for name in group:
            region_of.pop(name, None)

# block rams stay free, because the static placer's legaliser can leave one outside a small region
for name in [name for name in region_of if cells[name]["type"] == "DP16KD"]:
    del region_of[name]

# capacity of each region
capacity = {region: Counter() for region in REGIONS}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[region][ctx.getBelType(bel)] += 1

used = {region: Counter() for region in REGIONS}
for name, region in region_of.items():
    used[region][cells[name]["type"]] += 1

for region, counts in used.items():
    if sum(counts.values()) < MINIMUM_CELLS[region]:
        fail(f"region {region} holds only {sum(counts.values())} cells, is the hierarchy renamed?")
    for kind, count in counts.items():
        available = capacity[region][kind]
        if count > FILL_LIMIT * available:
            fail(f"region {region} needs {count} {kind} against {available} sites")

# regions
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)

report = os.environ.get("FLOORPLAN_REPORT")
if report:
    summary = {
        "regions": {region: list(box) for region, box in REGIONS.items()},
        "used": {region: dict(counts) for region, counts in used.items()},
        "capacity": {region: {kind: capacity[region][kind] for kind in used[region]} for region in REGIONS},
        "cluster_conflicts": conflicts,
        "cells": {region: sorted(name for name, cell_region in region_of.items() if cell_region == region)
                  for region in REGIONS},
    }
    with open(report, "w") as handle:
        json.dump(summary, handle, indent=1)
