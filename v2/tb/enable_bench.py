#!/usr/bin/env python3
# Release 2.0 bench with the enable rule checks

import argparse
import concurrent.futures
import importlib.util
import json
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TITLE = "enable bench"


def load_runner():
    # Reuse the build and run helpers of the release 1.1 mutant runner
    path = os.path.join(ROOT, "tests", "mute_mutants", "run.py")
    spec = importlib.util.spec_from_file_location("mute_mutants_run", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def figures(log):
    found = {}
    counts = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) ([-\d.]+)", line)
            if match:
                found[match.group(1)] = match.group(2)
            if line.startswith("enable rules:"):
                counts.append(line.rstrip("\n"))
    return found, counts


def main():
    parser = argparse.ArgumentParser(description="Run the locked bench runs with the enable rule checks bound in")
    parser.add_argument("--design", default="v2/designs/dbf_top.json", help="design file with the bench runs")
    parser.add_argument("--checks", nargs="+", default=["v2/tb/dbf_enable_checks.sv"], help="checker files")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate cell models")
    parser.add_argument("--work", default="build/v2/bench_enable", help="folder for the build and logs")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time, and build threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a bad input: pass only when some run fails on an enable rule")
    args = parser.parse_args()
    runner = load_runner()
    runner.TITLE = TITLE
    started = time.time()
    work = os.path.abspath(args.work)
    models = [os.path.abspath(path) for path in args.models]
    os.chdir(ROOT)

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = design["files"] + bench["files"] + args.checks
    runs = bench["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    missing = [path for path in files + models if not os.path.isfile(path)]
    if missing:
        print(TITLE + ": missing files: %s" % " ".join(missing))
        print(TITLE.upper() + " FAIL")
        return 1

    # Build once, then run every run
    if os.path.exists(work):
        shutil.rmtree(work)
    logs = os.path.join(work, "logs")
    os.makedirs(logs)
    print(TITLE + ": %d runs of %s with %s" % (len(runs), args.design, " ".join(args.checks)), flush=True)
    binary = runner.build("bench", work, bench["top"], files, models, args.jobs)
    if not binary:
        print(TITLE.upper() + " FAIL")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {}
        for plusargs in runs:
            log = os.path.join(logs, "%s.log" % runner.run_name(plusargs))
            futures[pool.submit(runner.run_bench, binary, plusargs, period_ns, 0, log, args.timeout)] = (plusargs, log)
        for future in concurrent.futures.as_completed(futures):
            plusargs, log = futures[future]
            results[plusargs] = (future.result(), log)

    # Print each run in the design's order, with its figures and rule counts
    failed = []
    rule_failures = []
    for plusargs in runs:
        reason, log = results[plusargs]
        found, counts = figures(log)
        name = runner.run_name(plusargs)
        shown = " ".join("%s %s" % item for item in sorted(found.items()))
        print("run %s: %s%s" % (name, "passes" if reason is None else "FAILS: " + reason,
                                "  (" + shown + ")" if shown else ""), flush=True)
        for line in counts:
            print("  " + line)
        if not counts:
            print("  no enable rule counts printed")
            reason = reason or "no enable rule counts"
        if reason is not None:
            failed.append(name)
            if "enable rule" in reason or any(re.search(r"[1-9]\d* violations", line) for line in counts):
                rule_failures.append(name)

    minutes = (time.time() - started) / 60
    print(TITLE + ": %d of %d runs pass in %.1f minutes" % (len(runs) - len(failed), len(runs), minutes))
    if args.expect_fail:
        ok = bool(rule_failures)
        print(TITLE + ": runs failed on an enable rule: %s" % (" ".join(rule_failures) or "none"))
    else:
        ok = not failed
    print(TITLE.upper() + (" PASS" if ok else " FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
