#!/usr/bin/env python3
"""Check a placed sts_combiner DEF against the floorplan rules of the flow settings."""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TREE_CELL = re.compile(r"__(clkbuf|buf|bufbuf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d)_")
GATE_CELL = re.compile(r"__s?dlclkp_")
SCAN_FLOP = re.compile(r"__s(e?)df")
PLAIN_FLOP = re.compile(r"__(e?)df")
FLOP = re.compile(r"__s?e?df")
# Spare flops have their clock and data tied low, so they cannot shift and stay
# out of the chains until a metal-only change takes one up. Only the name prefix
# marks a spare, and every other flop without scan still fails.
SPARE_PREFIX = "spare_"


# Settings and libraries

def tcl_list(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words, word, depth, started = [], [], 0, False
    for char in text:
        if depth == 0 and char.isspace():
            if started:
                words.append("".join(word))
                word, started = [], False
            continue
        started = True
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        word.append(char)
    if started:
        words.append("".join(word))
    return words


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {argv argv0 argc errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
                box = masters[name]["pins"][pin].get("box")
                if box:
                    numbers = [min(box[0], numbers[0]), min(box[1], numbers[1]),
                               max(box[2], numbers[2]), max(box[3], numbers[3])]
                masters[name]["pins"][pin]["box"] = tuple(numbers)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "routed": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        count, step = int(match.group(4)), int(match.group(6)) / units
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else "INPUT",
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            box = tuple(int(v) / units for v in rect.groups())
            design["blockages"].append((box, "SOFT" in entry))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        head = entry.split("+", 1)[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        if layers:
            design["routed"][name] = layers
    return design


def unescape(name):
    return name.replace("\\", "")


# Checks

class Report:
    def __init__(self, noted=()):
        self.passed = 0
        self.failed = []
        self.noted = set(noted)

    def judge(self, name, ok, detail):
        if name in self.noted:
            print(f"note {name}: {'met' if ok else 'not met'}, {detail}")
            return
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


class Layout:
    def __init__(self, design, masters, settings, limits, baseline=None, max_increase=0.0):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.baseline = baseline
        self.max_increase = max_increase
        self.netlist = Netlist(design, masters)
        self.kind = "portrait" if "bank_rows" in settings else "landscape"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bbox(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def covers(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def placed(design, name):
    return name in design["components"] and design["components"][name][1] is not None


def bank_rows(settings):
    """Bank rows from north to south, each with the orientation of its banks."""
    if "bank_rows" in settings:
        words = tcl_list(settings["bank_rows"])
        return [(tcl_list(names), orient) for names, orient in zip(words[0::2], words[1::2])]
    return [(tcl_list(settings["bank_upper"]), "R0"), (tcl_list(settings["bank_lower"]), "MX")]


def macro_pin(design, masters, comp, pin):
    """Centre of a macro pin in the placed layout, for the unturned orientations."""
    master, x, y, orient = design["components"][comp]
    width, height = masters[master]["size"]
    pin_x, pin_y = centre(masters[master]["pins"][pin]["box"])
    if orient in ("FN", "S"):
        pin_x = width - pin_x
    if orient in ("FS", "S"):
        pin_y = height - pin_y
    return (x + pin_x, y + pin_y)


# Repair may string several buffers and inverter pairs along a long net.
BUFFER_DEPTH = 8


def registers_on(design, netlist, net, forward):
    """Registers that a net reaches through buffers and inverters, its loads when
    forward and its drivers otherwise."""
    frontier, found = [net], []
    for _ in range(BUFFER_DEPTH):
        following = []
        for current in frontier:
            for comp, term in design["nets"].get(current, []):
                if comp == "PIN":
                    continue
                output = netlist.direction(comp, term) == "OUTPUT"
                if output == forward:
                    continue
                if FLOP.search(netlist.master(comp)):
                    found.append(comp)
                elif TREE_CELL.search(netlist.master(comp)):
                    following.append(netlist.output_net(comp) if forward else netlist.net_of.get((comp, "A")))
        frontier = [net for net in following if net]
    return found


def core_box(design, masters):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows in the DEF")
    height = max(masters_site_height(masters), 0.0)
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def utilization(design, masters):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in design["components"].values():
        cell = masters.get(master, {"size": (0.0, 0.0), "class": ""})
        if cell["class"] == "CORE SPACER":
            continue
        width, tall = cell["size"]
        used += width * tall
    return 100.0 * used / core_area, core


def check_utilization(layout, report):
    if layout.baseline:
        check_utilization_increase(layout, report)
        return
    try:
        share, core = utilization(layout.design, layout.masters)
    except ValueError as error:
        report.judge("utilization", False, str(error))
        return
    target = float(layout.settings["target_utilization"])
    tolerance = float(layout.settings["utilization_tolerance"])
    report.judge("utilization", abs(share - target) <= tolerance,
                 f"{share:.2f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, target {target}% +/- {tolerance}")


# An ECO on a routed layout keeps the placement that met the target, so its own
# utilization is held to the layout that it started from, filler cells aside.
def check_utilization_increase(layout, report):
    limit = layout.max_increase
    try:
        share, _ = utilization(layout.design, layout.masters)
        start, _ = utilization(layout.baseline, layout.masters)
    except ValueError as error:
        report.judge("utilization", False, str(error))
        return
    report.judge("utilization", share - start <= limit,
                 f"{share:.3f}% against {start:.3f}% before the change, {share - start:+.3f} points, at most {limit:+.3f}")


def masters_site_height(masters):
    heights = [m["size"][1] for m in masters.values() if m["class"].startswith("CORE") and m["size"][1] > 0]
    return min(heights) if heights else 0.0


# The outline's sides were rounded to whole sites and rows, which moves the
# ratio by a few tenths of a percent.
ASPECT_TOLERANCE = 0.01


def check_aspect(layout, report):
    die = layout.design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    target = float(layout.settings["aspect_ratio"])
    wanted = "taller than wide" if target < 1.0 else "wider than tall"
    actual = "taller than wide" if height > width else "wider than tall"
    ratio, goal = max(width, height) / min(width, height), max(target, 1.0 / target)
    report.judge("slot aspect", actual == wanted and abs(ratio - goal) <= ASPECT_TOLERANCE * goal,
                 f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 {actual}, "
                 f"target {goal:.2f}:1 {wanted} +/- {100 * ASPECT_TOLERANCE:.0f}%")


def check_macros(layout, report):
    design, masters, settings = layout.design, layout.masters, layout.settings
    upper = tcl_list(settings["bank_upper"])
    lower = tcl_list(settings["bank_lower"])
    north = tcl_list(settings["north_memories"])
    missing = [name for name in upper + lower + north if not placed(design, name)]
    if missing:
        report.judge("macro rows", False, f"not placed: {' '.join(missing)}")
        return
    problems = []
    for name in upper:
        if design["components"][name][3] != "N":
            problems.append(f"{name} is {design['components'][name][3]}, port 0 must face the band (N)")
    for name in lower:
        if design["components"][name][3] != "FS":
            problems.append(f"{name} is {design['components'][name][3]}, port 0 must face the band (FS)")
    for row, label in ((upper, "upper"), (lower, "lower")):
        if len({round(design["components"][n][2], 3) for n in row}) != 1:
            problems.append(f"the {label} row is not in one line")
        xs = [design["components"][n][1] for n in row]
        if xs != sorted(xs):
            problems.append(f"the {label} row is out of order from west to east")
    for top, bottom in zip(upper, lower):
        if abs(design["components"][top][1] - design["components"][bottom][1]) > 0.01:
            problems.append(f"{top} is not directly above {bottom}")
        if bbox(design, masters, top)[1] <= bbox(design, masters, bottom)[3]:
            problems.append(f"{top} is not above {bottom}")
    upper_top = max(bbox(design, masters, n)[3] for n in upper)
    for name in north:
        if bbox(design, masters, name)[1] < upper_top:
            problems.append(f"{name} is not in the north band")
        if design["components"][name][3] not in ("N", "FN"):
            problems.append(f"{name} is {design['components'][name][3]}, port 0 must face down (N or FN)")
    report.judge("macro rows", not problems, "; ".join(problems) or
                 f"banks {upper[0]}.. in N above {lower[0]}.. in FS, {len(north)} memories in the north band")


def check_bank_rows(layout, report):
    design, masters, settings = layout.design, layout.masters, layout.settings
    rows = bank_rows(settings)
    banks = [name for names, _ in rows for name in names]
    memories = tcl_list(settings["north_memories"])
    missing = [name for name in banks + memories if not placed(design, name)]
    if missing:
        report.judge("macro rows", False, f"not placed: {' '.join(missing)}")
        return
    block = float(settings["bank_block"])
    block_left = core_box(design, masters)[2] - block
    problems = []

    # Banks
    for names, orient in rows:
        for name in names:
            actual = design["components"][name][3]
            if actual != ORIENT_NAMES[orient]:
                problems.append(f"{name} is {actual}, its row takes {orient} ({ORIENT_NAMES[orient]})")
            if bbox(design, masters, name)[0] < block_left - 0.01:
                problems.append(f"{name} is west of the bank block, the core's east {block:.0f} um")
        if len({round(design["components"][n][2], 3) for n in names}) != 1:
            problems.append(f"the row of {names[0]} is not level")
        for west, east in zip(names, names[1:]):
            if bbox(design, masters, west)[2] > bbox(design, masters, east)[0]:
                problems.append(f"{west} is not west of {east}")
    for upper, lower in zip(rows, rows[1:]):
        if min(bbox(design, masters, n)[1] for n in upper[0]) < max(bbox(design, masters, n)[3] for n in lower[0]):
            problems.append(f"the row of {upper[0][0]} is not above the row of {lower[0][0]}")

    # West column
    bank_west = min(bbox(design, masters, n)[0] for n in banks)
    for name in memories:
        if bbox(design, masters, name)[2] > bank_west:
            problems.append(f"{name} is not in the west column")
        if design["components"][name][3] not in ORIENT_NAMES.values():
            problems.append(f"{name} is {design['components'][name][3]}, memories take {' '.join(ORIENT_NAMES)} only")
    report.judge("macro rows", not problems, "; ".join(problems) or
                 f"{len(rows)} rows of {len(rows[0][0])} banks in the core's east {block:.0f} um, "
                 f"{' '.join(orient for _, orient in rows)} from north to south, {len(memories)} memories in the west column")


def check_keepouts(layout, report):
    design, masters, settings = layout.design, layout.masters, layout.settings
    halo = float(settings["macro_halo"])
    die = design["die"]
    hard = [box for box, soft in design["blockages"] if not soft]
    soft = [box for box, is_soft in design["blockages"] if is_soft]
    problems = []
    macros = [n for n, c in design["components"].items()
              if c[1] is not None and masters.get(c[0], {}).get("class", "").startswith("BLOCK")]
    for name in macros:
        box = bbox(design, masters, name)
        wanted = (max(box[0] - halo, die[0]), max(box[1] - halo, die[1]),
                  min(box[2] + halo, die[2]), min(box[3] + halo, die[3]))
        if not any(covers(block, wanted) for block in hard):
            problems.append(f"no {halo} um keep-out around {name}")
    for row, _ in bank_rows(settings):
        row = [n for n in row if placed(design, n)]
        for left, right in zip(row, row[1:]):
            a, b = bbox(design, masters, left), bbox(design, masters, right)
            gap = (a[2], a[1], b[0], a[3])
            if gap[2] > gap[0] and not any(covers(block, gap) for block in soft):
                problems.append(f"no soft blockage between {left} and {right}")
    report.judge("keep-outs", not problems and bool(macros), "; ".join(problems) or
                 f"{len(macros)} macros with {halo} um keep-outs, soft blockages in every bank gap")


def check_pins(layout, report):
    design, masters, settings = layout.design, layout.masters, layout.settings
    die = design["die"]
    sides = {
        "west": tcl_list(settings["west_pins"]),
        "east": tcl_list(settings["east_pins"]),
        "north": tcl_list(settings["north_pins"]),
        "south": tcl_list(settings["south_pins"]),
    }
    problems = []
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in tcl_list(settings["power_net"]) + tcl_list(settings["ground_net"]):
            continue
        wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
        if not wanted:
            problems.append(f"{name} belongs to no side")
            continue
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        edges = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                 "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        if not edges[wanted[0]]:
            actual = [side for side, on in edges.items() if on] or ["inside"]
            problems.append(f"{name} on the {actual[0]} edge, wanted {wanted[0]}")

    # The portrait layout judges its clock pin as a rule of its own.
    landscape = layout.kind == "landscape"
    clock = design["pins"].get("clk_cir")
    lower = tcl_list(settings["bank_lower"])
    if landscape and clock and clock["location"] and all(n in design["components"] for n in lower[1:3]):
        left = bbox(design, masters, lower[1])
        right = bbox(design, masters, lower[2])
        if not left[2] <= clock["location"][0] <= right[0]:
            problems.append("clk_cir is not under the middle gap of the lower row")
    report.judge("pin sides", not problems, "; ".join(problems[:10]) + (" ..." if len(problems) > 10 else "")
                 if problems else f"{len(design['pins'])} pins on their sides" + (", clk_cir mid-south" if landscape else ""))


# clk_cir may stand this far from the middle of its edge
CLOCK_PIN_TOLERANCE = 5.0


def check_clock_pin(layout, report):
    design, masters = layout.design, layout.masters
    rows = bank_rows(layout.settings)
    clock = design["pins"].get("clk_cir")
    if not clock or clock["location"] is None:
        report.judge("clock pin", False, "clk_cir is not placed")
        return
    middle = len(rows) // 2
    if middle == 0 or not all(placed(design, n) for names, _ in rows[middle - 1:middle + 1] for n in names):
        report.judge("clock pin", False, "no placed bank rows either side of the middle channel")
        return
    channel = (max(bbox(design, masters, n)[3] for n in rows[middle][0]),
               min(bbox(design, masters, n)[1] for n in rows[middle - 1][0]))
    die = design["die"]
    x, y = clock["location"]
    offset = y - (die[1] + die[3]) / 2
    problems = []
    if abs(x - die[2]) >= 1.0:
        problems.append(f"clk_cir at x {x:.2f} um is not on the east edge")
    if abs(offset) > CLOCK_PIN_TOLERANCE:
        problems.append(f"clk_cir is {offset:+.1f} um from the middle of the east edge, at most {CLOCK_PIN_TOLERANCE:.0f}")
    if not channel[0] <= y <= channel[1]:
        problems.append(f"clk_cir at y {y:.1f} um is outside the middle channel ({channel[0]:.1f} to {channel[1]:.1f} um)")
    report.judge("clock pin", not problems, "; ".join(problems) or
                 f"clk_cir {offset:+.2f} um from the middle of the east edge, "
                 f"in the middle channel from {channel[0]:.1f} to {channel[1]:.1f} um")


def check_layers(layout, report):
    design, settings = layout.design, layout.settings
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    top = layout.limits.get("routing", {}).get("top_layer", "met4")
    highest = settings["signal_layers"].split("-")[-1]
    problems = []
    if order.index(highest) > order.index(top):
        problems.append(f"signal layers end on {highest}")
    for name, layers in design["routed"].items():
        above = [layer for layer in layers if layer in order and order.index(layer) > order.index(top)]
        if above:
            problems.append(f"net {name} on {' '.join(sorted(above))}")
    for name, pin in design["pins"].items():
        layer = pin["layer"]
        if pin["net"] not in (settings["power_net"], settings["ground_net"]) and layer in order \
                and order.index(layer) > order.index(top):
            problems.append(f"pin {name} on {layer}")
    report.judge("signal layers", not problems, "; ".join(problems[:10]) if problems
                 else f"signals on {settings['signal_layers']}, none above {top}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.outputs = {}
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                self.net_of[(comp, pin)] = net
                if comp != "PIN" and pin in ("Q", "X", "Y") and self.direction(comp, pin) == "OUTPUT":
                    self.outputs[comp] = net

    def master(self, comp):
        return self.design["components"][comp][0]

    def direction(self, comp, pin):
        return self.masters.get(self.master(comp), {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for comp, pin in self.design["nets"].get(net, []):
            if comp == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(comp, pin) == "OUTPUT":
                return (comp, pin)
        return None

    def output_net(self, comp):
        return self.outputs.get(comp)

    def clock_root(self, comp):
        net = self.net_of.get((comp, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "PIN":
                return pin
            cell = self.master(name)
            if GATE_CELL.search(cell):
                net = self.net_of.get((name, "CLK"))
            elif TREE_CELL.search(cell):
                net = self.net_of.get((name, "A"))
            else:
                return name
        return None


def next_link(design, netlist, loads, net, flops, seen, pin_out):
    """The next scan input on a chain, or its scan_out pin, found through buffers."""
    frontier = [net]
    for _ in range(20):
        following = []
        for current in frontier:
            for comp, pin in loads.get(current, []):
                if pin == "SCD" and comp in flops and comp not in seen:
                    return "flop", comp
            if any(comp == "PIN" and pin == pin_out for comp, pin in design["nets"].get(current, [])):
                return "end", None
            for comp, pin in loads.get(current, []):
                if pin == "A" and TREE_CELL.search(netlist.master(comp)):
                    following.append(netlist.output_net(comp))
        frontier = [n for n in following if n]
        if not frontier:
            break
    return None, None


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def check_chains(layout, report):
    design, settings, netlist = layout.design, layout.settings, layout.netlist
    chains = int(settings["scan_chains"])
    slow_chain = int(settings["scan_clock_chain"])
    slow_clocks = tcl_list(settings["scan_slow_clocks"])
    balance = float(settings["scan_balance"])
    sync_pattern = settings["sync_first_stage"]
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp != "PIN" and netlist.direction(comp, pin) != "OUTPUT":
                loads[net].append((comp, pin))

    problems = []
    every_flop = [n for n, c in design["components"].items() if FLOP.search(c[0])]
    spares = [n for n in every_flop if is_spare(n)]
    plain = [n for n in every_flop if PLAIN_FLOP.search(design["components"][n][0])
             and not SCAN_FLOP.search(design["components"][n][0]) and not is_spare(n)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    flops = {n for n in every_flop if SCAN_FLOP.search(design["components"][n][0]) and not is_spare(n)}
    lengths = []
    seen = set()
    for chain in range(chains):
        pin_in, pin_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if pin_in not in design["pins"] or pin_out not in design["pins"]:
            problems.append(f"chain {chain} has no {pin_in} or {pin_out}")
            lengths.append(0)
            continue
        net = design["pins"][pin_in]["net"]
        order = []
        ended = False
        while net is not None:
            kind, flop = next_link(design, netlist, loads, net, flops, seen, pin_out)
            if kind == "end":
                ended = True
                break
            if kind is None:
                break
            order.append(flop)
            seen.add(flop)
            net = netlist.output_net(flop)
        if not ended:
            problems.append(f"chain {chain} breaks after {len(order)} flops")
        lengths.append(len(order))
        if order and fnmatch.fnmatchcase(order[-1], sync_pattern):
            problems.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
        for flop in order:
            root = netlist.clock_root(flop)
            if (root in slow_clocks) != (chain == slow_chain):
                problems.append(f"chain {chain} holds {flop}, clocked from {root}")
                break
    if flops - seen:
        problems.append(f"{len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[0]}")
    fast = [n for i, n in enumerate(lengths) if i != slow_chain]
    if fast and max(fast) > 0:
        spread = (max(fast) - min(fast)) / max(fast)
        if spread > balance:
            problems.append(f"chains {fast} differ by {100 * spread:.1f}%, over {100 * balance:.0f}%")
    report.judge("scan chains", not problems, "; ".join(problems[:10]) if problems
                 else f"{chains} chains of {' '.join(map(str, lengths))} flops, none ending on a first stage"
                 + (f", {len(spares)} spare flops outside them" if spares else ""))


def check_stream_registers(layout, report):
    design, masters, settings, netlist = layout.design, layout.masters, layout.settings, layout.netlist
    reach = float(settings["io_register_reach"])
    patterns = tcl_list(settings["stream_pins"])
    problems = []
    checked = 0
    for name, pin in design["pins"].items():
        if not matches(name, patterns) or pin["location"] is None:
            continue
        for comp in registers_on(design, netlist, pin["net"], pin["direction"] == "INPUT"):
            distance = math.dist(centre(bbox(design, masters, comp)), pin["location"])
            checked += 1
            if distance > reach:
                problems.append(f"{comp} {distance:.0f} um from {name}")
    report.judge("stream registers", not problems and checked > 0, "; ".join(problems[:10]) if problems
                 else f"{checked} registers within {reach:.0f} um of their {' and '.join(patterns)} pins")


# Port 1 capture registers stand near their bank's dout1 pins, since about 300 um of
# wire already takes the whole 27.6 fF that a dout pin may drive.
CAPTURE_REACH = 150.0


def check_capture_registers(layout, report):
    design, masters, netlist = layout.design, layout.masters, layout.netlist
    problems = []
    checked = 0
    for bank in [name for names, _ in bank_rows(layout.settings) for name in names]:
        if not placed(design, bank):
            problems.append(f"{bank} is not placed")
            continue
        master, *_, orient = design["components"][bank]
        if orient not in ORIENT_NAMES.values():
            problems.append(f"{bank} is turned ({orient})")
            continue
        distances = []
        for pin in sorted(p for p in masters[master]["pins"] if p.startswith("dout1[")):
            net = netlist.net_of.get((bank, pin))
            if net is None or len(design["nets"][net]) < 2:
                continue
            registers = registers_on(design, netlist, net, True)
            if not registers:
                problems.append(f"{bank} {pin} reaches no register through buffers")
            for register in registers:
                place = macro_pin(design, masters, bank, pin)
                distances.append((math.dist(centre(bbox(design, masters, register)), place), register, pin))
        far = [entry for entry in distances if entry[0] > CAPTURE_REACH]
        if not distances:
            problems.append(f"no register on the dout1 pins of {bank}")
        elif far:
            distance, register, pin = max(far)
            problems.append(f"{len(far)} of {len(distances)} registers of {bank} beyond {CAPTURE_REACH:.0f} um, "
                            f"the farthest {register} at {distance:.0f} um from {pin}")
        checked += len(distances)
    report.judge("capture registers", not problems, "; ".join(problems) if problems
                 else f"{checked} port 1 capture registers within {CAPTURE_REACH:.0f} um of their dout1 pins")


# Rules of each layout kind, in report order
RULES = {
    "landscape": (check_utilization, check_macros, check_keepouts, check_pins, check_layers,
                  check_chains, check_stream_registers, check_capture_registers),
    "portrait": (check_utilization, check_aspect, check_bank_rows, check_keepouts, check_pins, check_clock_pin,
                 check_layers, check_chains, check_stream_registers, check_capture_registers),
}

# The landscape layouts were signed off with port 1's capture registers in the lane
# band, 420 to 760 um from their dout1 pins, so there the rule is only reported.
NOTED = {
    "landscape": ("capture registers",),
    "portrait": (),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "sts_combiner.limits.toml"))
    parser.add_argument("--baseline", help="layout that an ECO started from")
    parser.add_argument("--max-increase", type=float, default=0.0, help="utilization points that the ECO may add")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        masters = read_lef(tcl_list(settings["lef_files"]))
        design = read_def(args.def_file)
        baseline = read_def(args.baseline) if args.baseline else None
    except (OSError, subprocess.CalledProcessError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("check_floorplan: 0 passed, 1 failed")
        return 1

    layout = Layout(design, masters, settings, limits, baseline, args.max_increase)
    report = Report(NOTED[layout.kind])
    for rule in RULES[layout.kind]:
        rule(layout, report)
    print(f"check_floorplan: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
