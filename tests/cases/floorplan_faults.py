#!/usr/bin/env python3
"""Usage: floorplan_faults.py FAULT LAYOUT.def BROKEN.def

outline: the die 3% wider than its frozen aspect allows.
sparse:  one more row that reaches 5% past the east edge of the core, so the
         core grows and the utilization falls by about 2.6 points.
"""
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("outline", "sparse"):
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", text, re.M)
    if not die:
        raise SystemExit(f"{source}: no DIEAREA")
    x1, y1, x2, y2 = (int(value) for value in die.groups())

    if fault == "outline":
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
