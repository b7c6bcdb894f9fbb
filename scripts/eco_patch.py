#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    body = open(path).read().split(";", 1)[1]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports[bit] = direction
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in KEYWORDS:
            continue
        cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in PIN.findall(pins) if net.strip()})
    aliases = {unescape(left): unescape(right) for left, right in ASSIGN.findall(body)}
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    return ports, cells, aliases


def base(name):
    return name.split("$", 1)[0]


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesized netlist of the released design")
    parser.add_argument("patched", help="synthesized netlist of the patched design")
    parser.add_argument("logic", help="synthesized netlist of the ECO's own logic")
    parser.add_argument("output", help="cell list for the ECO stage")
    args = parser.parse_args()

    # NEW REGISTERS AND CLOCK GATES
    _, released, _ = read_netlist(args.released)
    _, patched, _ = read_netlist(args.patched)
    released_names = {base(name) for name, (master, _) in released.items() if is_sequential(master)}
    registers = []
    gates = []
    for name, (master, _) in sorted(patched.items()):
        if not is_sequential(master) or base(name) in released_names:
            continue
        entry = {"name": name, "master": master}
        (gates if master.startswith("ICG") else registers).append(entry)
    missing = {base(name) for name, (master, _) in released.items() if is_sequential(master)} - \
        {base(name) for name, (master, _) in patched.items() if is_sequential(master)}
    if missing:
        sys.exit(f"the patched netlist lacks {len(missing)} released registers, such as {sorted(missing)[0]}")

    # ECO LOGIC
    ports, cells, aliases = read_netlist(args.logic)

    def reference(net):
        net = aliases.get(net, net)
        if ports.get(net) == "input":
            return {"port": net}
        return {"net": net}

    logic = [{"name": name, "master": master, "pins": {pin: reference(net) for pin, net in pins.items()}}
             for name, (master, pins) in sorted(cells.items())]
    driven = {net for _, pins in cells.values() for net in pins.values()}
    outputs = {}
    for port, direction in sorted(ports.items()):
        if direction != "output":
            continue
        source = aliases.get(port, port)
        if source not in driven and ports.get(source) != "input":
            sys.exit(f"output {port} of {args.logic} is driven by nothing")
        outputs[port] = reference(source)

    # One line a cell or output: kind, name, master, then pin, source kind, source
    def words(ref):
        return ["port", ref["port"]] if "port" in ref else ["net", ref["net"]]

    with open(args.output, "w") as out:
        for entry in registers:
            out.write(f"register {entry['name']} {entry['master']}\n")
        for entry in gates:
            out.write(f"gate {entry['name']} {entry['master']}\n")
        for entry in logic:
            pins = " ".join(" ".join([pin] + words(ref)) for pin, ref in entry["pins"].items())
            out.write(f"cell {entry['name']} {entry['master']} {pins}\n")
        for port, ref in outputs.items():
            out.write(f"output {port} {' '.join(words(ref))}\n")
    print(f"{len(registers)} new registers, {len(gates)} new clock gates, {len(logic)} cells of ECO logic")


if __name__ == "__main__":
    main()
