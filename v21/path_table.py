#!/usr/bin/env python3
# Worst path of each group, split into its parts

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]\s+)?(.*)$")


class PathError(Exception):
    pass


def split(text, name):
    """Launch and capture clock arrival, first arc, rest of the data path, uncertainty, setup, slack."""
    lines = text.splitlines()
    start = next((line.split(":", 1)[1].strip().split(" (")[0] for line in lines if line.startswith("Startpoint:")), None)
    end = next((line.split(":", 1)[1].strip().split(" (")[0] for line in lines if line.startswith("Endpoint:")), None)
    if start is None or end is None:
        raise PathError(f"{name}: no path")
    rows = []
    for line in lines:
        if line.strip().endswith("data arrival time") or line.strip().endswith("data required time"):
            rows.append((None, float(line.split()[0]), " ".join(line.split()[1:])))
            continue
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(4).strip()))
    arrival_index = next((i for i, row in enumerate(rows) if row[2] == "data arrival time"), None)
    if arrival_index is None:
        raise PathError(f"{name}: no data arrival time")
    launch = rows[:arrival_index]
    capture = rows[arrival_index + 1:]

    # The data path starts at the input external delay, or after the startpoint's clock pin
    external = next((i for i, row in enumerate(launch) if row[2] == "input external delay"), None)
    if external is not None:
        launch_arrival = launch[external][1] - launch[external][0]
        first_arc = launch[external][0]
        data_start = external
    else:
        pin = next((i for i, row in enumerate(launch) if row[2].split(" (")[0].startswith(start + "/")), None)
        if pin is None:
            raise PathError(f"{name}: no clock pin of {start}")
        launch_arrival = launch[pin][1]
        first_arc = launch[pin + 1][0]
        data_start = pin + 1
    data_arrival = launch[-1][1]
    rest = data_arrival - launch[data_start][1]

    # The capture side ends at the endpoint's clock pin or at the output external delay
    period = next(row[1] for row in capture if row[2].startswith("clock ") and "edge" in row[2])
    values = {row[2]: row[0] for row in capture if row[0] is not None}
    uncertainty = -values.get("clock uncertainty", 0.0)
    setup = -values.get("library setup time", values.get("output external delay", 0.0))
    marker = next((i for i, row in enumerate(capture) if row[2] in ("clock uncertainty", "output external delay")), None)
    if marker is None:
        raise PathError(f"{name}: no capture clock")
    # Credit the common clock path's derate, as the timer does
    capture_arrival = capture[marker - 1][1] - period + values.get("clock reconvergence pessimism", 0.0)
    slack_line = next((line for line in lines if "slack (" in line), None)
    if slack_line is None:
        raise PathError(f"{name}: no slack")
    slack = float(slack_line.split()[0])
    return {"group": name, "start": start, "end": end, "launch": launch_arrival, "first": first_arc,
            "rest": rest, "capture": capture_arrival, "uncertainty": uncertainty, "setup": setup,
            "slack": slack, "period": period}


def main():
    parser = argparse.ArgumentParser(description="Table of the worst path of each group")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    reports = sorted(arguments.folder.glob("*.txt"))
    if not reports:
        sys.exit(f"PATHS ERROR: no reports in {arguments.folder}")
    print(f"{'group':20} {'slack':>7} {'launch':>7} {'arc':>6} {'rest':>6} {'capture':>7} {'offset':>7} "
          f"{'setup':>6} {'uncert':>6}  start -> end")
    for report in reports:
        if report.stem == "all":
            continue
        try:
            row = split(report.read_text(), report.stem)
        except (PathError, StopIteration, IndexError) as error:
            sys.exit(f"PATHS ERROR: {report}: {error or 'cannot read the path'}")
        print(f"{row['group']:20} {row['slack']:7.3f} {row['launch']:7.3f} {row['first']:6.3f} {row['rest']:6.3f} "
              f"{row['capture']:7.3f} {row['capture'] - row['launch']:7.3f} {row['setup']:6.3f} "
              f"{row['uncertainty']:6.3f}  {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
