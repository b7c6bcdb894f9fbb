#!/usr/bin/env python3
"""Power of two sign-off runs side by side, by sign-off group and by RTL unit.

Each argument is a sign-off output folder (the --out of a run), holding
report.json and power/instances.tsv.
"""
import argparse
import collections
import json
import os
import sys

GROUPS = [
    ("SRAMs", "macro_power_mw"),
    ("registers", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("logic", "combinational_power_mw"),
]
CLASSES = ["registers", "clock gates", "clock tree", "logic"]


def cell_class(instance, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if instance.startswith("clk"):
        return "clock tree"
    return "logic"


def read_run(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["figures"]
    for _, key in GROUPS + [("total", "power_mw")]:
        if key not in figures:
            sys.exit(f"power_by_unit: {key} missing from {folder}/report.json")
    units = collections.defaultdict(lambda: collections.Counter())
    path = os.path.join(folder, "power", "instances.tsv")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_by_unit: unexpected header in {path}")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            instance, cell = fields[0], fields[1]
            if cell.startswith("fakeram"):
                continue
            unit = instance.split(".")[0] if "." in instance else "(top level)"
            if instance.startswith("clk"):
                unit = "(clock tree)"
            units[unit][cell_class(instance, cell)] += float(fields[total_column]) * 1e3
    return figures, units


def rule(widths):
    return "  ".join("=" * width for width in widths)


def row(cells, widths):
    return "  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before_figures, before_units = read_run(args.before)
    after_figures, after_units = read_run(args.after)

    widths = (38, 8, 8, 8)
    lines = [rule(widths), row(("group (sign-off figure)", "before", "after", "change"), widths), rule(widths)]
    for label, key in GROUPS + [("total", "power_mw")]:
        old, new = before_figures[key], after_figures[key]
        lines.append(row((f"{label} (``{key}``)", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"), widths))
    old = before_figures["power_mw"] - before_figures["macro_power_mw"]
    new = after_figures["power_mw"] - after_figures["macro_power_mw"]
    lines.append(row(("standard cells (total less SRAMs)", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"), widths))
    lines.append(rule(widths))
    print("\n".join(lines))
    print()

    # Registers are named by unit. The synthesized logic and the tree's
    # cells carry no unit name, so they are given as totals.
    widths = (30, 8, 8, 8)
    lines = [rule(widths), row(("registers of unit, mW", "before", "after", "change"), widths), rule(widths)]
    sums = collections.Counter()
    units = [name for name in set(before_units) | set(after_units) if name != "(clock tree)"]
    for unit in sorted(units, key=lambda name: -before_units[name]["registers"]):
        old, new = before_units[unit]["registers"], after_units[unit]["registers"]
        if old == 0 and new == 0:
            continue
        lines.append(row((unit, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"), widths))
    for name in CLASSES:
        sums["before " + name] = sum(unit[name] for unit in before_units.values())
        sums["after " + name] = sum(unit[name] for unit in after_units.values())
    lines.append(rule(widths))
    for name in CLASSES:
        old, new = sums["before " + name], sums["after " + name]
        lines.append(row((f"all {name}", f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"), widths))
    lines.append(rule(widths))
    print("\n".join(lines))
    print()
    print("clock tree: the tree builder's cells (named clk*); logic: every other standard cell")


if __name__ == "__main__":
    main()
