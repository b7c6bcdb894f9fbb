#!/usr/bin/env python3
import sys

import pya

if "fault" not in globals():
    fault, source, copy = sys.argv[1:4]

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
step = pya.Trans(pya.Vector(0, round(0.054 / layout.dbu)))
active = layout.find_layer(11, 0)

if fault == "cell":
    # One active shape of one standard cell moves up by 54 nm
    masters = sorted((cell for cell in layout.each_cell() if not cell.shapes(active).is_empty()), key=lambda cell: cell.name)
    assert masters, "no cell with shapes on 11/0"
    shape = next(iter(masters[0].shapes(active).each()))
    print(f"moved {shape} on 11/0 in {masters[0].name}")
    shape.transform(step)
elif fault == "top_m2":
    # One M2 shape of the top cell moves up by 54 nm
    metal = layout.find_layer(20, 0)
    assert metal is not None and not top.shapes(metal).is_empty(), "no M2 shape in the top cell"
    shape = next(iter(top.shapes(metal).each()))
    print(f"moved {shape} on 20/0 in {top.name}")
    shape.transform(step)
elif fault == "top_m4":
    # One M4 shape of the top cell moves up by 54 nm
    metal = layout.find_layer(40, 0)
    assert metal is not None and not top.shapes(metal).is_empty(), "no M4 shape in the top cell"
    shape = next(iter(top.shapes(metal).each()))
    print(f"moved {shape} on 40/0 in {top.name}")
    shape.transform(step)
elif fault == "instance":
    # One standard cell of the top cell moves up by 54 nm
    instance = next((instance for instance in top.each_inst() if not instance.cell.shapes(active).is_empty()), None)
    assert instance is not None, "no standard cell in the top cell"
    print(f"moved {instance.cell.name} at {instance.trans} in {top.name}")
    instance.transform(step)
else:
    # A message given to sys.exit is lost under klayout -zz -r
    print(f"unknown fault {fault}", file=sys.stderr)
    sys.exit(2)

layout.write(copy)
