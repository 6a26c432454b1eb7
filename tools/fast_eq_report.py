#!/usr/bin/env python3
"""Verdict of one eqcheck run of the 3.0 equivalence, from its exit status and report.json.

Without --differ the run must be EQUIVALENT (exit 0) with every compare point compared.
With --differ it must be NOT-EQUIVALENT (exit 1) with exactly those points failing, the
list complete and nothing undecided. eqcheck stops a NOT-EQUIVALENT run at the first points
it refutes and proves nothing about the rest, so only an EQUIVALENT run shows the other
points equal.
"""

import argparse
import json
import sys


def point_name(item):
    if isinstance(item, str):
        return item
    return item.get("golden") or item.get("point") or str(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of eqcheck")
    parser.add_argument("--differ", nargs="*", help="the points that must differ")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, no report ({error}), eqcheck exit {args.status}")
        return 1

    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    failing = sorted(point_name(item) for item in comparison.get("differences", []))
    if not failing:
        failing = sorted(point_name(item) for item in diagnosis.get("failing", []))
    causes = sorted(item.get("candidate", "") for item in diagnosis.get("failing", []) if isinstance(item, dict))
    truncated = comparison.get("differences_truncated", False)
    open_points = sorted(point_name(item) for item in diagnosis.get("open", []))
    undecided = max(diagnosis.get("undecided", 0), len(open_points))
    verdict = report.get("verdict", "none")
    seconds = (report.get("resources") or {}).get("wall_s")

    line = f"{args.name}: {verdict} (exit {args.status}), {compared} of {comparable} compare points compared"
    if seconds is not None:
        line += f", {seconds:.0f} s"
    print(line)
    if failing:
        print(f"{args.name}: differ ({len(failing)}{', more not listed' if truncated else ''}): {' '.join(failing)}")
    if causes and causes != failing:
        print(f"{args.name}: first failing in the netlist: {' '.join(causes)}")
    if undecided:
        print(f"{args.name}: undecided ({undecided}): {' '.join(open_points)}")
    if args.status not in (0, 1):
        print(f"{args.name}: {report.get('why', '')}")

    every_point = comparable > 0 and compared == comparable
    if args.differ is None:
        passed = args.status == 0 and verdict == "EQUIVALENT" and every_point and not failing
    else:
        expected = sorted(args.differ)
        passed = (args.status == 1 and verdict == "NOT-EQUIVALENT" and every_point and failing == expected
                  and not truncated and not undecided)
        if not passed:
            print(f"{args.name}: expected to differ at exactly: {' '.join(expected)}")
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
