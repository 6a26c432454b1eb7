#!/usr/bin/env python3
"""Copy of an SRAM simulation model for the formal check, renamed, with the address
cut to --address-bits (none keeps it) and the whole array shown on an added output."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--name", required=True)
    parser.add_argument("--address-bits", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    text, modules = re.subn(r"^module\s+\w+", f"module {args.name}", text, flags=re.M)
    depth_match = re.search(r"reg\s*\[31:0\]\s*mem\s*\[0:(\d+)\]", text)
    if modules != 1 or not depth_match:
        print(f"model_copy: {args.model} is not a single 32-bit memory model")
        return 1
    depth = int(depth_match.group(1)) + 1

    if args.address_bits:
        depth = 1 << args.address_bits
        text, addresses = re.subn(r"^(\s*(?:input\s+wire|reg)\s+)\[\d+:0\](\s+addr\d(?:_q)?\b)",
                                  rf"\g<1>[{args.address_bits - 1}:0]\g<2>", text, flags=re.M)
        text = text.replace(depth_match.group(0), f"reg [31:0] mem [0:{depth - 1}]")
        if addresses != 4:
            print(f"model_copy: found {addresses} address declarations, expected 4")
            return 1

    # Contents as one output, word 0 lowest
    text = text.replace("output reg  [31:0] dout1\n",
                        f"output reg  [31:0] dout1,\n  output wire [{32 * depth - 1}:0] contents\n", 1)
    text = re.sub(r"\nendmodule", "\n  for (genvar word = 0; word < " + str(depth) + "; word++) begin : g_contents\n"
                  "    assign contents[32 * word +: 32] = mem[word];\n  end\n\nendmodule", text, count=1)
    if "contents\n" not in text:
        print("model_copy: no dout1 port to follow")
        return 1
    Path(args.out).write_text(text)
    print(f"model_copy: {args.name} with {depth} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
