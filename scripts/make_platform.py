#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_platform.py  run-time ASAP7 platform copy without withdrawn SRAMs
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import shutil
import struct
import sys
from pathlib import Path

WITHDRAWN = ("fakeram_256x128", "fakeram_256x64")
NAME = re.compile(r"\b(" + "|".join(WITHDRAWN) + r")\b")
TEXT_SUFFIXES = {".lef", ".lib", ".v", ".sv", ".cfg", ".mk", ".tcl", ".lyt",
                 ".lyp", ".sdc", ".json", ".md", ".rules", ".lydrc", ".py"}


def fail(message):
    print(f"make_platform: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Input hash
# ----------------------------------------------------------------------------

def tree_hash(source):
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    digest.update(" ".join(WITHDRAWN).encode())
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(source)).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Text views
# ----------------------------------------------------------------------------

def drop_blocks(text, start, end):
    """Remove every block from a withdrawn header line to its end line."""
    out, skip = [], None
    for line in text.splitlines(keepends=True):
        if skip is None:
            match = start.match(line)
            if match and NAME.search(match.group(1)):
                skip = match.group(1)
                continue
            out.append(line)
        elif end(line, skip):
            skip = None
    return "".join(out)


def drop_liberty_cells(text):
    out, position = [], 0
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.start() < position or not NAME.fullmatch(match.group(1)):
            continue
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        out.append(text[position:match.start()])
        position = index
    out.append(text[position:])
    return "".join(out)


def clean_text(path, text):
    suffix = path.suffix
    if suffix == ".lef":
        text = drop_blocks(text, re.compile(r"\s*MACRO\s+(\S+)"),
                           lambda line, name: re.match(rf"\s*END\s+{name}\b", line))
    elif suffix == ".lib":
        text = drop_liberty_cells(text)
    elif suffix in (".v", ".sv"):
        text = drop_blocks(text, re.compile(r"\s*module\s+(\w+)"),
                           lambda line, name: re.match(r"\s*endmodule\b", line))
    # config references and anything left over
    return "".join(line for line in text.splitlines(keepends=True) if not NAME.search(line))


# ----------------------------------------------------------------------------
# GDS views
# ----------------------------------------------------------------------------

def gds_structures(path):
    names, data = [], path.read_bytes()
    index = 0
    while index + 4 <= len(data):
        length, record = struct.unpack(">HH", data[index:index + 4])
        if length < 4:
            break
        if record == 0x0606:
            names.append(data[index + 4:index + length].rstrip(b"\0").decode())
        index += length
    return names


def clean_gds(source, target):
    withdrawn = [name for name in gds_structures(source) if NAME.fullmatch(name)]
    if not withdrawn:
        shutil.copyfile(source, target)
        return
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(source))
    for name in withdrawn:
        layout.delete_cell(layout.cell(name).cell_index())
    layout.write(str(target))


# ----------------------------------------------------------------------------
# Copy and verify
# ----------------------------------------------------------------------------

def names_withdrawn(path):
    if path.suffix == ".gds":
        return any(NAME.fullmatch(name) for name in gds_structures(path))
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        for line in handle:
            if NAME.search(line.decode("latin-1")):
                return True
    return False


def build(source, target):
    removed = []
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        relative = path.relative_to(source)
        destination = target / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        if NAME.search(path.name):
            removed.append(str(relative))
            continue
        if path.suffix == ".gds":
            clean_gds(path, destination)
        elif path.suffix in TEXT_SUFFIXES:
            with open(path, encoding="latin-1", newline="") as handle:
                text = handle.read()
            cleaned = clean_text(path, text)
            if cleaned != text:
                removed.append(f"{relative} (edited)")
            with open(destination, "w", encoding="latin-1", newline="") as handle:
                handle.write(cleaned)
        else:
            shutil.copyfile(path, destination)
        shutil.copymode(path, destination)

    leftovers = [str(p.relative_to(target)) for p in sorted(target.rglob("*"))
                 if p.is_file() and (NAME.search(p.name) or names_withdrawn(p))]
    if leftovers:
        fail("withdrawn shapes remain in " + ", ".join(leftovers))
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", required=True)
    args = parser.parse_args()

    source, target = Path(args.source), Path(args.target)
    if not (source / "config.mk").is_file():
        fail(f"no platform at {source}")
    stamp = target.with_suffix(".stamp")
    digest = tree_hash(source)
    if target.is_dir() and stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"make_platform: {target} is up to date")
        return

    scratch = target.with_name(target.name + ".new")
    shutil.rmtree(scratch, ignore_errors=True)
    removed = build(source, scratch)
    shutil.rmtree(target, ignore_errors=True)
    scratch.rename(target)
    (target / "WITHDRAWN").write_text(
        "Generated by scripts/make_platform.py. Views left out of this copy:\n"
        + "".join(f"  {item}\n" for item in removed))
    stamp.write_text(digest + "\n")
    print(f"make_platform: {target} built, {len(removed)} withdrawn views left out")


if __name__ == "__main__":
    main()
