#!/usr/bin/env python3
# Dwell switch repair mutants

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TITLE = "dwell mutants"
RUNNER = os.path.join("tests", "dwell_switch", "run.sh")
BENCH = os.path.join("tests", "dwell_switch", "dbf_dwell_switch_tb.sv")
BASELINE = "baseline"

print_lock = threading.Lock()


class ListError(Exception):
    pass


def say(text):
    with print_lock:
        print(TITLE + ": " + text, flush=True)


def added_lines(patch):
    # Lines that the repair adds, by file, without their indentation
    added = {}
    current = None
    with open(patch) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+++ "):
                current = line[4:].split("\t")[0]
                current = current[2:] if current.startswith("b/") else current
                added[current] = set()
            elif line.startswith("+") and current is not None:
                added[current].add(line[1:].strip())
    return added


def read_mutants(path, source, added):
    # Rows of file, original, replacement and name; rows that share a name are one mutant,
    # applied in order
    mutants = {}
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
            if not original or original == replacement:
                raise ListError("%s:%d: the original is empty or equals the replacement" % (path, number))
            with open(os.path.join(source, file)) as text:
                content = text.read()
            if content.count(original) != 1:
                raise ListError("%s:%d: the original text occurs %d times in %s, not once"
                                % (path, number, content.count(original), file))

            # Refuse an original that reaches beyond the lines that the repair adds
            start = content.index(original)
            first = content.rfind("\n", 0, start) + 1
            last = content.find("\n", start + len(original))
            last = len(content) if last < 0 else last
            for covered in content[first:last].split("\n"):
                if covered.strip() not in added.get(file, set()):
                    raise ListError("%s:%d: '%s' is not a line that the repair adds to %s"
                                    % (path, number, covered.strip(), file))
            mutants.setdefault(name, []).append({"file": file, "original": original, "replacement": replacement})
    if not mutants:
        raise ListError("%s lists no mutant" % path)
    return [{"number": index + 1, "name": name, "edits": edits} for index, (name, edits) in enumerate(mutants.items())]


def write_copy(source, copy, edits):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    for edit in edits:
        path = os.path.join(copy, edit["file"])
        with open(path) as handle:
            text = handle.read()
        if text.count(edit["original"]) != 1:
            raise ListError("'%s' occurs %d times in %s after the earlier edits of its mutant"
                            % (edit["original"], text.count(edit["original"]), edit["file"]))
        with open(path, "w") as handle:
            handle.write(text.replace(edit["original"], edit["replacement"]))


def build(folder, files, args):
    log = os.path.join(folder, "build.log")
    command = (["verilator"] + shlex.split(args.verilator_flags)
               + ["-j", str(args.threads), "--Mdir", os.path.join(folder, "obj"), "--prefix", "Vdwell",
                  "--top-module", "dbf_dwell_switch_tb", "-o", "bench"] + args.models + files + [BENCH])
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    bench = os.path.join(folder, "obj", "bench")
    if done.returncode != 0 or not os.access(bench, os.X_OK):
        return None
    return bench


def failing_points(folder):
    # Failing points as case, phase and d, from the phase logs
    points = []
    for name in sorted(os.listdir(folder)):
        if not (name.startswith("phase_") and name.endswith(".log")):
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 9 and fields[0] == "point" and fields[8] == "FAIL":
                    points.append("%s/%s/%s" % (fields[1], fields[3], fields[5]))
    return points


def first_problem(folder):
    for name in sorted(os.listdir(folder)):
        if not (name.startswith("phase_") and name.endswith(".log")):
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            if line.startswith("point ") and line.endswith(" FAIL"):
                following = [text.strip() for text in lines[index + 1:index + 4] if text.startswith("  ")]
                return following[0] if following else ""
            if line.startswith("calibration FAIL"):
                return line
    return ""


def try_one(name, edits, source, files, args):
    # Build and sweep one copy; return killed, survived or broken, and the detail
    folder = os.path.join(args.work, name)
    os.makedirs(folder)
    started = time.time()
    copy = os.path.join(folder, "src")
    try:
        write_copy(source, copy, edits)
    except ListError as error:
        return "broken", str(error), time.time() - started
    copied = [os.path.join(copy, os.path.relpath(path, source)) for path in files]
    say("%s: building" % name)
    bench = build(folder, copied, args)
    if bench is None:
        return "broken", "the bench does not build, see %s" % os.path.join(folder, "build.log"), time.time() - started
    built = time.time() - started
    say("%s: built in %.0f s, sweeping" % (name, built))

    environment = dict(os.environ, DWELL_PHASES="\n".join(args.phase), DWELL_JOBS=str(len(args.phase)))
    with open(os.path.join(folder, "run.out"), "w") as handle:
        done = subprocess.run([RUNNER, bench, folder], cwd=ROOT, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT)
    sweep = os.path.join(folder, "sweep.log")
    last = ""
    if os.path.isfile(sweep):
        with open(sweep, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
        last = lines[-1] if lines else ""
    elapsed = time.time() - started
    if done.returncode == 1 and last == "DWELL SWITCH FAIL":
        points = failing_points(folder)
        detail = "%d failing points (%s)" % (len(points), " ".join(points[:6]) + (" ..." if len(points) > 6 else ""))
        problem = first_problem(folder)
        return "killed", detail + (": " + problem if problem else ""), elapsed
    if done.returncode == 0 and last == "DWELL SWITCH PASS":
        return "survived", "every point passes", elapsed
    return "broken", "exit %d, last line '%s', see %s" % (done.returncode, last, sweep), elapsed


def main():
    parser = argparse.ArgumentParser(description="Sweep the dwell switch bench on every mutant of the repair")
    parser.add_argument("--source", default="build/v21/src", help="the patched copy of the RTL")
    parser.add_argument("--design", default="v21/designs/dbf_top.json", help="design file with the RTL list")
    parser.add_argument("--patch", default="v21/rtl/dwell.patch", help="the repair, whose added lines the mutants change")
    parser.add_argument("--mutants", default="tests/dwell_switch/mutants.tsv", help="list of mutants")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate cell models")
    parser.add_argument("--verilator-flags", required=True, help="verilator options of the sweep bench")
    parser.add_argument("--phase", action="append", required=True,
                        help="sweep phase as name, clk period in ns and ring_clk offset in ns")
    parser.add_argument("--work", default="build/v21/dwell_mutants", help="folder for the copies, builds and logs")
    parser.add_argument("--simulations", type=int, default=4, help="simulations at a time")
    args = parser.parse_args()
    started = time.time()
    for key in ("source", "design", "patch", "mutants", "work"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    args.models = [os.path.abspath(path) for path in args.models]
    os.chdir(ROOT)

    # Read the RTL list and the mutants
    with open(args.design) as handle:
        files = json.load(handle)["files"]
    source = os.path.relpath(args.source, ROOT)
    outside = [path for path in files if os.path.relpath(path, source).startswith("..")]
    if outside:
        say("%s lists files outside %s: %s" % (args.design, source, " ".join(outside)))
        print(TITLE.upper() + " FAIL")
        return 2
    try:
        mutants = read_mutants(args.mutants, source, added_lines(args.patch))
    except (ListError, OSError) as error:
        say(str(error))
        print(TITLE.upper() + " FAIL")
        return 2
    if BASELINE in [mutant["name"] for mutant in mutants]:
        say("a mutant may not be called %s" % BASELINE)
        print(TITLE.upper() + " FAIL")
        return 2

    # Run the unchanged copy and every mutant, a whole sweep per worker
    workers = max(1, args.simulations // len(args.phase))
    args.threads = max(1, args.simulations // workers)
    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    say("%d mutants in %s, phases %s, %d sweeps at a time of %d simulations each"
        % (len(mutants), os.path.relpath(args.mutants, ROOT), ", ".join(args.phase), workers, len(args.phase)))
    jobs = [(BASELINE, [])] + [(mutant["name"], mutant["edits"]) for mutant in mutants]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        futures = {pool.submit(try_one, name, edits, source, files, args): name for name, edits in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            say("%s: %s in %.0f s, %s" % (name, results[name][0].upper(), results[name][2], results[name][1]))

    # Table of results
    rows = [(0, BASELINE)] + [(mutant["number"], mutant["name"]) for mutant in mutants]
    with open(os.path.join(args.work, "results.tsv"), "w") as handle:
        handle.write("number\tmutant\tresult\tseconds\tdetail\n")
        for number, name in rows:
            result, detail, seconds = results[name]
            handle.write("%d\t%s\t%s\t%.0f\t%s\n" % (number, name, result, seconds, detail))
    print("")
    print("%-3s %-32s %-9s %8s  %s" % ("#", "Mutant", "Result", "Time s", "Detail"))
    for number, name in rows:
        result, detail, seconds = results[name]
        print("%-3d %-32s %-9s %8.0f  %s" % (number, name, result, seconds, detail[:150]))
    print("")

    baseline, detail, _ = results[BASELINE]
    broken = [name for _, name in rows[1:] if results[name][0] == "broken"]
    survivors = [name for _, name in rows[1:] if results[name][0] == "survived"]
    killed = len(mutants) - len(broken) - len(survivors)
    say("%d of %d killed, %d survived, %d broken, in %.1f minutes"
        % (killed, len(mutants), len(survivors), len(broken), (time.time() - started) / 60))
    if baseline != "survived":
        say("the unchanged copy does not pass the sweep (%s), so no mutant can be judged" % detail)
        print(TITLE.upper() + " FAIL")
        return 2
    if broken:
        say("broken: %s" % " ".join(broken))
        print(TITLE.upper() + " FAIL")
        return 2
    if survivors:
        say("survivors: %s" % " ".join(survivors))
        print(TITLE.upper() + " FAIL")
        return 1
    print(TITLE.upper() + " PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
