#!/usr/bin/env python3
"""Copy of RTL modules with a suffix on their names, for two releases side by side."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True, help="file for the renamed modules, in order")
    args = parser.parse_args()

    texts = [Path(name).read_text() for name in args.files]
    names = [name for text in texts for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)]
    if len(names) != len(args.files):
        print(f"module_copy: expected one module a file, found {len(names)} in {len(args.files)} files")
        return 1

    pattern = re.compile(rf"^(\s*(?:module\s+)?)({'|'.join(names)})\b(?=\s*(?:#|\(|u_\w+|$))", re.M)
    out = []
    for name, text in zip(args.files, texts):
        renamed, count = pattern.subn(lambda match: match.group(1) + match.group(2) + args.suffix, text)
        out.append(f"// {Path(name).name}, modules renamed with {args.suffix}\n{renamed}")
    Path(args.out).write_text("\n".join(out))
    print(f"module_copy: {' '.join(names)} renamed with {args.suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
