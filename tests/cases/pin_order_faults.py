#!/usr/bin/env python3
"""Usage: pin_order_faults.py FAULT LAYOUT.def BROKEN.def

off_edge: rx0_rst_n 1 um inside the die edge that it sits on.
swap:     rx0_data[3] and rx0_data[4] trade places.
"""
import re
import sys


def placement(text, name):
    entry = re.search(r"^\s*- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+ ;" % re.escape(name), text, re.M)
    if not entry:
        raise SystemExit(f"no placed pin {name}")
    return entry


def moved(text, entry, x, y):
    start, end = entry.span(1)[0], entry.span(2)[1]
    return text[:start] + f"{x} {y}" + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("off_edge", "swap"):
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    layout = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, re.M)
    if not die:
        raise SystemExit(f"{source}: no DIEAREA")
    die_lx, die_ly, die_ux, die_uy = (int(value) for value in die.groups())
    start = layout.index("\nPINS ")
    end = layout.index("\nEND PINS", start)
    text = layout[start:end]

    if fault == "off_edge":
        entry = placement(text, "rx0_rst_n")
        x, y = int(entry.group(1)), int(entry.group(2))
        inward = {(units, 0): x - die_lx, (-units, 0): die_ux - x, (0, units): y - die_ly, (0, -units): die_uy - y}
        step_x, step_y = min(inward, key=inward.get)
        text = moved(text, entry, x + step_x, y + step_y)
    else:
        low = placement(text, "rx0_data[3]")
        high = placement(text, "rx0_data[4]")
        text = moved(text, high, low.group(1), low.group(2))
        text = moved(text, placement(text, "rx0_data[3]"), high.group(1), high.group(2))

    open(target, "w").write(layout[:start] + text + layout[end:])


if __name__ == "__main__":
    main()
