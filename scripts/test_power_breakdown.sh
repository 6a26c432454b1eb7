#!/usr/bin/env bash
# Usage: scripts/test_power_breakdown.sh [POWER_FOLDER NETLIST [WORK_FOLDER]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=$(realpath -e "${1:-$root/build/signoff/baseline_power}") || exit 1
netlist=$(realpath -e "${2:-$root/build/metal/layout/final.v}") || exit 1
work=${3:-$(mktemp -d)}
mkdir -p "$work"
script=$root/scripts/power_breakdown.py
status=0

# Copy of a run with one file replaced
make_case() {
    local case=$work/$1
    rm -rf "$case"
    mkdir -p "$case/power"
    ln -s "$folder/activity" "$case/activity"
    ln -s "$folder/report.json" "$case/report.json"
    for file in "$folder"/power/*; do ln -s "$file" "$case/power/"; done
    echo "$case"
}

expect() {
    local name=$1 code=$2 message=$3 case=$4
    "$script" "$case" "$netlist" > "$work/$name.out" 2> "$work/$name.err"
    local got=$?
    if [[ $got -eq $code ]] && grep -q -- "$message" "$work/$name.err" "$work/$name.out"; then
        echo "PASS $name (exit $got)"
    else
        echo "FAIL $name: exit $got, expected $code with '$message'"
        cat "$work/$name.err"
        status=1
    fi
}

expect good 0 "Read and traced" "$folder"

case=$(make_case truncated_row)
rm "$case/power/instances.tsv"
cp "$root/tests/cases/power_breakdown/instances_truncated.tsv" "$case/power/instances.tsv"
expect truncated_row 1 "row not parsed" "$case"

case=$(make_case truncated_lines)
rm "$case/power/instances.tsv"
head -n 200000 "$folder/power/instances.tsv" > "$case/power/instances.tsv"
expect truncated_lines 1 "have no power row" "$case"

case=$(make_case no_total)
rm "$case/report.json"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
    "$folder/report.json" "$case/report.json"
expect no_total 1 "no figure power_mw" "$case"

exit $status
