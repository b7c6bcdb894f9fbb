#!/usr/bin/env python3
"""Usage: cells_by_unit.py NETLIST.v

Cells of a flat synthesized netlist by RTL unit. Registers, macros and
wrapper cells carry their instance path, and so count for the unit that
their name begins with. Every unnamed gate counts for the unit of the nearest
named cell that it feeds, or failing that, of the nearest that feeds it.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        outputs, inputs = [], []
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            found = re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", nets)
            (outputs if pin in OUTPUT_PINS else inputs).extend(found)
        cells.append((master, name.lstrip("\\"), outputs, inputs))
    return cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    cells = read_netlist(sys.argv[1])
    driver = {}
    readers = collections.defaultdict(list)
    unit = {}
    for index, (master, name, outputs, inputs) in enumerate(cells):
        for net in outputs:
            driver[net] = index
        for net in inputs:
            readers[net].append(index)
        if "." in name:
            unit[index] = name.split(".")[0]

    # Backward from the named cells through the gates that feed them
    queue = collections.deque(unit)
    while queue:
        index = queue.popleft()
        for net in cells[index][3]:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[index]
                queue.append(source)

    # Forward for gates that feed only ports
    queue = collections.deque(unit)
    while queue:
        index = queue.popleft()
        for net in cells[index][2]:
            for sink in readers[net]:
                if sink not in unit:
                    unit[sink] = unit[index]
                    queue.append(sink)

    counts = collections.Counter(unit.get(index, "top") for index in range(len(cells)))
    registers = collections.Counter(unit.get(index, "top") for index, cell in enumerate(cells) if cell[0].startswith(("DFF", "SDF")))
    total = len(cells)
    print(f"{'unit':28} {'cells':>7} {'share':>6} {'flops':>6}")
    for name, count in counts.most_common():
        print(f"{name:28} {count:7d} {100 * count / total:5.1f}% {registers[name]:6d}")
    print(f"{'total':28} {total:7d} {100.0:5.1f}% {sum(registers.values()):6d}")


if __name__ == "__main__":
    main()
