#!/usr/bin/env python3
"""Usage: power_sources.py LAYOUT.def [BUMP_PITCH_UM [PAD_UM]]"""
import re
import sys

LAYER = "M9"
POINT_STEP = 4.0  # um between feed points along a strap under a pad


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
                straps.setdefault(net, []).append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return [value / units for value in die], straps


def grid(low, high, pitch, offset):
    # Bump centres a pitch apart, centred on the span and shifted by offset
    middle = (low + high) / 2 + offset
    first = middle - pitch * int((middle - low) / pitch)
    centres = []
    position = first
    while position <= high:
        centres.append(position)
        position += pitch
    return centres


def main():
    if len(sys.argv) not in (2, 3, 4):
        raise SystemExit(__doc__)
    die, straps = read_def(sys.argv[1])
    pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 40.0
    pad = float(sys.argv[3]) if len(sys.argv) > 3 else 16.0
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"{sys.argv[1]}: no {LAYER} straps on {net}")

    # BUMPS
    # Each rail has a square grid of bumps, the VSS grid shifted half a pitch
    # in x and y from the VDD grid. A bump's pad joins every strap of its net
    # that it covers, fed at points along the strap inside the pad.
    lines = []
    for net, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        points = []
        for bump_x in grid(die[0], die[2], pitch, offset):
            for bump_y in grid(die[1], die[3], pitch, offset):
                for x, y_low, y_high in sorted(straps[net]):
                    if abs(x - bump_x) > pad / 2:
                        continue
                    y = bump_y - pad / 2 + POINT_STEP / 2
                    while y < bump_y + pad / 2:
                        if y_low <= y <= y_high:
                            points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
                        y += POINT_STEP
        if not points:
            raise SystemExit(f"no feed point on {net}")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
