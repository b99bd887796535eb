#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py  slice cell count from a yosys stat report
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--label", default="")
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"cell_count: cannot read {args.report}: {error}")

# With kept modules, the design hierarchy section holds the totals
if "=== design hierarchy ===" in text:
    text = text.split("=== design hierarchy ===", 1)[1]

rows = re.findall(r"^\s+(\d+)\s+[\d.E+]+\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s*$", text, re.M)
if not rows:
    sys.exit(f"cell_count: no cell table in {args.report}")

counts = {}
for number, cell in rows:
    kind = re.sub(r"x[\dp]+f?(DC)?_ASAP7.*|_ASAP7.*", "", cell)
    counts[kind] = counts.get(kind, 0) + int(number)

total = sum(counts.values())
macros = sum(n for kind, n in counts.items() if kind.startswith("fakeram"))
buffers = counts.get("BUF", 0)
flops = sum(n for kind, n in counts.items() if kind.startswith(("DFF", "SDF")))
area = re.search(r"Chip area for (?:top )?module .*?:\s*([\d.]+)", text)

print(f"{args.label:18s} cells {total:6d}  without buffers {total - buffers:6d}  "
      f"flops {flops:5d}  clock gates {counts.get('ICG', 0):3d}  macros {macros}  "
      f"area {float(area.group(1)) if area else 0:9.1f} um2")
