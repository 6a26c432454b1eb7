#!/usr/bin/env python3
"""Verdict of one eqcheck run of the 4.0 equivalence, from its exit status and report.json.

A run passes only as EQUIVALENT (exit 0) with every compare point compared and none left
undecided. With --differ it passes only as NOT-EQUIVALENT (exit 1) with every point compared
and exactly those points found to differ. Its undecided points are listed but do not fail it,
so such a run must stand beside one that decides them. The points that differ and the
undecided points are listed either way.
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
    parser.add_argument("--differ", nargs="+", help="the points that must differ")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, no report ({error}), eqcheck exit {args.status}")
        return 1

    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    verdict = report.get("verdict", "none")
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    differ = sorted(point_name(item) for item in comparison.get("differences", []))
    truncated = comparison.get("differences_truncated", False)
    failing = sorted(point_name(item) for item in diagnosis.get("failing", []))
    open_points = sorted(point_name(item) for item in diagnosis.get("open", []))
    undecided = max(diagnosis.get("undecided", 0), len(open_points))
    found = diagnosis.get("failing_found", len(failing))
    seconds = (report.get("resources") or {}).get("wall_s")

    line = f"{args.name}: {verdict} (exit {args.status}), {compared} of {comparable} compare points compared"
    if seconds is not None:
        line += f", {seconds:.0f} s"
    print(line)
    if differ:
        print(f"{args.name}: differ ({len(differ)}{', more not listed' if truncated else ''}): {' '.join(differ)}")
    if failing and failing != differ:
        print(f"{args.name}: differ under the same inputs ({len(failing)}): {' '.join(failing)}")
    if compared < comparable:
        print(f"{args.name}: uncompared ({comparable - compared})")
    if undecided:
        print(f"{args.name}: undecided ({undecided})" + (f": {' '.join(open_points)}" if open_points else ""))
    if args.status not in (0, 1):
        print(f"{args.name}: {report.get('why', '')}")

    if args.differ is None:
        passed = (args.status == 0 and verdict == "EQUIVALENT" and comparable > 0 and compared == comparable
                  and not undecided and not differ and not failing)
    else:
        expected = sorted(args.differ)
        found_points = failing or differ
        passed = (args.status == 1 and verdict == "NOT-EQUIVALENT" and comparable > 0 and compared == comparable
                  and found_points == expected and found == len(expected))
        if not passed:
            print(f"{args.name}: expected to differ at exactly: {' '.join(expected)}")
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
