#!/usr/bin/env python3
"""Verdict of one eqcheck run of the 2.0 equivalence, from its exit status and report.json.

Without --differ the run must be EQUIVALENT (exit 0). With --differ it must be
NOT-EQUIVALENT (exit 1) with exactly those points failing and none undecided.
"""

import argparse
import json
import sys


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
    points = comparison.get("compare_points_comparable", "?")
    compared = comparison.get("compare_points_compared", "?")
    failing = sorted(item["golden"] for item in diagnosis.get("failing", []))
    if not failing:
        failing = sorted(item["golden"] for item in comparison.get("differences", []))
    undecided = diagnosis.get("undecided", 0)
    open_points = [item if isinstance(item, str) else item.get("golden", str(item))
                   for item in diagnosis.get("open", [])]
    verdict = report.get("verdict", "none")
    seconds = (report.get("resources") or {}).get("wall_s")

    line = (f"{args.name}: {verdict} (exit {args.status}), {compared} of {points} compare points compared")
    if seconds is not None:
        line += f", {seconds:.0f} s"
    print(line)
    if failing:
        print(f"{args.name}: differ ({len(failing)}): {' '.join(failing)}")
    if undecided or open_points:
        print(f"{args.name}: undecided ({undecided}): {' '.join(open_points)}")
    if args.status not in (0, 1):
        print(f"{args.name}: {report.get('why', '')}")

    if args.differ is None:
        passed = args.status == 0 and verdict == "EQUIVALENT"
    else:
        expected = sorted(args.differ)
        passed = (args.status == 1 and verdict == "NOT-EQUIVALENT" and failing == expected
                  and not undecided and not open_points)
        if not passed:
            print(f"{args.name}: expected to differ at exactly: {' '.join(expected)}")
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
