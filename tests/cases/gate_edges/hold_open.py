#!/usr/bin/env python3
"""Copy of a sign-off activity in which one clock gate's output toggles at its input clock's rate."""

import re
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_open.py ACTIVITY GATE OUT")
    source, gate, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    run = source
    if (source / "activity" / "activity.tcl").is_file():
        source = source / "activity"
    else:
        run = source.parent

    if not (source / "activity.tcl").is_file():
        sys.exit(f"hold_open.py: no activity.tcl in {source}")

    # Activity keys escape the brackets of generate names
    key = gate.replace("[", "\\[").replace("]", "\\]")
    text = (source / "activity.tcl").read_text()
    clock = re.search(r'^set "::so::activity\(' + re.escape(key + ".u_cell.CLK") + r'\)" (\{.*\})$', text, re.M)
    if not clock:
        sys.exit(f"hold_open.py: no input clock line for {gate} in {source}")
    text, count = re.subn(r'^(set "::so::activity\(' + re.escape(key + ".u_cell.GCLK") + r'\)" )\{.*\}$',
                          lambda match: match.group(1) + clock.group(1), text, flags=re.M)
    if count != 1:
        sys.exit(f"hold_open.py: {count} output lines for {gate} in {source}")

    (out / "activity").mkdir(parents=True, exist_ok=True)
    (out / "activity" / "activity.tcl").write_text(text)
    shutil.copy(source / "run.log", out / "activity" / "run.log")
    if (run / "report.json").is_file():
        shutil.copy(run / "report.json", out / "report.json")


if __name__ == "__main__":
    main()
