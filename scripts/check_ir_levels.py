#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 3.0
ITEM_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")


def read_level(level, path, problems, name):
    print(f"Reading {level} from {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        problems.append(f"{level}: no report ({error.strerror})")
        return {}
    except json.JSONDecodeError as error:
        problems.append(f"{level}: {path} is not JSON ({error})")
        return {}

    # Make sure the report is of this level and judged the drop
    if report.get("name") != name:
        problems.append(f"{level}: {path} is the report of {report.get('name')!r}")
    if "ir" in report.get("not_run", []):
        problems.append(f"{level}: the ir check was not run")
    # Note inputs that changed after the report was written
    changed = []
    for input_path, digest in report.get("inputs", {}).items():
        if not os.path.isfile(input_path):
            changed.append(f"{input_path} (gone)")
            continue
        with open(input_path, "rb") as handle:
            if hashlib.file_digest(handle, "sha256").hexdigest() != digest:
                changed.append(input_path)
    if changed:
        print(f"  note: {len(changed)} inputs changed since this report, first {changed[0]}")

    check = report.get("checks", {}).get("ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if check is None:
        problems.append(f"{level}: no ir check in the report")
        return {}
    if figure is None:
        problems.append(f"{level}: no ir_drop_pct figure in the report")

    # Take each rail's drop from its item, since the figure is only the largest
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            problems.append(f"{level}: can't read the drop of {name}: {item.get('text')!r}")
            continue
        rails[name[len("drop/"):]] = float(match.group(1))
    if not rails:
        problems.append(f"{level}: the ir check lists no rail (status {check.get('status')})")
        return rails

    # The figure must agree with the largest rail, to the items' five decimals
    if figure is not None and abs(max(rails.values()) - figure) > 1e-4:
        problems.append(f"{level}: ir_drop_pct {figure:.5f} is not the largest rail drop "
                        f"{max(rails.values()):.5f}")
    print(f"  ir check {check.get('status')}, "
          + ", ".join(f"{rail} {drop:.5f} %" for rail, drop in sorted(rails.items())))
    return rails


def main():
    parser = argparse.ArgumentParser(description="Sum each rail's static IR drop over both levels")
    parser.add_argument("--partition", default="build/signoff/dbf_partition/report.json")
    parser.add_argument("--top", default="build/signoff/dbf_top/report.json")
    parser.add_argument("--suffix", default="", help="of the configurations' names, _eco for release 1.1")
    arguments = parser.parse_args()

    problems = []
    partition = read_level("dbf_partition", arguments.partition, problems, "dbf_partition" + arguments.suffix)
    top = read_level("dbf_top", arguments.top, problems, "dbf_top" + arguments.suffix)

    # Sum the rails that both levels report
    rails = sorted(set(partition) | set(top)) if partition and top else []
    for rail in rails:
        if rail not in partition:
            problems.append(f"{rail} is in the top's report only")
            continue
        if rail not in top:
            problems.append(f"{rail} is in the partition's report only")
            continue
        total = partition[rail] + top[rail]
        verdict = "over" if total > LIMIT_PCT else "within"
        print(f"{rail}: partition {partition[rail]:.5f} % + top {top[rail]:.5f} % = "
              f"{total:.5f} %, {verdict} {LIMIT_PCT} %")
        if total > LIMIT_PCT:
            problems.append(f"{rail} drops {total:.5f} % over both levels, limit {LIMIT_PCT} %")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("IR LEVELS FAIL")
        return 1
    print("IR LEVELS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
