#!/usr/bin/env python3
"""Usage: floorplan_faults.py FAULT LAYOUT.def BROKEN.def

outline:    the die 3% wider than its frozen aspect allows.
sparse:     one more row that reaches 5% past the east edge of the core, so
            the core grows and the utilization falls by about 2.6 points.
wrong_edge: tx0_data[3] moved to the middle of the next edge clockwise from
            its own (north to east, east to south), its shape turned with it.
"""
import re
import sys


def wrong_edge(text, source, die_lx, die_ly, die_ux, die_uy):
    pin = re.search(r"^\s*- tx0_data\[3\] \+ NET [^;]*?\+ LAYER (\S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \))"
                    r"\s+\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \) N ;", text, re.M)
    if not pin:
        raise SystemExit(f"{source}: no placed pin tx0_data[3] with one rectangle")
    lx, ly, ux, uy = (int(value) for value in pin.group(2, 3, 4, 5))
    x, y = (int(value) for value in pin.group(6).split())

    # The shape turns a quarter, so the pin stays a stub across its new edge
    # on the layer whose tracks run that way.
    if y + uy == die_uy:
        layer, x, y = "M4", die_ux - uy, (die_ly + die_uy) // 2
    elif x + ux == die_ux:
        layer, x, y = "M5", (die_lx + die_ux) // 2, die_ly - lx
    else:
        raise SystemExit(f"{source}: tx0_data[3] is on neither the north nor the east edge")
    shape = f"{layer} ( {ly} {lx} ) ( {uy} {ux} )"
    return text[:pin.start(1)] + shape + text[pin.end(1):pin.start(6)] + f"{x} {y}" + text[pin.end(6):]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("outline", "sparse", "wrong_edge"):
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", text, re.M)
    if not die:
        raise SystemExit(f"{source}: no DIEAREA")
    x1, y1, x2, y2 = (int(value) for value in die.groups())

    if fault == "wrong_edge":
        text = wrong_edge(text, source, x1, y1, x2, y2)
    elif fault == "outline":
        wider = x1 + round((x2 - x1) * 1.03)
        text = text[:die.start()] + f"DIEAREA ( {x1} {y1} ) ( {wider} {y2} ) ;" + text[die.end():]
    else:
        rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
        if not rows:
            raise SystemExit(f"{source}: no rows")
        site, _, _, orient, _, step = rows[0]
        core_lx = min(int(row[1]) for row in rows)
        core_ly = min(int(row[2]) for row in rows)
        core_ux = max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows)
        count = round((core_ux - core_lx) * 1.05 / int(step))
        extra = f"ROW ROW_FAULT {site} {core_lx} {core_ly} {orient} DO {count} BY 1 STEP {step} 0 ;\n"
        first = re.search(r"^ROW ", text, re.M)
        text = text[:first.start()] + extra + text[first.start():]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
