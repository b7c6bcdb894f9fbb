#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(tie|[a-z0-9]+_\d+)$")
CONTROL_UNITS = ("u_credit_scheduler", "u_descriptor_engine", "u_return_checker", "u_host_ingress", "u_host_egress")
REGION_REACH_UM = 15.0
FLOP_LOGIC_PINS = ("CLK", "SE", "SI", "QN")
OUTPUT_PINS = ("Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK")
REPEATER = re.compile(r"^(BUF|HB|INV)")
# Detailed placement after the clock tree slides some spares a few sites
# along their row, so the placed DEF is matched within this shift and the
# released DEF exactly.
ROW_SHIFT_UM = 1.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        cells[unescape(name)] = (master, place.group(1) if place else "UNPLACED",
                                 (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                                 place.group(4) if place else None)
    start = text.index("\nNETS")
    nets_text = text[start:text.index("END NETS", start)]
    nets = {}
    pins = collections.defaultdict(dict)
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        name = unescape(head.split()[0])
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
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


def read_connections(path, failures):
    """INSTANCE PIN NET lines, in file order"""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            failures.append(f"{path} line {number}: not INSTANCE PIN NET")
            continue
        entries.append((number, *fields))
    if not entries:
        failures.append(f"{path}: no connections")
    return entries


def drivers_of(nets):
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN" or pin in OUTPUT_PINS:
                drivers.setdefault(net, (inst, pin))
    return drivers


def source(net, cells, pins, drivers):
    """Net and driver at the far end of any buffers and inverters"""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN" or not REPEATER.match(cells.get(driver[0], ("",))[0]):
            return net, driver
        net = pins[driver[0]].get("A")
    return net, None


def describe(net):
    return net if net is not None else "no net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--start", required=True, help="placed DEF in which the spares were created")
    parser.add_argument("--taken", help="connections of a metal-only ECO, INSTANCE PIN NET a line")
    parser.add_argument("--released", help="final DEF of the release that the ECO changes")
    args = parser.parse_args()

    start_cells, start_nets, start_pins = read_def(args.start)
    cells, nets, pins = read_def(args.layout)
    failures = []

    planned = {name: master for name, (master, _, _, _) in start_cells.items() if SPARE_NAME.match(name)}
    if not planned:
        failures.append("no spare cells in the placed layout")
    clusters = collections.defaultdict(list)
    for name in planned:
        clusters[int(SPARE_NAME.match(name).group(1))].append(name)
    extra = [name for name in cells if SPARE_NAME.match(name) and name not in planned]
    for name in extra:
        failures.append(f"{name}: not created by the placement")

    # ECO CONNECTIONS
    wanted = collections.defaultdict(dict)
    new_nets = collections.defaultdict(set)
    released_cells, released_nets, released_pins = {}, {}, {}
    if args.released:
        released_cells, released_nets, released_pins = read_def(args.released)
    if args.taken:
        for number, instance, pin, net in read_connections(args.taken, failures):
            if wanted[instance].get(pin, net) != net:
                failures.append(f"{instance}/{pin}: given {wanted[instance][pin]} and {net} (line {number})")
            wanted[instance][pin] = net
            if args.released and net not in released_nets:
                new_nets[net].add((instance, pin))
        start_drivers = drivers_of(start_nets)
        drivers = drivers_of(nets)
    taken = {name for name in wanted if name in planned}
    for name in wanted:
        if SPARE_NAME.match(name) and name not in planned:
            failures.append(f"{name}: named in the connections but not a created spare")
    master_pins = collections.defaultdict(set)
    for layout_cells, layout_pins in ((start_cells, start_pins), (cells, pins), (released_cells, released_pins)):
        for inst, connected in layout_pins.items():
            if inst in layout_cells:
                master_pins[layout_cells[inst][0]].update(connected)

    def check_pin(name, pin, net, tie_net=None):
        actual = pins.get(name, {}).get(pin)
        if actual == net:
            return
        master = cells[name][0]
        if pin not in master_pins[master]:
            failures.append(f"{name}/{pin}: no {master} cell has a pin {pin}")
        elif actual is not None and actual == tie_net:
            failures.append(f"{name}/{pin}: still on the tie net {tie_net}, {net} expected")
        else:
            failures.append(f"{name}/{pin}: on {describe(actual)}, {net} expected")

    def check_flop_pin(name, pin):
        """Spare register pins on logic nets, which the clock tree and scan reorder rename"""
        actual = pins.get(name, {}).get(pin)
        planned_net = start_pins.get(name, {}).get(pin)
        if pin == "QN":
            if actual != planned_net:
                failures.append(f"{name}/QN: on {describe(actual)}, created on {describe(planned_net)}")
        elif pin == "SI":
            root, driver = source(actual, cells, pins, drivers)
            scan_driver = driver is not None and (
                (driver[0] == "PIN" and driver[1].startswith("scan_in"))
                or (driver[1] == "QN" and cells.get(driver[0], ("",))[0].startswith("SDF")))
            if not scan_driver:
                failures.append(f"{name}/SI: on {describe(actual)}, not driven by a scan register or scan input")
        else:
            root, _ = source(actual, cells, pins, drivers)
            planned_root, _ = source(planned_net, start_cells, start_pins, start_drivers)
            if actual is None or root != planned_root:
                failures.append(f"{name}/{pin}: on {describe(actual)} from {describe(root)}, "
                                f"created on {describe(planned_net)} from {describe(planned_root)}")

    def check_position(name, reference, label, shift):
        _, _, where, orient = cells[name]
        _, _, was, was_orient = reference[name]
        if where is None or was is None:
            return
        if where[1] != was[1] or abs(where[0] - was[0]) > shift or orient != was_orient:
            failures.append(f"{name}: at ({where[0]:.3f},{where[1]:.3f}) {orient}, "
                            f"{label} at ({was[0]:.3f},{was[1]:.3f}) {was_orient}")

    registers = {}
    for name, (master, status, position, _) in cells.items():
        if re.match(r"^(SDF|DFF)", master) and position and not name.startswith("spare_"):
            registers[name] = position

    by_master = collections.Counter()
    taken_by_master = collections.Counter()
    taken_by_cluster = collections.Counter()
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
            master, status, where, _ = cells[name]
            if master != planned[name]:
                failures.append(f"{name}: master {master}, created as {planned[name]}")
            if status not in ("PLACED", "FIXED") or where is None:
                failures.append(f"{name}: not placed")
                continue
            if name == tie:
                position = where
            by_master[master] += 1
            kind = SPARE_NAME.match(name).group(2)

            # Metal-only ECO
            if args.taken:
                check_position(name, start_cells, "created", ROW_SHIFT_UM)
            if args.released:
                if name not in released_cells:
                    failures.append(f"{name}: missing from the released layout")
                else:
                    check_position(name, released_cells, "released", 0.0)
                    if released_cells[name][0] != master:
                        failures.append(f"{name}: master {master}, released as {released_cells[name][0]}")
            if name in taken:
                taken_by_master[master] += 1
                taken_by_cluster[cluster] += 1
                connected = pins.get(name, {})
                for pin, net in wanted[name].items():
                    check_pin(name, pin, net, tie_net)
                for pin in sorted(set(connected) | set(start_pins.get(name, {}))):
                    if pin in wanted[name]:
                        continue
                    if kind.startswith("flop") and pin in FLOP_LOGIC_PINS:
                        check_flop_pin(name, pin)
                    elif pin == "Y":
                        failures.append(f"{name}/Y: on {connected[pin]}, not open")
                    elif connected.get(pin) != tie_net:
                        failures.append(f"{name}/{pin}: on {describe(connected.get(pin))}, not the tie net")
                    if args.released and pin in released_pins.get(name, {}) \
                            and connected.get(pin) != released_pins[name][pin]:
                        failures.append(f"{name}/{pin}: on {describe(connected.get(pin))}, "
                                        f"released on {released_pins[name][pin]}")
                continue

            if kind == "tie":
                continue
            connected = pins.get(name, {})
            if args.released:
                released = released_pins.get(name, {})
                for pin in sorted(set(connected) | set(released)):
                    if connected.get(pin) != released.get(pin):
                        failures.append(f"{name}/{pin}: on {describe(connected.get(pin))}, "
                                        f"released on {describe(released.get(pin))}")
            if args.taken:
                for pin, planned_net in sorted(start_pins.get(name, {}).items()):
                    if kind.startswith("flop") and pin in FLOP_LOGIC_PINS:
                        check_flop_pin(name, pin)
                    elif pin not in connected:
                        failures.append(f"{name}/{pin}: on no net, created on {planned_net}")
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

    # Logic cells and new nets of the ECO
    moved = sorted((name, pin, net) for name in wanted if name not in planned and not SPARE_NAME.match(name)
                   for pin, net in wanted[name].items())
    for name, pin, net in moved:
        if name not in cells:
            failures.append(f"{name}: named in the connections but missing from the layout")
        else:
            check_pin(name, pin, net)
    if args.released:
        for net, given in sorted(new_nets.items()):
            for inst, pin in sorted(set(nets.get(net, [])) - given):
                failures.append(f"{net}: new net, also on {inst}/{pin}")

    print(f"Spare cells of {args.layout}, created in {args.start}")
    if args.taken:
        print(f"Taken by {args.taken}" + (f", untaken compared with {args.released}" if args.released else ""))
    print()
    if args.taken:
        print(f"{'master':<28} {'count':>6} {'taken':>6} {'left':>6}")
        for master, count in sorted(by_master.items()):
            print(f"{master:<28} {count:>6} {taken_by_master[master]:>6} {count - taken_by_master[master]:>6}")
        total = sum(by_master.values())
        taken_total = sum(taken_by_master.values())
        print(f"{'total':<28} {total:>6} {taken_total:>6} {total - taken_total:>6}")
    else:
        print(f"{'master':<28} {'count':>6}")
        for master, count in sorted(by_master.items()):
            print(f"{master:<28} {count:>6}")
        print(f"{'total':<28} {sum(by_master.values()):>6}")
    print()
    if args.taken:
        print(f"{'region (unit nearest)':<24} {'clusters':>8} {'cells':>6} {'taken':>6} {'left':>6}  sites (um)")
    else:
        print(f"{'region (unit nearest)':<24} {'clusters':>8} {'cells':>6}  sites (um)")
    for unit in sorted(by_region):
        entries = by_region[unit]
        sites = " ".join(f"({area_cells[c][0]:.0f},{area_cells[c][1]:.0f})" for c in sorted(entries))
        control = " control" if unit in CONTROL_UNITS else ""
        if args.taken:
            used = sum(taken_by_cluster[c] for c in entries)
            print(f"{unit:<24} {len(entries):>8} {sum(entries.values()):>6} {used:>6} "
                  f"{sum(entries.values()) - used:>6}  {sites}{control}")
        else:
            print(f"{unit:<24} {len(entries):>8} {sum(entries.values()):>6}  {sites}{control}")
    if args.taken:
        print()
        print(f"{'cluster':>7}  {'cell':<20} {'master':<22} {'x um':>8} {'y um':>8}  pins on new nets")
        for name in sorted(taken, key=lambda n: (int(SPARE_NAME.match(n).group(1)), planned[n], n)):
            cluster = SPARE_NAME.match(name).group(1)
            where = cells[name][2] if name in cells and cells[name][2] else (float("nan"), float("nan"))
            connected = pins.get(name, {})
            joined = " ".join(f"{pin}={describe(connected.get(pin))}" for pin in sorted(wanted[name]))
            print(f"{cluster:>7}  {name:<20} {planned[name]:<22} {where[0]:>8.3f} {where[1]:>8.3f}  {joined}")
        if moved:
            print()
            print(f"{'logic cell':<52} {'pin':<4} net")
            for name, pin, _ in moved:
                print(f"{name:<52} {pin:<4} {describe(pins.get(name, {}).get(pin))}")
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
    counts = f", {len(taken)} taken, {len(planned) - len(taken)} left" if args.taken else ""
    print(f"spare report: {verdict}, {len(clusters)} clusters, {len(planned)} cells planned{counts}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
