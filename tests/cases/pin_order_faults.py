#!/usr/bin/env python3
"""Usage: pin_order_faults.py FAULT LAYOUT.def BROKEN.def

off_edge: rx0_rst_n 1 um inside the east edge.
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
    start = layout.index("\nPINS ")
    end = layout.index("\nEND PINS", start)
    text = layout[start:end]

    if fault == "off_edge":
        entry = placement(text, "rx0_rst_n")
        text = moved(text, entry, int(entry.group(1)) - units, entry.group(2))
    else:
        low = placement(text, "rx0_data[3]")
        high = placement(text, "rx0_data[4]")
        text = moved(text, high, low.group(1), low.group(2))
        text = moved(text, placement(text, "rx0_data[3]"), high.group(1), high.group(2))

    open(target, "w").write(layout[:start] + text + layout[end:])


if __name__ == "__main__":
    main()
