#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------

# Run as: openroad -python scripts/check_floorplan.py DB CONFIG [global]
# With "global" the database is from global placement, whose cells are not
# legalized yet, so only the rows are held to the macro keep-outs.

import os
import re
import sys

import odb

VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
REPEATERS = ("BUF", "HB")
LOCKUPS = ("DLL",)
GROUPS = (("ingress", ("in_",)),
          ("control", ("rel_", "reg_", "core_", "scan_")),
          ("egress", ("eg_",)))
UTILIZATION_TOLERANCE = 4.0
CHANNEL_TOLERANCE = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


# ============================================================================
# Inputs
# ============================================================================

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["global"]):
    print("check_floorplan: FAIL usage: check_floorplan.py DB CONFIG [global]")
    sys.stdout.flush()
    os._exit(1)
database, config_path = sys.argv[1:3]
legalized = sys.argv[3:] != ["global"]
try:
    if not os.path.isfile(database):
        raise OSError(f"no file {database}")
    config = settings(config_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
except Exception as error:
    print(f"check_floorplan: FAIL cannot read {database} or {config_path}: {error}")
    sys.stdout.flush()
    os._exit(1)

dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# ============================================================================
# Utilization
# ============================================================================

filled = sum(area(inst.getBBox()) for inst in insts)
utilization = 100.0 * filled / area(core)
target = float(config.get("SLICE_UTILIZATION", "nan"))
print(f"check_floorplan: utilization {utilization:.1f}% (target {target:.0f}%)")
if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
    fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target}%")

# ============================================================================
# Macros
# ============================================================================

data = {}
for inst in macros:
    name = inst.getName()
    match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_half_([ab])\.", name)
    if inst.getMaster().getName() == "fakeram7_64x256" and match:
        data[(int(match.group(1)), match.group(2))] = inst
    elif inst.getMaster().getName() != "fakeram7_256x32":
        fail(f"unexpected macro {name}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
if len(data) != 8:
    fail(f"{len(data)} data macros found, expected 8")

channel = float(config.get("SLICE_CHANNEL", "nan"))
channels = {"a": [], "b": []}
for (bank, half), inst in sorted(data.items()):
    box, orient, name = inst.getBBox(), inst.getOrient(), inst.getName()
    outer = bank % 2 == 0
    expected = {("a", True): "MY", ("a", False): "R0", ("b", True): "R0", ("b", False): "MY"}
    if orient != expected[(half, outer)]:
        fail(f"{name} is {orient}, expected {expected[(half, outer)]} to face its channel")
    if outer and half == "a" and box.xMin() != core.xMin():
        fail(f"{name} is not flush with the west core edge")
    if outer and half == "b" and box.xMax() != core.xMax():
        fail(f"{name} is not flush with the east core edge")
    if bank < 2 and box.yMax() != core.yMax():
        fail(f"{name} is not flush with the north core edge")
    # The kit's pins are on the left edge, and MY moves them right.
    pin_x = box.xMax() if orient == "MY" else box.xMin()
    channels[half].append(pin_x)

for half, edges in channels.items():
    if len(edges) == 4 and len(set(edges)) == 2:
        width = (max(edges) - min(edges)) / dbu
        print(f"check_floorplan: channel of half {half.upper()} {width:.2f} um")
        if abs(width - channel) > CHANNEL_TOLERANCE:
            fail(f"channel of half {half.upper()} is {width:.2f} um, expected {channel}")
    elif edges:
        fail(f"macros of half {half.upper()} do not face one channel")
if channels["a"] and channels["b"] and max(channels["a"]) >= min(channels["b"]):
    fail("half A channel is not west of half B channel")

# ============================================================================
# Keep-outs
# ============================================================================

halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "nan")) * dbu)
halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "nan")) * dbu)
intruders = 0
for inst in macros:
    box = inst.getBBox()
    x0, y0 = box.xMin() - halo_x, box.yMin() - halo_y
    x1, y1 = box.xMax() + halo_x, box.yMax() + halo_y
    for row in block.getRows():
        rbox = row.getBBox()
        if rbox.xMin() < x1 and x0 < rbox.xMax() and rbox.yMin() < y1 and y0 < rbox.yMax():
            fail(f"row {row.getName()} enters the keep-out of {inst.getName()}")
            break
    for cell in cells if legalized else []:
        cbox = cell.getBBox()
        if cell.isPlaced() and cbox.xMin() < x1 and x0 < cbox.xMax() and cbox.yMin() < y1 and y0 < cbox.yMax():
            intruders += 1
if intruders:
    fail(f"{intruders} cells inside macro keep-outs")

# ============================================================================
# Pins
# ============================================================================

spans = {}
misplaced = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((label for label, prefixes in GROUPS if name.startswith(prefixes)), None)
    if group is None:
        misplaced.setdefault("in no pin group", []).append(name)
        continue
    pins = bterm.getBPins()
    if not pins:
        misplaced.setdefault("without a pin", []).append(name)
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if box.yMin() != die.yMin():
                misplaced.setdefault("off the south edge", []).append(name)
            if layer not in VERTICAL:
                misplaced.setdefault("on a horizontal layer", []).append(name)
            low, high = spans.get(group, (box.xMin(), box.xMax()))
            spans[group] = (min(low, box.xMin()), max(high, box.xMax()))
for fault, names in misplaced.items():
    fail(f"{len(names)} ports {fault}, e.g. {names[0]}")
order = [label for label, _ in GROUPS if label in spans]
for west, east in zip(order, order[1:]):
    if spans[west][1] >= spans[east][0]:
        fail(f"pin group {west} is not west of {east}")
for label in order:
    print(f"check_floorplan: pins {label} from {spans[label][0] / dbu:.1f} to {spans[label][1] / dbu:.1f} um")

# ============================================================================
# Routing layers
# ============================================================================

if config.get("MAX_ROUTING_LAYER") != "M6":
    fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M6")
if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
    fail(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
top_level = db.getTech().findLayer("M6").getRoutingLevel()
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} has a shape on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None:
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        while True:
            shape = odb.dbShape()
            if not shapes.next(shape):
                break
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break

# ============================================================================
# Scan
# ============================================================================

plain = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFF")]
scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
if plain:
    fail(f"{len(plain)} flops were not swapped for scan flops, e.g. {plain[0]}")
if not scan:
    fail("no scan flops")


def driver_source(net):
    """Net at the head of a buffer chain that drives this net."""
    seen = 0
    while net is not None and seen < 64:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith(REPEATERS):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
        seen += 1
    return net


def scan_loads(net, depth=0, latched=False):
    """SI pins fed by this net, through buffers, hold cells, inverters and
    lockup latches, each with whether a latch lies on the way."""
    found = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and master.startswith("SDFH"):
            found.append((iterm.getInst(), latched))
        elif pin == "D" and master.startswith(LOCKUPS) and depth < 16:
            output = iterm.getInst().findITerm("Q").getNet()
            if output is not None:
                found += scan_loads(output, depth + 1, True)
        elif iterm.isInputSignal() and master.startswith(REPEATERS + ("INV",)) and depth < 16:
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                found += scan_loads(output, depth + 1, latched)
    return found


def clock_branch(inst):
    """Net at the head of the clock tree buffers that clock this cell."""
    net = driver_source(inst.findITerm("CLK").getNet())
    return net.getName() if net is not None else None


scan_port = block.findBTerm("scan_en")
enable = scan_port.getNet() if scan_port else None
off_enable = [inst.getName() for inst in scan
              if driver_source(inst.findITerm("SE").getNet()) != enable]
if off_enable:
    fail(f"{len(off_enable)} scan flops have SE off scan_en, e.g. {off_enable[0]}")

stitched = set()
unlatched = []
chains = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
for port in chains:
    net = block.findBTerm(port).getNet()
    length = 0
    branch = None
    latches = 0
    while True:
        loads = scan_loads(net)
        if not loads:
            break
        if len(loads) > 1:
            fail(f"chain from {port} forks after {length} flops")
            break
        flop, latched = loads[0]
        if flop.getName() in stitched:
            fail(f"chain from {port} loops at {flop.getName()}")
            break
        if branch is not None and clock_branch(flop) != branch and not latched:
            unlatched.append(flop.getName())
        latches += latched
        branch = clock_branch(flop)
        stitched.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    end = port.replace("scan_in", "scan_out")
    end_net = block.findBTerm(end).getNet() if block.findBTerm(end) else None
    reaches = end_net is not None and driver_source(end_net) == net
    print(f"check_floorplan: chain {port} has {length} flops and {latches} lockup latches, "
          f"ends on {end}: {'yes' if reaches else 'no'}")
    if not reaches:
        fail(f"chain from {port} does not end on {end}")
if unlatched:
    fail(f"{len(unlatched)} chain steps change clock branch without a lockup latch, e.g. into {unlatched[0]}")
if scan and len(stitched) != len(scan):
    fail(f"{len(scan) - len(stitched)} of {len(scan)} scan flops are on no chain")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")

# openroad's Python turns sys.exit into a traceback and its own status, so
# the process leaves directly with the verdict.
sys.stdout.flush()
os._exit(1 if failures else 0)
