#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

from cells_by_kind import kind

REPORT_FIGURES = [
    ("clock network", "clock_power_mw"),
    ("registers (sequential)", "sequential_power_mw"),
    ("logic (combinational)", "combinational_power_mw"),
    ("standard cells", "cell_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]
KINDS = ["hold buffers", "spares", "clock cells", "registers", "logic", "taps", "macros"]
COMPONENTS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def read_run(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["figures"]
    groups = collections.defaultdict(lambda: [0] + [0.0] * len(COMPONENTS))
    by_vt = collections.defaultdict(float)
    with open(os.path.join(folder, "power", "instances.tsv")) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows) != ["instance", "cell"] + COMPONENTS:
            sys.exit(f"{folder}/power/instances.tsv has another header")
        for number, row in enumerate(rows, 2):
            if len(row) != 2 + len(COMPONENTS):
                sys.exit(f"{folder}/power/instances.tsv line {number}: {len(row)} fields")
            name, master = row[:2]
            group = kind(name, master)
            if group is None:
                group = "macros" if master.startswith("fakeram") else "fill"
            values = [float(value) * 1e3 for value in row[2:]]
            entry = groups[group]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            vt = re.search(r"_ASAP7_75t_(\w+)$", master)
            if vt and group != "fill":
                by_vt[(group, vt.group(1))] += values[-1]

    # The kinds must add up to the report's own standard-cell figure, or the
    # two files are not of the same run or a cell fell outside every kind.
    cells = sum(groups[group][-1] for group in KINDS if group != "macros")
    if abs(cells - figures["cell_power_mw"]) > 0.0005:
        sys.exit(f"{folder}: instances.tsv gives {cells:.4f} mW of standard cells, "
                 f"report.json {figures['cell_power_mw']:.4f} mW")
    return figures, groups, by_vt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off report folder of the older run")
    parser.add_argument("after", help="sign-off report folder of the newer run")
    parser.add_argument("--labels", nargs=2, metavar=("BEFORE", "AFTER"))
    options = parser.parse_args()
    labels = options.labels or [os.path.basename(os.path.normpath(folder)) for folder in (options.before, options.after)]

    before_figures, before_groups, before_vt = read_run(options.before)
    after_figures, after_groups, after_vt = read_run(options.after)

    # REPORT FIGURES
    print(f"{'report.json, mW':<26} {labels[0]:>9} {labels[1]:>9} {'change':>9}")
    for title, key in REPORT_FIGURES:
        before, after = before_figures[key], after_figures[key]
        print(f"{title:<26} {before:>9.4f} {after:>9.4f} {after - before:>+9.4f}")

    # CELLS BY KIND
    print()
    print(f"{'instances.tsv, mW':<18} {'cells':>7} {'cells':>7} {'power':>9} {'power':>9} {'change':>9} "
          f"{'internal':>9} {'switching':>9} {'leakage':>9}")
    print(f"{'':<18} {labels[0]:>7} {labels[1]:>7} {labels[0]:>9} {labels[1]:>9}")
    totals = [[0] * 5, [0] * 5]
    for group in KINDS + ["standard cells"]:
        if group == "standard cells":
            before, after = totals
        else:
            before, after = before_groups[group], after_groups[group]
            if group != "macros":
                for total, entry in zip(totals, (before, after)):
                    for index, value in enumerate(entry):
                        total[index] += value
        changes = [after[index] - before[index] for index in range(1, 5)]
        print(f"{group:<18} {before[0]:>7,} {after[0]:>7,} {before[4]:>9.4f} {after[4]:>9.4f} {changes[3]:>+9.4f} "
              f"{changes[0]:>+9.4f} {changes[1]:>+9.4f} {changes[2]:>+9.4f}")

    # THRESHOLD VOLTAGE
    print()
    print(f"{'by flavour, mW':<18} {'':>4} {labels[0]:>9} {labels[1]:>9} {'change':>9}")
    for group in KINDS:
        for vt in ("R", "L", "SL"):
            before, after = before_vt.get((group, vt), 0.0), after_vt.get((group, vt), 0.0)
            if before or after:
                print(f"{group:<18} {vt:>4} {before:>9.4f} {after:>9.4f} {after - before:>+9.4f}")


if __name__ == "__main__":
    main()
