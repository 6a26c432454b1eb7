#!/usr/bin/env python3
"""Read-data bits at which the ID words of two ahb_slave.sv files differ."""

import re
import sys

REVISION = re.compile(r"localparam\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h([0-9A-Fa-f]+)\s*;")


def revision(path):
    match = REVISION.search(open(path).read())
    if not match:
        sys.exit(f"id_points: no REVISION in {path}")
    return int(match.group(1), 16)


changed = revision(sys.argv[1]) ^ revision(sys.argv[2])
print(" ".join(f"hrdata[{bit}]" for bit in range(16) if changed >> bit & 1))
