#!/usr/bin/env python3
# Enable logic mutants of release 2.0

import argparse
import concurrent.futures
import importlib.util
import json
import os
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TITLE = "enable mutants"


def load_runner():
    # Reuse the selection, build and run helpers of the release 1.1 mutant runner
    path = os.path.join(ROOT, "tests", "mute_mutants", "run.py")
    spec = importlib.util.spec_from_file_location("mute_mutants_run", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_mutants(path, source, runner):
    # Four fields as in release 1.1's list, and a fifth, the occurrence, for a text that the
    # file holds more than once
    mutants = []
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) not in (4, 5):
                raise runner.ListError("%s:%d: %d fields, expected file, original, replacement, name and an optional occurrence"
                                       % (path, number, len(fields)))
            file, original, replacement, name = fields[:4]
            occurrence = int(fields[4]) if len(fields) == 5 else 0
            if not os.path.isfile(os.path.join(source, file)):
                raise runner.ListError("%s:%d: no file %s in %s" % (path, number, file, source))
            with open(os.path.join(source, file)) as text:
                count = text.read().count(original)
            if not original or (occurrence == 0 and count != 1) or occurrence > count:
                raise runner.ListError("%s:%d: the original text occurs %d times in %s" % (path, number, count, file))
            if original == replacement or name in names:
                raise runner.ListError("%s:%d: the replacement equals the original, or the name is used twice" % (path, number))
            names.add(name)
            mutants.append({"number": len(mutants) + 1, "file": file, "original": original,
                            "replacement": replacement, "name": name, "occurrence": max(occurrence, 1)})
    if not mutants:
        raise runner.ListError("%s lists no mutant" % path)
    return mutants


def write_selectable_copy(source, copy, mutants, runner):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    by_file = {}
    for mutant in mutants:
        key = (mutant["original"], mutant["occurrence"])
        by_file.setdefault(mutant["file"], {}).setdefault(key, []).append((mutant["number"], mutant["replacement"]))
    for file, originals in by_file.items():
        path = os.path.join(copy, file)
        with open(path) as handle:
            text = handle.read()

        # Find each original at its occurrence, and refuse spans that overlap
        spans = []
        for (original, occurrence), choices in originals.items():
            start = -1
            for _ in range(occurrence):
                start = text.index(original, start + 1)
            spans.append((start, start + len(original), runner.selected(original, choices)))
        spans.sort()
        for first, second in zip(spans, spans[1:]):
            if second[0] < first[1]:
                raise runner.ListError("two originals overlap in %s" % file)
        for start, end, replacement in reversed(spans):
            text = text[:start] + replacement + text[end:]

        # Declare the selection after the module's port list, read from a plusarg
        lines = text.split("\n")
        module = next(index for index, line in enumerate(lines) if line.startswith("module "))
        end = next(index for index in range(module, len(lines)) if lines[index] == ");")
        lines[end + 1:end + 1] = ["", "  int %s = 0;" % runner.SELECT,
                                  "  initial void'($value$plusargs(\"mutant=%%d\", %s));" % runner.SELECT]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Run the release 2.0 bench with the enable checks on every enable mutant")
    parser.add_argument("--source", default="build/v2/src", help="the patched copy of the RTL and bench")
    parser.add_argument("--design", default="v2/designs/dbf_top.json", help="design file with the bench runs")
    parser.add_argument("--checks", nargs="*", default=["v2/tb/dbf_enable_checks.sv"], help="checker files")
    parser.add_argument("--mutants", default="v2/mutants.tsv", help="list of mutants")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate cell models")
    parser.add_argument("--work", default="build/v2/bench_mutants", help="folder for the builds and logs")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time, and build threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--expect", default="", help="a bad input: pass only when exactly these mutants survive (names, comma separated)")
    parser.add_argument("--by-rule", action="store_true", help="a bad input: pass only when an enable rule kills every mutant")
    args = parser.parse_args()
    runner = load_runner()
    runner.TITLE = TITLE
    started = time.time()
    for key in ("source", "design", "mutants", "work"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    args.models = [os.path.abspath(path) for path in args.models]
    args.checks = [os.path.abspath(path) for path in args.checks]
    os.chdir(ROOT)

    # Read the runs, with the workload first, and the mutants
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = design["files"] + bench["files"]
    runs = sorted(bench["plusargs"], key=lambda plusargs: "workload" not in plusargs)
    period_ns = design["clocks"][0]["period_ns"]
    source = os.path.relpath(args.source, ROOT)
    outside = [path for path in files if os.path.relpath(path, source).startswith("..")]
    if outside:
        print(TITLE + ": %s lists files outside %s: %s" % (args.design, source, " ".join(outside)))
        print(TITLE.upper() + " FAIL")
        return 1
    try:
        mutants = read_mutants(args.mutants, source, runner)
    except runner.ListError as error:
        print(TITLE + ": %s" % error)
        print(TITLE.upper() + " FAIL")
        return 1
    print(TITLE + ": %d mutants in %s, runs in order: %s"
          % (len(mutants), os.path.relpath(args.mutants, ROOT), " ".join(runner.run_name(plusargs) for plusargs in runs)),
          flush=True)

    # Build the design as it is and a copy in which a plusarg selects each mutant, both with the checks
    work = args.work
    if os.path.exists(work):
        shutil.rmtree(work)
    logs = os.path.join(work, "logs")
    os.makedirs(logs)
    copy = os.path.join(work, "src")
    try:
        write_selectable_copy(source, copy, mutants, runner)
    except runner.ListError as error:
        print(TITLE + ": %s" % error)
        print(TITLE.upper() + " FAIL")
        return 1
    copied = [os.path.join(copy, os.path.relpath(path, source)) for path in files]
    plain = runner.build("plain", work, bench["top"], files + args.checks, args.models, args.jobs)
    selectable = runner.build("selectable", work, bench["top"], copied + args.checks, args.models, args.jobs) if plain else None
    if not selectable:
        print(TITLE.upper() + " FAIL")
        return 1
    if not runner.baseline("plain", plain, runs, period_ns, logs, args.jobs, args.timeout) \
            or not runner.baseline("selectable", selectable, runs, period_ns, logs, args.jobs, args.timeout):
        print(TITLE + ": a run fails without a mutant, so no mutant can be judged")
        print(TITLE.upper() + " FAIL")
        return 1

    # Run every mutant until a run fails
    survivors = []
    results = []
    by_rule = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(runner.try_mutant, selectable, runs, period_ns, mutant, logs, args.timeout)
                   for mutant in mutants]
        for mutant, future in zip(mutants, futures):
            run, reason = future.result()
            label = "mutant %3d %-36s" % (mutant["number"], mutant["name"])
            if run is None:
                survivors.append(mutant)
                print("%s SURVIVED all %d runs (%s: '%s' -> '%s')" % (label, len(runs), mutant["file"],
                                                                    mutant["original"], mutant["replacement"]), flush=True)
            else:
                by_rule += "enable rule" in reason
                print("%s killed by %s: %s" % (label, run, reason[:160]), flush=True)
            results.append((mutant["number"], mutant["name"], run or "", reason or "survived"))
    with open(os.path.join(work, "results.tsv"), "w") as handle:
        for row in results:
            handle.write("%d\t%s\t%s\t%s\n" % row)

    minutes = (time.time() - started) / 60
    killed = len(mutants) - len(survivors)
    print(TITLE + ": %d of %d killed (%d first by an enable rule, %d by the locked checks) in %.1f minutes"
          % (killed, len(mutants), by_rule, killed - by_rule, minutes))
    for mutant in survivors:
        print(TITLE + ": survivor %d %s" % (mutant["number"], mutant["name"]))
    ok = not survivors
    if args.expect:
        ok = sorted(mutant["name"] for mutant in survivors) == sorted(args.expect.split(","))
        print(TITLE + ": this list expects exactly %s to survive" % args.expect)
    if args.by_rule:
        ok = ok and by_rule == len(mutants)
        print(TITLE + ": this list expects an enable rule to kill every mutant")
    print(TITLE.upper() + (" PASS" if ok else " FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
