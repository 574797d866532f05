#!/usr/bin/env python3
import copy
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


# crossing check inputs: two gray bits and one status bit from clk_a to clk_b
def routed_design():
    cells = {}
    netnames = {"$glbnet$clk_a": {"bits": [1]}, "$glbnet$clk_b": {"bits": [2]}}
    bit = 10
    for index in range(2):
        netnames[f"fifo.wr_gray[{index}]"] = {"bits": [bit]}
        cells[f"fifo.wr_gray_TRELLIS_FF_Q_{index}"] = {
            "type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [1], "DI": ["0"], "Q": [bit]}}
        cells[f"fifo.sync_TRELLIS_FF_Q_{index}"] = {
            "type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [bit], "Q": [bit + 1]}}
        bit += 2
    netnames["status"] = {"bits": [30]}
    cells["status_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [1], "DI": ["0"], "Q": [30]}}
    cells["status_LUT4"] = {
        "type": "TRELLIS_COMB", "port_directions": {"A": "input", "F": "output"},
        "connections": {"A": [30], "F": [31]}}
    netnames["status_decoded"] = {"bits": [31]}
    cells["status_sync_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [2], "DI": [31], "Q": [32]}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}


def timing_report(gray_delays=((1.0, 1.2), (1.1, 1.4)), status_delay=(2.0, 2.5)):
    nets = []
    for index, delay in enumerate(gray_delays):
        nets.append({"net": f"fifo.wr_gray[{index}]", "driver": f"fifo.wr_gray_TRELLIS_FF_Q_{index}",
                     "port": "Q", "event": "posedge $glbnet$clk_a", "sources": [],
                     "endpoints": [{"cell": f"fifo.sync_TRELLIS_FF_Q_{index}", "port": "DI",
                                    "event": "posedge $glbnet$clk_b", "delay": list(delay)}]})
    nets.append({"net": "status_decoded", "driver": "status_LUT4", "port": "F",
                 "event": "posedge $glbnet$clk_a", "sources": [],
                 "endpoints": [{"cell": "status_sync_TRELLIS_FF_Q", "port": "DI",
                                "event": "posedge $glbnet$clk_b", "delay": list(status_delay)}]})
    return {"fmax": {"$glbnet$clk_a": {"achieved": 200.0, "constraint": 100.0},
                     "$glbnet$clk_b": {"achieved": 200.0, "constraint": 125.0}},
            "critical_paths": [], "utilization": {}, "detailed_net_timings": nets}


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
        routed = os.path.join(work, "routed.json")
        with open(routed, "w") as handle:
            json.dump(routed_design(), handle)

        def crossing(name, report, should_pass, message="", design=None):
            path = os.path.join(work, f"{name}.json")
            with open(path, "w") as handle:
                json.dump(report, handle)
            target = routed
            if design is not None:
                target = os.path.join(work, f"{name}_routed.json")
                with open(target, "w") as handle:
                    json.dump(design, handle)
            code, output = run("crossing_check.py", target, path, "--listing", os.path.join(work, "list.txt"))
            expect(f"crossing check, {name}", code, output, should_pass, message)

        crossing("good", timing_report(), True, "3 crossing endpoints")
        crossing("slow status bit", timing_report(status_delay=(2.0, 8.5)), False, "against 8.00 ns")
        crossing("gray skew", timing_report(gray_delays=((0.5, 0.6), (10.2, 10.6))), False, "skew")
        report = timing_report()
        del report["detailed_net_timings"]
        crossing("no net timing", report, False, "no detailed_net_timings")
        report = timing_report()
        report["detailed_net_timings"][0]["endpoints"][0]["delay"] = ["x"]
        crossing("unparsed delay", report, False, "cannot parse delay")
        design = routed_design()
        design["modules"]["top"]["cells"]["status_LUT4"]["type"] = "MYSTERY"
        crossing("unknown cell", timing_report(), False, "not known", design)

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
