"""Bad abstracts for the top trial, written from a hand-off LEF.

buried.lef moves the first RECT of cir_valid's pin 40 um into the block, under the
obstruction that covers the signal layers, so that a top can reach it only across the
obstruction. met5.lef puts the same pin on met5, above the top's signal layers.

    python3 bad_lef.py VIEW_LEF OUT_DIR
"""
import re
import sys

PIN = "cir_valid"
DEPTH = 40.0


def pin_lines(lines):
    """Indexes of the lines of PIN's PORT geometry."""
    inside = False
    found = []
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {PIN}":
            inside = True
        elif inside and line.strip() == f"END {PIN}":
            return found
        elif inside and line.strip().startswith(("LAYER", "RECT")) and "ANTENNA" not in line:
            found.append(index)
    raise SystemExit(f"bad_lef: no pin {PIN} with its END")


def main():
    view_lef, out_dir = sys.argv[1], sys.argv[2]
    lines = open(view_lef).read().split("\n")
    size = next(re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                if re.match(r"\s*SIZE\s", line))
    width, height = float(size.group(1)), float(size.group(2))
    geometry = pin_lines(lines)
    rects = [index for index in geometry if lines[index].strip().startswith("RECT")]
    layers = [index for index in geometry if lines[index].strip().startswith("LAYER")]
    if len(rects) != 1 or len(layers) != 1:
        raise SystemExit(f"bad_lef: {PIN} has {len(layers)} layers and {len(rects)} shapes, not one of each")
    x0, y0, x1, y1 = (float(value) for value in lines[rects[0]].split()[1:5])

    # Into the block from the edge that the pin lies on
    dx = DEPTH if x0 < 0.001 else -DEPTH if x1 > width - 0.001 else 0.0
    dy = DEPTH if y0 < 0.001 else -DEPTH if y1 > height - 0.001 else 0.0
    if dx == 0.0 and dy == 0.0:
        raise SystemExit(f"bad_lef: {PIN} lies on no edge")
    buried = list(lines)
    buried[rects[0]] = f"        RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
    open(f"{out_dir}/buried.lef", "w").write("\n".join(buried))

    # On met5, 1.6 um wide and 3.2 um long at the same place
    met5 = list(lines)
    met5[layers[0]] = "      LAYER met5 ;"
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = (0.8, 1.6) if dx else (1.6, 0.8)
    left = 0.0 if dx > 0 else width - 2 * half_x if dx < 0 else cx - half_x
    bottom = 0.0 if dy > 0 else height - 2 * half_y if dy < 0 else cy - half_y
    if dx:
        bottom = cy - half_y
    else:
        left = cx - half_x
    met5[rects[0]] = f"        RECT  {left:g} {bottom:g} {left + 2 * half_x:g} {bottom + 2 * half_y:g} ;"
    open(f"{out_dir}/met5.lef", "w").write("\n".join(met5))
    print(f"bad_lef: {PIN} at ({x0:g} {y0:g}) moved by ({dx:g} {dy:g}) in buried.lef, on met5 in met5.lef")


if __name__ == "__main__":
    main()
