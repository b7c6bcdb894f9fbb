#!/usr/bin/env python3
"""Broken copies of a hand-off timing model, for the model check.

usage: model_faults.py drop|shift|host MODEL COPY

drop   takes out the late arc of tx1_data[7] from the falling tx_lclk edge
shift  makes every setup constraint of rx0_data[3] 5 ps larger
host   makes every hold constraint of m_axis_tready 5 ps larger
"""

import re
import sys


def pin_block(model, pin):
    match = re.search(r'^    pin\("' + re.escape(pin) + r'"\) \{\n.*?^    \}\n', model, re.M | re.S)
    if not match:
        sys.exit(f"model_faults: no pin {pin}")
    return match


def timing_groups(block):
    return list(re.finditer(r'^      timing\(\) \{\n.*?^      \}\n', block, re.M | re.S))


def drop(model):
    match = pin_block(model, "tx1_data[7]")
    block = match.group(0)
    late = [group for group in timing_groups(block)
            if "timing_type : falling_edge;" in group.group(0) and "sdf_cond" not in group.group(0)]
    if len(late) != 1:
        sys.exit("model_faults: expected one late falling_edge arc on tx1_data[7]")
    block = block[:late[0].start()] + block[late[0].end():]
    return model[:match.start()] + block + model[match.end():]


def shift(model, pin="rx0_data[3]", check="setup"):
    match = pin_block(model, pin)
    block = match.group(0)
    shifted = 0

    def later(group):
        nonlocal shifted
        text = group.group(0)
        if not re.search(r"timing_type : " + check + r"_(rising|falling);", text):
            return text
        shifted += 1
        return re.sub(r'values\((.*?)\);',
                      lambda values: "values(" + re.sub(
                          r"-?\d+(\.\d+)?(e-?\d+)?",
                          lambda number: f"{float(number.group(0)) + 5.0:g}",
                          values.group(1)) + ");",
                      text, flags=re.S)

    block = re.sub(r'^      timing\(\) \{\n.*?^      \}\n', later, block, flags=re.M | re.S)
    if shifted == 0:
        sys.exit(f"model_faults: {pin} has no {check} arc")
    return model[:match.start()] + block + model[match.end():]


def main():
    faults = {"drop": drop, "shift": shift, "host": lambda model: shift(model, "m_axis_tready", "hold")}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        sys.exit(__doc__)
    fault, source, copy = sys.argv[1:]
    model = open(source).read()
    model = faults[fault](model)
    with open(copy, "w") as output:
        output.write(model)


if __name__ == "__main__":
    main()
