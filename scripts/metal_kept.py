#!/usr/bin/env python3
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[text.index("\n", start + 1) + 1:text.index("\nEND NETS", start) + 1]
    entries = {}
    for block in re.split(r"(?m)^(?=    - )", body):
        if block.strip():
            entries[block.split()[1].replace("\\", "")] = block.rstrip()
    return entries


def wires(block):
    match = re.search(r"\n\s*\+ ROUTED ", block)
    return block[match.start():].rstrip(" ;") if match else ""


def main():
    released_path, eco_path, list_path = sys.argv[1:4]
    released = nets(released_path)
    eco = nets(eco_path)
    kinds = {}
    for line in open(list_path):
        fields = line.split()
        if fields and fields[0] in ("routed", "branched"):
            kinds[fields[1]] = fields[0]

    failed = 0
    kept = 0
    for name, block in released.items():
        if name not in eco:
            print(f"FAIL  {name}: not in the ECO layout")
            failed += 1
            continue
        kind = kinds.get(name)
        if kind == "routed":
            continue
        if kind == "branched":
            if not wires(eco[name]).startswith(wires(block)):
                print(f"FAIL  {name}: the wires of release 1.3 are not kept ahead of the branch")
                failed += 1
            continue
        if eco[name] != block:
            print(f"FAIL  {name}: differs from release 1.3")
            failed += 1
            continue
        kept += 1
    added = sorted(set(eco) - set(released))
    for name in added:
        if kinds.get(name) != "routed":
            print(f"FAIL  {name}: a new net that the ECO does not list")
            failed += 1
    routed = sum(1 for kind in kinds.values() if kind == "routed")
    branched = sum(1 for kind in kinds.values() if kind == "branched")
    print(f"kept nets: {'FAIL' if failed else 'PASS'}, {kept} of {len(released)} nets of release 1.3 word for word, "
          f"{branched} kept with a branch, {routed} routed ({len(added)} of them new), {failed} failures")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
