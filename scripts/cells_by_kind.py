#!/usr/bin/env python3
import collections
import re
import sys

LEF_DIR = sys.argv[2] if len(sys.argv) > 2 else None


def cell_areas(lef_dir):
    areas = {}
    for vt in ("R", "L", "SL"):
        text = open(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef").read()
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def kind(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("fakeram"):
        return None
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith("ICG") or re.match(r"clkbuf_|clkload|egress_clock_delay|lane\d_(clock|select)_delay|divider_scan", name):
        return "clock cells"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "logic"


def main():
    text = open(sys.argv[1]).read()
    areas = cell_areas(LEF_DIR) if LEF_DIR else {}
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    counts = collections.Counter()
    area = collections.Counter()
    hold_masters = collections.Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        name, master = match.groups()
        group = kind(name, master)
        if group is None:
            continue
        counts[group] += 1
        area[group] += areas.get(master, 0.0)
        if group == "hold buffers":
            hold_masters[master] += 1
    for group in ("logic", "registers", "hold buffers", "clock cells", "spares", "taps"):
        print(f"{group:<14} {counts[group]:>7} {area[group]:>10.1f} um2")
    print(f"{'total':<14} {sum(counts.values()):>7} {sum(area.values()):>10.1f} um2")
    print()
    for master, count in sorted(hold_masters.items(), key=lambda item: -item[1]):
        print(f"hold {master:<24} {count:>6} {count * areas.get(master, 0.0):>8.1f} um2")


if __name__ == "__main__":
    main()
