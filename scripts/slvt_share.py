#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  SLVT share of a level's standard cells
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam"}


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="latin-1") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# ============================================================================
# Verilog netlist
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_modules(text):
    """Instance counts by master for each module of a structural netlist."""
    text = strip_comments(text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        counts = {}
        # the module header runs to the first semicolon
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in DECLARATIONS or words[0].startswith("`"):
                continue
            instance = re.match(r"\s*(\\\S+|\w+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w\[\]$.]+)\s*\(", statement, flags=re.S)
            if not instance:
                raise Unreadable(f"module {name}: unparsed statement '{' '.join(words)[:80]}'")
            counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
        modules[name] = counts
    if not modules:
        raise Unreadable("no module in the netlist")
    rest = re.sub(r"\bmodule\s+.*?\bendmodule\b", " ", text, flags=re.S)
    if rest.split() and not all(word.startswith("`") for word in rest.split()):
        raise Unreadable(f"text outside any module: '{' '.join(rest.split())[:80]}'")
    return modules


def flatten(modules, top):
    """Leaf masters of top, with every defined submodule expanded."""
    totals = {}

    def walk(name, factor, depth):
        if depth > 64:
            raise Unreadable(f"module hierarchy too deep at {name}")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, factor * count, depth + 1)
            else:
                totals[master] = totals.get(master, 0) + factor * count

    walk(top, 1, 0)
    return totals


def verilog_masters(text, top):
    modules = verilog_modules(text)
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Unreadable(f"cannot tell the top module among {sorted(roots)}; give --top")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")
    return top, flatten(modules, top)


# ============================================================================
# DEF
# ============================================================================

def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    totals = {}
    found = 0
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component '{' '.join(words)[:80]}'")
        totals[words[2]] = totals.get(words[2], 0) + 1
        found += 1
    if found != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, {found} read")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    return design.group(1) if design else "?", totals


# ============================================================================
# Share
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        text = read_text(args.path)
        if re.search(r"\.def(\.gz)?$", args.path):
            design, masters = def_masters(text)
        elif re.search(r"\.v(\.gz)?$", args.path):
            design, masters = verilog_masters(text, args.top)
        else:
            raise Unreadable("neither a .v nor a .def file")
    except Unreadable as error:
        print(f"slvt_share: FAIL {args.path}: {error}")
        return 1

    cells = slvt = physical = other = 0
    for master, count in masters.items():
        if not CELL.match(master):
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            cells += count
            if master.endswith("_SL"):
                slvt += count

    print(f"slvt_share: {design} from {args.path}")
    print(f"slvt_share: {cells} standard cells, {slvt} SLVT, "
          f"{physical} tap, fill and decap cells and {other} macros left out")
    if cells == 0:
        print("slvt_share: FAIL no standard cell found")
        return 1

    share = 100.0 * slvt / cells
    print(f"slvt_share_pct {share:.1f}")
    if share > args.limit:
        print(f"slvt_share: FAIL {share:.1f}% is above {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS {share:.1f}% within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
