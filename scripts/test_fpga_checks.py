#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

UTILISATION = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     112/    365    30%
Info: \t              DP16KD:     110/    208    52%
Info: \t          MULT18X18D:      62/    156    39%
Info: \t          TRELLIS_FF:   {ff:5d}/  83640    35%
Info: \t        TRELLIS_COMB:   {comb:5d}/  83640    35%
"""


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, script), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# crossing check inputs: a lut ram fifo, a handshake, a reset synchronizer, a status bit, the two
# domain resets and the reset of a crossing's clk_b side, each as the routed netlist shows it
CROSSING_LIST = """Clock crossings
---------------

.. list-table:: Crossing list
   :header-rows: 1

   * - Instance
     - Kind
     - From
     - To
     - Content
   * - ``fifo``
     - async_fifo
     - clk_a
     - clk_b
     - words
   * - ``hs``
     - handshake_xing
     - clk_a
     - clk_b
     - requests
   * - ``rs``
     - reset_sync
     - clk_a
     - clk_b
     - run level as a reset
   * - ``freeze``
     - asynchronous preset
     - clk_a
     - clk_b
     - hold preset
   * - ``status_sync``
     - sync_bits
     - clk_a
     - clk_b
     - status level, a line long enough
       to wrap
   * - ``dom_a``
     - domain reset
     - pins
     - clk_a
     - clk_a domain reset
   * - ``dom_b``
     - domain reset
     - clk_a
     - clk_b
     - clk_b domain reset
   * - ``side_reset``
     - reset_sync
     - clk_a
     - clk_b
     - clk_b side of a crossing, reset from either domain

The end.
"""

CELL_TIMING = {
    "SDPRAME": [{"type": "IOPath", "from_pin": "WCK", "to_pin": "F0", "rising": [706, 710, 714],
                 "falling": [706, 710, 714]}],
    "SLOGICB": [{"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": "DI0", "setup": [0, 0, 0],
                 "hold": [213, 222, 232]}],
}


class Design:
    def __init__(self):
        self.cells = {}
        self.netnames = {"$glbnet$clk_a": {"bits": [1]}, "$glbnet$clk_b": {"bits": [2]},
                         "$glbnet$clk_c": {"bits": [3]}}
        self.next_bit = 10
        self.timing = {}

    def net(self, *names):
        bit = self.next_bit
        self.next_bit += 1
        for name in names:
            self.netnames.setdefault(name, {"bits": []})["bits"].append(bit)
        return bit

    def register(self, name, clock, data, reset=None, enable=None, delay=None, alias=None, port="DI",
                 mode="ASYNC"):
        q = self.net(*(alias or [name]))
        ports = {"CLK": "input", port: "input", "Q": "output"}
        connections = {"CLK": [clock], port: [data], "Q": [q]}
        if reset is not None:
            ports["LSR"], connections["LSR"] = "input", [reset]
        if enable is not None:
            ports["CE"], connections["CE"] = "input", [enable]
        self.cells[name] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": mode, "LSRMUX": "LSR"},
                            "port_directions": ports, "connections": connections}
        if delay is not None:
            self.timing[(name, port)] = delay
        return q

    def logic(self, name, *inputs, mode="LOGIC", write=None, write_clock=None):
        f = self.net(name)
        ports = {"F": "output"}
        connections = {"F": [f]}
        for port, bit in zip("ABCD", inputs):
            ports[port], connections[port] = "input", [bit]
        if mode == "DPRAM":
            ports.update(WCK="input", WD0="input")
            connections.update(WCK=[write_clock], WD0=[write])
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": mode},
                            "port_directions": ports, "connections": connections}
        return f

    # nextpnr keeps one name a net, the synthesized netlist has them all
    def routed(self):
        kept = {}
        for name, net in self.netnames.items():
            for index, bit in enumerate(net["bits"]):
                if bit not in kept:
                    kept[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        netnames = {name: {"bits": [bit]} for bit, name in kept.items()}
        return {"modules": {"top": {"cells": self.cells, "netnames": netnames}}}

    def synthesized(self):
        return {"modules": {"top": {"netnames": self.netnames}}}

    def report(self):
        nets = [{"net": cell, "driver": "", "port": "", "event": "posedge $glbnet$clk_a",
                 "endpoints": [{"cell": cell, "port": port, "event": "posedge $glbnet$clk_b",
                                "delay": list(delay)}]}
                for (cell, port), delay in sorted(self.timing.items())]
        return {"fmax": {"$glbnet$clk_a": {"achieved": 200.0, "constraint": 100.0},
                         "$glbnet$clk_b": {"achieved": 200.0, "constraint": 125.0},
                         "$glbnet$clk_c": {"achieved": 200.0, "constraint": 50.0}},
                "critical_paths": [], "utilization": {}, "detailed_net_timings": nets}


def crossing_design(gray_delays=((1.0, 1.2), (1.1, 1.4)), status_delay=(2.0, 2.5), ram_delay=(1.0, 2.0),
                    held_delay=(1.0, 3.0), stray=False, status_logic=False, third_clock=False,
                    tapped_stage=False, unqualified_read=False, side_output="sync", stage_delay=(0.5, 0.9),
                    side_load=False, tapped_catch=False, reset_loop=False, foreign_sync_reset=False,
                    hold_reset=True):
    design = Design()
    reset_a = design.net("reset_a")
    reset_b = design.net("reset_b")

    # fifo: gray pointer, its synchronizer, the pointer stage and the read register behind lut ram
    wr_reset = design.net("fifo.wr_side_rst_n", "fifo.u_reset.a_side_rst_n")
    chain = []
    for index, delay in enumerate(gray_delays):
        gray = design.register(f"fifo.wr_gray_{index}", 1, reset_a, wr_reset, alias=[f"fifo.wr_gray[{index}]"])
        first = design.register(f"fifo.u_wr_gray.first_{index}", 2, gray, reset_b, delay=delay,
                                alias=["fifo.u_wr_gray.chain[0]"])
        chain.append(design.register(f"fifo.u_wr_gray.second_{index}", 2, first, reset_b,
                                     alias=["fifo.u_wr_gray.chain[1]", "fifo.wr_gray_at_rd"]))
    pointer = design.register("fifo.wr_bin_at_rd", 2, design.logic("fifo.from_gray", *chain), reset_b)
    read_address = design.register("fifo.rd_bin", 2, reset_b, reset_b)
    fetch = design.logic("fifo.fetch", read_address if unqualified_read else pointer, read_address)
    write_data = design.register("fifo.wr_data", 1, reset_a, wr_reset)
    ram = design.logic("fifo.store", read_address, mode="DPRAM", write=write_data, write_clock=1)
    design.register("fifo.ram_q", 2, ram, reset_b, enable=fetch, delay=ram_delay)

    # handshake: request synchronizer and a destination register loading the held data
    # the source-side reset keeps no name of its own, only its reset synchronizer does
    reset_chain = design.register("hs.reset_last", 1, design.net("hs.u_reset.u_a_reset.chain[0]"), reset_a)
    src_reset = design.logic("hs.reset_inverted", reset_chain)
    request = design.register("hs.request", 1, reset_a, src_reset)
    hold = design.register("hs.hold", 1, reset_a, src_reset if hold_reset else None)
    first = design.register("hs.u_request.first", 2, request, reset_b, delay=(1.0, 1.5),
                            alias=["hs.u_request.chain[0]"])
    request_at_dst = design.register("hs.u_request.second", 2, first, reset_b, alias=["hs.u_request.chain[1]"])
    inputs = [hold]
    if third_clock:
        inputs.append(design.register("other.level", 3, reset_a))
    design.register("regs.value", 2, design.logic("regs.value_next", *inputs), reset_b,
                    enable=design.logic("hs.dst_valid", request_at_dst), delay=held_delay)

    # reset synchronizer of the clk_b side, cleared from a clk_a register
    run = design.register("control.run", 1, reset_a, reset_a)
    clear = design.logic("rs.rst_n_in", run)
    design.register("rs.chain_0", 2, reset_b, clear, alias=["rs.chain[0]"])

    # hold register preset from a clk_a register
    freeze = design.register("control.freeze", 1, reset_a, reset_a, alias=["freeze"])
    hold = design.register("hold_flop", 2, reset_b, freeze)
    design.register("hold_use", 2, design.logic("hold_use_next", hold), reset_b)

    # status level through its synchronizer
    status = design.register("status", 1, reset_a, reset_a)
    if status_logic:
        status = design.logic("status_decoded", status, design.register("status_other", 1, reset_a, reset_a))
    # nextpnr feeds a register from outside its slice on M
    first = design.register("status_sync.first", 2, status, reset_b, delay=status_delay,
                            alias=["status_sync.chain[0]"], port="M")
    if tapped_stage:
        design.register("status_early", 2, design.logic("status_early_next", first), reset_b)
    if stray:
        design.register("stray", 2, status, reset_b, delay=(1.0, 1.0))

    # domain resets: clk_a from pins, clk_b released by a clk_a run flag
    one = design.net("one")
    pin_reset = design.net("pin_reset_n")
    first = design.register("dom_a.chain_0", 1, one, pin_reset, alias=["dom_a.chain[0]"])
    rst_a = design.register("dom_a.chain_1", 1, first, pin_reset, alias=["dom_a.chain[1]", "rst_a_n"])
    run_b = design.register("ctl.run_b", 1, reset_a, rst_a)
    run_reset = design.logic("dom_b.rst_n_in", run_b)
    first = design.register("dom_b.chain_0", 2, one, run_reset, alias=["dom_b.chain[0]"])
    rst_b = design.register("dom_b.chain_1", 2, first, run_reset, alias=["dom_b.chain[1]", "rst_b_n"],
                            delay=(0.4, 0.7))
    design.register("side.count", 2, reset_b, rst_b)

    # the clk_b side of a crossing, reset from both domains. with a synchronous output only the catch
    # register is cleared asynchronously, and the side takes the reset at a clk_b edge
    both = design.logic("side_reset.rst_n_in", rst_a, rst_b)
    if side_output == "sync":
        caught = design.register("side_reset.caught", 2, one, both, alias=["side_reset.g_sync_assert.caught"])
        first = design.register("side_reset.chain_0", 2, caught, alias=["side_reset.chain[0]"], delay=stage_delay)
        if tapped_catch:
            design.register("side.early", 2, caught, rst_b)
        side_reset = design.register("side_reset.chain_1", 2, first, alias=["side_reset.chain[1]", "side.rst_n"])
        design.register("side.valid", 2, reset_b, side_reset, mode="LSR_OVER_CE")
    else:
        first = design.register("side_reset.chain_0", 2, one, both, alias=["side_reset.chain[0]"])
        side_reset = design.register("side_reset.chain_1", 2, first, both,
                                     alias=["side_reset.chain[1]", "side.rst_n"], delay=stage_delay)
        design.register("side.valid", 2, reset_b, side_reset)
    if side_load:
        design.register("side.flag", 2, design.logic("side.flag_next", side_reset), rst_b, delay=(1.0, 1.0))
    if reset_loop:
        pulse_reset = design.net("side.pulse_rst_n")
        pulse = design.register("side.pulse", 2, reset_b, pulse_reset)
        design.cells["side.pulse_reset"] = {
            "type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
            "port_directions": {"A": "input", "B": "input", "F": "output"},
            "connections": {"A": [pulse], "B": [rst_a], "F": [pulse_reset]}}
    if foreign_sync_reset:
        design.register("side.cleared", 2, reset_b, run_b, mode="LSR_OVER_CE")
    return design


# pnr report inputs: one seed directory
def seed_files(clocks=None, hold=0, utilisation=True, rc=0):
    clocks = clocks or {"clk_core": (110.0, 100.0), "clk_sdram": (130.0, 125.0),
                        "clk_ctrl": (140.0, 50.0), "bd_clk$TRELLIS_IO_IN": (120.0, 100.0)}
    log = "Info:     Derived frequency constraint of 125.0 MHz for net clk_sdram_shift\n"
    if utilisation:
        log += UTILISATION.format(ff=29913, comb=30103)
    for name, (achieved, constraint) in clocks.items():
        verdict = "PASS" if achieved >= constraint else "FAIL"
        prefix = "Info" if verdict == "PASS" else "ERROR"
        log += f"{prefix}: Max frequency for clock '$glbnet${name}': {achieved:.2f} MHz ({verdict} at {constraint:.2f} MHz)\n"
    if hold:
        log += f"Info: {hold} Hold/min time violations (showing 10 worst paths):\n"
    log += "Info: Program finished normally.\n"
    report = {"fmax": {f"$glbnet${name}": {"achieved": a, "constraint": c} for name, (a, c) in clocks.items()},
              "critical_paths": [], "utilization": {}}
    return log, report, rc


def write_seed(directory, log, report, rc):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "nextpnr.log"), "w") as handle:
        handle.write(log)
    with open(os.path.join(directory, "report.json"), "w") as handle:
        json.dump(report, handle)
    with open(os.path.join(directory, "nextpnr.rc"), "w") as handle:
        handle.write(f"{rc}\n")


def main():
    passed = failed = 0

    def expect(name, code, output, should_pass, message=""):
        nonlocal passed, failed
        ok = (code == 0) == should_pass and message in output
        if ok:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name} (exit {code}, expected {'pass' if should_pass else 'failure'} "
                  f"with '{message}'):\n{output}")

    with tempfile.TemporaryDirectory() as work:
        timing = os.path.join(work, "cells.json")
        with open(timing, "w") as handle:
            json.dump(CELL_TIMING, handle)

        def crossing(name, should_pass, message="", design=None, report=None, listing=CROSSING_LIST,
                     cell_timing=timing, synth=None):
            design = design or crossing_design()
            stem = os.path.join(work, name.replace(" ", "_"))
            with open(f"{stem}_routed.json", "w") as handle:
                json.dump(design.routed(), handle)
            with open(f"{stem}_synth.json", "w") as handle:
                json.dump(design.synthesized(), handle)
            if report != "absent":
                with open(f"{stem}_report.json", "w") as handle:
                    json.dump(report if report is not None else design.report(), handle)
            with open(f"{stem}.rst", "w") as handle:
                handle.write(listing)
            code, output = run("crossing_check.py", f"{stem}_routed.json", f"{stem}_report.json",
                               "--synth", synth or f"{stem}_synth.json", "--list", f"{stem}.rst",
                               "--timing", cell_timing, "--listing", os.path.join(work, "list.txt"))
            expect(f"crossing check, {name}", code, output, should_pass, message)

        crossing("good", True, "13 crossing paths, 8 of 8 list rows matched, 1 gray pointers, "
                 "7 reset assertion paths with 0 unsynchronized, 0 violations")
        crossing("slow status bit", False, "against 8.00 ns", crossing_design(status_delay=(2.0, 8.5)))
        crossing("gray skew", False, "skew", crossing_design(gray_delays=((0.5, 0.6), (10.2, 10.6))))
        report = crossing_design().report()
        del report["detailed_net_timings"]
        crossing("no net timing", False, "no detailed_net_timings", report=report)
        report = crossing_design().report()
        report["detailed_net_timings"][0]["endpoints"][0]["delay"] = ["x"]
        crossing("unparsed delay", False, "cannot parse delay", report=report)
        design = crossing_design()
        design.cells["fifo.fetch"]["type"] = "MYSTERY"
        crossing("unknown cell", False, "not known", design)

        # every crossing ends in a listed synchronizer, gray pointer or read register
        crossing("unsynchronized register", False, "unsynchronized crossing clk_a -> clk_b into stray.DI",
                 crossing_design(stray=True))
        crossing("synchronizer behind logic", False, "fed through logic from 2 sources",
                 crossing_design(status_logic=True))
        crossing("preset not listed", False, "unsynchronized reset assertion clk_a -> clk_b into hold_flop.LSR",
                 listing=CROSSING_LIST.replace("``freeze``", "``thaw``"))
        crossing("first stage tapped", False, "first stage of status_sync also drives status_early_next",
                 crossing_design(tapped_stage=True))
        crossing("lut ram read without the pointer", False, "not reached from the first stage of fifo.u_wr_gray",
                 crossing_design(unqualified_read=True))
        crossing("row without a crossing", False, "row ghost (sync_bits, line",
                 listing=CROSSING_LIST.replace("The end.", "").rstrip() + "\n   * - ``ghost``\n     - sync_bits"
                 "\n     - clk_a\n     - clk_b\n     - nothing\n\nThe end.\n")
        crossing("row with the wrong direction", False, "gives clk_b -> clk_a",
                 listing=CROSSING_LIST.replace("   * - ``status_sync``\n     - sync_bits\n     - clk_a\n     - clk_b",
                                               "   * - ``status_sync``\n     - sync_bits\n     - clk_b\n     - clk_a"))
        crossing("no crossing list", False, "no list-table titled", listing="Clock crossings\n")
        crossing("unparsed list line", False, "cannot parse crossing list line",
                 listing=CROSSING_LIST.replace("     - words", "    - words"))
        crossing("missing report", False, "timing report", report="absent")
        crossing("missing synthesized netlist", False, "synthesized design",
                 synth=os.path.join(work, "absent_synth.json"))
        crossing("missing timing database", False, "timing database",
                 cell_timing=os.path.join(work, "absent.json"))

        # lut ram data from the write clock, held data, and each source clock on its own
        crossing("lut ram read late", False, "lut ram read 24.71 ns against 23.77 ns",
                 crossing_design(ram_delay=(1.0, 24.0)))
        crossing("held data late", False, "held data 16.00 ns against 15.77 ns",
                 crossing_design(held_delay=(1.0, 16.0)))
        crossing("held data without a reset", True, "0 violations", crossing_design(hold_reset=False))
        crossing("second source clock", False, "unsynchronized crossing clk_c -> clk_b into regs.value.DI",
                 crossing_design(third_clock=True))

        # reset assertions: a domain reset only into its own domain, a crossing side only through a
        # synchronizer whose output asserts at an edge of its own clock
        crossing("reset assertion into a running domain", False,
                 "unsynchronized reset assertion clk_a -> clk_b into side.valid.LSR from rst_a_n through side.rst_n",
                 crossing_design(side_output="async"))
        crossing("reset assertion taken as data", False,
                 "unsynchronized reset assertion clk_a -> clk_b into side.flag.DI from rst_a_n through side.rst_n",
                 crossing_design(side_output="async", side_load=True))
        crossing("domain reset not listed", False,
                 "unsynchronized reset assertion clk_a -> clk_b into side.count.LSR from ctl.run_b through rst_b_n",
                 listing=CROSSING_LIST.replace("``dom_b``", "``dom_c``"))
        crossing("domain reset on another clock", False, "is a domain reset of clk_c, but its register",
                 listing=CROSSING_LIST.replace("     - clk_a\n     - clk_b\n     - clk_b domain reset",
                                               "     - clk_a\n     - clk_c\n     - clk_b domain reset"))
        crossing("reset synchronizer stage late", False, "reset synchronizer stage 8.30 ns against 8.00 ns",
                 crossing_design(stage_delay=(0.5, 8.3)))
        crossing("catch register tapped", False,
                 "unsynchronized reset assertion clk_a -> clk_b into side.early.DI from rst_a_n through side_reset",
                 crossing_design(tapped_catch=True))
        crossing("synchronous reset from another clock", False,
                 "unsynchronized crossing clk_a -> clk_b into side.cleared.LSR",
                 crossing_design(foreign_sync_reset=True))
        crossing("reset trace loop", False, "reset trace does not finish", crossing_design(reset_loop=True))
        design = crossing_design()
        del design.cells["side.count"]["parameters"]["SRMODE"]
        crossing("reset without SRMODE", False, "side.count has its reset in use with SRMODE None", design)
        design = crossing_design()
        design.cells["buffer"] = {"type": "DP16KD", "parameters": {"RESETMODE": "ASYNC"},
                                  "port_directions": {"CLKB": "input", "RSTB": "input"},
                                  "connections": {"CLKB": [2], "RSTB": [design.net("buffer_reset")]}}
        crossing("block ram with an asynchronous reset", False, "follows only synchronous resets", design)

        def pnr(name, seeds, should_pass, message=""):
            directories = []
            for index, files in enumerate(seeds, start=1):
                directory = os.path.join(work, name.replace(" ", "_"), f"seed{index}")
                write_seed(directory, *files)
                directories.append(directory)
            code, output = run("pnr_report.py", "--committed", "1", *directories)
            expect(f"pnr report, {name}", code, output, should_pass, message)

        good = seed_files()
        pnr("good", [good, good], True, "committed seed 1 meets timing")
        pnr("committed seed slow",
            [seed_files(clocks={"clk_core": (98.0, 100.0), "clk_sdram": (130.0, 125.0),
                                "clk_ctrl": (140.0, 50.0), "bd_clk$TRELLIS_IO_IN": (120.0, 100.0)}, rc=1),
             good], False, "misses timing")
        pnr("no other seed", [good, seed_files(hold=3)], False, "0 of 1 other seeds")
        pnr("wrong constraint",
            [seed_files(clocks={"clk_core": (110.0, 90.0), "clk_sdram": (130.0, 125.0),
                                "clk_ctrl": (140.0, 50.0), "bd_clk$TRELLIS_IO_IN": (120.0, 100.0)}), good],
            False, "constrained to 90.0 MHz")
        pnr("missing utilisation", [seed_files(utilisation=False), good], False, "no device utilisation")
        pnr("missing clock",
            [seed_files(clocks={"clk_core": (110.0, 100.0), "clk_sdram": (130.0, 125.0),
                                "bd_clk$TRELLIS_IO_IN": (120.0, 100.0)}), good], False, "clk_ctrl not timed")

        def pack(name, comb, stray, should_pass, message=""):
            log = os.path.join(work, "pack.log")
            with open(log, "w") as handle:
                handle.write(UTILISATION.format(ff=100, comb=comb))
            cells = {"pad$IOL": {"type": "IOLOGIC", "parameters": {}, "attributes": {}}}
            if stray:
                cells["left_FF"] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {"syn_useioff": "1"}}
            packed = os.path.join(work, "packed.json")
            with open(packed, "w") as handle:
                json.dump({"modules": {"top": {"cells": cells}}}, handle)
            code, output = run("check_pack.py", packed, log)
            expect(f"pack check, {name}", code, output, should_pass, message)

        pack("good", 30000, False, True, "pack: pass")
        pack("over capacity", 90000, False, False, "TRELLIS_COMB needs 90000")
        pack("register in the fabric", 30000, True, False, "left in the fabric")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
