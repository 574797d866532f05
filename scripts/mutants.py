#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, or run every row and expect its check to fail.

A row names a file, the exact text of one line (stripped), an operator and the make target that
must catch it. The line is found by its text, so a row follows its line when the line moves; a row
whose line is gone no longer applies and fails the run until the row is carried over by hand.
"""
import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("tests/mutants.tsv")
COLUMNS = ["id", "file", "line", "operator", "check", "status"]


def negate_condition(text):
    match = re.search(r"\bif \((.*)\)", text)
    if not match:
        return None
    return text[: match.start()] + f"if (!({match.group(1)}))" + text[match.end():]


def swap_plus_minus(text):
    match = re.search(r" ([+-]) ", text)
    if not match:
        return None
    swapped = "-" if match.group(1) == "+" else "+"
    return text[: match.start()] + f" {swapped} " + text[match.end():]


def flip_equality(text):
    match = re.search(r"==|!=", text)
    if not match:
        return None
    swapped = "!=" if match.group(0) == "==" else "=="
    return text[: match.start()] + swapped + text[match.end():]


def invert_bit(text):
    match = re.search(r"1'b([01])", text)
    if not match:
        return None
    return text[: match.start()] + f"1'b{1 - int(match.group(1))}" + text[match.end():]


def bump_constant(text):
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", text):
        before = text[: match.start()]
        if before.count("[") == before.count("]"):
            return before + str(int(match.group(1)) + 1) + text[match.end():]
    return None


def halve_frequency(text):
    match = re.search(r"(\d+(?:\.\d+)?) MHZ", text)
    if not match:
        return None
    return text[: match.start()] + f"{float(match.group(1)) / 2:g} MHZ" + text[match.end():]


def move_site(text):
    match = re.search(r'SITE "([A-Z])(\d+)"', text)
    if not match:
        return None
    row = chr(ord(match.group(1)) + 1) if match.group(1) < "W" else "A"
    return text[: match.start()] + f'SITE "{row}{match.group(2)}"' + text[match.end():]


def change_io_type(text):
    if "LVCMOS33" not in text:
        return None
    return text.replace("LVCMOS33", "LVCMOS18", 1)


RTL_OPERATORS = {
    "negate-condition": negate_condition,
    "swap-plus-minus": swap_plus_minus,
    "flip-equality": flip_equality,
    "invert-bit": invert_bit,
    "bump-constant": bump_constant,
}
CONSTRAINT_OPERATORS = {
    "halve-frequency": halve_frequency,
    "move-site": move_site,
    "change-io-type": change_io_type,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, raw in enumerate(TABLE.read_text().splitlines(), 1):
        if not raw or raw.startswith("#") or raw.split("\t")[0] == "id":
            continue
        fields = raw.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{TABLE}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def tracked_files(pattern):
    listing = subprocess.run(["git", "ls-files", pattern], capture_output=True, text=True, check=True)
    return [Path(name) for name in listing.stdout.split()]


def draw(args):
    rows = read_table()
    used = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    operators = CONSTRAINT_OPERATORS if args.kind == "constraint" else RTL_OPERATORS
    files = tracked_files(args.files)
    if not files:
        sys.exit(f"no tracked file matches {args.files}")
    candidates = []
    for path in files:
        lines = [line.strip() for line in path.read_text().splitlines()]
        for text in lines:
            if not text or text.startswith("//") or text.startswith("#") or lines.count(text) != 1:
                continue
            applicable = [name for name, operator in operators.items() if operator(text)]
            if applicable and (str(path), text) not in used:
                candidates.append((str(path), text, applicable))
    added = []
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    for path, text, applicable in generator.sample(candidates, min(args.count, len(candidates))):
        row = {"id": f"M{next_id}", "file": path, "line": text,
               "operator": generator.choice(applicable), "check": args.check, "status": "active"}
        added.append(row)
        next_id += 1
    with TABLE.open("a") as table:
        if not rows:
            table.write("\t".join(COLUMNS) + "\n")
        for row in added:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")
    for row in added:
        print(f"{row['id']} {row['file']}: {row['operator']} on '{row['line']}' -> {row['check']}")


def apply_row(row, root):
    path = root / row["file"]
    if not path.exists():
        return f"file {row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times in {row['file']}"
    operator = OPERATORS.get(row["operator"])
    if operator is None:
        return f"unknown operator {row['operator']}"
    original = lines[hits[0]]
    mutated = operator(original.strip())
    if mutated is None:
        return f"operator {row['operator']} does not apply"
    indent = original[: len(original) - len(original.lstrip())]
    lines[hits[0]] = indent + mutated + "\n"
    path.write_text("".join(lines))
    return None


def run_row(row, work, timeout):
    copy = work / row["id"]
    shutil.rmtree(copy, ignore_errors=True)
    for path in tracked_files("."):
        target = copy / "src" / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
    problem = apply_row(row, copy / "src")
    if problem:
        return False, f"FAIL  {row['id']}: {problem}"
    log = copy / "check.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(["make", "--no-print-directory", *row["check"].split(),
                                     f"BUILD={(copy / 'build').resolve()}"],
                                    cwd=copy / "src", stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"FAIL  {row['id']}: {row['check']} timed out, see {log}"
    what = f"{row['operator']} in {row['file']}"
    if result.returncode != 0:
        return True, f"pass  {row['id']}: {what} caught by {row['check']}"
    return False, f"FAIL  {row['id']}: {what} not caught by {row['check']}, see {log}"


def run(args):
    rows = [row for row in read_table() if not args.only or row["id"] in args.only]
    # a fault argued equivalent stays listed and is not run
    for row in rows:
        if row["status"] != "active":
            print(f"listed {row['id']}: {row['operator']} in {row['file']}, {row['status']}")
    rows = [row for row in rows if row["status"] == "active"]
    if not rows:
        sys.exit(f"{TABLE} has no rows to run")
    work = Path(args.build).resolve() / "mutants"
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, work, args.timeout), rows))
    for _, line in results:
        print(line)
    caught = sum(1 for ok, _ in results if ok)
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"], required=True)
    draw_parser.add_argument("--files", required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default="build")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
