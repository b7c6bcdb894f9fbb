#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

INSTANCE_LINES = 20  # instance changes listed one by one


def stop(message):
    # Under klayout -zz -r, sys.exit with a message ends with status 0 and
    # prints nothing, so the message is printed and the status given.
    print(message, file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = (properties.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
    return names


def held_layers(text, names):
    numbers, pairs = set(), set()
    short_names = collections.defaultdict(set)
    for (number, _), name in names.items():
        short_names[name.split()[0].lower()].add(number)
    for entry in re.split(r"[\s,]+", text.strip()):
        if re.fullmatch(r"\d+", entry):
            numbers.add(int(entry))
        elif re.fullmatch(r"\d+/\d+", entry):
            pairs.add(tuple(int(part) for part in entry.split("/")))
        elif entry.lower() in short_names:
            numbers |= short_names[entry.lower()]
        else:
            stop(f"held layer {entry} is neither a GDS layer nor a layer of the layer properties")
    return lambda key: key[0] in numbers or key in pairs


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"no GDS file {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def tree_counts(layout):
    # Shapes on each layer in a cell and everything below it
    counts = {}

    def count(cell):
        if cell.cell_index() in counts:
            return counts[cell.cell_index()]
        result = collections.Counter()
        for index in layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                info = layout.get_info(index)
                result[(info.layer, info.datatype)] += size
        for instance in cell.each_inst():
            child = count(instance.cell)
            for key, size in child.items():
                result[key] += size * instance.size()
        counts[cell.cell_index()] = result
        return result

    return count


def placement(array, dbu):
    text = str(array.cplx_trans.to_itrans(dbu)).replace(" *1 ", " ")
    if array.is_regular_array():
        text += f" array {array.na}x{array.nb} {array.a} {array.b}"
    return text


def main():
    if "before" in globals():
        # klayout -zz -r gives the -rd values as globals
        before_path, after_path = globals()["before"], globals()["after"]
        held_text = globals().get("held") or ""
    else:
        parser = argparse.ArgumentParser()
        parser.add_argument("before")
        parser.add_argument("after")
        parser.add_argument("--held", default="", help="layers that must not change (numbers, L/D or names)")
        options = parser.parse_args()
        before_path, after_path, held_text = options.before, options.after, options.held

    names = layer_names(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
    is_held = held_layers(held_text, names) if held_text.strip() else None

    # READ
    before, before_top = read_layout(before_path)
    after, after_top = read_layout(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        stop(f"database units differ: {before.dbu} and {after.dbu} um")
    dbu = before.dbu
    print(f"before  {before_path}: {before.cells()} cells, top {before_top.name}")
    print(f"after   {after_path}: {after.cells()} cells, top {after_top.name}")

    # CELL BY CELL COMPARISON
    removed = collections.Counter()
    added = collections.Counter()
    changed_cells = collections.defaultdict(set)
    instances_removed = collections.defaultdict(list)
    instances_added = collections.defaultdict(list)
    cell_lines = []
    state = {"cell": None, "layer": None}

    def begin_cell(cell_before, cell_after):
        state["cell"] = (cell_before or cell_after).name

    def begin_layer(info, index_before, index_after):
        state["layer"] = (info.layer, info.datatype)

    def shape_differs(counter):
        def record(*_):
            counter[state["layer"]] += 1
            changed_cells[state["layer"]].add(state["cell"])
        return record

    # The array given to an event is gone after it, so only its facts are kept.
    def instance_differs(side, layout):
        def record(array, *_):
            side[state["cell"]].append((layout.cell(array.cell_index).name, placement(array, dbu), array.size()))
        return record

    def cell_only(label, layout, counter):
        def record(cell):
            cell_lines.append(f"CELL {label:<10} {cell.name}")
            for index in layout.layer_indexes():
                size = cell.shapes(index).size()
                if size:
                    info = layout.get_info(index)
                    counter[(info.layer, info.datatype)] += size
                    changed_cells[(info.layer, info.datatype)].add(cell.name)
        return record

    diff = pya.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(shape_differs(removed))
        getattr(diff, f"on_{kind}_in_b_only")(shape_differs(added))
    diff.on_instance_in_a_only(instance_differs(instances_removed, before))
    diff.on_instance_in_b_only(instance_differs(instances_added, after))
    diff.on_cell_in_a_only(cell_only("removed", before, removed))
    diff.on_cell_in_b_only(cell_only("added", after, added))

    # Net names are shape properties in a merged GDS. They are not masks,
    # so properties are left out of the comparison.
    flags = pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames \
        | pya.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(before_top, after_top, flags)

    # INSTANCE CHANGES
    # An instance that differs changes every layer of its master's tree in
    # the parent cell, so those shapes are counted as removed or added there.
    before_counts, after_counts = tree_counts(before), tree_counts(after)
    instance_lines = []
    master_summary = collections.defaultdict(collections.Counter)
    for parent in sorted(set(instances_removed) | set(instances_added)):
        old = instances_removed.get(parent, [])
        new = instances_added.get(parent, [])
        for layout, counts, side, entries in ((before, before_counts, removed, old), (after, after_counts, added, new)):
            for master, _, copies in entries:
                for key, size in counts(layout.cell(master)).items():
                    side[key] += size * copies
                    changed_cells[key].add(parent)

        new_by_place = collections.defaultdict(list)
        for entry in new:
            new_by_place[entry[1]].append(entry)
        left_old = []
        for entry in old:
            match = new_by_place.get(entry[1])
            if match:
                other = match.pop()
                instance_lines.append(f"INSTANCE remastered {parent} {entry[0]} -> {other[0]} at {entry[1]}")
                master_summary[(parent, entry[0])]["remastered"] += 1
            else:
                left_old.append(entry)
        left_new = [entry for entries in new_by_place.values() for entry in entries]

        # Without instance names a move can only be told apart where a
        # master lost exactly one placement and gained exactly one.
        old_by_master = collections.defaultdict(list)
        new_by_master = collections.defaultdict(list)
        for entry in left_old:
            old_by_master[entry[0]].append(entry)
        for entry in left_new:
            new_by_master[entry[0]].append(entry)
        for master in sorted(set(old_by_master) | set(new_by_master)):
            gone, came = old_by_master[master], new_by_master[master]
            if len(gone) == 1 and len(came) == 1:
                instance_lines.append(f"INSTANCE moved {parent} {master} {gone[0][1]} -> {came[0][1]}")
                master_summary[(parent, master)]["moved"] += 1
                continue
            for entry in sorted(gone, key=lambda entry: entry[1]):
                instance_lines.append(f"INSTANCE removed {parent} {master} at {entry[1]}")
            for entry in sorted(came, key=lambda entry: entry[1]):
                instance_lines.append(f"INSTANCE added {parent} {master} at {entry[1]}")
            master_summary[(parent, master)]["removed"] += len(gone)
            master_summary[(parent, master)]["added"] += len(came)

    # LAYER TABLE
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys |= set(removed) | set(added)
    changed = [key for key in sorted(keys) if removed[key] or added[key]]

    print()
    print(f"{'layer':<9} {'name':<16} {'status':<10} {'removed':>8} {'added':>8} {'cells':>6}")
    for key in sorted(keys):
        status = "changed" if key in changed else "unchanged"
        name = names.get(key, "-")
        print(f"{f'{key[0]}/{key[1]}':<9} {name:<16} {status:<10} {removed[key]:>8} {added[key]:>8} "
              f"{len(changed_cells[key]):>6}")

    if cell_lines or instance_lines:
        print()
    for line in cell_lines:
        print(line)
    for line in instance_lines[:INSTANCE_LINES]:
        print(line)
    if len(instance_lines) > INSTANCE_LINES:
        print(f"INSTANCE ... {len(instance_lines) - INSTANCE_LINES} more changes, by master below")
        for (parent, master), summary in sorted(master_summary.items()):
            text = ", ".join(f"{count} {what}" for what, count in sorted(summary.items()))
            print(f"INSTANCES {parent} {master}: {text}")

    # HELD LAYERS
    failed = []
    if is_held:
        print()
        for key in changed:
            if is_held(key):
                cells = sorted(changed_cells[key])
                shown = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
                print(f"FAIL  {key[0]}/{key[1]} {names.get(key, '-')}: shapes removed {removed[key]}, "
                      f"added {added[key]}, cells {len(cells)} ({shown})")
                failed.append(key)
        if not failed:
            print("held layers unchanged")

    print()
    listed = ", ".join(f"{key[0]}/{key[1]} ({names.get(key, '-')})" for key in changed)
    print(f"changed layers: {listed or 'none'}")
    return 1 if failed else 0


sys.exit(main())
