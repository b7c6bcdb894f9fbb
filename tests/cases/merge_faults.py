#!/usr/bin/env python3
"""Usage: merge_faults.py FAULT LAYOUT.def BROKEN.def

top:    the design renamed (DESIGN buteo_tgx_fault), so the DEF holds no
        cell buteo_tgx.
master: the first standard cell of COMPONENTS given a master that no LEF
        and no GDS holds, so one master is left without a layout.
"""
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("top", "master"):
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    if fault == "top":
        design = re.search(r"^DESIGN buteo_tgx ;$", text, re.M)
        if not design:
            raise SystemExit(f"{source}: no DESIGN buteo_tgx")
        text = text[:design.start()] + "DESIGN buteo_tgx_fault ;" + text[design.end():]
    else:
        components = re.search(r"^COMPONENTS \d+ ;$", text, re.M)
        if not components:
            raise SystemExit(f"{source}: no COMPONENTS")
        cell = re.compile(r"^( *- \S+ )(\S+_ASAP7_75t_(?:R|L|SL)) ", re.M).search(text, components.end())
        if not cell:
            raise SystemExit(f"{source}: no standard cell in COMPONENTS")
        print(f"{cell.group(2)} of {cell.group(1).split()[1]} renamed FAULTCELL_ASAP7_75t_R")
        text = text[:cell.start(2)] + "FAULTCELL_ASAP7_75t_R" + text[cell.end(2):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
