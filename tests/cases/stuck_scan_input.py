#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--value", type=int, choices=[0, 1], default=0)
args = parser.parse_args()

text = open(args.netlist).read()
pad = f"u_pad_scan_in{args.chain}"
start = text.index(f" {pad} (")
end = text.index(");", start) + 2

# The pad output is left open and its core net is tied, so every load behind the pad sees the
# constant. An escaped net name keeps its closing space.
block = text[start:end]
found = re.search(r"\.p2c\(([^)]*)\)", block)
if found is None:
    sys.exit(f"{pad}: no p2c pin")
net = found.group(1)
block = block[:found.start()] + ".p2c()" + block[found.end():]
tie = f"\n assign {net} = 1'b{args.value};"
text = text[:start] + block + tie + text[end:]

with open(args.copy, "w") as out:
    out.write(text)
print(f"chain {args.chain}: {net.strip()} behind {pad} tied to {args.value}")
