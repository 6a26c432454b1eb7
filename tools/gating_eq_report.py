#!/usr/bin/env python3
"""Verdict of one eqcheck run of the 5.0 equivalence, from its exit status and report.json."""

import argparse
import json
import re
import sys


def point_name(text):
    """eqcheck's name of a point, without the cell type of its register or a data pin's kind."""
    name = re.sub(r"\$[^:]*", "", text.strip())
    return name[:-len(":data")] if name.endswith(":data") else name


def constants(report):
    held = [item for item in report.get("assumes", []) if item.startswith("inputs held at constants")]
    return held[0] if held else "no inputs held at constants"


def free_run(args, report):
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    differ = comparison.get("differences") or []
    open_points = diagnosis.get("open") or []
    verdict = report.get("verdict", "none")
    print(f"{args.name}: {verdict} (exit {args.status}), {compared} of {comparable} compare points compared, "
          f"{constants(report)}")
    if differ:
        print(f"{args.name}: differ: {' '.join(point_name(item.get('golden', '')) for item in differ)}")
    if open_points:
        print(f"{args.name}: undecided: {len(open_points)}")
    return (args.status == 0 and verdict == "EQUIVALENT" and comparable > 0 and compared == comparable
            and not differ and not open_points)


def points_run(args, report):
    # A point left open counts as undecided, never as equal
    accepted = set()
    for path in args.accept:
        for line in open(path):
            accepted.update(line.split("#")[0].split())

    verdict = report.get("verdict", "none")
    reasons = report.get("reasons") or []
    failures = []

    # Compare points of both designs: all common, none open, broken or skipped
    collected = []
    for design in report.get("designs") or []:
        points = design.get("compare_points") or {}
        collected.append(points.get("collected", 0))
        skipped = sum((points.get("skipped") or {}).values())
        for key, value in (("one_sided", points.get("one_sided")), ("open", points.get("open")),
                           ("agreed_open", points.get("agreed_open")), ("broken", points.get("broken")),
                           ("skipped", skipped)):
            if value != 0:
                failures.append(f"{design.get('role')}: {value} points {key}")
        if points.get("common") != points.get("collected"):
            failures.append(f"{design.get('role')}: {points.get('common')} of {points.get('collected')} points common")
    if len(collected) != 2 or collected[0] != collected[1] or collected[0] == 0:
        failures.append(f"compare points of the two designs: {collected}")
    total = collected[0] if collected else 0

    # Points left: every one must be listed, and each must differ rather than stay open
    differ, undecided = [], []
    if verdict == "EQUIVALENT" and args.status == 0:
        pass
    elif verdict == "INCONCLUSIVE" and args.status == 2 and len(reasons) == 1 and reasons[0].get("code") == "points-left":
        reason = reasons[0]
        objects = reason.get("objects") or []
        if reason.get("objects_count") != len(objects):
            failures.append(f"the list of points is cut short ({len(objects)} of {reason.get('objects_count')})")
        for item in objects:
            kind, _, name = item.partition(" ")
            (differ if kind == "differs" else undecided).append(point_name(name))
        figures = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
        if not figures:
            failures.append("no count of the points left")
        else:
            if int(figures.group(1)) != len(differ):
                failures.append(f"{figures.group(1)} points differ, {len(differ)} listed")
            if int(figures.group(2)) != len(undecided) or undecided:
                undecided += ["?"] * max(0, int(figures.group(2)) - len(undecided))
    else:
        failures.append(f"{verdict} (exit {args.status}): {report.get('why', '')}")
        undecided = [f"all {total}"]
        print(f"{args.name}: {verdict} (exit {args.status}), {total} compare points, none decided; "
              f"{constants(report)}")
    if not undecided or undecided != [f"all {total}"]:
        print(f"{args.name}: {verdict} (exit {args.status}), {total} compare points: "
              f"{total - len(differ) - len(undecided)} equal, {len(differ)} differ, {len(undecided)} undecided; "
              f"{constants(report)}")
    found = set(differ)
    extra = sorted(found - accepted)
    missing = sorted(accepted - found)
    if undecided:
        failures.append(f"undecided ({len(undecided)}): {' '.join(undecided)}")
    if extra:
        failures.append(f"differ beyond the accepted points ({len(extra)}): {' '.join(extra)}")
    if missing:
        failures.append(f"accepted points that do not differ ({len(missing)}): {' '.join(missing)}")
    if not extra and not missing and found:
        print(f"{args.name}: the {len(found)} points that differ are exactly the accepted ones")
    for failure in failures:
        print(f"{args.name}: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of eqcheck")
    parser.add_argument("--accept", nargs="+", help="files of the points that must differ")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, no report ({error}), eqcheck exit {args.status}")
        return 1

    passed = points_run(args, report) if args.accept else free_run(args, report)
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
