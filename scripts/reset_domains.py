#!/usr/bin/env python3
"""Reset assertion check of the RTL: an asynchronous reset may assert only where every
flip-flop that samples what it clears is cleared by it too.

A reset that asserts at once reaches its flip-flops at no fixed time against the clock
edges of the flip-flops that read them. Where a reader has a reset of its own that the
assertion does not also drive, the reader can take part of the old value and part of the
reset one, or a pulse that the reset cuts short. So, for every flip-flop with an
asynchronous clear or set, the set of outside resets that can assert that pin at once must
hold the set of each flip-flop in its data, enable and synchronous-clear cone, and each
outside reset that the cone reads as data.

Not judged, and listed in the summary: flip-flops without an asynchronous reset (they are
loaded before they are read, which the testbench shows), the first stage of each
two-stage synchronizer (its input is the crossing itself), and the kit's cells and
memories, which the design instantiates and which are read as black boxes.

Input: `--write-stubs OUT MODEL...` writes black-box headers of the models; otherwise
the netlist that Yosys writes with write_json after proc and flatten. Each reset in
--resets is an outside pin; every other pin in a reset cone must be named in --static
(held in the functional mode) or the check fails, as it does on a file it cannot read.
"""

import argparse
import json
import sys
from collections import defaultdict

ASYNC_PORTS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_PORTS = {"CLK", "C"}


def is_register(cell_type):
    return cell_type.startswith("$") and ("dff" in cell_type or "dlatch" in cell_type or "sr" == cell_type[1:])


def write_stubs(out, models):
    """Black-box copies of the cell and memory models: each module header alone."""
    import re
    text = []
    for model in models:
        source = open(model).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", source, re.S | re.M):
            text.append(f"(* blackbox *)\nmodule {match.group(1)} ({match.group(2)});\nendmodule\n")
    if not text:
        print(f"reset-domains: no module header in {' '.join(models)}")
        return 2
    open(out, "w").write("// Written by scripts/reset_domains.py from the models: headers alone\n" + "\n".join(text))
    return 0


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--write-stubs":
        return write_stubs(sys.argv[2], sys.argv[3:])
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist after proc and flatten")
    parser.add_argument("--top", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="outside reset pins")
    parser.add_argument("--static", nargs="*", default=[], help="outside pins held in the functional mode")
    parser.add_argument("--first-stage", default="stage1_q",
                        help="name part of a synchronizer's first stage")
    parser.add_argument("--show", type=int, default=6, help="registers listed for each pair of groups")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset-domains: cannot read {args.netlist} ({error})")
        return 2

    # Drivers of every bit: a cell output or an outside pin
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("pin", name)
    cells = module["cells"]
    for cname, cell in cells.items():
        for pname, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pname]:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", cname)

    # Readable names of the register outputs: of all the names of a bit, the one deepest
    # in the hierarchy, which is the register's own
    bit_names = defaultdict(set)
    for nname, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names[bit].add(nname)

    registers = {name for name, cell in cells.items() if is_register(cell["type"])}
    black_boxes = {name for name, cell in cells.items()
                   if not cell["type"].startswith("$") or cell["type"].startswith("$mem")}

    def register_name(cname):
        # The SystemVerilog frontend names each register's cell after the variable
        if cname.startswith("$driver$"):
            return cname[len("$driver$"):]
        names = set()
        for bit in cells[cname]["connections"].get("Q", []):
            if isinstance(bit, int):
                names |= bit_names.get(bit, set())
        if not names:
            return cname
        return min(names, key=lambda name: (-name.count("."), len(name), name))

    cone_cache = {}

    def cone(bit):
        """Registers, black boxes and outside pins behind a bit, through logic alone."""
        if bit in cone_cache:
            return cone_cache[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in cone_cache:
                found |= cone_cache[current]
                continue
            source = driver.get(current)
            if source is None:
                found.add(("undriven", current))
                continue
            kind, name = source
            if kind == "pin":
                found.add(("pin", name))
            elif name in registers:
                found.add(("reg", name))
            elif name in black_boxes:
                found.add(("box", name))
            else:
                cell = cells[name]
                for pname, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack.extend(cell["connections"][pname])
        cone_cache[bit] = found
        return found

    failures = []
    resets = set(args.resets)
    static = set(args.static)

    # Outside resets that can assert each register's asynchronous pins, to a fixed point
    asserting = {}

    def async_sources(cname, trail=()):
        if cname in asserting:
            return asserting[cname]
        if cname in trail:
            failures.append(f"loop in the reset network at {register_name(cname)}")
            return set()
        cell = cells[cname]
        sources = set()
        for pname, bits in cell["connections"].items():
            if pname not in ASYNC_PORTS:
                continue
            for bit in bits:
                for kind, name in cone(bit):
                    if kind == "pin":
                        if name in resets:
                            sources.add(name)
                        elif name not in static:
                            failures.append(f"{register_name(cname)}: outside pin {name} in its reset cone is "
                                            "neither a reset nor static")
                    elif kind == "reg":
                        sources |= async_sources(name, trail + (cname,))
                    elif kind == "box":
                        failures.append(f"{register_name(cname)}: black box {name} in its reset cone")
        asserting[cname] = sources
        return sources

    for cname in registers:
        async_sources(cname)

    judged = 0
    skipped_plain = 0
    skipped_first = 0
    pairs = defaultdict(set)
    for cname in sorted(registers):
        reader_resets = asserting[cname]
        reader = register_name(cname)
        if not reader_resets:
            skipped_plain += 1
            continue
        if args.first_stage in reader.split(".")[-1]:
            skipped_first += 1
            continue
        judged += 1
        cell = cells[cname]
        for pname, bits in cell["connections"].items():
            if pname in ASYNC_PORTS or pname in CLOCK_PORTS or cell["port_directions"].get(pname) != "input":
                continue
            for bit in bits:
                for kind, name in cone(bit):
                    if kind == "reg":
                        missing = asserting[name] - reader_resets
                        if missing:
                            pairs[(register_name(name).rsplit(".", 1)[0], reader.rsplit(".", 1)[0],
                                   ",".join(sorted(missing)))].add((register_name(name), reader))
                    elif kind == "pin" and name in resets and name not in reader_resets:
                        pairs[(f"pin {name}", reader.rsplit(".", 1)[0], name)].add((name, reader))
                    elif kind == "undriven":
                        failures.append(f"{reader}: undriven bit in its cone")

    for message in sorted(set(failures)):
        print(f"error: {message}")
    for (source, reader, missing), members in sorted(pairs.items()):
        readers = sorted({r for _, r in members})
        sources = sorted({s for s, _ in members})
        print(f"crossing: {missing} asserts at once at {source} but not at {reader}: "
              f"{len(sources)} source and {len(readers)} reading registers, e.g. "
              f"{', '.join(sources[:args.show])} -> {', '.join(readers[:args.show])}")
    print(f"reset-domains: {len(registers)} register cells; {judged} with an asynchronous reset judged; "
          f"{skipped_first} synchronizer first stages and {skipped_plain} registers without an "
          f"asynchronous reset not judged; {len(black_boxes)} black boxes not judged; "
          f"{len(pairs)} crossings of a reset assertion")
    if failures or pairs:
        print("RESET DOMAINS FAIL")
        return 1
    print("RESET DOMAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
