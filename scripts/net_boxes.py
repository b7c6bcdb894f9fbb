#!/usr/bin/env python3
import re
import sys

layout, list_path = sys.argv[1:3]
names = set()
for line in open(list_path):
    fields = line.split()
    if fields and fields[0] in ("routed", "branched"):
        names.add(fields[1])

text = open(layout).read()
start = text.index("\nNETS ")
body = text[start:text.index("\nEND NETS", start)]
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
for block in re.split(r"(?m)^(?=    - )", body):
    fields = block.split()
    if len(fields) < 2 or fields[1].replace("\\", "") not in names:
        continue
    for statement in re.split(r"\+ ROUTED |\bNEW ", block)[1:]:
        x = y = None
        corners = []
        for px, py in point.findall(statement):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            corners.append((x, y))
        if corners:
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            print(f"box {min(xs)} {min(ys)} {max(xs)} {max(ys)}")
