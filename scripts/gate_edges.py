#!/usr/bin/env python3
"""Rising edges of the 5.0 clock gates on the workload, against the edges each gate must pass."""

import argparse
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

LANES = 4
ENTRIES = 16
ENTRY_GATES = [f"u_combiner.g_lane[{lane}].u_table.g_entry[{index}].u_gate"
               for lane in range(LANES) for index in range(ENTRIES)]
GATES = ENTRY_GATES + ["u_gate_backward", "u_gate_format"]
GATE_PATTERN = re.compile(r"u_combiner\.g_lane\[\d+\]\.u_table\.g_entry\[\d+\]\.u_gate|u_gate_backward|u_gate_format")
CLASSES = [("lane-table entries", ENTRY_GATES),
           ("backward pass and rotator", ["u_gate_backward"]),
           ("formatter datapath", ["u_gate_format"])]


class InputError(Exception):
    pass


def expected_edges(packets, receive_cycles, spans, rearm_takes):
    """Edges each gate must pass, from the packets that reached TRACK and the RECEIVE spans."""
    edges = {}
    for lane in range(LANES):
        for index in range(ENTRIES):
            block = LANES * index + lane
            edges[ENTRY_GATES[lane * ENTRIES + index]] = sum(1 for blocks in packets if block < blocks)

    # One edge for the restart that opens each RECEIVE span, then per packet the start cycle, N
    # slots of four beats, beats 0 and 1 of the tail slot and three while the CORDIC finishes
    # block 0. Two arms within one restart's idle cycles open one span and show one restart.
    edges["u_gate_backward"] = spans + sum(1 + 4 * blocks + 2 + 3 for blocks in packets)

    # An STS take in the last RECEIVE cycle writes its bank two cycles later, after format_open has fallen
    edges["u_gate_format"] = receive_cycles + 2 * spans + rearm_takes
    return edges


# Sign-off activity
def read_rates(path):
    rates = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = line_pattern.match(line.strip())
        if match:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not rates:
        raise InputError(f"{path}: no activity lines")
    return rates


def rising_edges(name, rates, window_s):
    """Whole rising edges of a net that starts low, from its printed toggle rate."""
    if name not in rates:
        raise InputError(f"{name} is not in the activity")
    text = rates[name]
    try:
        rate = Decimal(text)
    except ArithmeticError:
        raise InputError(f"{name}: rate '{text}' is not a number")
    if not rate.is_finite() or rate < 0:
        raise InputError(f"{name}: rate '{text}' is not a count")

    # The rate is printed to a few digits, so half a unit of its last digit widens the tolerance
    rounding = Decimal(0) if rate == 0 else Decimal(5) * Decimal(10) ** (rate.as_tuple().exponent - 1)
    toggles = float(rate) * window_s
    tolerance = 0.01 + float(rounding) * window_s
    if tolerance >= 0.5:
        raise InputError(f"{name}: rate {text} is too coarse to give whole toggles over the window")
    if abs(toggles - round(toggles)) > tolerance:
        raise InputError(f"{name}: rate {text} gives {toggles:.4f} toggles, not a whole number within {tolerance:.3f}")
    return (round(toggles) + 1) // 2


def read_case(path):
    """Block count of each packet of a case file whose packets are each armed once."""
    packets = []
    blocks = None
    arms = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cfg" and int(words[1], 16) == 0x04:
            blocks = int(words[2], 16) & 0x7F
        elif words[0] == "arm":
            arms += 1
        elif words[0] == "noresult":
            raise InputError(f"{path}:{number}: a packet without a result")
        elif words[0] == "end":
            if arms != 1 or blocks is None or not 1 <= blocks <= 64:
                raise InputError(f"{path}:{number}: packet armed {arms} times with N = {blocks}")
            packets.append(blocks)
            arms = 0
    if not packets:
        raise InputError(f"{path}: no packets")
    return packets


def read_activity(folder, case):
    run = folder
    if (folder / "activity" / "activity.tcl").is_file():
        folder = folder / "activity"
    else:
        run = folder.parent
    if not (folder / "activity.tcl").is_file():
        raise InputError(f"no activity.tcl in {folder} or {folder}/activity")
    rates = read_rates(folder / "activity.tcl")
    log = (folder / "run.log").read_text()

    # The window runs from 0 to the end of the simulation, which the closing reset line gives
    clock = re.search(r"^SIGNOFF clock clk_cir (\S+) (\d+)$", log, re.M)
    end = re.findall(r"^SIGNOFF reset \S+ (\S+)$", log, re.M)
    if not clock or not end:
        raise InputError(f"{folder}/run.log: no clk_cir clock line or closing reset line")
    window_ns = float(end[-1])
    report = run / "report.json"
    if report.is_file():
        workload_ns = json.loads(report.read_text()).get("figures", {}).get("workload_ns")
        if workload_ns is None or abs(workload_ns - window_ns) > 0.01:
            raise InputError(f"{report}: workload_ns {workload_ns} against the run log's {window_ns} ns")
    window_s = window_ns * 1e-9
    cir_edges = rising_edges("clk_cir", rates, window_s)
    if cir_edges != int(clock.group(2)) + 1:
        raise InputError(f"clk_cir has {cir_edges} rising edges over {window_ns} ns, "
                         f"where the run log counts {clock.group(2)} periods")

    # Packets of the case, each shown done by the bench
    packets = read_case(case)
    done = re.findall(r"workload packet \d+ done", log)
    if len(done) != len(packets):
        raise InputError(f"{case} has {len(packets)} packets, and the run log shows {len(done)} done")

    # The clk_feat gate passes exactly the RECEIVE cycles, and its enable rises once per span
    receive_cycles = rising_edges("u_gate_feat.u_cell.GCLK", rates, window_s)
    spans = rising_edges("u_gate_feat.u_cell.GATE", rates, window_s)

    found = {name[:-len(".u_cell.GCLK")] for name in rates
             if name.endswith(".u_cell.GCLK") and GATE_PATTERN.fullmatch(name[:-len(".u_cell.GCLK")])}
    measured = {name: rising_edges(f"{name}.u_cell.GCLK", rates, window_s) for name in found}
    summary = f"window {window_ns} ns from {folder}"
    return summary, packets, len(packets), receive_cycles, spans, 0, measured


# Probe log of a simulation
def read_probe(path):
    arms = None
    packets = []
    receive = None
    feat_edges = None
    measured = {}
    ended = False
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("gate edges: "):
            continue
        words = line[len("gate edges: "):].split()
        if words == ["end"]:
            ended = True
        elif len(words) == 2 and words[0] == "arms":
            arms = int(words[1])
        elif len(words) == 4 and words[0] == "packet" and words[2] == "blocks":
            packets.append(int(words[3]))
        elif len(words) == 7 and words[:2] == ["receive", "cycles"]:
            receive = int(words[2]), int(words[4]), int(words[6])
        elif len(words) == 2 and words[0] == "u_gate_feat":
            feat_edges = int(words[1])
        elif len(words) == 2 and GATE_PATTERN.fullmatch(words[0]):
            if words[0] in measured:
                raise InputError(f"{path}: {words[0]} twice")
            measured[words[0]] = int(words[1])
        else:
            raise InputError(f"{path}: unread probe line '{line}'")
    if not ended or arms is None or receive is None or feat_edges is None:
        raise InputError(f"{path}: the probe's report is missing or cut short")
    if feat_edges != receive[0]:
        raise InputError(f"{path}: clk_feat passed {feat_edges} edges in {receive[0]} RECEIVE cycles")
    return f"probe in {path}", packets, arms, *receive, measured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--activity", type=Path, help="sign-off run or activity folder")
    source.add_argument("--log", type=Path, help="simulation log with the gate edge probe's report")
    parser.add_argument("--case", type=Path, default=Path("tests/cases/workload.case"),
                        help="the workload's case file, for the activity")
    args = parser.parse_args()

    try:
        if args.activity:
            summary, packets, arms, receive_cycles, spans, rearm_takes, measured = read_activity(args.activity, args.case)
        else:
            summary, packets, arms, receive_cycles, spans, rearm_takes, measured = read_probe(args.log)
    except (InputError, OSError, ValueError) as error:
        print(f"gate edges: FAIL, {error}")
        return 1

    print(f"gate edges: {summary}")
    print(f"gate edges: {len(packets)} packets of {', '.join(map(str, packets)) or 'no'} blocks, {arms} arms, "
          f"RECEIVE {receive_cycles} cycles in {spans} spans, {rearm_takes} ended by a re-arm at an STS take")

    expected = expected_edges(packets, receive_cycles, spans, rearm_takes)
    print(f"{'class':28} {'gates':>5} {'expected':>9} {'measured':>9}")
    for title, names in CLASSES:
        present = [name for name in names if name in measured]
        print(f"{title:28} {len(present):>5} {sum(expected[name] for name in names):>9} "
              f"{sum(measured[name] for name in present):>9}")

    failed = 0
    for name in GATES:
        if name not in measured:
            print(f"missing: {name}")
            failed += 1
        elif measured[name] != expected[name]:
            print(f"differs: {name} expected {expected[name]}, measured {measured[name]}")
            failed += 1
    for name in sorted(set(measured) - set(GATES)):
        print(f"unknown: {name} measured {measured[name]}")
        failed += 1
    if len(measured) != len(GATES):
        print(f"gate edges: FAIL, {len(measured)} gates in the input, where 5.0 has {len(GATES)}")
        return 1
    if failed:
        print(f"gate edges: FAIL, {failed} of {len(GATES)} gates differ")
        return 1
    print(f"gate edges: PASS, all {len(GATES)} gates as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
