#!/usr/bin/env python3
# Element mute mutants

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SELECT = "mutant_select"
TITLE = "mute mutants"
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]
CONNECTION = re.compile(r"^(\.\w+\s*\()(.*)(\)\s*,?)$")


class ListError(Exception):
    pass


def read_mutants(path, source):
    mutants = []
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise ListError("%s:%d: %d fields, expected file, original, replacement and name"
                                % (path, number, len(fields)))
            file, original, replacement, name = fields
            if not os.path.isfile(os.path.join(source, file)):
                raise ListError("%s:%d: no file %s in %s" % (path, number, file, source))
            with open(os.path.join(source, file)) as text:
                count = text.read().count(original)
            if not original or count != 1:
                raise ListError("%s:%d: the original text occurs %d times in %s, not once" % (path, number, count, file))
            if original == replacement:
                raise ListError("%s:%d: the replacement equals the original" % (path, number))
            if name in names:
                raise ListError("%s:%d: the name %s is used twice" % (path, number, name))
            names.add(name)
            mutants.append({"number": len(mutants) + 1, "file": file, "original": original,
                            "replacement": replacement, "name": name})
    if not mutants:
        raise ListError("%s lists no mutant" % path)
    return mutants


def selected(original, choices):
    # Build the text that takes each replacement when its number is selected at run time.
    # Statements become an if chain, and expressions, case labels and port connections a
    # chain of conditional operators, so that one build holds every mutant.
    if original.endswith(";"):
        text = ""
        for number, replacement in choices:
            text += "if (%s == %d) begin %s end else " % (SELECT, number, replacement)
        return text + "begin %s end" % original
    match = CONNECTION.match(original)
    if match:
        inner = match.group(2)
        for number, replacement in choices:
            other = CONNECTION.match(replacement)
            if not other or other.group(1) != match.group(1) or other.group(3) != match.group(3):
                raise ListError("a replacement of the port connection '%s' changes more than its signal" % original)
            inner = "(%s == %d) ? (%s) : (%s)" % (SELECT, number, other.group(2), inner)
        return match.group(1) + inner + match.group(3)
    colon = ":" if original.endswith(":") else ""
    expression = original[:len(original) - len(colon)]
    for number, replacement in choices:
        if colon and not replacement.endswith(":"):
            raise ListError("a replacement of the case label '%s' is not a label" % original)
        expression = "((%s == %d) ? (%s) : (%s))" % (SELECT, number, replacement[:len(replacement) - len(colon)],
                                                  expression)
    return expression + colon


def write_selectable_copy(source, copy, mutants):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    by_file = {}
    for mutant in mutants:
        by_file.setdefault(mutant["file"], {}).setdefault(mutant["original"], []).append(
            (mutant["number"], mutant["replacement"]))
    for file, originals in by_file.items():
        path = os.path.join(copy, file)
        with open(path) as handle:
            text = handle.read()

        # Refuse originals that overlap, since one would cut the other
        spans = sorted((text.index(original), text.index(original) + len(original)) for original in originals)
        for first, second in zip(spans, spans[1:]):
            if second[0] < first[1]:
                raise ListError("two different originals overlap in %s" % file)
        for original, choices in originals.items():
            text = text.replace(original, selected(original, choices))

        # Declare the selection after the module's port list, read from a plusarg
        lines = text.split("\n")
        module = next(index for index, line in enumerate(lines) if line.startswith("module "))
        end = next(index for index in range(module, len(lines)) if lines[index] == ");")
        lines[end + 1:end + 1] = ["", "  int %s = 0;" % SELECT,
                                  "  initial void'($value$plusargs(\"mutant=%%d\", %s));" % SELECT]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def build(name, work, top, files, models, threads):
    folder = os.path.join(work, name)
    log = os.path.join(work, name + ".build.log")
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--Mdir", folder, "--prefix", "Vbench",
                                                  "--top-module", top, "-o", "bench"] + models + files
    print(TITLE + ": building the %s bench (log %s)" % (name, log), flush=True)
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(os.path.join(folder, "bench")):
        print(TITLE + ": the %s bench does not build (exit %d), see %s" % (name, done.returncode, log), flush=True)
        return None
    print(TITLE + ": %s bench built in %.0f s" % (name, time.time() - started), flush=True)
    return os.path.join(folder, "bench")


def run_name(plusargs):
    # A case in a folder of its own (+test=150mhz/loop) names a log beside the others
    return ",".join(argument.lstrip("+") for argument in plusargs.split()).replace("/", "_")


def first_reason(lines):
    for line in lines:
        if line.startswith(("ERROR", "BENCH FAIL", "%Error", "%Fatal")) or "Assertion failed" in line:
            return line.strip()
    return None


def run_bench(bench, plusargs, period_ns, mutant, log, timeout):
    # Run one bench run and return None when it passes, else the reason
    command = [bench, "+verilator+seed+1", "+mutant=%d" % mutant] + plusargs.split() + ["+period_ns=%s" % period_ns]
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "time-out after %d s" % timeout
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    reason = first_reason(lines)
    if reason is None and done.returncode != 0:
        reason = "exit status %d" % done.returncode
    if reason is None and (not printed or printed[-1] != "BENCH PASS"):
        reason = "no BENCH PASS at the end"
    return reason


def try_mutant(bench, runs, period_ns, mutant, logs, timeout):
    # Run the runs in order until one fails
    for plusargs in runs:
        log = os.path.join(logs, "%03d.%s.log" % (mutant["number"], run_name(plusargs)))
        reason = run_bench(bench, plusargs, period_ns, mutant["number"], log, timeout)
        if reason is not None:
            return run_name(plusargs), reason
    return None, None


def baseline(name, bench, runs, period_ns, logs, jobs, timeout):
    print(TITLE + ": %d runs on the %s bench, no mutant selected" % (len(runs), name), flush=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {pool.submit(run_bench, bench, plusargs, period_ns, 0,
                               os.path.join(logs, "%s.%s.log" % (name, run_name(plusargs))), timeout): plusargs
                   for plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            reason = future.result()
            verdict = "passes" if reason is None else "FAILS: %s" % reason
            print(TITLE + ": %s, %s %s" % (name, run_name(futures[future]), verdict), flush=True)
            failed += reason is not None
    return failed == 0


def main():
    global TITLE
    parser = argparse.ArgumentParser(description="Run the bench on every mutant of the mute logic")
    parser.add_argument("--source", default="build/eco/src", help="the patched copy of the RTL and bench")
    parser.add_argument("--design", default="eco/designs/dbf_partition.json", help="design file with the bench runs")
    parser.add_argument("--mutants", default="tests/cases/mute_mutants/mutants.tsv", help="list of mutants")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate cell models")
    parser.add_argument("--work", default="build/eco/mutants", help="folder for the builds and logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, and build threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--first", default="mute", help="runs whose plusargs hold this word go first")
    parser.add_argument("--title", default=TITLE, help="name of the list in the printed lines")
    args = parser.parse_args()
    TITLE = args.title
    started = time.time()
    for key in ("source", "design", "mutants", "work"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    args.models = [os.path.abspath(path) for path in args.models]
    os.chdir(ROOT)

    # Read the design's file list and runs, with the mute runs first
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = design["files"] + bench["files"]
    runs = sorted(bench["plusargs"], key=lambda plusargs: args.first not in plusargs)
    period_ns = design["clocks"][0]["period_ns"]
    source = os.path.relpath(args.source, ROOT)
    outside = [path for path in files if os.path.relpath(path, source).startswith("..")]
    if outside:
        print(TITLE + ": %s lists files outside %s: %s" % (args.design, source, " ".join(outside)))
        print(TITLE.upper() + " FAIL")
        return 1
    try:
        mutants = read_mutants(args.mutants, source)
    except ListError as error:
        print(TITLE + ": %s" % error)
        print(TITLE.upper() + " FAIL")
        return 1
    print(TITLE + ": %d mutants in %s, runs in order: %s"
          % (len(mutants), os.path.relpath(args.mutants, ROOT), " ".join(run_name(plusargs) for plusargs in runs)), flush=True)

    # Build the patched design as it is, and a copy in which a plusarg selects each mutant
    work = args.work
    if os.path.exists(work):
        shutil.rmtree(work)
    logs = os.path.join(work, "logs")
    os.makedirs(logs)
    copy = os.path.join(work, "src")
    try:
        write_selectable_copy(source, copy, mutants)
    except ListError as error:
        print(TITLE + ": %s" % error)
        print(TITLE.upper() + " FAIL")
        return 1
    copied = [os.path.join(copy, os.path.relpath(path, source)) for path in files]
    plain = build("plain", work, bench["top"], files, args.models, args.jobs)
    selectable = build("selectable", work, bench["top"], copied, args.models, args.jobs) if plain else None
    if not selectable:
        print(TITLE.upper() + " FAIL")
        return 1

    # Require every run to pass on both builds with no mutant selected
    if not baseline("plain", plain, runs, period_ns, logs, args.jobs, args.timeout) \
            or not baseline("selectable", selectable, runs, period_ns, logs, args.jobs, args.timeout):
        print(TITLE + ": a run fails without a mutant, so no mutant can be judged")
        print(TITLE.upper() + " FAIL")
        return 1

    # Run every mutant until a run fails
    survivors = []
    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(try_mutant, selectable, runs, period_ns, mutant, logs, args.timeout) for mutant in mutants]
        for mutant, future in zip(mutants, futures):
            run, reason = future.result()
            label = "mutant %3d %-34s" % (mutant["number"], mutant["name"])
            if run is None:
                survivors.append(mutant)
                print("%s SURVIVED all %d runs (%s: '%s' -> '%s')" % (label, len(runs), mutant["file"],
                                                                    mutant["original"], mutant["replacement"]), flush=True)
            else:
                print("%s killed by %s: %s" % (label, run, reason[:150]), flush=True)
            results.append((mutant["number"], mutant["name"], run or "", reason or "survived"))
    with open(os.path.join(work, "results.tsv"), "w") as handle:
        for row in results:
            handle.write("%d\t%s\t%s\t%s\n" % row)

    # Print the survivors and the verdict
    minutes = (time.time() - started) / 60
    print(TITLE + ": %d of %d killed in %.1f minutes" % (len(mutants) - len(survivors), len(mutants), minutes))
    for mutant in survivors:
        print(TITLE + ": survivor %d %s" % (mutant["number"], mutant["name"]))
    print(TITLE.upper() + (" PASS" if not survivors else " FAIL"))
    return 0 if not survivors else 1


if __name__ == "__main__":
    sys.exit(main())
