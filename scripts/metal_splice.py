#!/usr/bin/env python3
import argparse
import re
import sys


def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for block in re.split(r"(?m)^(?=    - )", body):
        if not block.strip():
            continue
        name = block.split()[1]
        entries[name] = block
        order.append(name)
    return text[:start], text[start:text.index("\n", start + 1) + 1], order, entries, text[end:]


def routing(block):
    """Header of a net entry and its routing statements, without the final semicolon"""
    text = block.rstrip()
    assert text.endswith(";"), block[:80]
    text = text[:-1].rstrip()
    match = re.search(r"\n\s*\+ ROUTED ", text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) )(\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$")


def segments(wires):
    """Straight wire segments of a routing text as (layer, x1, y1, x2, y2)"""
    found = []
    for line in wires.split("\n"):
        match = SEGMENT.match(line)
        if match:
            _, layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return found


def trim(branch, wires):
    """A branch segment that runs along a kept wire of the net is cut back to where the kept wire ends"""
    kept = segments(wires)
    lines = []
    for line in branch.split("\n"):
        match = SEGMENT.match(line)
        if not match:
            lines.append(line)
            continue
        lead, layer, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        axis = 1 if x1 == x2 else 0
        low, high = sorted((y1, y2) if axis else (x1, x2))
        across = x1 if axis else y1
        for other_layer, ox1, oy1, ox2, oy2 in kept:
            if other_layer != layer or (ox1 == ox2) != (axis == 1) or (ox1 if axis else oy1) != across:
                continue
            other_low, other_high = sorted((oy1, oy2) if axis else (ox1, ox2))
            if other_high <= low or other_low >= high:
                continue
            if other_low <= low and other_high >= high:
                low = high
            elif other_low <= low:
                low = other_high
            elif other_high >= high:
                high = other_low
        if low >= high:
            continue
        if axis:
            lines.append(f"{lead}{layer} ( {across} {low} ) ( * {high} )")
        else:
            lines.append(f"{lead}{layer} ( {low} {across} ) ( {high} * )")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected", help="layout with the ECO's connections and the wires it keeps")
    parser.add_argument("scratch", help="scratch layout in which the router routed the ECO's nets")
    parser.add_argument("nets", help="nets of the ECO, as the connect stage lists them")
    parser.add_argument("output")
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        fields = line.split()
        if fields and fields[0] in ("routed", "branched"):
            kinds[fields[1]] = fields[0]

    head, count_line, order, entries, tail = split_nets(open(args.connected).read())
    _, _, _, scratch, _ = split_nets(open(args.scratch).read())

    def key(name):
        return name.replace("\\", "")

    scratch = {key(name): block for name, block in scratch.items()}
    done = set()
    for name in order:
        kind = kinds.get(key(name))
        if not kind:
            continue
        if key(name) not in scratch:
            sys.exit(f"FAIL  {key(name)} is not in the scratch layout")
        header, wires = routing(entries[name])
        _, new_wires = routing(scratch[key(name)])
        if not new_wires and kind == "branched":
            sys.exit(f"FAIL  the router left no branch on {key(name)}")
        if kind == "routed":
            wires = new_wires
        elif wires:
            wires = wires + trim(re.sub(r"^\n(\s*)\+ ROUTED ", r"\n\1NEW ", new_wires), wires)
        else:
            wires = new_wires
        entries[name] = header + wires + " ;\n"
        done.add(key(name))

    missing = set(kinds) - done
    if missing:
        sys.exit(f"FAIL  not in the connected layout: {' '.join(sorted(missing))}")
    with open(args.output, "w") as output:
        output.write(head + count_line + "".join(entries[name] for name in order) + tail)
    print(f"{len(done)} nets spliced: {sum(1 for k in kinds.values() if k == 'routed')} routed, "
          f"{sum(1 for k in kinds.values() if k == 'branched')} branched")


if __name__ == "__main__":
    main()
