#!/usr/bin/env python3
"""Usage: worst_paths.py SIGNOFF_OUT [COUNT]

The worst setup paths of func at SS and hold paths of func at FF from a
sign-off run's path reports, and the worst setup endpoint among the credit
scheduler's registers that starts at one of them (the pick and credit
update loop, the SRAM left out), from its endpoint table.
"""
import re
import sys


def paths(report):
    found = []
    for text in open(report).read().split("Startpoint: ")[1:]:
        start = text.split("\n")[0]
        end = re.search(r"Endpoint: (\S+)", text).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text)
        if not slack:
            raise SystemExit(f"{report}: no slack for {end}")
        clocks = re.findall(r"clocked by (\w+)|clock source '(\w+)'", text)
        launch = (clocks[0][0] or clocks[0][1]) if clocks else "-"
        capture = re.search(r"Endpoint: .*?\n?.*?clocked by (\w+)", text)
        lines = text.split("data arrival time")[0].split("\n")
        stages = []
        launch_clock = 0.0
        for line in lines:
            match = re.match(r"\s+(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", line)
            if match:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
                if match.group(4).startswith("SDF") and match.group(3).endswith("/CLK"):
                    launch_clock = float(match.group(2))
        arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", text).group(1))
        logic = [stage for stage in stages if not stage[1].endswith("/CLK") and "clkbuf" not in stage[1]]
        largest = max(logic, key=lambda stage: stage[0]) if logic else (0.0, "-", "-")
        found.append({
            "slack": float(slack.group(1)), "start": start.split(" ")[0], "end": end,
            "launch": launch, "capture": capture.group(1) if capture else "port",
            "stages": len(logic), "data": arrival - launch_clock, "largest": largest})
    return sorted(found, key=lambda path: path["slack"])


def table(title, rows):
    print(title)
    print(f"{'slack ps':>8}  {'launch':9} {'capture':9} {'cells':>5}  {'largest stage':38}  start -> end")
    for row in rows:
        delay, pin, cell = row["largest"]
        print(f"{1000 * row['slack']:8.1f}  {row['launch']:9} {row['capture']:9} {row['stages']:5d}  "
              f"{1000 * delay:5.1f} {cell:30}  {row['start']} -> {row['end']}")
    print()


def scheduler(facts):
    worst = None
    for line in open(facts):
        field = line.rstrip("\n").split("\t")
        if field[0] != "slack" or field[1] != "max" or len(field) < 7:
            continue
        end, start = field[5], field[6]
        if end.startswith("u_credit_scheduler.") and start.startswith("u_credit_scheduler.") and ".u_macro/" not in end:
            slack = float(field[4])
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    if worst is None:
        raise SystemExit(f"{facts}: no scheduler path")
    print("Worst scheduler pick-and-update path, func SS")
    print(f"{1000 * worst[0]:8.1f} ps  {worst[1]} -> {worst[2]}")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    out = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    table("Setup, func SS", paths(f"{out}/timing/func/SS/setup.rpt")[:count])
    table("Hold, func FF", paths(f"{out}/timing/func/FF/hold.rpt")[:count])
    scheduler(f"{out}/timing/func/SS/sta.tsv")


if __name__ == "__main__":
    main()
