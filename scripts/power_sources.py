#!/usr/bin/env python3
"""Usage: power_sources.py LAYOUT.def [PITCH_UM]"""
import re
import sys

LAYER = "M9"


def read_def(path):
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % LAYER, line)
            if match and net is not None:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if x1 != x2:
                    raise SystemExit(f"{path}: {LAYER} strap of {net} is not vertical")
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return units, die, straps


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    units, die, straps = read_def(sys.argv[1])
    pitch = float(sys.argv[2]) if len(sys.argv) == 3 else 40.0
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"{sys.argv[1]}: no {LAYER} straps on {net}")
    # BUMP GRIDS
    # Each rail has a square grid of bumps on its own straps. The VDD grid is
    # centred on the die height, the VSS grid is half a pitch above it, and
    # both start at the westmost strap of their net.
    middle = (die[1] + die[3]) / 2 / units
    lines = []
    for net, row_offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        columns = sorted(straps[net])
        first = columns[0][0] / units
        points = []
        for x, y_low, y_high in columns:
            x_um = x / units
            steps = (x_um - first) / pitch
            if abs(steps - round(steps)) > 1e-6:
                continue
            low, high = y_low / units, y_high / units
            row = middle + row_offset
            while row - pitch >= low:
                row -= pitch
            while row <= high:
                points.append(f'["{LAYER}", {x_um:.3f}, {row:.3f}]')
                row += pitch
        if not points:
            raise SystemExit(f"no feed point on {net}")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
