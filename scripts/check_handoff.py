#!/usr/bin/env python3
# Hand-off folder checks

import argparse
import hashlib
import re
import shutil
import sys
import tomllib
from pathlib import Path

FLAT_SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
FLAT_FILES = ["summary.txt", "ports.txt", "setup_paths.txt", "hold_paths.txt", "port_paths.txt"]
BUDGET_GROUPS = ["beam_", "elem_", "tlm_", "ring_in_", "ring_out_", "scan_"]
MANIFEST = "SHA256SUMS"


class CheckError(Exception):
    pass


def headings(lines):
    """Each section title's line number and level, by the order in which underlines appear."""
    found = []
    marks = []
    for number in range(len(lines) - 1):
        title, underline = lines[number], lines[number + 1]
        if (title.strip() and not title.startswith(" ") and re.fullmatch(r"([=\-~^\"'`#*+])\1+", underline)
                and len(underline) >= len(title.rstrip())):
            if underline[0] not in marks:
                marks.append(underline[0])
            found.append((number, marks.index(underline[0])))
    return found


def budgets(source, target):
    """Copy the section that holds the budget table before and after the revision."""
    try:
        lines = Path(source).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {source}: {error}") from None
    sections = headings(lines)
    for index, (start, level) in enumerate(sections):
        if "budget" not in lines[start].lower():
            continue
        end = next((line for line, other in sections[index + 1:] if other <= level), len(lines))
        section = lines[start:end]
        borders = [number for number, line in enumerate(section) if re.fullmatch(r"=+( +=+)+", line)]
        if len(borders) < 3:
            continue
        header = " ".join(section[borders[0] + 1:borders[1]]).lower()
        body = "\n".join(section[borders[1] + 1:borders[-1]])
        revised = ("old" in header and "new" in header) or ("before" in header and "after" in header)
        missing = [group for group in BUDGET_GROUPS if group not in body]
        if not revised:
            print(f"  '{lines[start]}' has a table without old and new columns")
            continue
        if missing:
            raise CheckError(f"the budget table in '{lines[start]}' has no row for {', '.join(missing)}")
        Path(target).write_text("\n".join(section).rstrip() + "\n")
        print(f"Copied '{lines[start]}' ({end - start} lines) from {source}")
        return
    raise CheckError(f"{source} has no section on budgets with a table of old and new budgets")


def tables(section):
    """Each simple table of a section, as its header in lower case and its body."""
    borders = [number for number, line in enumerate(section) if re.fullmatch(r"=+( +=+)+", line)]
    found = []
    while len(borders) >= 3:
        first, middle, last = borders[:3]
        found.append((" ".join(section[first + 1:middle]).lower(), "\n".join(section[middle + 1:last])))
        borders = borders[3:]
    return found


def named_budgets(source, target, name):
    """Copy the named section, which holds the budget table and a table of its revision."""
    try:
        lines = Path(source).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {source}: {error}") from None
    sections = headings(lines)
    matches = [(index, start, level) for index, (start, level) in enumerate(sections) if lines[start] == name]
    if not matches:
        raise CheckError(f"{source} has no section '{name}'")
    index, start, level = matches[0]
    end = next((line for line, other in sections[index + 1:] if other <= level), len(lines))
    section = lines[start:end]
    found = tables(section)
    missing = min(([group for group in BUDGET_GROUPS if group not in body] for header, body in found),
                  key=len, default=BUDGET_GROUPS)
    revised = [header for header, body in found
               if ("old" in header and "new" in header) or ("before" in header and "after" in header)]
    if missing:
        raise CheckError(f"the budget table in '{name}' has no row for {', '.join(missing)}")
    if not revised:
        raise CheckError(f"'{name}' has no table of the budgets before and after their revision")
    Path(target).write_text("\n".join(section).rstrip() + "\n")
    print(f"Copied '{name}' ({end - start} lines, {len(found)} tables) from {source}")


def flat(folder):
    """The flat report and every session's summary and paths, from extracted parasitics."""
    folder = Path(folder)
    report = folder / "flat_timing.rst"
    if not report.is_file() or not report.read_text().strip():
        raise CheckError(f"{report} is missing or empty")
    for session in FLAT_SESSIONS:
        for name in FLAT_FILES:
            path = folder / session / name
            if not path.is_file() or not path.stat().st_size:
                raise CheckError(f"{path} is missing or empty")
        summary = {}
        for line in (folder / session / "summary.txt").read_text().splitlines():
            key, _, value = line.partition(" ")
            summary.setdefault(key, value)
        mode, corner = session.split("_")
        expected = {"MODE": mode, "CORNER": corner, "TOP_PARASITICS": "extracted",
                    "UNANNOTATED_TOP": "0", "UNANNOTATED_PARTITION": "0"}
        for key, value in expected.items():
            if summary.get(key) != value:
                raise CheckError(f"{session}/summary.txt gives {key} {summary.get(key)}, not {value}")
        print(f"Flat session {session}: setup {summary.get('SETUP_WORST')} ns, hold {summary.get('HOLD_WORST')} ns")


def spef(ours, theirs, factor):
    """Our corner's parasitics equal sign-off's but for the date, at the corner's scale."""
    unit = f"*C_UNIT {factor} PF"
    lines = 0
    try:
        with open(ours) as first, open(theirs) as second:
            for left, right in zip(first, second, strict=True):
                lines += 1
                if left.startswith("*C_UNIT") and left.rstrip("\n") != unit:
                    raise CheckError(f"{ours} has '{left.strip()}', not '{unit}'")
                if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                    raise CheckError(f"{ours} differs from {theirs} at line {lines}")
    except ValueError:
        raise CheckError(f"{ours} and {theirs} differ in length after {lines} lines") from None
    except OSError as error:
        raise CheckError(f"cannot read the parasitics: {error}") from None
    if lines < 20:
        raise CheckError(f"{ours} holds only {lines} lines")
    print(f"{Path(ours).name}: {lines} lines equal to {theirs} but for the date, {unit}")


def constraints(configuration, target):
    """Copy each mode's constraint files as the sign-off configuration lists them."""
    try:
        modes = tomllib.loads(Path(configuration).read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {configuration}: {error}") from None
    if not modes:
        raise CheckError(f"{configuration} lists no mode")
    for mode in modes:
        folder = Path(target) / mode["name"]
        folder.mkdir(parents=True, exist_ok=True)
        for name in mode.get("sdc", []):
            if not Path(name).is_file():
                raise CheckError(f"mode {mode['name']} reads {name}, which is missing")
            shutil.copyfile(name, folder / Path(name).name)
        print(f"Mode {mode['name']}: {', '.join(mode.get('sdc', []))}")


def files(folder):
    return sorted(path for path in Path(folder).rglob("*") if path.is_file() and path.name != MANIFEST)


def manifest(folder):
    folder = Path(folder)
    listed = files(folder)
    if not listed:
        raise CheckError(f"{folder} holds no files")
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(folder)}" for path in listed]
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"Listed {len(lines)} files in {folder / MANIFEST}")


def compare(first, second):
    """Two builds of the folder hold the same files, byte for byte."""
    listings = []
    for folder in (first, second):
        path = Path(folder) / MANIFEST
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        listings.append(dict(reversed(line.split("  ", 1)) for line in path.read_text().splitlines()))
    differing = sorted(name for name in set(listings[0]) | set(listings[1])
                       if listings[0].get(name) != listings[1].get(name))
    for name in differing:
        print(f"  {name} differs")
    if differing:
        raise CheckError(f"{len(differing)} of {len(listings[0])} files differ between {first} and {second}")
    print(f"All {len(listings[0])} files are equal in {first} and {second}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("budgets")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--section", help="the section that holds the budget table, by its title")
    commands.add_parser("flat").add_argument("folder")
    command = commands.add_parser("constraints")
    command.add_argument("configuration")
    command.add_argument("target")
    command = commands.add_parser("spef")
    command.add_argument("ours")
    command.add_argument("theirs")
    command.add_argument("factor")
    commands.add_parser("manifest").add_argument("folder")
    command = commands.add_parser("compare")
    command.add_argument("first")
    command.add_argument("second")
    arguments = parser.parse_args()
    try:
        if arguments.command == "budgets" and arguments.section:
            named_budgets(arguments.source, arguments.target, arguments.section)
        elif arguments.command == "budgets":
            budgets(arguments.source, arguments.target)
        elif arguments.command == "flat":
            flat(arguments.folder)
        elif arguments.command == "constraints":
            constraints(arguments.configuration, arguments.target)
        elif arguments.command == "spef":
            spef(arguments.ours, arguments.theirs, arguments.factor)
        elif arguments.command == "manifest":
            manifest(arguments.folder)
        else:
            compare(arguments.first, arguments.second)
    except CheckError as error:
        print(f"HANDOFF {arguments.command.upper()} FAIL: {error}")
        return 1
    print(f"HANDOFF {arguments.command.upper()} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
