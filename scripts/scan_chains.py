#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 12

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    loads = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.strip()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if net and pin not in ("Y", "QN", "Q", "H", "L"):
                loads[net].append((name, pin))
    ports = defaultdict(list)
    for port, net in ASSIGN.findall(body):
        ports[net].append(port)
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        ports[port].append(port)
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    return cells, loads, ports


# Scan inputs and scan_out ports reached from a net through buffers and inverters
def successors(net, cells, loads, ports):
    queue = [(net, 0)]
    seen = set()
    found = []
    while queue:
        net, inverters = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for port in ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverters))
        for name, pin in loads.get(net, []):
            cell, connections = cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inverters))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and connections.get("Y"):
                queue.append((connections["Y"], inverters + cell.startswith("INV")))
    return found


def trace(chain, cells, loads, ports):
    net = f"scan_in[{chain}]"
    flops = []
    falling = 0
    inverters = 0
    limit = sum(1 for cell, _ in cells.values() if cell.startswith("SDF"))
    while len(flops) <= limit:
        found = successors(net, cells, loads, ports)
        if len(found) != 1:
            return flops, falling, inverters, f"{len(found)} successors after {len(flops)} flops"
        kind, name, count = found[0]
        inverters += count
        if kind == "port":
            return flops, falling, inverters, name
        flops.append(name)
        cell, connections = cells[name]
        falling += cell.startswith("SDFL")
        net = connections.get("QN")
        if not net:
            return flops, falling, inverters, f"open after {len(flops)} flops"
    return flops, falling, inverters, "a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    cells, loads, ports = read_netlist(args.netlist)
    lengths = []
    for chain in range(CHAINS):
        flops, falling, inverters, ended = trace(chain, cells, loads, ports)
        traced = ended == f"scan_out[{chain}]"
        lengths.append(len(flops) if traced else 0)
        print(f"chain {chain:2d}: {len(flops):5d} flops, {falling:3d} falling, {inverters:2d} inverters, ends at {ended}")

    with open(args.include, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(n) for n in lengths))


if __name__ == "__main__":
    main()
