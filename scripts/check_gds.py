#!/usr/bin/env python3
"""Read the hand-off GDS back and hold it to the LEF and netlist beside it."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# sky130 GDS numbers of the metal layers and the datatypes of drawing, pin and label
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5


class Report:
    def __init__(self):
        self.failed = []

    def judge(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def read_lef(path):
    """Size and pin rectangles of the one macro in a LEF, in microns."""
    size, pins, pin, layer, in_port = None, {}, None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return size, pins


def netlist_counts(path):
    """Instances of each cell in a flat Verilog netlist."""
    counts = Counter()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sts_combiner")
    args = parser.parse_args()
    report = Report()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    size, pins = read_lef(args.lef)
    top = layout.cell(args.top)
    if top is None or size is None:
        sys.exit(f"check_gds: no cell {args.top} in {args.gds} or no SIZE in {args.lef}")
    box = top.dbbox()
    report.judge("outline", tops == [args.top] and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
                 and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
                 f"top cells {tops}, box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, "
                 f"LEF size {size[0]:.2f} x {size[1]:.2f} um")

    # Cells drawn
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
    report.judge("cells drawn", not empty,
                 f"{layout.cells() - 1} cells under the top, {len(empty)} empty"
                 + (f", such as {', '.join(sorted(empty)[:5])}" if empty else ""))

    # Instances against the netlist, vias aside
    placed = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA") and not name.startswith("via"):
            placed[name] += instance.size()
    counts = netlist_counts(args.netlist)
    differ = sorted(name for name in set(placed) | set(counts) if placed[name] != counts[name])
    memories = sum(count for name, count in placed.items() if name.startswith("sky130_sram_"))
    report.judge("instances", not differ and sum(counts.values()) > 0,
                 f"{sum(placed.values())} placed, {sum(counts.values())} in the netlist, {memories} memories, "
                 f"{len(differ)} cells whose counts differ" + (f", such as {differ[:5]}" if differ else ""))

    # Pins drawn and labelled
    texts = {}
    for layer, number in METAL_LAYERS.items():
        index = layout.find_layer(number, LABEL)
        texts[layer] = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    texts[layer].append((shape.text_string, shape.text_pos))
    unshaped, unlabelled = [], []
    for name, pin in pins.items():
        labelled = False
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            rect = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            for datatype in (DRAWING, PIN):
                index = layout.find_layer(METAL_LAYERS[layer], datatype)
                drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, rect))
                if not (db.Region(rect) - drawn).is_empty():
                    unshaped.append(f"{name} ({layer}/{datatype})")
            labelled = labelled or any(text == name and rect.contains(position) for text, position in texts.get(layer, []))
        if not labelled:
            unlabelled.append(name)
    signals = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    report.judge("pins", pins and not unshaped and not unlabelled,
                 f"{len(pins)} LEF pins ({signals} signal), {sum(len(pin['rects']) for pin in pins.values())} shapes, "
                 f"{len(unshaped)} not drawn as metal and pin, {len(unlabelled)} without a label")
    for item in (unshaped + unlabelled)[:10]:
        print(f"         {item}")

    if report.failed:
        print("check_gds: FAIL")
        sys.exit(1)
    print("check_gds: pass")


if __name__ == "__main__":
    main()
