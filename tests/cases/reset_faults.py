#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--output", default="sb_tx", help="output port whose register loses its reset")
    args = parser.parse_args()

    cells, _, _ = scan_chains.read_netlist(args.netlist)
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin in ("Y", "QN"):
            if pin in connections:
                drivers[connections[pin]] = name

    # Back from the port through buffers and inverters to its register
    net = args.output
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            sys.exit(f"no driver of {net}")
        cell, connections = cells[name]
        if "QN" in connections and "D" in connections:
            break
        if not re.match(r"(BUF|HB|INV)", cell):
            sys.exit(f"{args.output} is driven through {cell}")
        net = connections["A"]
    else:
        sys.exit(f"no register behind {args.output}")

    # The register takes its own output, so it keeps toggling from X
    text = open(args.netlist).read()
    statement = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(.*?\);", re.M | re.S)
    match = statement.search(text)
    data = re.compile(r"\.D\(\s*" + re.escape(connections["D"]) + r"\s*\)")
    broken, count = data.subn(f".D({connections['QN']})", match.group(0))
    if count != 1:
        sys.exit(f"D of {name} not found")
    open(args.copy, "w").write(text[:match.start()] + broken + text[match.end():])
    print(f"{args.output}: {name} takes its own QN at D")


if __name__ == "__main__":
    main()
