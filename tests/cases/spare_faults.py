#!/usr/bin/env python3
import re
import sys

fault, layout, copy = sys.argv[1:4]
text = open(layout).read()

if fault == "tied":
    # spare_0_nand2_0/A leaves its tie net for the net of a logic cell's input
    text, count = re.subn(r" \( spare_0_nand2_0 A \)", "", text, count=1)
    assert count == 1, "spare_0_nand2_0/A not found"
    nets = text.index("\nNETS")
    match = re.compile(r"^\s*- (\S+) \( (_\d+_) A \)", re.M).search(text, nets)
    assert match, "no logic net found"
    text = text[:match.end()] + " ( spare_0_nand2_0 A )" + text[match.end():]
elif fault == "missing":
    # spare_3_xor2_0 is taken out of the layout
    text, count = re.subn(r"^\s*- spare_3_xor2_0 .*?;\n", "", text, count=1, flags=re.M | re.S)
    assert count == 1, "spare_3_xor2_0 not found"
    text = re.sub(r" \( spare_3_xor2_0 \S+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
else:
    sys.exit(f"unknown fault {fault}")

open(copy, "w").write(text)
