#!/usr/bin/env python3
"""Clock and port limits of one mode, as Tcl for the timer."""

import argparse
import sys
import tomllib


def tcl_word(value):
    text = str(value)
    return "{" + text + "}" if not text or any(c in text for c in " []$\"{}") else text


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def in_mode(entry, mode):
    return mode in entry.get("modes", [mode])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("limits")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})

    lines = []
    clocks = [entry for entry in timing.get("clock", []) if in_mode(entry, args.mode)]
    for entry in clocks:
        hold, setup = entry["uncertainty_ns"]
        for name in entry["name"]:
            lines.append(f"dict set clock_limits {tcl_word(name)} "
                         f"{{period {entry['period_ns']} setup {setup} hold {hold}}}")

    # The first entry whose pattern matches a port binds it, as in sign-off.
    budgets = 0
    for entry in timing.get("port", []):
        if not in_mode(entry, args.mode):
            continue
        fields = []
        for kind in ("input", "output"):
            if f"{kind}_ns" in entry:
                low, high = entry[f"{kind}_ns"]
                fields += [kind, f"{{ns {low} {high}}}"]
            elif f"{kind}_pct" in entry:
                low, high = entry[f"{kind}_pct"]
                fields += [kind, f"{{pct {low} {high}}}"]
        if "driver" in entry:
            fields += ["driver", entry["driver"]]
        if "load_ff" in entry:
            fields += ["load", entry["load_ff"] / 1000.0]
        lines.append(f"lappend port_limits {{{tcl_list(entry['name'])}}} {{{' '.join(map(str, fields))}}}")
        budgets += "input" in fields or "output" in fields

    if not clocks or budgets == 0:
        sys.exit(f"port_budgets: no clocks or no port budgets for mode {args.mode} in {args.limits}")
    print("set clock_limits {}")
    print("set port_limits {}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
