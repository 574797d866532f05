#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time


def run_one(binary, test, extra, log_dir, timeout, coverage_dir):
    log_path = os.path.join(log_dir, f"{test}.log")
    # line buffering keeps the log of a test that is killed on its time-out
    command = ["stdbuf", "-oL", binary, f"+test={test}"] + extra
    if coverage_dir:
        command.append(f"+verilator+coverage+file+{os.path.join(coverage_dir, test + '.dat')}")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
        reason = None
    except subprocess.TimeoutExpired:
        code = None
        reason = f"timed out after {timeout} s of wall time"
    seconds = time.monotonic() - start

    verdict = None
    with open(log_path, errors="replace") as log:
        for line in log:
            if line.startswith("PASS ") or line.startswith("FAIL "):
                verdict = line.rstrip("\n")
    if reason is not None:
        return False, f"FAIL {test}: {reason}", seconds
    if verdict is None:
        return False, f"FAIL {test}: no verdict in {log_path} (exit {code})", seconds
    if verdict.startswith("PASS") and code != 0:
        return False, f"FAIL {test}: printed PASS but exited {code}", seconds
    return verdict.startswith("PASS"), verdict, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--coverage-dir")
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    passed = 0
    failed = 0
    if not os.access(args.binary, os.X_OK) or shutil.which("stdbuf") is None:
        for test in args.tests:
            print(f"FAIL {test}: no simulator at {args.binary}, or no stdbuf")
        print(f"0 passed, {len(args.tests)} failed")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, args.binary, test, args.plusarg, args.log_dir, args.timeout,
                               args.coverage_dir): test
                   for test in args.tests}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            test = futures[future]
            ok, line, seconds = future.result()
            results[test] = (ok, line, seconds)
            print(f"{line} ({seconds:.0f} s)", flush=True)

    for test in args.tests:
        if results[test][0]:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
