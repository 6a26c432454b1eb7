#!/usr/bin/env python3
"""Copy of the 2.0 RTL with files taken from 5.0 and outputs that nothing reads kept."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the 2.0 RTL")
    parser.add_argument("--take", action="append", required=True, help="file that replaces its namesake")
    parser.add_argument("--keep", action="append", default=[], help="output port to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)

    for name in args.take:
        target = out / Path(name).name
        if not target.exists():
            print(f"golden_copy: the 2.0 RTL has no {target.name}")
            return 1
        shutil.copy(name, target)
        print(f"golden_copy: {target.name} taken from {name}")

    for port in args.keep:
        found = []
        for path in sorted(out.glob("*.sv")):
            text = path.read_text()
            text, count = re.subn(rf"^(\s*)(output\s+logic\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*,?\s*)$",
                                  r"\1(* keep *) \2", text, flags=re.M)
            if count:
                path.write_text(text)
                found += [path.name] * count
        if len(found) != 1:
            print(f"golden_copy: the output {port} is declared {len(found)} times")
            return 1
        print(f"golden_copy: {port} of {found[0]} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
