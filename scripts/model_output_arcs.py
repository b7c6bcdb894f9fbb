#!/usr/bin/env python3
"""Clock-to-output arcs of a hand-off model against the flat arrivals.

usage: model_output_arcs.py MODEL DIAGNOSIS LOAD

MODEL is a timing model of the block, DIAGNOSIS the log of
scripts/model_diagnosis.tcl on the same layout and corner (its "output"
lines give the late and early arrival at each host output from an ideal
clock edge at the pin, with LOAD fF on every output). For each output the
model's late arc (the timing group without sdf_cond) and early arc (the one
with it) are read at a clock slew of 0 and a load of LOAD plus the pin's
own capacitance, and set against the arrivals. A ratio of 1 means that the
arc carries the flat timing as it is; the block's derate (1.05 late, 0.95
early) means that the arc is the nominal delay, which a chip run has to
derate again.
"""

import re
import sys


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ").strip()) if value]


def templates(model):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", model, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {key: numbers(value) for key, value in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    for i in range(len(xs) - 1):
        if x <= xs[i + 1] or i == len(xs) - 2:
            return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])
    raise ValueError("empty table")


def lookup(template, values, slew, load):
    variables, indices = template
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    if "2" not in variables:
        return interpolate(indices["1"], rows[0], point[variables["1"]])
    column = [interpolate(indices["2"], row, point[variables["2"]]) for row in rows]
    return interpolate(indices["1"], column, point[variables["1"]])


def arcs(model, tables, pin, load):
    match = re.search(r'^    pin\("' + re.escape(pin) + r'"\) \{\n(.*?)^    \}\n', model, re.M | re.S)
    if not match:
        sys.exit(f"model_output_arcs: no pin {pin} in the model")
    body = match.group(1)
    capacitance = re.search(r"^      capacitance : ([0-9.]+);", body, re.M)
    if not capacitance:
        sys.exit(f"model_output_arcs: pin {pin} has no capacitance")
    total = load + float(capacitance.group(1))
    found = {}
    for group in re.findall(r"^      timing\(\) \{\n(.*?)^      \}\n", body, re.M | re.S):
        if 'related_pin : "core_clk"' not in group:
            continue
        side = "early" if "sdf_cond" in group else "late"
        for transition in ("rise", "fall"):
            table = re.search(r"cell_" + transition + r"\((\w+)\) \{\s*values\((.*?)\);", group, re.S)
            if table:
                found[(side, transition)] = lookup(tables[table.group(1)], table.group(2), 0.0, total)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    model = open(sys.argv[1]).read()
    load = float(sys.argv[3])
    tables = templates(model)
    ratios = {"late": [], "early": []}
    print(f"{'output':18s} {'side':5s} {'flat rise':>9s} {'model rise':>10s} {'ratio':>6s} "
          f"{'flat fall':>9s} {'model fall':>10s} {'ratio':>6s}")
    compared = 0
    for line in open(sys.argv[2]):
        if not line.startswith("output "):
            continue
        match = re.fullmatch(r"output (\S+) late (\S+) (\S+) early (\S+) (\S+)", line.strip())
        if not match:
            sys.exit(f"model_output_arcs: unreadable line: {line.rstrip()}")
        pin = match.group(1)
        flat = {"late": match.group(2, 3), "early": match.group(4, 5)}
        if "none" in flat["late"] + flat["early"]:
            continue
        model_arcs = arcs(model, tables, pin, load)
        for side in ("late", "early"):
            cells = []
            for transition, value in zip(("rise", "fall"), flat[side]):
                if (side, transition) not in model_arcs:
                    sys.exit(f"model_output_arcs: {pin} has no {side} {transition} arc")
                arc = model_arcs[(side, transition)]
                ratio = float(value) / arc
                ratios[side].append(ratio)
                cells.append(f"{float(value):9.2f} {arc:10.2f} {ratio:6.4f}")
            print(f"{pin:18s} {side:5s} {' '.join(cells)}")
        compared += 1
    if compared == 0:
        sys.exit("model_output_arcs: no output with arrivals in the diagnosis log")
    for side in ("late", "early"):
        values = ratios[side]
        print(f"{side} flat arrival over model arc: {min(values):.4f} to {max(values):.4f} "
              f"over {compared} outputs")


if __name__ == "__main__":
    main()
