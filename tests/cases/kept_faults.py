#!/usr/bin/env python3
import re
import sys

layout, copy = sys.argv[1:3]
text = open(layout).read()

# The first wire segment of net _000001_ moves one track up
match = re.compile(r"^    - _000001_ .*?\+ ROUTED (\w+) \( (-?\d+) (-?\d+) \)", re.M | re.S).search(text)
assert match, "_000001_ has no routed wire"
start, end = match.span(3)
text = text[:start] + str(int(match.group(3)) + 144) + text[end:]
open(copy, "w").write(text)
