#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_views.py  slice Liberty with a given clock insertion
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# The early abstract comes from a slice without a clock tree. Its arcs leave
# the insertion out, but its core_clk pin carries a max_clock_tree_path of
# the unbuffered clock net (1,690 ps at SS) against a min of 0, and the top's
# timer takes that path off every late output arc. The copy replaces both
# paths by the slice tree's latency and adds that latency to the arcs, as a
# view of a slice with a built tree has it. With ideal clocks at the top the
# latency cancels. The clock pin's capacitance, that of the unbuffered net
# as well (1,241 fF), is replaced by the load of the slice tree's root.

VALUES = re.compile(r'values\s*\(([^)]*)\)')


def shift_values(block, amount):
    def shift(match):
        rows = []
        for row in re.findall(r'"([^"]*)"', match.group(1)):
            numbers = [float(value) + amount for value in row.split(",")]
            rows.append('"' + ", ".join("%.5f" % number for number in numbers) + '"')
        return "values(" + ", \\\n".join(rows) + ")"
    return VALUES.sub(shift, block)


def table_groups(timing, names):
    """Spans of the named groups (cell_rise and so on) inside one timing group."""
    spans = []
    for found in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(names), timing):
        depth, index = 1, found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(timing[index], 0)
            index += 1
        spans.append((found.start(), index))
    return spans


def timing_groups(text):
    """Spans of every timing() group."""
    spans = []
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, index = 1, found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        spans.append((found.start(), index))
    return spans


def convert(text, latency):
    counts = {"tree": 0, "output": 0, "setup": 0, "hold": 0}
    pieces, last = [], 0
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            spans, amount, label = table_groups(group, ["cell_rise", "cell_fall"]), None, "tree"
        elif kind in ("rising_edge", "falling_edge"):
            spans, amount, label = table_groups(group, ["cell_rise", "cell_fall"]), latency, "output"
        elif kind.startswith("setup"):
            spans, amount, label = table_groups(group, ["rise_constraint", "fall_constraint"]), -latency, "setup"
        elif kind.startswith("hold"):
            spans, amount, label = table_groups(group, ["rise_constraint", "fall_constraint"]), latency, "hold"
        else:
            continue
        rebuilt, cursor = [], 0
        for table_start, table_end in spans:
            table = group[table_start:table_end]
            if amount is None:
                table = VALUES.sub('values("%.5f")' % latency, table)
            else:
                table = shift_values(table, amount)
            rebuilt.append(group[cursor:table_start] + table)
            cursor = table_end
        rebuilt.append(group[cursor:])
        pieces.append(text[last:start] + "".join(rebuilt))
        last = end
        counts[label] += 1
    pieces.append(text[last:])
    return "".join(pieces), counts


def set_clock_cap(text, cap):
    found = re.search(r'(pin\s*\(\s*"?core_clk"?\s*\)\s*\{[^{}]*?capacitance\s*:\s*)([-\d.]+)', text)
    if not found:
        sys.exit("no capacitance on pin core_clk")
    return text[:found.start(2)] + "%.4f" % cap + text[found.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--latency", type=float, required=True, help="slice clock insertion, ps")
    parser.add_argument("--clock-cap", type=float, required=True, help="core_clk pin load, fF")
    args = parser.parse_args()

    text, counts = convert(open(args.source).read(), args.latency)
    text = set_clock_cap(text, args.clock_cap)
    if counts["tree"] != 2 or not counts["output"] or not counts["setup"] or not counts["hold"]:
        sys.exit(f"{args.source}: unexpected timing groups {counts}")
    with open(args.target, "w") as out:
        out.write(f"/* Made by flow/top/slice_views.py from {args.source}, latency {args.latency} ps, "
                  f"clock pin {args.clock_cap} fF */\n")
        out.write(text)
    print(f"{args.target}: latency {args.latency} ps, clock pin {args.clock_cap} fF, {counts['output']} output arcs, "
          f"{counts['setup']} setup and {counts['hold']} hold checks")


if __name__ == "__main__":
    main()
