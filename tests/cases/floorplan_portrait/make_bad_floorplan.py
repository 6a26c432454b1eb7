#!/usr/bin/env python3
"""Cut a placed portrait DEF down to what the floorplan rules read, and break it."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
os.environ["LAYOUT_GRADE"] = str(ROOT / "portrait" / "settings.tcl")
import check_floorplan as floorplan  # noqa: E402

CAPTURE_BITS = (0, 15, 29)
UNITS = 1000


def entries(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S).group(1)
    return [entry.strip() for entry in body.split(";") if entry.strip()]


def entry_name(entry):
    return floorplan.unescape(entry.split()[1])


def path_cells(design, netlist, net, forward):
    """Buffers, inverters and registers on the way from a net to its registers."""
    cells, nets, frontier = set(), {net}, [net]
    for _ in range(floorplan.BUFFER_DEPTH):
        following = []
        for current in frontier:
            for comp, term in design["nets"].get(current, []):
                if comp == "PIN" or (netlist.direction(comp, term) == "OUTPUT") == forward:
                    continue
                master = netlist.master(comp)
                if floorplan.FLOP.search(master):
                    cells.add(comp)
                elif floorplan.TREE_CELL.search(master):
                    cells.add(comp)
                    following.append(netlist.output_net(comp) if forward else netlist.net_of.get((comp, "A")))
        frontier = [n for n in following if n]
        nets.update(frontier)
    return cells, nets


def corner_for(design, masters, name, x, y):
    """Lower left corner that puts a cell's centre on a point, in DEF units."""
    box = floorplan.bbox(design, masters, name)
    return round((x - (box[2] - box[0]) / 2) * UNITS), round((y - (box[3] - box[1]) / 2) * UNITS)


def move(entry, x, y):
    return re.sub(r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)", lambda m: f"+ {m.group(1)} ( {x} {y} )", entry)


def turn_component(entry, orient):
    return re.sub(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)\S+", lambda m: m.group(1) + orient, entry)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("output_def")
    parser.add_argument("--clean", action="store_true", help="write the cut without the faults")
    args = parser.parse_args()

    settings = floorplan.read_settings(str(ROOT / "flow" / "settings.tcl"))
    masters = floorplan.read_lef(floorplan.tcl_list(settings["lef_files"]))
    design = floorplan.read_def(args.placed_def)
    netlist = floorplan.Netlist(design, masters)
    text = Path(args.placed_def).read_text()

    # What the rules read
    banks = [name for names, _ in floorplan.bank_rows(settings) for name in names]
    keep = set(banks) | set(floorplan.tcl_list(settings["north_memories"]))
    nets = set()
    for name, pin in design["pins"].items():
        if floorplan.matches(name, floorplan.tcl_list(settings["stream_pins"])):
            cells, reached = path_cells(design, netlist, pin["net"], pin["direction"] == "INPUT")
            keep |= cells
            nets |= reached
    for bank in banks:
        for bit in CAPTURE_BITS:
            cells, reached = path_cells(design, netlist, netlist.net_of[(bank, f"dout1[{bit}]")], True)
            keep |= cells
            nets |= reached

    components = {entry_name(entry): entry for entry in entries(text, "COMPONENTS")}
    pins = {entry_name(entry): entry for entry in entries(text, "PINS")}
    die = design["die"]

    if not args.clean:
        # A stream pin on the west edge, high above the bus pins
        pins["cir_valid"] = move(pins["cir_valid"], round(die[0] * UNITS), round(0.8 * die[3] * UNITS))

        # Bank 5 turned to R0, port 1 away from the middle channel
        components["u_bank5.u_macro"] = turn_component(components["u_bank5.u_macro"], "N")

        # The res_valid register 200 um north of its pin
        register = floorplan.registers_on(design, netlist, design["pins"]["res_valid"]["net"], False)[0]
        x, y = design["pins"]["res_valid"]["location"]
        components[register] = move(components[register], *corner_for(design, masters, register, x, y + 200.0))

        # clk_cir 400 um north of the middle of the east edge
        x, y = design["pins"]["clk_cir"]["location"]
        pins["clk_cir"] = move(pins["clk_cir"], round(x * UNITS), round((y + 400.0) * UNITS))

        # A capture register of bank 3 200 um into the middle channel
        net = netlist.net_of[("u_bank3.u_macro", "dout1[15]")]
        register = floorplan.registers_on(design, netlist, net, True)[0]
        x, y = floorplan.macro_pin(design, masters, "u_bank3.u_macro", "dout1[15]")
        components[register] = move(components[register], *corner_for(design, masters, register, x, y + 200.0))

    # Cut DEF
    header = text[:text.index("\nROW ")].splitlines()
    rows = re.findall(r"^ROW .*$", text, re.M)
    rows = sorted(rows, key=lambda row: int(row.split()[4]))
    lines = [line for line in header if not line.startswith(("TRACKS", "GCELLGRID"))]
    lines += [rows[0], rows[-1]]
    kept = [components[name] for name in components if name in keep]
    lines.append(f"COMPONENTS {len(kept)} ;")
    lines += [f"    {' '.join(entry.split())} ;" for entry in kept]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += [f"    {' '.join(entry.split())} ;" for entry in pins.values()]
    lines.append("END PINS")
    blockages = entries(text, "BLOCKAGES")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"    {' '.join(entry.split())} ;" for entry in blockages]
    lines.append("END BLOCKAGES")
    cut = []
    for entry in entries(text, "NETS"):
        name = entry_name(entry)
        if name not in nets:
            continue
        terms = [f"( {comp} {pin} )" for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
                 if comp == "PIN" or floorplan.unescape(comp) in keep]
        cut.append(f"    - {entry.split()[1]} {' '.join(terms)} + USE SIGNAL ;")
    lines.append(f"NETS {len(cut)} ;")
    lines += cut
    lines += ["END NETS", "END DESIGN"]
    Path(args.output_def).write_text("\n".join(lines) + "\n")
    print(f"{args.output_def}: {len(kept)} components, {len(pins)} pins, {len(cut)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
