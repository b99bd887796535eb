#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVORS = ("LVT", "RVT", "SLVT")
SIM_MODELS = ("sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram7_64x256.sv", "sim/fakeram7_256x32.sv")
PERIOD_NS = 10
MARGIN = 64
TIME_LIMIT = 1200

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic)\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                  r"((?:\\\S+|\w+)(?:\s*,\s*(?!input|output|inout)(?:\\\S+|\w+))*)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Broken(Exception):
    pass


def fail(message):
    print(f"scan_flush: FAIL {message}")
    return 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as handle:
        return handle.read()


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


# ============================================================================
# Netlists
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name -> (direction, width, lsb)
        self.instances = {}        # name -> (master, {pin: text})
        self.assigns = []          # (left, right)


def parse_ports(module, text):
    for match in PORT.finditer(text):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        low = min(int(msb), int(lsb)) if msb is not None else 0
        for name in match.group(4).split(","):
            module.ports[net_name(name)] = (direction, width, low)


def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(net_name(match.group(1)))
        statements = match.group(2).split(";")
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                parse_ports(module, statement)
            elif words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                left, _, right = statement.partition("=")
                module.assigns.append((left.split(None, 1)[1], right))
            else:
                instance = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                                    statement, flags=re.S)
                if not instance:
                    raise Broken(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2)
                module.instances[net_name(instance.group(2))] = (net_name(instance.group(1)), pins)
        modules[module.name] = module
    if not modules:
        raise Broken(f"{path}: no module")
    return modules


def model_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            parse_ports(module, match.group(2))
            ports[module.name] = module.ports
    return ports


def pin_bits(text, width, module):
    """Net names of a pin connection, least significant bit first."""
    text = text.strip()
    if not text:
        return [None] * width
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text.strip("{} \n")) if part.strip()]
        bits = []
        for part in reversed(parts):
            bits.extend(pin_bits(part, 1, module))
        return bits
    name = net_name(text)
    if width == 1:
        return [name]
    if name in module.ports:
        low = module.ports[name][2]
        return [f"{name}[{low + bit}]" for bit in range(width)]
    return [f"{name}[{bit}]" for bit in range(width)]


# ============================================================================
# Chain trace
# ============================================================================

class Level:
    def __init__(self, module, masters, children):
        self.module = module
        self.children = children     # master name -> Level of a linked netlist
        self.drivers = {}            # net -> (instance, pin, bit)
        self.loads = {}              # (instance, pin, bit) -> net
        for left, right in module.assigns:
            self.drivers[net_name(left)] = ("assign", net_name(right), 0)
        for name, (master, pins) in module.instances.items():
            ports = masters.get(master) or (children[master].module.ports if master in children else None)
            if ports is None:
                continue
            for pin, text in pins.items():
                if pin not in ports:
                    continue
                direction, width, _ = ports[pin]
                for bit, net in enumerate(pin_bits(text, width, module)):
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads[(name, pin, bit)] = net
        self.chains = {}

    def trace(self, out_bit):
        """Flops and inversions from scan_in to scan_out[out_bit]."""
        if out_bit in self.chains:
            return self.chains[out_bit]
        net = f"scan_out[{out_bit}]"
        flops = inversions = 0
        seen = set()
        while True:
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                result = (int(start.group(1)), flops, inversions)
                break
            if net in seen:
                raise Broken(f"loop at net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise Broken(f"net {net} has no driver")
            instance, pin, bit = self.drivers[net]
            if instance == "assign":
                net = pin
                continue
            master = self.module.instances[instance][0]
            if master in self.children:
                child_in, child_flops, child_inversions = self.children[master].trace(bit)
                flops += child_flops
                inversions += child_inversions
                net = self.loads.get((instance, "scan_in", child_in))
            elif re.match(r"(BUF|HB)\w*_ASAP7", master) and pin == "Y":
                net = self.loads.get((instance, "A", 0))
            elif re.match(r"INV\w*_ASAP7", master) and pin == "Y":
                inversions += 1
                net = self.loads.get((instance, "A", 0))
            elif re.match(r"DLL\w*_ASAP7", master) and pin == "Q":
                net = self.loads.get((instance, "D", 0))
            elif re.match(r"SDFH\w*_ASAP7", master) and pin == "QN":
                flops += 1
                inversions += 1
                net = self.loads.get((instance, "SI", 0))
            else:
                raise Broken(f"net {net} is driven by {instance} ({master}) pin {pin}")
            if net is None:
                raise Broken(f"{instance} ({master}) has an open input")
        self.chains[out_bit] = result
        return result


# ============================================================================
# Cell models
# ============================================================================

def liberty_models(lib_dir, out):
    libs = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*")))
            if not found:
                raise Broken(f"no {group} {flavor} SS Liberty in {lib_dir}")
            libs.append(found[0])
    target = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    run = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {target}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(target):
        raise Broken("yosys could not turn the Liberty into models: " + run.stderr.strip()[-300:])
    return target


def stubs(levels, known, path):
    """Empty modules for cells without signal pins, and other flavors of the clock gate."""
    names = set()
    flavors = set()
    for level in levels:
        for master, pins in level.module.instances.values():
            if master in known or master in names or master in flavors:
                continue
            regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            if regular != master and f"sim/{regular}.sv" in SIM_MODELS:
                flavors.add(master)
            elif pins:
                raise Broken(f"no model for {master}")
            else:
                names.add(master)
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n")
        for name in sorted(flavors):
            regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)
            text = read_text(f"sim/{regular}.sv")
            handle.write(re.sub(r"\bmodule\s+" + regular + r"\b", f"module {name}", text))


# ============================================================================
# Testbench
# ============================================================================

def testbench(level, chains, cycles, path):
    module = level.module
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    connections = []
    for name, (direction, width, low) in sorted(module.ports.items()):
        range_text = f"[{low + width - 1}:{low}] " if width > 1 or low else ""
        lines.append(f"  logic {range_text}{name} = '0;")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    lines += ["  int errors [int];", "  int checked [int];", "  int cycle = 0;", ""]
    lines += ["  function automatic bit pattern(int chain, int step);",
              "    logic [31:0] x = 32'(step) ^ (32'(chain) << 20);",
              "    x = ((x >> 16) ^ x) * 32'h45d9f3b;",
              "    x = ((x >> 16) ^ x) * 32'h45d9f3b;",
              "    x = (x >> 16) ^ x;",
              "    return x[0];",
              "  endfunction", ""]

    clocks = [name for name in module.ports if module.ports[name][0] == "input" and name.endswith("_clk")]
    for clock in sorted(clocks):
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", "  initial begin", "    scan_en = 1'b1;"]
    lines.append(f"    repeat ({cycles}) begin")
    lines.append(f"      @(negedge {sorted(clocks)[0]});")
    for out_bit, (start, flops, inversions) in sorted(chains.items()):
        lines.append(f"      if (cycle >= {flops}) begin")
        lines.append(f"        checked[{out_bit}]++;")
        lines.append(f"        if (scan_out[{out_bit}] !== (pattern({start}, cycle - {flops}) ^ 1'b{inversions % 2}))"
                     f" errors[{out_bit}]++;")
        lines.append("      end")
    for start in sorted({start for start, _, _ in chains.values()}):
        lines.append(f"      scan_in[{start}] = pattern({start}, cycle);")
    lines += ["      cycle++;", "    end"]
    for out_bit in sorted(chains):
        lines.append(f"    $display(\"chain %0d checked %0d errors %0d\", {out_bit}, "
                     f"checked[{out_bit}], errors[{out_bit}]);")
    lines += ["    $display(\"SCAN FLUSH DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Flush
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the level's final or placed netlist")
    parser.add_argument("--link", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--lib-dir", required=True, help="platform NLDM folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Netlists and models
    try:
        for path in [args.netlist] + args.link:
            if not os.path.isfile(path):
                raise Broken(f"missing netlist {path}")
        cells = liberty_models(args.lib_dir, args.out)
        masters = model_ports([cells] + list(SIM_MODELS))
        children = {}
        for path in args.link:
            for name, module in parse_netlist(path).items():
                children[name] = Level(module, masters, {})
        modules = parse_netlist(args.netlist)
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise Broken(f"expected one top module in {args.netlist}, found {tops}")
        level = Level(modules[tops[0]], masters, children)
        if level.module.ports.get("scan_out", (None, 0))[1] != args.chains:
            raise Broken(f"{level.module.name} has no scan_out[{args.chains - 1}:0]")
        stub_path = os.path.join(args.out, "stubs.v")
        stubs([level] + list(children.values()), set(masters) | set(children), stub_path)
    except (Broken, OSError) as error:
        return fail(str(error))

    # Chains from the netlist
    chains = {}
    verdict = {}
    for out_bit in range(args.chains):
        try:
            start, flops, inversions = level.trace(out_bit)
        except Broken as error:
            verdict[out_bit] = f"fail (broken: {error})"
            continue
        if start != out_bit:
            verdict[out_bit] = f"fail (starts at scan_in[{start}])"
        elif flops == 0:
            verdict[out_bit] = "fail (no flop)"
        chains[out_bit] = (start, flops, inversions)
    if not chains:
        for out_bit in range(args.chains):
            print(f"scan chain {out_bit}: {verdict[out_bit]}")
        return fail("no chain could be traced")

    # Simulation
    cycles = max(flops for _, flops, _ in chains.values()) + MARGIN
    bench = os.path.join(args.out, "scan_flush_tb.sv")
    testbench(level, chains, cycles, bench)
    sources = [cells, stub_path] + list(SIM_MODELS) + args.link + [args.netlist, bench]
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
                            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_flush_tb",
                            "-Mdir", os.path.join(args.out, "obj"), "-o", "scan_flush"] + sources,
                           capture_output=True, text=True)
    with open(os.path.join(args.out, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr.strip()[-2000:])
        return fail("verilator stopped")
    try:
        run = subprocess.run([os.path.join(args.out, "obj", "scan_flush")], capture_output=True,
                             text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return fail(f"no result within {TIME_LIMIT} s")
    with open(os.path.join(args.out, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN FLUSH DONE" not in run.stdout:
        return fail(f"simulation stopped (exit {run.returncode})")

    results = {}
    for match in re.finditer(r"^chain (\d+) checked (\d+) errors (\d+)$", run.stdout, flags=re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # Verdict
    failed = 0
    for out_bit in range(args.chains):
        if out_bit in chains:
            start, flops, inversions = chains[out_bit]
            checked, errors = results.get(out_bit, (0, -1))
            text = f"length {flops}, inversions {inversions} ({'odd' if inversions % 2 else 'even'})"
            if out_bit not in verdict:
                if checked < MARGIN or errors != 0:
                    verdict[out_bit] = f"fail ({errors} of {checked} bits wrong)"
                else:
                    verdict[out_bit] = f"pass ({checked} bits)"
            print(f"scan chain {out_bit}: {text}, {verdict[out_bit]}")
        else:
            print(f"scan chain {out_bit}: {verdict[out_bit]}")
        failed += not verdict[out_bit].startswith("pass")

    print(f"scan_flush_failed_chains {failed}")
    if failed:
        return fail(f"{failed} of {args.chains} chains in {level.module.name}")
    print(f"scan_flush: PASS {args.chains} chains in {level.module.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
