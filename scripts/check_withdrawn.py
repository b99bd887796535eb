#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_withdrawn.py  netlists and DEFs name no withdrawn SRAM
# ----------------------------------------------------------------------------

import gzip
import re
import sys

WITHDRAWN = ("fakeram_256x128", "fakeram_256x64")
NAME = re.compile(r"\b(" + "|".join(WITHDRAWN) + r")\b")


def scan(path):
    opener = gzip.open if path.endswith(".gz") else open
    hits = []
    with opener(path, "rt", encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            for match in NAME.finditer(line):
                hits.append((number, match.group(1)))
    return hits


def main(paths):
    if not paths:
        print("check_withdrawn: FAIL no netlist or DEF given", file=sys.stderr)
        return 1

    failed = False
    for path in paths:
        try:
            hits = scan(path)
        except (OSError, EOFError, UnicodeError) as error:
            print(f"check_withdrawn: FAIL cannot read {path}: {error}", file=sys.stderr)
            failed = True
            continue
        for number, name in hits:
            print(f"check_withdrawn: FAIL {path}:{number} names {name}")
        failed |= bool(hits)
        if not hits:
            print(f"check_withdrawn: ok   {path}")

    print("check_withdrawn: " + ("FAIL" if failed else "PASS") + f" ({len(paths)} files)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
