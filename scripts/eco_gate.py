#!/usr/bin/env python3
"""ECO result gate"""

import argparse
import re
import sys

LINE = re.compile(r"^eco_extract: (\S+): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, "
                  r"(\d+) slew and (\d+) capacitance violations$")


def read_figures(path):
    with open(path) as log:
        found = [LINE.match(line.strip()) for line in log]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"eco_gate: FAIL, {path} has {len(found)} timing lines of flow/eco_extract.tcl, expected 1")
    match = found[0]
    return {"database": match.group(1), "setup": float(match.group(2)), "hold": float(match.group(3)),
            "slew": int(match.group(4)), "capacitance": int(match.group(5))}


ROUTE_LINE = re.compile(r"^eco_route: (\d+) violations open$")


def read_route_violations(path):
    with open(path) as log:
        found = [ROUTE_LINE.match(line.strip()) for line in log]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"eco_gate: FAIL, {path} has {len(found)} violation lines of flow/eco_route.tcl, expected 1")
    return int(found[0].group(1))


def main():
    parser = argparse.ArgumentParser(description="Fail where the ECO left timing worse than it found it")
    parser.add_argument("before", help="log of the extraction of the ECO's input")
    parser.add_argument("after", help="log of the extraction of the ECO's result")
    parser.add_argument("route", help="log of the ECO's routing session (flow/eco_route.tcl)")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    before = read_figures(args.before)
    after = read_figures(args.after)
    violations = read_route_violations(args.route)
    print(f"eco_gate: the routing session left {violations} violations", flush=True)
    for figures in (before, after):
        print(f"eco_gate: {figures['database']}: setup {figures['setup']:.1f} ps, hold {figures['hold']:.1f} ps, "
              f"{figures['slew']} slew and {figures['capacitance']} capacitance violations", flush=True)

    # Compare each slack below zero with what the ECO started from
    worse = []
    for kind in ("setup", "hold"):
        floor = min(before[kind], 0.0) - args.tolerance_ps
        if after[kind] < floor:
            worse.append(f"{kind} {after[kind]:.1f} ps against {before[kind]:.1f} ps before")
    if after["slew"] > before["slew"]:
        worse.append(f"{after['slew']} slew violations against {before['slew']} before")
    if after["capacitance"] > before["capacitance"]:
        worse.append(f"{after['capacitance']} capacitance violations against {before['capacitance']} before")

    # The router's input had none, so any violation left is the ECO's
    if violations:
        worse.append(f"{violations} routing violations")
    if worse:
        print(f"eco_gate: FAIL, the ECO left {'; '.join(worse)}", flush=True)
        sys.exit(1)
    print("eco_gate: PASS, no slack or limit is worse than before the ECO", flush=True)


if __name__ == "__main__":
    main()
