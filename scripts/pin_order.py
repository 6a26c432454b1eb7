#!/usr/bin/env python3
"""Pins of a DEF by die edge, in order along the edge, with bus bits run together."""

import re
import sys
from collections import defaultdict


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            raise SystemExit(f"pin_order: {name} is not placed")
        pins.append((name, int(place.group(1)) / units, int(place.group(2)) / units))
    return die, pins


def edge_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def runs(ordered):
    """Consecutive pins of one bus with consecutive bits, as name[first:last]."""
    groups = []
    for name, position in ordered:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = groups[-1] if groups else None
        if last and bit is not None and last["base"] == base and last["bits"][-1] is not None \
                and abs(bit - last["bits"][-1]) == 1 and (len(last["bits"]) < 2 or
                                                           bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]):
            last["bits"].append(bit)
            last["end"] = position
        else:
            groups.append({"base": base, "bits": [bit], "start": position, "end": position})
    words = []
    for group in groups:
        bits = group["bits"]
        if bits[0] is None:
            label = group["base"]
        elif len(bits) == 1:
            label = f"{group['base']}[{bits[0]}]"
        else:
            label = f"{group['base']}[{bits[0]}:{bits[-1]}]"
        words.append((label, group["start"], group["end"]))
    return words


def main():
    die, pins = read_pins(sys.argv[1])
    edges = defaultdict(list)
    for name, x, y in pins:
        edge = edge_of(x, y, die)
        position = x if edge in ("north", "south") else y
        edges[edge].append((name, position))
    axis = {"north": "west to east, x", "south": "west to east, x", "west": "south to north, y", "east": "south to north, y"}
    for edge in ("north", "south", "west", "east"):
        ordered = sorted(edges[edge], key=lambda item: item[1])
        print(f"{edge} edge, {len(ordered)} pins, {axis[edge]} in um:")
        for label, start, end in runs(ordered):
            span = f"{start:.2f}" if start == end else f"{start:.2f} to {end:.2f}"
            print(f"  {label:<24} {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
