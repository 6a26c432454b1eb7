#!/usr/bin/env python3
"""Breakdown of a sign-off power result by unit, clock, macro port and instance."""

import argparse
import json
import re
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
TOLERANCE = 0.001
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

REGISTER = re.compile(r"^(s?e?df|dl[rx])")
CLOCK_GATE = re.compile(r"^s?dlclkp")
PASS_THROUGH = re.compile(r"^(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|probe_p)")
MUX = re.compile(r"^mux2i?$")
TIE = re.compile(r"^conb$")
PHYSICAL = (("fill", re.compile(r"^fill")), ("tap", re.compile(r"^tapvpwrvgnd")),
            ("antenna", re.compile(r"^diode")), ("decap", re.compile(r"^decap")))
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
MACRO_CLOCK_PIN = re.compile(r"^clk(\d+)$")


class Failure(Exception):
    pass


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell[len(LIBRARY_PREFIX):]) if cell.startswith(LIBRARY_PREFIX) else None


def is_macro(cell):
    return not cell.startswith(LIBRARY_PREFIX)


def is_register(cell):
    base = base_cell(cell)
    return base is not None and bool(REGISTER.match(base))


def physical_kind(cell):
    base = base_cell(cell) or ""
    return next((kind for kind, pattern in PHYSICAL if pattern.match(base)), None)


def mw(value):
    return f"{value + 0.0:.3f}" if round(value, 3) else "0.000"


# Inputs

def read_figures(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures") or {}
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: header missing or changed")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: row not parsed: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path}:{number}: parts do not add up to total_w")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = entry.match(line)
        try:
            density, duty = float(found[2]), float(found[3])
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: entry not parsed: {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", found[1])] = (density, duty)
    if not activity:
        raise Failure(f"{path}: no activity entries")
    return activity


def read_macro_mw(limits):
    try:
        table = tomllib.loads(Path(limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{limits}: {error}")
    return table.get("power", {}).get("macro_mw", {})


def read_clock_energy(folder):
    """{macro cell: {clock pin: [(when, mean of rise and fall energy in pJ)]}} from the macro Liberty of the run."""
    energy = {}
    files = sorted((folder / "power").glob("macro*.lib"))
    if not files:
        raise Failure(f"{folder / 'power'}: no macro Liberty")
    for path in files:
        text = path.read_text()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for cell, after in zip(cells, cells[1:] + [None]):
            pins = energy.setdefault(cell[1], {})
            for pin in re.finditer(r"\bpin\s*\(\s*(clk\d+)\s*\)\s*\{(.*?)\n\s*timing\s*\(", text[cell.end():after.start() if after else len(text)], re.S):
                groups = []
                for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)fall_power.*?values\s*\(\s*\"([^\"]+)\"", pin[2], re.S):
                    when = re.search(r'when\s*:\s*"([^"]*)"', group[1])
                    rise = re.search(r'rise_power.*?values\s*\(\s*"([^"]+)"', group[1], re.S)
                    if not rise or "," in rise[1] or "," in group[2]:
                        raise Failure(f"{path}: {cell[1]}.{pin[1]} internal power is not scalar")
                    groups.append((when[1] if when else "", (float(rise[1]) + float(group[2])) / 2))
                if not groups:
                    raise Failure(f"{path}: {cell[1]}.{pin[1]} has no internal power")
                pins.setdefault(pin[1], groups)
    return energy


class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        if re.search(r"\\\S*;", text):
            raise Failure(f"{path}: an escaped name holds a semicolon")
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or re.search(r"^\s*assign\b", text, re.M):
            raise Failure(f"{path}: expected one flat module without assigns")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("wire", "input", "output", "inout"):
                if word == "input":
                    names = re.sub(r"^\[[^\]]*\]", "", statement.split(None, 1)[1])
                    self.inputs.update(name.strip() for name in names.split(","))
                continue
            found = instance.match(statement)
            if not found:
                raise Failure(f"{path}: statement not parsed: {statement[:80]!r}")
            cell, name = found[1], found[2].lstrip("\\")
            self.cells[name] = cell
            pins = {}
            for pin, net in connection.findall(found[3]):
                net = net.strip().lstrip("\\")
                if net and not net.startswith("{"):
                    pins[pin] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (is_macro(cell) and pin.startswith("dout")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# Clocks

class Clocks:
    """Traces every clock pin back to its root, and marks the cells that carry a clock."""

    def __init__(self, netlist, activity):
        self.netlist = netlist
        self.activity = activity
        self.net_clock = {}
        self.root_density = {}
        self.sinks = {}
        for name, cell in netlist.cells.items():
            pins = netlist.pins[name]
            if is_macro(cell):
                for pin, net in pins.items():
                    if MACRO_CLOCK_PIN.match(pin):
                        self.sinks[(name, pin)] = self.trace(net)
            elif is_register(cell):
                pin = next((pin for pin in REGISTER_CLOCK_PINS if pin in pins), None)
                self.sinks[(name, "")] = self.trace(pins[pin]) if pin else "no clock pin"
        self.network = self.forward()

    # Take the mux input that the workload selects, so that the scan bypass is not taken for the clock.
    def selected(self, name):
        pins = self.netlist.pins[name]
        select = self.activity.get(f"{name}.S")
        if select is None:
            raise Failure(f"no activity for the select of clock mux {name}")
        return pins.get("A1" if select[1] > 0.5 else "A0")

    def primary_input(self, name):
        cell = base_cell(self.netlist.cells[name]) or ""
        pins = self.netlist.pins[name]
        if CLOCK_GATE.match(cell):
            return pins.get("CLK")
        if MUX.match(cell):
            return self.selected(name)
        return pins.get("A")

    def trace(self, net):
        path = []
        label = None
        while label is None:
            if net in self.net_clock:
                label = self.net_clock[net]
                break
            if net in path:
                label = "unresolved (loop)"
                break
            path.append(net)
            if net in self.netlist.inputs and net not in self.netlist.drivers:
                label = net
                self.root_density[label] = self.activity.get(net, (None,))[0]
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                label = "undriven"
                break
            name = driver[0]
            cell = self.netlist.cells[name]
            base = base_cell(cell) or ""
            if CLOCK_GATE.match(base):
                inner = self.trace(self.netlist.pins[name].get("CLK"))
                label = f"{inner} gated by {name.split('.')[0]}"
            elif PASS_THROUGH.match(base) or MUX.match(base):
                net = self.primary_input(name)
                if net is None:
                    label = f"unresolved ({name})"
            elif is_register(cell) and name.startswith("u_clock_reset.") and "div" in name:
                divided = re.search(r"(\w+?)_div", name.split(".", 1)[1])
                label = f"clk_{divided[1]}" if divided else f"divided by {name}"
                self.root_density[label] = self.activity.get(f"{name}.{driver[1]}", (None,))[0]
            elif TIE.match(base):
                label = "no clock (tied off)"
            else:
                label = f"unresolved ({name})"
        for net in path:
            self.net_clock[net] = label
        return label

    def forward(self):
        """{cell: clock} of every non-register cell that a clock port reaches through logic."""
        # This is the timer's clock network. The divider flops stop it, but the bypass delay cells reach the
        # divided roots, and the loads of the divider outputs outside the roots stay out, as in the timer.
        roots = {label for label in self.sinks.values() if label in self.netlist.inputs}
        network = {}
        queue = list(roots)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for name, pin in self.netlist.loads.get(net, ()):
                cell = self.netlist.cells[name]
                if name in network or is_macro(cell) or is_register(cell):
                    continue
                base = base_cell(cell) or ""
                passes = CLOCK_GATE.match(base) or PASS_THROUGH.match(base) or MUX.match(base)
                network[name] = self.trace(self.primary_input(name) if passes else net)
                for out_pin, out_net in self.netlist.pins[name].items():
                    if out_pin in OUTPUT_PINS and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
        return network


# Tables

def rst_table(title, header, rows, notes=()):
    columns = list(zip(*([header] + rows))) if rows else [[text] for text in header]
    widths = [max(len(str(text)) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                         for index, (text, width) in enumerate(zip(cells, widths))).rstrip()

    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()
    for note in notes:
        print(note)
        print()


def compare_table(title, key_header, columns, base, new, change_column, notes=()):
    """columns: [(header, index, format)]; base, new: {key: values}; change shown for change_column."""
    header = [key_header]
    for name, _, _ in columns:
        header += [f"{name} base", f"{name} new"]
    header.append("change")
    rows = []
    keys = [key for key in base if key != "total"] + [key for key in new if key not in base]
    for key in keys + (["total"] if "total" in base else []):
        row = [key]
        for _, index, form in columns:
            row += [form(side[key][index]) if key in side else "-" for side in (base, new)]
        if key in base and key in new:
            change = new[key][change_column] - base[key][change_column]
            row.append(f"{change:+.3f}" if round(change, 3) else "0.000")
        else:
            row.append("-")
        rows.append(row)
    rst_table(title, header, rows, notes)


class Breakdown:
    def __init__(self, folder, netlist_path, limits):
        folder = Path(folder)
        self.folder = folder
        self.figures = read_figures(folder)
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.energy = read_clock_energy(folder)
        fixed_mw = read_macro_mw(limits)
        self.netlist = Netlist(netlist_path)
        if missing := self.netlist.cells.keys() - self.rows.keys():
            raise Failure(f"{len(missing)} instances of the netlist have no power row, e.g. {sorted(missing)[0]}")
        if extra := self.rows.keys() - self.netlist.cells.keys():
            raise Failure(f"{len(extra)} power rows name no instance of the netlist, e.g. {sorted(extra)[0]}")
        self.clocks = Clocks(self.netlist, self.activity)
        self.fixed = {name: fixed_mw.get(cell, 0.0) / 1e3 for name, cell in self.netlist.cells.items() if is_macro(cell)}
        self.group = {}
        for name, cell in self.netlist.cells.items():
            if is_macro(cell):
                self.group[name] = "macro"
            elif name in self.clocks.network:
                self.group[name] = "clock"
            elif is_register(cell):
                self.group[name] = "sequential"
            else:
                self.group[name] = "combinational"

    def total(self, name):
        return self.rows[name][4] + self.fixed.get(name, 0.0)

    # 1. figures

    def figure_rows(self):
        rows = self.rows.values()
        sums = {
            "internal_power_mw": sum(row[1] for row in rows),
            "switching_power_mw": sum(row[2] for row in rows),
            "leakage_power_mw": sum(row[3] for row in rows),
            "power_mw": sum(row[4] for row in rows) + sum(self.fixed.values()),
        }
        for group in ("clock", "sequential", "combinational", "macro"):
            sums[f"{group}_power_mw"] = sum(self.total(name) for name, kind in self.group.items() if kind == group)
        sums["combinational_power_mw"] -= self.figures.get("pad_power_mw", 0.0) / 1e3
        result = {}
        for name in FIGURES:
            figure, own = self.figures[name], sums[name] * 1e3
            error = abs(own - figure) / abs(figure) if figure else abs(own)
            result[name] = (figure, own, error)
        return result

    def check(self):
        bad = [f"{name}: sign-off {figure:.4f} mW, rows {own:.4f} mW ({100 * error:.3f} %)"
               for name, (figure, own, error) in self.figure_rows().items() if error > TOLERANCE]
        if bad:
            raise Failure(f"{self.folder}: the rows do not reproduce the figures within {100 * TOLERANCE:g} %: " + "; ".join(bad))

    def macro_split(self):
        macro_rows = sum(self.rows[name][4] for name in self.fixed) * 1e3
        counts = {}
        for name, milliwatts in self.fixed.items():
            key = (self.netlist.cells[name], milliwatts * 1e3)
            counts[key] = counts.get(key, 0) + 1
        return macro_rows, counts

    # 2. units

    def unit_of(self, name):
        kind = physical_kind(self.netlist.cells[name])
        if kind:
            return kind
        if name.startswith("sram_pin_"):
            return "SRAM pin drivers"
        if name.startswith("spare_"):
            return "spares"
        if name.startswith("clock_") or "_trunk" in name or "_head" in name:
            return "clock tree"
        if name.startswith("u_"):
            return name.split(".")[0]
        return "top level, " + (re.sub(r"[\d_]+$", "", name) or "synthesized")

    def unit_rows(self):
        units = {}
        for name, row in self.rows.items():
            entry = units.setdefault(self.unit_of(name), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(1, 4):
                entry[index] += row[index] * 1e3
            entry[4] += self.total(name) * 1e3
        return dict(sorted(units.items(), key=lambda item: -item[1][4]))

    # 3. clocks

    def clock_rows(self):
        clocks = {}

        def add(label, column, count, watts):
            entry = clocks.setdefault(label, [0, 0.0, 0, 0.0, 0, 0.0, 0.0])
            entry[2 * column] += count
            entry[2 * column + 1] += watts * 1e3
            entry[6] += watts * 1e3

        for (name, pin), label in self.clocks.sinks.items():
            if self.group[name] == "sequential":
                add(label, 0, 1, self.total(name))
        for name, label in self.clocks.network.items():
            add(label, 1, 1, self.total(name))
        for port in self.macro_ports():
            add(port["clock"], 2, 1, port["share_w"])
        rest = [name for name, kind in self.group.items() if kind == "combinational"]
        ordered = dict(sorted(clocks.items(), key=lambda item: (item[0].startswith(("no clock", "unresolved", "undriven")), item[0])))
        ordered["other cells"] = [0, 0.0, 0, 0.0, 0, 0.0, sum(self.total(name) for name in rest) * 1e3]
        self.other_cells = len(rest)
        return ordered

    # 4. macros

    def when_probability(self, macro, when):
        probability = 1.0
        for literal in filter(None, (part.strip() for part in when.split("&"))):
            pin = literal.lstrip("!")
            if not re.fullmatch(r"\w+", pin):
                raise Failure(f"when condition {when!r} of {macro} is not a plain product")
            duty = self.activity.get(f"{macro}.{pin}")
            if duty is None:
                raise Failure(f"no activity for {macro}.{pin}")
            probability *= (1 - duty[1]) if literal.startswith("!") else duty[1]
        return probability

    def macro_ports(self):
        if hasattr(self, "_ports"):
            return self._ports
        ports = []
        for name in sorted(self.fixed):
            cell = self.netlist.cells[name]
            pins = self.energy.get(cell)
            if pins is None:
                raise Failure(f"no Liberty for macro {cell}")
            estimates = []
            for pin in sorted(pin for pin in self.netlist.pins[name] if MACRO_CLOCK_PIN.match(pin)):
                index = MACRO_CLOCK_PIN.match(pin)[1]
                clock = self.activity.get(f"{name}.{pin}")
                select = self.activity.get(f"{name}.csb{index}")
                if clock is None or select is None:
                    raise Failure(f"no activity for {name}.{pin} or its csb{index}")
                joules = sum(energy * self.when_probability(name, when) for when, energy in pins.get(pin, ())) * 1e-12
                estimates.append((pin, clock[0], select[1], joules * clock[0], joules))
            modelled = sum(estimate[3] for estimate in estimates)
            internal = self.rows[name][1]
            if abs(modelled - internal) > 0.01 * abs(internal):
                raise Failure(f"{name}: clock pin energies give {modelled * 1e3:.4f} mW, the power row {internal * 1e3:.4f} mW")
            rest = self.total(name) - internal
            for pin, density, duty, watts, joules in estimates:
                label = self.clocks.sinks[(name, pin)]
                root = self.clocks.root_density.get(label.split(" gated by ")[0])
                if not root:
                    raise Failure(f"{name}.{pin}: no activity at the root of {label}")
                accessed = 1 - duty
                gated = joules * min(density, root * accessed)
                ports.append({"macro": name, "pin": pin, "clock": label, "internal_w": watts, "density": density,
                              "duty": duty, "accessed": accessed, "gated_w": gated,
                              "share_w": watts + rest / len(estimates)})
        self._ports = ports
        return ports

    # 5. largest

    def largest(self, count=25):
        names = sorted((name for name, kind in self.group.items() if kind != "macro"), key=lambda name: -self.rows[name][4])
        return names[:count]

    def clock_of(self, name):
        if name in self.clocks.network:
            return self.clocks.network[name]
        return self.clocks.sinks.get((name, ""), "-")


def print_single(run, elapsed_note):
    figures = run.figure_rows()
    rst_table("Sign-off figures", ["figure", "sign-off mW", "rows mW", "difference %"],
              [[name, mw(figure), mw(own), f"{100 * error:.4f}"] for name, (figure, own, error) in figures.items()],
              [f"{len(run.rows)} rows from {run.folder / 'power' / 'instances.tsv'}. The total and the macro figure "
               "are the rows plus the fixed power of each macro, and the internal, switching and leakage figures "
               "are the rows alone."])
    macro_rows, counts = run.macro_split()
    split = [["Liberty rows of the macros", "", mw(macro_rows)]]
    split += [[f"fixed, {cell}", str(count), mw(count * each)] for (cell, each), count in sorted(counts.items())]
    split.append(["macro_power_mw", "", mw(macro_rows + sum(count * each for (_, each), count in counts.items()))])
    rst_table("Macro figure", ["part", "macros", "mW"], split)

    units = run.unit_rows()
    rows = [[unit, str(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])] for unit, entry in units.items()]
    rows.append(["total", str(sum(entry[0] for entry in units.values())), *(mw(sum(entry[index] for entry in units.values())) for index in range(1, 5))])
    rst_table("Power by unit", ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows,
              ["Macro totals include their fixed power."])

    clocks = run.clock_rows()
    rows = [[label, str(entry[0]), mw(entry[1]), str(entry[2]), mw(entry[3]), str(entry[4]), mw(entry[5]), mw(entry[6])]
            for label, entry in clocks.items()]
    sums = [sum(entry[index] for entry in clocks.values()) for index in range(7)]
    rows.append(["total", *(mw(value) if index % 2 or index == 6 else str(value) for index, value in enumerate(sums))])
    rst_table("Power by clock", ["clock", "registers", "mW", "clock cells", "mW", "macro ports", "mW", "total mW"], rows,
              [f"Other cells are the {run.other_cells} combinational, fill, tap and antenna cells that no clock reaches. "
               "A clock cell counts under the clock at its input, so a clock gate falls under its ungated clock. "
               "A macro port carries its clock pin's Liberty power and half of the macro's other power (switching, "
               "leakage and fixed)."])

    ports = run.macro_ports()
    rows = [[f"{port['macro']}.{port['pin']}", port["clock"], mw(port["internal_w"] * 1e3), f"{port['density'] / 1e6:.2f}",
             f"{port['duty']:.4f}", f"{100 * port['accessed']:.1f}", mw(port["gated_w"] * 1e3)] for port in ports]
    now, gated = (sum(port[key] for port in ports) * 1e3 for key in ("internal_w", "gated_w"))
    rows.append(["total", "", mw(now), "", "", "", mw(gated)])
    rst_table("Macro clock ports", ["port", "clock", "clock pin mW", "clock Mtoggle/s", "csb duty", "accessed %", "gated mW"], rows,
              ["The csb duty is the fraction of time that csb is high, so the port is accessed in the rest. "
               "The gated figure is an estimate: the clock pin's energy per toggle times the toggles left if the "
               "pin's clock ran only in the cycles where csb is low. "
               f"Gating every port that way would leave {mw(gated)} of {mw(now)} mW, {mw(now - gated)} mW less, "
               "and the fixed macro power would not change."])

    rows = []
    for name in run.largest():
        cell, internal, switching, leakage, total = run.rows[name]
        rows.append([name, cell.replace(LIBRARY_PREFIX, ""), run.unit_of(name), run.clock_of(name), mw(internal * 1e3),
                     mw(switching * 1e3), mw(total * 1e3)])
    rst_table("Largest non-macro instances", ["instance", "cell", "unit", "clock", "internal mW", "switching mW", "total mW"], rows)
    print(elapsed_note)


def print_compare(base, new, elapsed_note):
    base_figures, new_figures = base.figure_rows(), new.figure_rows()
    compare_table("Sign-off figures", "figure", [("mW", 0, mw)], base_figures, new_figures, 0,
                  ["Each side reproduces its own figures from its rows within 0.1 %."])

    def with_total(rows):
        return rows | {"total": [sum(entry[index] for entry in rows.values()) for index in range(len(next(iter(rows.values()))))]}

    compare_table("Power by unit", "unit", [("cells", 0, str), ("mW", 4, mw)], with_total(base.unit_rows()), with_total(new.unit_rows()), 4)

    compare_table("Power by clock", "clock", [("registers mW", 1, mw), ("clock cells mW", 3, mw), ("macro ports mW", 5, mw), ("total mW", 6, mw)],
                  with_total(base.clock_rows()), with_total(new.clock_rows()), 6)

    def ports(run):
        return {f"{port['macro']}.{port['pin']}": (port["clock"], port["internal_w"] * 1e3, port["density"] / 1e6, port["gated_w"] * 1e3)
                for port in run.macro_ports()}

    compare_table("Macro clock ports", "port", [("clock", 0, str), ("clock pin mW", 1, mw), ("Mtoggle/s", 2, lambda value: f"{value:.2f}"), ("gated mW", 3, mw)],
                  ports(base), ports(new), 1)

    def largest(run, names):
        return {name: (run.rows[name][4] * 1e3,) for name in names if name in run.rows}

    names = list(dict.fromkeys(base.largest() + new.largest()))
    names.sort(key=lambda name: -max(side.rows[name][4] if name in side.rows else 0.0 for side in (base, new)))
    compare_table("Largest non-macro instances", "instance", [("mW", 0, mw)], largest(base, names), largest(new, names), 0)
    print(elapsed_note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of a power run")
    parser.add_argument("netlist", help="routed netlist of that run")
    parser.add_argument("--compare", nargs=2, metavar=("OTHER_FOLDER", "OTHER_NETLIST"))
    parser.add_argument("--limits", default=ROOT / "signoff" / "sts_combiner.limits.toml")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        base = Breakdown(arguments.folder, arguments.netlist, arguments.limits)
        base.check()
        new = None
        if arguments.compare:
            new = Breakdown(*arguments.compare, arguments.limits)
            new.check()
        note = f"Read and traced in {time.monotonic() - start:.1f} s."
        if new:
            print_compare(base, new, note)
        else:
            print_single(base, note)
    except Failure as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
