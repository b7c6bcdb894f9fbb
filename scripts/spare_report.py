#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(tie|[a-z0-9]+_\d+)$")
CONTROL_UNITS = ("u_credit_scheduler", "u_descriptor_engine", "u_return_checker", "u_host_ingress", "u_host_egress")
REGION_REACH_UM = 15.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        cells[name] = (master, place.group(1) if place else "UNPLACED",
                       (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    start = text.index("\nNETS")
    nets_text = text[start:text.index("END NETS", start)]
    nets = {}
    pins = collections.defaultdict(dict)
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        name = head.split()[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = members
        for inst, pin in members:
            pins[inst][pin] = name
    return cells, nets, pins


def region(position, registers):
    """Unit with the most registers within reach of a cluster"""
    x, y = position
    counts = collections.Counter()
    for name, (rx, ry) in registers.items():
        if abs(rx - x) <= REGION_REACH_UM and abs(ry - y) <= REGION_REACH_UM:
            counts[name.split(".")[0]] += 1
    if not counts:
        return "none"
    return counts.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--start", required=True, help="placed DEF in which the spares were created")
    args = parser.parse_args()

    start_cells, _, _ = read_def(args.start)
    cells, nets, pins = read_def(args.layout)
    failures = []

    planned = {name: master for name, (master, _, _) in start_cells.items() if SPARE_NAME.match(name)}
    if not planned:
        failures.append("no spare cells in the placed layout")
    clusters = collections.defaultdict(list)
    for name in planned:
        clusters[int(SPARE_NAME.match(name).group(1))].append(name)
    extra = [name for name in cells if SPARE_NAME.match(name) and name not in planned]
    for name in extra:
        failures.append(f"{name}: not created by the placement")

    registers = {}
    for name, (master, status, position) in cells.items():
        if re.match(r"^(SDF|DFF)", master) and position and not name.startswith("spare_"):
            registers[name] = position

    by_master = collections.Counter()
    by_region = collections.defaultdict(collections.Counter)
    area_cells = collections.Counter()
    for cluster in sorted(clusters):
        tie = f"spare_{cluster}_tie"
        tie_net = pins.get(tie, {}).get("L")
        members = sorted(clusters[cluster])
        if tie not in planned:
            failures.append(f"cluster {cluster}: no tie cell")
        elif tie_net is None:
            failures.append(f"{tie}: output on no net")
        position = None
        for name in members:
            if name not in cells:
                failures.append(f"{name}: missing from the layout")
                continue
            master, status, where = cells[name]
            if master != planned[name]:
                failures.append(f"{name}: master {master}, created as {planned[name]}")
            if status not in ("PLACED", "FIXED") or where is None:
                failures.append(f"{name}: not placed")
                continue
            if name == tie:
                position = where
            by_master[master] += 1
            kind = SPARE_NAME.match(name).group(2)
            if kind == "tie":
                continue
            connected = pins.get(name, {})
            if kind.startswith("flop"):
                if connected.get("D") != tie_net:
                    failures.append(f"{name}/D: on {connected.get('D')}, not the tie net")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if pin not in connected:
                        failures.append(f"{name}/{pin}: on no net")
                continue
            for pin, net in connected.items():
                if pin == "Y":
                    failures.append(f"{name}/Y: on {net}, not open")
                elif net != tie_net:
                    failures.append(f"{name}/{pin}: on {net}, not the tie net")
        if tie_net is not None:
            for inst, pin in nets.get(tie_net, []):
                if inst != tie and not inst.startswith(f"spare_{cluster}_"):
                    failures.append(f"{tie_net}: also drives {inst}/{pin}")
        if position is not None:
            by_region[region(position, registers)][cluster] = len(members)
            area_cells[cluster] = position

    print(f"Spare cells of {args.layout}, created in {args.start}")
    print()
    print(f"{'master':<28} {'count':>6}")
    for master, count in sorted(by_master.items()):
        print(f"{master:<28} {count:>6}")
    print(f"{'total':<28} {sum(by_master.values()):>6}")
    print()
    print(f"{'region (unit nearest)':<24} {'clusters':>8} {'cells':>6}  sites (um)")
    for unit in sorted(by_region):
        entries = by_region[unit]
        sites = " ".join(f"({area_cells[c][0]:.0f},{area_cells[c][1]:.0f})" for c in sorted(entries))
        control = " control" if unit in CONTROL_UNITS else ""
        print(f"{unit:<24} {len(entries):>8} {sum(entries.values()):>6}  {sites}{control}")
    # Reach: distance from each register to the nearest cluster, by unit
    sites = list(area_cells.values())
    reach = collections.defaultdict(list)
    for name, (x, y) in registers.items():
        if sites:
            reach[name.split(".")[0]].append(min(abs(x - sx) + abs(y - sy) for sx, sy in sites))
    print()
    print(f"{'unit':<24} {'registers':>9} {'median um':>9} {'farthest um':>11}")
    for unit in sorted(reach):
        distances = sorted(reach[unit])
        if len(distances) < 16:
            continue
        control = " control" if unit in CONTROL_UNITS else ""
        print(f"{unit:<24} {len(distances):>9} {distances[len(distances) // 2]:>9.1f} {distances[-1]:>11.1f}{control}")
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"spare report: {verdict}, {len(clusters)} clusters, {len(planned)} cells planned")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
