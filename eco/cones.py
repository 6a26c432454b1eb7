#!/usr/bin/env python3
"""Find the endpoints whose logic differs between two netlists and write the new
netlist's fan-in cones of those endpoints as edits for the layout database. A net
of the new cones that the layout already has, with the same values, is reused."""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict


# Liberty functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match.start() for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            name = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', body).group(1)
            sequential = re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
            pins = {}
            pin_starts = [match for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body)]
            for pin_index, match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[match.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[match.group(1)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("'", "")
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = expression.replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b1\b', "MASK", expression)
    expression = re.sub(r'\b0\b', "0", expression)
    return compile(expression, text, "eval")


# Flat structural netlist
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        for match in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);', text, re.M):
            names = [name.strip() for name in match.group(3).split(",")]
            bounds = re.match(r'\[(\d+):(\d+)\]', match.group(2) or "")
            for name in names:
                if bounds:
                    high, low = int(bounds.group(1)), int(bounds.group(2))
                    expanded = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    expanded = [name]
                (self.inputs if match.group(1) == "input" else self.outputs).update(expanded)
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]+)?\s*\)', body):
                connection = pin.group(2)
                if not connection:
                    continue
                if connection.startswith("{"):
                    bits = re.findall(r'\\\S+\s|[^,\s{}]+', connection)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = clean(bit)
                else:
                    pins[pin.group(1)] = clean(connection)
            self.instances[clean(name)] = (master, pins)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$")[0]


# Ties that synthesis or the layout made, such as _1908_ or u_bank0.u_macro_4816,
# are constants. A tie that the RTL places by name is a leaf of its own.
def generated(instance):
    return re.search(r'_\d+_?$', instance) is not None


class Logic:
    """Combinational gates between leaves (registers, macros, ports, tie cells named in
    the RTL) and endpoints (their inputs and the output ports)."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.leaves = {}
        self.endpoints = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            combinational = cell is not None and not cell["sequential"]
            tie = master.endswith("__conb_1")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0] if cell else None
                if direction is None:
                    direction = "output" if pin in ("Q", "Q_N", "GCLK", "X", "Y") or pin.startswith("dout") else "input"
                if direction == "output":
                    if tie and generated(name):
                        self.leaves[net] = ("const", 1 if pin == "HI" else 0)
                    elif combinational and not tie:
                        self.driver[net] = (name, pin)
                    else:
                        self.leaves[net] = ("cell", register_name(name), pin)
                elif not combinational:
                    self.endpoints[("cell", register_name(name), pin)] = net
        # An enable flip-flop's next state is its D when DE is high and its own
        # output otherwise, so it compares with a plain flip-flop behind a mux.
        self.enables = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell and cell["sequential"] and "DE" in pins and "D" in pins:
                register = register_name(name)
                self.enables[("cell", register, "D")] = (pins["DE"], ("cell", register, "Q"))
                self.endpoints.pop(("cell", register, "DE"), None)
        for port in netlist.inputs:
            self.leaves[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints[("port", port)] = port

    def cone(self, net, gates, leaves, reused=None):
        stack = [net]
        first = True
        while stack:
            net = stack.pop()
            if net in self.leaves:
                leaves.add(self.leaves[net])
            elif reused is not None and not first and net in reused:
                leaves.add(("layout", reused[net]))
            elif net in self.driver:
                name = self.driver[net][0]
                first = False
                if name not in gates:
                    gates.add(name)
                    master, pins = self.netlist.instances[name]
                    for pin, input_net in pins.items():
                        if self.cells[master]["pins"][pin][0] == "input":
                            stack.append(input_net)
            else:
                leaves.add(("undriven", net))

    def simulate(self, values, mask, functions):
        cache = {}

        def value(net):
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                if current in self.leaves:
                    leaf = self.leaves[current]
                    cache[current] = (mask if leaf[1] else 0) if leaf[0] == "const" else values(leaf)
                    stack.pop()
                    continue
                if current not in self.driver:
                    cache[current] = 0
                    stack.pop()
                    continue
                name, out_pin = self.driver[current]
                master, pins = self.netlist.instances[name]
                inputs = [pins[pin] for pin, (direction, _) in self.cells[master]["pins"].items()
                          if direction == "input" and pin in pins]
                missing = [net for net in inputs if net not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {pin: cache[pins[pin]] for pin, (direction, _) in self.cells[master]["pins"].items()
                         if direction == "input" and pin in pins}
                result = eval(functions[(master, out_pin)], {"MASK": mask}, {"v": scope}) & mask
                cache[current] = result
                stack.pop()
            return cache[net]

        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layout", help="netlist of the layout that the change is made on")
    parser.add_argument("--out", help="edits for the layout database")
    parser.add_argument("--check", action="store_true",
                        help="only compare the endpoints that both netlists have, and fail on any difference")
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out of the check, such as scan outputs")
    parser.add_argument("--vectors", type=int, default=1 << 16)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--alias", nargs="*", default=[],
                        help="LAYOUT=NETLIST: a cell of --after that holds a register of --before under another name")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function:
                functions[(master, pin)] = compile_function(function)
    after_netlist = Netlist(args.after)
    for alias in args.alias:
        old, _, new = alias.partition("=")
        if old not in after_netlist.instances or not new or new in after_netlist.instances:
            sys.exit(f"cones: alias {alias} names no cell of {args.after}, or a name that it already has")
        after_netlist.instances[new] = after_netlist.instances.pop(old)
    before = Logic(Netlist(args.before), cells)
    after = Logic(after_netlist, cells)

    # Same random value on a leaf of the same name in both netlists
    mask = (1 << args.vectors) - 1
    seeds = {}

    def leaf_value(leaf):
        if leaf not in seeds:
            seeds[leaf] = random.Random(repr(leaf)).getrandbits(args.vectors)
        return seeds[leaf]

    value_before = before.simulate(leaf_value, mask, functions)
    value_after = after.simulate(leaf_value, mask, functions)

    def next_state(logic, value, endpoint):
        result = value(logic.endpoints[endpoint])
        if endpoint in logic.enables:
            enable_net, output = logic.enables[endpoint]
            enable = value(enable_net)
            result = (enable & result) | (~enable & mask & leaf_value(output))
        return result

    # A finished layout against its netlist: every common endpoint must agree
    if args.check:
        common = sorted(endpoint for endpoint in set(before.endpoints) & set(after.endpoints)
                        if not (endpoint[0] == "port" and any(fnmatch.fnmatchcase(endpoint[1], pattern)
                                                              for pattern in args.skip)))
        differ = [endpoint for endpoint in common
                  if next_state(before, value_before, endpoint) != next_state(after, value_after, endpoint)]
        for endpoint in differ:
            print("cones: differs " + " ".join(endpoint))
        print(f"cones: {len(common)} common endpoints, {len(differ)} differ, {args.vectors} vectors")
        sys.exit(1 if differ or not common else 0)

    # Endpoints that differ, or that read a leaf the old netlist lacks
    old_leaves = set(before.leaves.values())
    changed = []
    for endpoint, net in sorted(after.endpoints.items()):
        if endpoint not in before.endpoints:
            print(f"cones: {endpoint} is new", file=sys.stderr)
            changed.append(endpoint)
            continue
        gates, leaves = set(), set()
        after.cone(net, gates, leaves)
        undriven = [leaf for leaf in leaves if leaf[0] == "undriven"]
        if undriven:
            sys.exit(f"cones: {endpoint} reads undriven nets {undriven[:3]}")
        if leaves - old_leaves - {leaf for leaf in leaves if leaf[0] == "const"}:
            changed.append(endpoint)
        elif next_state(before, value_before, endpoint) != next_state(after, value_after, endpoint):
            changed.append(endpoint)
    # A register that lost its reset or set keeps its cell, with the pin held
    # inactive from a tie
    registers = {endpoint[1] for endpoint in after.endpoints if endpoint[0] == "cell"}
    tied = {}
    missing = []
    for endpoint in before.endpoints:
        if endpoint in after.endpoints:
            continue
        if endpoint[0] == "cell" and endpoint[1] in registers and endpoint[2] in ("RESET_B", "SET_B"):
            if value_before(before.endpoints[endpoint]) != mask:
                tied[endpoint] = "{const 1}"
                changed.append(endpoint)
        else:
            missing.append(endpoint)
    if missing:
        sys.exit(f"cones: endpoints gone from the new netlist: {missing[:5]}")
    carried = [endpoint for endpoint in changed if endpoint not in tied]
    unsupported = [endpoint for endpoint in carried if endpoint in after.enables and endpoint not in before.enables]
    if unsupported:
        sys.exit(f"cones: the next state of enable flip-flops changed, which needs a mux ahead of the layout's "
                 f"flip-flop: {unsupported[:3]}")

    # A net of the new cones whose values equal those of a net of the layout is
    # taken from the layout. The layout's own netlist is simulated, since repair
    # may have moved a net of the old netlist to another function under the
    # same name. Constant-looking nets are left out, since a rare term would
    # hide in them, and a net of the same unit is preferred.
    reused = {}
    if args.layout:
        layout = Logic(Netlist(args.layout), cells)
        value_layout = layout.simulate(leaf_value, mask, functions)
        signatures = {}
        for net in sorted(layout.driver):
            value = value_layout(net)
            if 0 < value < mask:
                signatures.setdefault(value, []).append(net)
        candidates, leaves = set(), set()
        for endpoint in carried:
            after.cone(after.endpoints[endpoint], candidates, leaves)
        for name in candidates:
            unit = name.rpartition(".")[0]
            for pin, net in after.netlist.instances[name][1].items():
                if after.driver.get(net) == (name, pin) and value_after(net) in signatures:
                    matches = signatures[value_after(net)]
                    local = [match for match in matches if unit and match.startswith(unit + ".")]
                    reused[net] = (local or matches)[0]

    # The new cones, gates shared between endpoints once
    gates, leaves = set(), set()
    for endpoint in carried:
        after.cone(after.endpoints[endpoint], gates, leaves, reused)
    names = {}
    for gate in sorted(gates):
        unit, _, local = gate.rpartition(".")
        names[gate] = f"{unit}.{args.prefix}{local.strip('_')}" if unit else f"{args.prefix}{local.strip('_')}"
    nets = {}

    def net_reference(net):
        if net in reused and net not in [after.endpoints[endpoint] for endpoint in carried]:
            return "{layout " + reused[net] + "}"
        if net in after.leaves:
            leaf = after.leaves[net]
            return "{" + " ".join(str(part) for part in leaf) + "}"
        if net not in nets:
            driver = names[after.driver[net][0]]
            nets[net] = f"{driver}_{after.driver[net][1]}"
        return "{net " + nets[net] + "}"

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/cones.py from {args.before} and {args.after}\n")
        out.write(f"set eco_endpoints {{\n")
        for endpoint in changed:
            source = tied[endpoint] if endpoint in tied else net_reference(after.endpoints[endpoint])
            out.write("  {" + " ".join(endpoint) + " " + source + "}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate in sorted(gates):
            master, pins = after.netlist.instances[gate]
            connections = " ".join(f"{pin} {net_reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{names[gate]} {master} {{{connections}}}}}\n")
        out.write("}\n")
        tie_leaves = sorted(leaf for leaf in leaves if leaf[0] == "cell" and leaf not in old_leaves)
        out.write("set eco_ties {\n")
        for leaf in sorted({leaf[1] for leaf in tie_leaves}):
            instance = next(name for name in after.netlist.instances if register_name(name) == leaf)
            out.write(f"  {{{instance} {after.netlist.instances[instance][0]}}}\n")
        out.write("}\n")
    print(f"cones: {len(changed)} endpoints changed, {len(gates)} gates in their new cones, "
          f"{len(tie_leaves)} new tie outputs, {len(set(reused.values()) & {leaf[1] for leaf in leaves if leaf[0] == 'layout'})} "
          f"nets of the layout reused, {args.vectors} vectors")
    for endpoint in changed:
        print("cones: changed " + " ".join(endpoint))


if __name__ == "__main__":
    main()
