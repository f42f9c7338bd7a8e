#!/usr/bin/env python3
"""Tables of a flat timing run"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["beam_*", "elem_*", "tlm_*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*", "scan_en",
          "scan_mode", "reset", "clock"]
BUDGET_GROUPS = GROUPS[:9]
INSTANCES = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
SUMMARY_KEYS = {
    "MODE", "CORNER", "TOP_PARASITICS", "TOP_NETLIST", "TOP_SPEF", "PARTITION_NETLIST",
    "PARTITION_SPEF", "UNANNOTATED_TOP", "UNANNOTATED_PARTITION", "RESET_BOUND",
    "SETUP_WORST", "SETUP_TNS", "HOLD_WORST", "HOLD_TNS", "RUNTIME_S", "PEAK_MEMORY_MB",
}


class ReportError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_budgets(plan, section="Partition budgets"):
    """Min and max of each port group, from the plan's section on partition budgets."""
    lines = plan.read_text().splitlines()
    try:
        start = lines.index(section)
    except ValueError:
        raise ReportError(f"{plan} has no section '{section}'") from None
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[i])]
    if len(borders) < 3:
        raise ReportError(f"{plan}: the budget table is not complete")
    budgets = {}
    for line in lines[borders[1] + 1:borders[2]]:
        if line.startswith(" ") or not line.strip():
            continue
        match = re.match(r"``(\S+)``\s+(\S+)\s+(\S+)\s", line + " ")
        if not match:
            raise ReportError(f"{plan}: cannot read the budget row '{line}'")
        name, low, high = match.groups()
        budgets[name] = (number(low, plan), number(high, plan))
    missing = [group for group in BUDGET_GROUPS if group not in budgets]
    if missing:
        raise ReportError(f"{plan}: no budget for {', '.join(missing)}")
    return budgets


def read_session(folder):
    summary_path = folder / "summary.txt"
    ports_path = folder / "ports.txt"
    for path in (summary_path, ports_path):
        if not path.is_file():
            raise ReportError(f"{path} is missing; the session did not finish")
    summary = {"MEAN_ARRIVAL": {}, "SDC_WARNING": []}
    for line in summary_path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        if key == "MEAN_ARRIVAL":
            fields = rest.split()
            if len(fields) != 3:
                raise ReportError(f"{summary_path}: cannot read '{line}'")
            summary["MEAN_ARRIVAL"][(fields[0], fields[1])] = number(fields[2], summary_path)
        elif key == "SDC_WARNING":
            summary["SDC_WARNING"].append(rest)
        elif key in SUMMARY_KEYS and rest:
            summary[key] = rest
        else:
            raise ReportError(f"{summary_path}: cannot read '{line}'")
    missing = SUMMARY_KEYS - summary.keys()
    if missing:
        raise ReportError(f"{summary_path}: no {', '.join(sorted(missing))}")
    ports = []
    for line in ports_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 9 or fields[0] != "PORT" or fields[1] not in INSTANCES or fields[3] not in GROUPS:
            raise ReportError(f"{ports_path}: cannot read '{line}'")
        setup, hold, late, early = (number(field, ports_path) for field in fields[5:])
        ports.append({"instance": fields[1], "port": fields[2], "group": fields[3],
                      "setup": setup, "hold": hold, "late": late, "early": early})
    if not ports:
        raise ReportError(f"{ports_path} lists no port")
    return summary, ports


def worst(values, pick):
    """The worst (value, label) pair, or None."""
    values = [pair for pair in values if pair[0] is not None]
    return pick(values, key=lambda pair: pair[0]) if values else None


def cell(pair, with_label=True):
    if pair is None:
        return "no path"
    value, label = pair
    return f"{value:.3f} ({label})" if with_label else f"{value:.3f}"


def table(headers, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--section", default="Partition budgets", help="the plan's section with the budget table")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("sessions", type=Path, nargs="+")
    arguments = parser.parse_args()

    print(f"Reading the budgets in {arguments.plan}")
    budgets = read_budgets(arguments.plan, arguments.section)
    sessions = []
    for folder in arguments.sessions:
        print(f"Reading {folder}")
        summary, ports = read_session(folder)
        sessions.append((f"{summary['MODE']} {summary['CORNER']}", summary, ports))

    # Gather the worst figures of each group over instances, modes and corners
    figures = {group: {"setup": [], "hold": [], "late": [], "early": []} for group in GROUPS}
    for name, summary, ports in sessions:
        for port in ports:
            label = f"{port['instance']}, {name}"
            for key in ("setup", "hold", "late", "early"):
                figures[port["group"]][key].append((port[key], label))

    text = [heading("Flat timing across both levels", "=")]
    development = sorted({s["TOP_PARASITICS"] for _, s, _ in sessions} - {"extracted"})
    first = sessions[0][1]
    inputs = (f"The top is {first['TOP_NETLIST']} with parasitics {first['TOP_SPEF']}, and each of "
              f"the four partition instances is {first['PARTITION_NETLIST']} with parasitics "
              f"{first['PARTITION_SPEF']}, read once for every instance.")
    text.append(inputs)
    if development:
        text.append(f"\nThis is a development run: the top's parasitics were {' and '.join(development)}, "
                    "so its figures are no sign-off result.")
    text.append("")

    # Budgets beside the flat figures
    text.append(heading("Budgets against flat timing", "-"))
    text.append("Flat min and max are measured at the partition's port buffers from the instance's "
                "mean clock arrival, as the budgets count. An input's figure is its arrival, an "
                "output's the time that the top needs before the capturing edge. A budget holds "
                "where the flat max is at most the budget max and the flat min at least the budget "
                "min. Each figure is the worst over the four instances, both modes and both corners.\n")
    rows = []
    for group in BUDGET_GROUPS:
        low, high = budgets[group]
        late = worst(figures[group]["late"], max)
        early = worst(figures[group]["early"], min)
        rows.append([f"``{group}``", f"{low:.2f}", f"{high:.2f}", cell(early), cell(late),
                     cell(worst(figures[group]["setup"], min)), cell(worst(figures[group]["hold"], min))])
    bounds = sorted({(s["MODE"], float(s["RESET_BOUND"])) for _, s, _ in sessions})
    bound_text = ", ".join(f"{value:.1f} ({mode})" for mode, value in bounds)
    rows.append(["reset (bound)", "-", bound_text, "-", cell(worst(figures["reset"]["late"], max)),
                 cell(worst(figures["reset"]["setup"], min)), "-"])
    text.append(table(["Ports", "Budget min, ns", "Budget max, ns", "Flat min, ns", "Flat max, ns",
                       "Setup slack, ns", "Hold slack, ns"], rows))
    text.append("\nThe reset's flat max is the top's share, from the top's reset port to the "
                "partition's reset buffer, against the mode's bound. Its setup slack is that of the "
                "whole path to the partition's synchronizer under the constraints as read.\n")

    # Whole design
    text.append(heading("Whole design", "-"))
    rows = []
    for name, summary, _ in sessions:
        rows.append([name, summary["SETUP_WORST"], summary["SETUP_TNS"], summary["HOLD_WORST"],
                     summary["HOLD_TNS"], summary["RUNTIME_S"], summary["PEAK_MEMORY_MB"]])
    text.append(table(["Mode and corner", "Setup worst, ns", "Setup TNS, ns", "Hold worst, ns",
                       "Hold TNS, ns", "Run time, s", "Peak memory, MB"], rows))
    text.append("")

    # Clock arrival
    text.append(heading("Mean clock arrival", "-"))
    rows = []
    for name, summary, _ in sessions:
        for level in ["dbf_top"] + INSTANCES:
            rows.append([name, level] + [f"{summary['MEAN_ARRIVAL'][(level, clock)]:.3f}" for clock in ("clk", "ring_clk")])
    text.append(table(["Mode and corner", "Level", "clk, ns", "ring_clk, ns"], rows))
    text.append("")

    # Every group of every instance, one table a session
    for name, summary, ports in sessions:
        text.append(heading(f"Port groups, {name}", "-"))
        rows = []
        for group in GROUPS:
            for instance in INSTANCES:
                members = [p for p in ports if p["group"] == group and p["instance"] == instance]
                if not members:
                    raise ReportError(f"{name}: {instance} has no {group} port")
                if group == "clock":
                    late = " / ".join(f"{p['late']:.3f}" for p in members)
                    rows.append(["clk, ring_clk", instance, "-", "-", "-", late, "-"])
                    continue
                pick = {key: worst([(p[key], p["port"]) for p in members], min if key in ("setup", "hold", "early") else max)
                        for key in ("setup", "hold", "late", "early")}
                unreached = sum(1 for p in members if p["setup"] is None and p["hold"] is None)
                rows.append([group, instance, cell(pick["setup"]), cell(pick["hold"]),
                             cell(pick["early"], False), cell(pick["late"], False), unreached])
        text.append(table(["Ports", "Instance", "Setup slack, ns", "Hold slack, ns", "Flat min, ns",
                           "Flat max, ns", "Without path"], rows))
        text.append("\nThe clock row gives the mean arrival of clk and ring_clk at the instance's "
                    "registers.\n")

    warnings = sorted({w for _, s, _ in sessions for w in s["SDC_WARNING"]})
    if warnings:
        text.append(heading("Constraint warnings", "-"))
        text.extend(f"* {w}" for w in warnings)
        text.append("")

    arguments.out.write_text("\n".join(text) + "\n")
    print(f"Wrote {arguments.out}")

    # Verdict
    failures = []
    for group in GROUPS:
        for key, kind in (("setup", "setup"), ("hold", "hold")):
            pair = worst(figures[group][key], min)
            if pair is not None and pair[0] < 0:
                failures.append(f"{group} {kind} {pair[0]:.3f} ns ({pair[1]})")
    over_budget = []
    for group in BUDGET_GROUPS:
        low, high = budgets[group]
        late = worst(figures[group]["late"], max)
        early = worst(figures[group]["early"], min)
        if late is not None and late[0] > high:
            over_budget.append(f"{group} max {late[0]:.3f} ns over {high:.2f} ({late[1]})")
        if early is not None and early[0] < low:
            over_budget.append(f"{group} min {early[0]:.3f} ns under {low:.2f} ({early[1]})")
    whole = []
    for name, summary, _ in sessions:
        for key in ("SETUP_WORST", "HOLD_WORST"):
            if float(summary[key]) < 0:
                whole.append(f"{name} {key.split('_')[0].lower()} {float(summary[key]):.3f} ns")
    for name, summary, _ in sessions:
        print(f"{name}: setup worst {summary['SETUP_WORST']} ns, TNS {summary['SETUP_TNS']} ns, "
              f"hold worst {summary['HOLD_WORST']} ns, {summary['RUNTIME_S']} s, {summary['PEAK_MEMORY_MB']} MB")
    for failure in failures:
        print(f"Violation at the partition ports: {failure}")
    for failure in over_budget:
        print(f"Budget exceeded: {failure}")
    for failure in whole:
        print(f"Violation in the whole design: {failure}")
    if development:
        print(f"FLAT NOT JUDGED: the top's parasitics were {' and '.join(development)}")
        return 1
    if failures or over_budget or whole:
        print(f"FLAT FAIL: {len(failures)} port groups violate, {len(over_budget)} budgets are exceeded, "
              f"{len(whole)} sessions miss in the whole design")
        return 1
    print("FLAT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"FLAT ERROR: {error}")
        sys.exit(1)
