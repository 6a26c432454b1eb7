#!/usr/bin/env python3
"""Copy of an RTL tree in which every clock gate on an SRAM clock pin becomes an enable.

The gate goes, the macro pin takes the gate's input clock, and the port's select
becomes csb | !(enable | test_enable). A port whose clock edge is held back acts as
a port that sees csb high at that edge, which the macro model proof in this folder
shows, so the copy has the function of the gated design with plain macro clocks.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\n\s*\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
REVISION = re.compile(r"localparam\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h[0-9A-Fa-f]+\s*;")


def connections(body):
    return {pin: net.strip() for pin, net in CONNECTION.findall(body)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the gated RTL")
    parser.add_argument("--top", default="sts_combiner.sv")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--macros", default="sram_512x32,sram_256x32")
    parser.add_argument("--expect", type=int, required=True, help="number of gated clock pins")
    parser.add_argument("--revision-from", help="ahb_slave.sv whose REVISION the copy takes")
    args = parser.parse_args()

    source = Path(args.rtl)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    text = (source / args.top).read_text()
    instances = [(match, match.group(1), match.group(2), connections(match.group(3)))
                 for match in INSTANCE.finditer(text)]
    gates = {pins["gclk"]: (name, pins, match) for match, module, name, pins in instances
             if module == "clock_gate"}
    macros = set(args.macros.split(","))

    edits = []
    for match, module, name, pins in instances:
        if module not in macros:
            continue
        body = match.group(0)
        for port in "01":
            clock = pins.get("clk" + port)
            if clock not in gates:
                print(f"gates_as_enables: {name} clk{port} is not gated ({clock})")
                continue
            gate, gate_pins, _ = gates[clock]
            select = pins["csb" + port]
            enable = f"({select}) | !(({gate_pins['enable']}) | ({gate_pins['test_enable']}))"
            body = re.sub(rf"\.clk{port}(\s*)\({re.escape(clock)}\)",
                          lambda m: f".clk{port}{m.group(1)}({gate_pins['clk']})", body)
            body = re.sub(rf"\.csb{port}(\s*)\({re.escape(select)}\)",
                          lambda m: f".csb{port}{m.group(1)}({enable})", body)
            edits.append(clock)
            print(f"gates_as_enables: {name} clk{port} {gate} clk {gate_pins['clk']} "
                  f"enable {gate_pins['enable']} test {gate_pins['test_enable']} csb {select}")
        text = text.replace(match.group(0), body, 1)

    # The gate goes only where its output feeds that one macro pin
    for clock in edits:
        text = text.replace(gates[clock][2].group(0) + "\n", "", 1)
    statements = re.sub(r"^\s*logic\b[^;]*;", "", text, flags=re.M)
    for clock in edits:
        if re.search(rf"(?<![\w.]){re.escape(clock)}(?!\w)", statements):
            print(f"gates_as_enables: {clock} of {gates[clock][0]} has other loads")
            return 1

    (out / args.top).write_text(text)

    if args.revision_from:
        line = REVISION.search(Path(args.revision_from).read_text()).group(0)
        slave = out / "ahb_slave.sv"
        slave_text, count = REVISION.subn(line, slave.read_text())
        if count != 1:
            print("gates_as_enables: no REVISION in ahb_slave.sv")
            return 1
        slave.write_text(slave_text)
        print(f"gates_as_enables: {line}")

    print(f"gates_as_enables: {len(edits)} gated clock pins taken as enables")
    if len(edits) != args.expect:
        print(f"gates_as_enables: expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
