#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "edge"],
                        help="cut: the middle flop of chain 4 takes SI from scan_en; "
                             "edge: the middle flop of chain 6 becomes a falling-edge flop")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    cells, loads, ports = scan_chains.read_netlist(args.netlist)
    chain = 4 if args.fault == "cut" else 6
    flops, _, _, ended = scan_chains.trace(chain, cells, loads, ports)
    if ended != f"scan_out[{chain}]":
        sys.exit(f"chain {chain} is already broken: {ended}")
    name = flops[len(flops) // 2]
    cell, connections = cells[name]

    text = open(args.netlist).read()
    statement = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+" + re.escape(name) + r"\s*\(.*?\);)", re.M | re.S)
    match = statement.search(text)
    if not match:
        sys.exit(f"{name} not found")
    if args.fault == "cut":
        broken = match.group(0).replace(f".SI({connections['SI']}", ".SI(scan_en")
    else:
        broken = match.group(1) + cell.replace("SDFH", "SDFL") + match.group(2)
    if broken == match.group(0):
        sys.exit(f"{name} left unchanged")
    open(args.copy, "w").write(text[:match.start()] + broken + text[match.end():])
    print(f"{args.fault}: chain {chain}, flop {len(flops) // 2 + 1} of {len(flops)}, {name}")


if __name__ == "__main__":
    main()
