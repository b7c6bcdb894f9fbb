#!/usr/bin/env python3
import os
import re
import sys

HEADLINES = {
    "floorplan": r"^(PASS|FAIL)\s+utilization|checks failed|all checks passed",
    "slvt": r"SLVT share",
    "clocks": r"^clock report:",
    "scan": r"^scan shift:",
    "reset": r"^reset check:",
    "phy_slow": r"^summary ",
    "phy_fast": r"^summary ",
    "spares": r"^spare report:",
}


def main():
    folder = sys.argv[1]
    checks = sys.argv[2:]
    failed = 0
    rows = []
    for check in checks:
        status_file = os.path.join(folder, f"{check}.status")
        log_file = os.path.join(folder, f"{check}.log")
        if not os.path.exists(status_file) or not os.path.exists(log_file):
            rows.append((check, "FAIL", "did not run"))
            failed += 1
            continue
        status = open(status_file).read().strip()
        lines = [line.strip() for line in open(log_file) if line.strip()]
        pattern = re.compile(HEADLINES.get(check, r"."))
        found = [line for line in lines if pattern.search(line)]
        figure = "; ".join(found[-2:]) if found else (lines[-1] if lines else "empty log")
        if status != "0" or not found:
            failed += 1
            verdict = "FAIL"
        elif "not run" in figure:
            verdict = "N/A"
        else:
            verdict = "PASS"
        rows.append((check, verdict, figure[:150]))

    width = max(len(row[0]) for row in rows)
    print()
    print(f"{'check':<{width}}  result  figure")
    for check, verdict, figure in rows:
        print(f"{check:<{width}}  {verdict:<6}  {figure}")
    print(f"{len(rows) - failed} of {len(rows)} own checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
