"""Copy of a flat Verilog netlist with some output ports made inner wires (for the equivalence check)."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
kept = [name.strip() for name in head[1].split(",") if name.strip() not in ports]
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output port {port}")

open(target, "w").write(text)
