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
elif fault == "taken_tied":
    # spare_39_nand2_0/A, which the ECO puts on _016824_, is back on its tie net
    text, count = re.subn(r" \( spare_39_nand2_0 A \)", "", text, count=1)
    assert count == 1, "spare_39_nand2_0/A not found"
    match = re.compile(r"^\s*- spare_39_tie_lo(?=\s)", re.M).search(text, text.index("\nNETS"))
    assert match, "spare_39_tie_lo not found"
    text = text[:match.end()] + " ( spare_39_nand2_0 A )" + text[match.end():]
elif fault == "untaken_touched":
    # spare_39_nor2_0/A, which the ECO leaves alone, moves onto _017035_ beside the taken NAND gates
    text, count = re.subn(r" \( spare_39_nor2_0 A \)", "", text, count=1)
    assert count == 1, "spare_39_nor2_0/A not found"
    match = re.compile(r"^\s*- _017035_(?=\s)", re.M).search(text, text.index("\nNETS"))
    assert match, "_017035_ not found"
    text = text[:match.end()] + " ( spare_39_nor2_0 A )" + text[match.end():]
else:
    sys.exit(f"unknown fault {fault}")

open(copy, "w").write(text)
