#!/usr/bin/env python3
"""Scan chains of a routed sts_combiner DEF, as plusargs for the shift testbench or as a
netlist copy with broken links."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def trace_chains(def_file, settings_file):
    settings = floorplan.read_settings(settings_file)
    masters = floorplan.read_lef(floorplan.tcl_list(settings["lef_files"]))
    design = floorplan.read_def(def_file)
    netlist = floorplan.Netlist(design, masters)
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp != "PIN" and netlist.direction(comp, pin) != "OUTPUT":
                loads[net].append((comp, pin))
    # Spares are tied off and belong to no chain
    flops = {n for n, c in design["components"].items()
             if floorplan.SCAN_FLOP.search(c[0]) and not floorplan.is_spare(n)}

    chains = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        pin_in, pin_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if pin_in not in design["pins"] or pin_out not in design["pins"]:
            raise ValueError(f"chain {chain} has no {pin_in} or {pin_out}")
        net = design["pins"][pin_in]["net"]
        order = []
        while True:
            kind, flop = floorplan.next_link(design, netlist, loads, net, flops, seen, pin_out)
            if kind == "end":
                break
            if kind is None:
                raise ValueError(f"chain {chain} breaks after {len(order)} flops")
            order.append(flop)
            seen.add(flop)
            net = netlist.output_net(flop)
        chains.append(order)
    if flops - seen:
        raise ValueError(f"{len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[0]}")
    return chains


def write_plusargs(chains, path):
    lines = [f"+scan_chains={len(chains)}"]
    lines += [f"+scan_length{index}={len(order)}" for index, order in enumerate(chains)]
    Path(path).write_text("\n".join(lines) + "\n")


# Netlist edits

def instance_span(text, name):
    """Start and end of an instance's port list in the netlist text."""
    escaped = re.escape(name)
    match = re.search(rf"(?:^|\s)(?:\\{escaped} |{escaped})\s*\(", text)
    if not match:
        raise ValueError(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SCD\(\s*([^)]*?)\s*\)").search(text, start, end)
    if not match:
        raise ValueError(f"{name} has no SCD connection")
    return match


def break_links(chains, netlist_in, edits_file, netlist_out):
    text = Path(netlist_in).read_text()
    for line in Path(edits_file).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cut" and len(words) == 3:
            flop = chains[int(words[1])][int(words[2])]
            match = scan_input(text, flop)
            text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
            print(f"scan_chains: cut chain {words[1]} before flop {words[2]} ({flop})")
        elif words[0] == "swap" and len(words) == 5:
            first = chains[int(words[1])][int(words[2])]
            second = chains[int(words[3])][int(words[4])]
            first_match = scan_input(text, first)
            second_match = scan_input(text, second)
            first_net, second_net = first_match.group(1), second_match.group(1)
            spans = sorted([(first_match, second_net), (second_match, first_net)],
                           key=lambda item: item[0].start(1), reverse=True)
            for match, net in spans:
                text = text[:match.start(1)] + net + text[match.end(1):]
            print(f"scan_chains: swapped the scan inputs of chain {words[1]} flop {words[2]} ({first}) "
                  f"and chain {words[3]} flop {words[4]} ({second})")
        else:
            raise ValueError(f"{edits_file}: cannot read '{line}'")
    Path(netlist_out).write_text(text)


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(root / "flow" / "settings.tcl"))
    parser.add_argument("--plusargs", help="write the chain lengths here")
    parser.add_argument("--netlist", help="netlist to copy with the links of --edits broken")
    parser.add_argument("--edits")
    parser.add_argument("--out", help="the broken copy")
    args = parser.parse_args()

    try:
        chains = trace_chains(args.def_file, args.settings)
        print("scan_chains: " + " ".join(str(len(order)) for order in chains) + " flops")
        if args.plusargs:
            write_plusargs(chains, args.plusargs)
        if args.netlist:
            break_links(chains, args.netlist, args.edits, args.out)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
