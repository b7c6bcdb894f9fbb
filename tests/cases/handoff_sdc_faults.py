#!/usr/bin/env python3
"""Usage: handoff_sdc_faults.py FAULT GENERATED.sdc BROKEN.sdc

pin:    the core_clk reference pin moved to the clock pin of the falling-edge
        divider copy, which takes core_clk from the root about 180 ps ahead
        of the tree.
output: the first set_output_delay -max line removed (the host outputs in
        both modes).
call:   the port delays call at_mean_arrival again.
"""
import re
import sys

FAR_PIN = "u_tx_clock_gen.div_fall$_SDFF_NP0_/CLK"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("pin", "output", "call"):
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    if fault == "pin":
        text, count = re.subn(r"^(\s+core_clk\s+)\{[^}]*\}$", lambda match: match.group(1) + "{" + FAR_PIN + "}",
                              text, flags=re.M)
    elif fault == "output":
        text, count = re.subn(r"^\s*set_output_delay .*-max .*\n", "", text, count=1, flags=re.M)
    else:
        text, count = re.subn(r"\[at_reference_pin ", "[at_mean_arrival ", text)
    if count < 1:
        raise SystemExit(f"{source}: no line for the {fault} fault")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
