#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slew_tables.py  slice timing model with constraints indexed by input slew
# ----------------------------------------------------------------------------
"""Merges timing models of the slice that write_timing_model wrote at one
corner with different transitions on the data inputs. That command writes
each input's setup and hold constraint as a scalar, valid only at the
transition the model was written with, while the delay of the slice's first
cells behind an input grows with its slew: on the routed top, inputs arrive
with up to 1.36 ns (top_split_1). The merged model gives each setup
constraint as a table over the input's transition
(constrained_pin_transition), one point for each model given, and each input
pin the kit's slew limit, so that the top repairs and checks the slew at the
slice's pins as at its own cells. Hold constraints keep the first model's
value, written at the smallest transition, where the slice's shortest paths
are shortest and the hold constraint is largest.

Everything else (output arcs, clock pin, areas) is taken from the first
model, which must be written with the smallest transition. The models must
list the same pins and timing groups in the same order.
"""
import argparse
import re
import sys

SCALAR = re.compile(r'(rise_constraint|fall_constraint)\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}')
PIN = re.compile(r'\bpin\("([^"]+)"\)\s*\{')
TEMPLATE = "slice_input_slew"


def fail(message):
    sys.exit(f"slew_tables: {message}")


def block_end(text, start):
    """Index after the brace that closes the group opening at or after start."""
    index = text.index("{", start) + 1
    depth = 1
    while depth:
        if index >= len(text):
            fail("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def pins(text):
    """Name, start and end of every pin group, in order."""
    found = []
    for match in PIN.finditer(text):
        found.append((match.group(1), match.start(), block_end(text, match.start())))
    return found


TIMING = re.compile(r'\btiming\(\)\s*\{')
TYPE = re.compile(r'timing_type\s*:\s*(\w+)\s*;')


def constraints(block):
    """Scalar constraint values of the setup timing groups of a pin group, in
    order, with the span of each such group."""
    found = []
    for match in TIMING.finditer(block):
        end = block_end(block, match.start())
        group = block[match.start():end]
        kind = TYPE.search(group)
        if kind and kind.group(1).startswith("setup"):
            found.append(((match.start(), end),
                          [(name, float(value)) for name, value in SCALAR.findall(group)]))
    return found


def merge(models, slews, limit):
    base = models[0]
    layouts = [pins(text) for text in models]
    names = [name for name, _, _ in layouts[0]]
    for path_index, layout in enumerate(layouts[1:], 1):
        if [name for name, _, _ in layout] != names:
            fail(f"model {path_index + 1} lists other pins than the first")
    pieces, last, converted = [], 0, 0
    for index, (name, start, end) in enumerate(layouts[0]):
        block = base[start:end]
        groups = [constraints(text[layout[index][1]:layout[index][2]])
                  for text, layout in zip(models, layouts)]
        kinds = [[[kind for kind, _ in values] for _, values in entry] for entry in groups]
        if any(entry != kinds[0] for entry in kinds):
            fail(f"pin {name}: the models' setup constraints differ in kind or number")
        if not groups[0]:
            pieces.append(base[last:end])
            last = end
            continue
        index_1 = ", ".join("%.5f" % slew for slew in slews)
        rebuilt, cursor = [], 0
        for number, (span, values) in enumerate(groups[0]):
            rows = iter(zip(*[entry[number][1] for entry in groups]))

            def table(match):
                points = ", ".join("%.5f" % value for _, value in next(rows))
                return (f'{match.group(1)}({TEMPLATE}) {{\n'
                        f'          index_1("{index_1}");\n'
                        f'          values("{points}");\n'
                        f'        }}')
            rebuilt.append(block[cursor:span[0]])
            rebuilt.append(SCALAR.sub(table, block[span[0]:span[1]]))
            cursor = span[1]
            converted += len(values)
        rebuilt.append(block[cursor:])
        block = "".join(rebuilt)
        if "direction : input;" in block and "max_transition" not in block:
            block = block.replace("direction : input;",
                                  f"direction : input;\n      max_transition : {limit:.1f};", 1)
        pieces.append(base[last:start] + block)
        last = end
    pieces.append(base[last:])
    merged = "".join(pieces)
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{", ".join("%.5f" % slew for slew in slews)}");\n'
                f"  }}\n")
    anchor = merged.find("  lu_table_template(")
    if anchor < 0:
        fail("no lu_table_template in the first model")
    if converted == 0:
        fail("no scalar constraint to convert")
    return merged[:anchor] + template + merged[anchor:], converted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, required=True,
                        help="max_transition given to each input pin, in the library's time unit")
    parser.add_argument("models", nargs="+", help="SLEW=PATH, smallest slew first")
    args = parser.parse_args()
    slews, texts = [], []
    for item in args.models:
        slew, _, path = item.partition("=")
        try:
            slews.append(float(slew))
            with open(path) as stream:
                texts.append(stream.read())
        except (ValueError, OSError) as error:
            fail(f"{item}: {error}")
    if len(texts) < 2 or slews != sorted(set(slews)):
        fail("give two or more models with rising slews")
    merged, converted = merge(texts, slews, args.limit)
    with open(args.out, "w") as stream:
        stream.write(merged)
    print(f"slew_tables: {converted} constraints over {len(slews)} input transitions, "
          f"input pins limited to {args.limit:g}, written to {args.out}")


if __name__ == "__main__":
    main()
