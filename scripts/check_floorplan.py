# Holds the placed nlc and the flow settings to the floorplan and scan targets
import argparse
import bisect
import os
import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT = (30.0, 24.0)
SIGNAL_TOP = 7
CHAINS = 16
MIN_CHANNEL = 4.0
FLUSH = 0.1
WEST = re.compile(r"^(adc_.*|coef_.*|clk_core|clk_cfg)$")
EAST = re.compile(r"^(s_axi_.*|irq|rst_.*|scan_.*|clk_scan|test_mode)$")
FUNCTIONAL_CLOCKS = ["clk_core", "clk_cfg"]
MACRO_MASTERS = ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64",
                 "fakeram7_128x64", "fakeregfile_128x64"]

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help=".odb, or .def with the platform LEFs")
parser.add_argument("--settings", required=True, help="make file with the flow settings")
parser.add_argument("--area-report", help="synthesis area report, for the starting utilization")
parser.add_argument("--image", help="also draw the placement into this PNG")
args = parser.parse_args()

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# Flow settings
# Only top-level assignments count, not recipe lines or continuations.
settings = {}
continued = False
for line in open(args.settings):
    match = None if continued else re.match(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
    if match:
        settings.setdefault(match.group(1), match.group(2))
    continued = line.rstrip("\n").endswith("\\")


def setting(name):
    if name not in settings:
        result(f"settings:{name}", False, f"not set in {args.settings}")
        return None
    return settings[name]


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


value = setting("PNR_UTILIZATION")
if value is not None:
    result("settings:utilization", abs(float(value) - UTILIZATION) < 1e-6, f"{value}, target {UTILIZATION}")
value = setting("PNR_ASPECT")
if value is not None:
    result("settings:aspect", abs(float(value) - ASPECT) < 1e-6, f"{value}, target {ASPECT}")
value = setting("PNR_KEEPOUT")
if value is not None:
    result("settings:keepout", tuple(float(part) for part in value.split()) == KEEPOUT,
           f"{value} um, target {KEEPOUT[0]:g} x {KEEPOUT[1]:g}")
value = setting("PNR_SCAN_CHAINS")
if value is not None:
    result("settings:chains", int(value) == CHAINS, f"{value}, target {CHAINS}")
for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    value = setting(name)
    if value is not None:
        bounds = [layer_number(part) for part in value.split("-")]
        passed = len(bounds) == 2 and None not in bounds and bounds[0] >= 1 and bounds[1] == SIGNAL_TOP
        result(f"settings:{name.lower()}", passed, f"{value}, signals on M1 to M{SIGNAL_TOP}")
value = setting("PIN_LAYERS")
if value is not None:
    numbers = [layer_number(part) for part in value.split()]
    result("settings:pin_layers", all(number and number <= SIGNAL_TOP for number in numbers), value)

# Design
tech = Tech()
if args.db.endswith(".def"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for flavour in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for master in MACRO_MASTERS:
        tech.readLef(f"{platform}/lef/{master}.lef")
    design = Design(tech)
    design.readDef(args.db)
else:
    design = Design(tech)
    design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


# A bit-blasted netlist escapes the brackets of its port names.
port_of = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def microns(value):
    return value / dbu


def overlaps(first, second):
    return first.xMin() < second.xMax() and second.xMin() < first.xMax() \
        and first.yMin() < second.yMax() and second.yMin() < first.yMax()


# Outline
aspect = die.dx() / die.dy()
result("outline:aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
       f"die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, {aspect:.4f}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in macros)
core_area = microns(core.dx()) * microns(core.dy())
if args.area_report:
    match = re.search(r"standard[- ]cell area\D*?([0-9][0-9,]*\.?[0-9]*)", open(args.area_report).read(), re.I)
    if match:
        cell_area = float(match.group(1).replace(",", ""))
        utilization = (cell_area + macro_area) / core_area
        result("outline:utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"({cell_area:.0f} + {macro_area:.0f}) / {core_area:.0f} um2 = {100 * utilization:.2f}%")
    else:
        result("outline:utilization", False, f"no standard-cell area in {args.area_report}")
placed_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                  for inst in block.getInsts())
print(f"INFO utilization now, taps and scan included: {100 * placed_area / core_area:.2f}%")

# Keep-out
keepout = odb.Rect(int(die.xCenter() - KEEPOUT[0] * dbu / 2), int(die.yMax() - KEEPOUT[1] * dbu),
                   int(die.xCenter() + KEEPOUT[0] * dbu / 2), die.yMax())
inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), keepout)]
result("keepout:cells", not inside, f"{len(inside)} instances inside {inside[:3]}")

blocked = any(blockage.getBBox().xMin() <= keepout.xMin() and blockage.getBBox().xMax() >= keepout.xMax()
              and blockage.getBBox().yMin() <= keepout.yMin() and blockage.getBBox().yMax() >= keepout.yMax()
              for blockage in block.getBlockages())
result("keepout:placement_blockage", blocked, "placement blockage over the keep-out")

obstructed = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMin() <= keepout.xMin() and box.xMax() >= keepout.xMax() \
            and box.yMin() <= keepout.yMin() and box.yMax() >= keepout.yMax():
        obstructed.add(box.getTechLayer().getName())
missing = [f"M{number}" for number in range(1, SIGNAL_TOP + 1) if f"M{number}" not in obstructed]
result("keepout:obstructions", not missing, f"routing obstructions M1 to M{SIGNAL_TOP}, missing {missing}")


def low_layer(layer):
    number = layer_number(layer.getName()) if layer is not None else None
    return number is not None and number <= SIGNAL_TOP


shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                if low_layer(box.getTechLayer()) and overlaps(box, keepout):
                    shapes.append(f"{net.getName()} {box.getTechLayer().getName()}")
                continue
            # A via's metal pads count too, for example M7 under an M8 strap.
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for pad in via.getBoxes():
                pad_box = odb.Rect(pad.xMin() + x, pad.yMin() + y, pad.xMax() + x, pad.yMax() + y)
                if low_layer(pad.getTechLayer()) and overlaps(pad_box, keepout):
                    shapes.append(f"{net.getName()} via {pad.getTechLayer().getName()}")
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWireShapeItr()
        iterator.begin(wire)
        shape = odb.dbShape()
        while iterator.next(shape):
            if not shape.isVia() and low_layer(shape.getTechLayer()) \
                    and overlaps(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), keepout):
                shapes.append(f"{net.getName()} {shape.getTechLayer().getName()}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if low_layer(box.getTechLayer()) and overlaps(box, keepout):
                shapes.append(f"pin {bterm.getName()}")
result("keepout:shapes", not shapes, f"{len(shapes)} shapes on M1 to M{SIGNAL_TOP} inside {shapes[:3]}")

# Pins
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    name = bterm.getName().replace("\\", "")
    if not boxes:
        wrong.append(f"{name} unplaced")
        continue
    box = boxes[0]
    if WEST.match(name):
        side = box.xMin() == die.xMin()
    elif EAST.match(name):
        side = box.xMax() == die.xMax()
    else:
        side = False
    layer = box.getTechLayer()
    if not side:
        wrong.append(f"{name} off its side")
    if not low_layer(layer):
        wrong.append(f"{name} on {layer.getName() if layer else 'a via'}")
signal_ports = [name for name in port_of if port_of[name].getSigType() not in ("POWER", "GROUND")]
if not signal_ports:
    wrong.append("no signal ports")
result("pins:sides", not wrong, f"{len(signal_ports)} ports, {len(wrong)} wrong {wrong[:4]}")

# Macros
problems = []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    orientation = inst.getOrient()
    if orientation not in ("R0", "MY"):
        problems.append(f"{name} turned {orientation}")
        continue
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        problems.append(f"{name} outside the core")
    if min(abs(box.yMax() - core.yMax()), abs(box.yMin() - core.yMin())) > FLUSH * dbu:
        problems.append(f"{name} not flush with the north or south core edge")
    for other in macros:
        if other is not inst and overlaps(box, other.getBBox()):
            problems.append(f"{name} overlaps {other.getName()}")

    # The fakeram pins lie on the west edge in R0 and on the east edge in MY.
    # Whatever is in front of them, core edge, macro or keep-out, must leave
    # a pin channel.
    if orientation == "R0":
        front = microns(box.xMin() - core.xMin())
        obstacles = [other.getBBox() for other in macros if other.getBBox().xMax() <= box.xMin()]
        obstacles.append(keepout)
        distances = [microns(box.xMin() - other.xMax()) for other in obstacles
                     if other.yMin() < box.yMax() and box.yMin() < other.yMax() and other.xMax() <= box.xMin()]
    else:
        front = microns(core.xMax() - box.xMax())
        obstacles = [other.getBBox() for other in macros if other.getBBox().xMin() >= box.xMax()]
        obstacles.append(keepout)
        distances = [microns(other.xMin() - box.xMax()) for other in obstacles
                     if other.yMin() < box.yMax() and box.yMin() < other.yMax() and other.xMin() >= box.xMax()]
    channel = min([front] + distances)
    if channel < MIN_CHANNEL:
        problems.append(f"{name} pin edge {channel:.2f} um from the core edge or another macro")
result("macros:placement", not problems and len(macros) == 22,
       f"{len(macros)} macros, {len(problems)} problems {problems[:4]}")


# Taps
# A cell shares its lower well with the row below and its upper well with the
# row above, and each well needs a tap within TAP_REACH along the row.
TAP_REACH = 30.0
taps = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    if master.getType() == "CORE_WELLTAP":
        taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) // 2)
    else:
        cells.append((inst.getName(), box.yMin(), box.yMax(), (box.xMin() + box.xMax()) // 2))
for row in taps.values():
    row.sort()
row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 1


def nearest_tap(row_y, x):
    row = taps.get(row_y, [])
    position = bisect.bisect_left(row, x)
    candidates = [abs(row[index] - x) for index in (position - 1, position) if 0 <= index < len(row)]
    return min(candidates) if candidates else float("inf")


# Cells of a global placement sit off the rows, so each takes the nearest.
row_origin = core.yMin()
far = []
worst = 0
for name, bottom, top, x in cells:
    bottom = row_origin + round((bottom - row_origin) / row_height) * row_height
    top = bottom + row_height
    lower = min(nearest_tap(bottom, x), nearest_tap(bottom - row_height, x))
    upper = min(nearest_tap(bottom, x), nearest_tap(top, x))
    worst = max(worst, lower, upper)
    if max(lower, upper) > TAP_REACH * dbu:
        far.append(name)
result("taps:distance", bool(taps) and not far,
       f"{sum(len(row) for row in taps.values())} taps, farthest well {microns(worst):.1f} um, "
       f"{len(far)} of {len(cells)} cells beyond {TAP_REACH:g} um {far[:3]}")


# Scan chains
def is_register(master):
    return master.findMTerm("CLK") is not None and not master.getName().startswith("ICG") \
        and not master.isBlock()


def trace_clock(port):
    registers = set()
    seen = set()
    bterm = port_of.get(port)
    pending = [bterm.getNet()] if bterm else []
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if is_register(master):
                if iterm.getMTerm().getName() == "CLK":
                    registers.add(inst.getName())
                continue
            if master.getName().startswith("ICG"):
                if iterm.getMTerm().getName() == "CLK":
                    pending.append(inst.findITerm("GCLK").getNet())
                continue
            pending.extend(output.getNet() for output in inst.getITerms()
                           if output.isOutputSignal() and output.getNet() is not None)
    return registers


domain_of = {}
for clock in FUNCTIONAL_CLOCKS:
    for name in trace_clock(clock):
        domain_of.setdefault(name, set()).add(clock)


def first_stage(inst, depth=4):
    net = inst.findITerm("D").getNet()
    while net is not None and depth > 0:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"^(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        net = [pin for pin in drivers[0].getInst().getITerms() if pin.isInputSignal()][0].getNet()
        depth -= 1
    return False


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None}
plain_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"^(DFFHQN|DFFLQN)x", inst.getMaster().getName())]
result("scan:swapped", not plain_flops and scan_flops,
       f"{len(scan_flops)} scan flops, {len(plain_flops)} flops with a scan twin left {plain_flops[:3]}")

# Repair buffers the scan nets, so a net stands for everything that it
# reaches through buffers.
def buffered(net):
    reached = []
    pending = [net] if net is not None else []
    while pending:
        current = pending.pop()
        reached.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
    return reached


scan_enable = port_of.get("scan_en")
enable_nets = {net.getName() for net in buffered(scan_enable.getNet() if scan_enable else None)}
chained = set()
chain_problems = []
lengths = []
for index in range(CHAINS):
    port = port_of.get(f"scan_in[{index}]")
    net = port.getNet() if port else None
    members = []
    end = []
    while net is not None and len(members) <= len(scan_flops):
        nets = buffered(net)
        step = [iterm for branch in nets for iterm in branch.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(step) != 1:
            end = nets
            break
        inst = step[0].getInst()
        members.append(inst)
        net = inst.findITerm("QN").getNet()
    if not members:
        chain_problems.append(f"chain {index} empty")
        continue
    lengths.append(len(members))
    chained.update(inst.getName() for inst in members)
    clocks = set().union(*(domain_of.get(inst.getName(), set()) for inst in members))
    if len(clocks) != 1 or any(len(domain_of.get(inst.getName(), set())) != 1 for inst in members):
        chain_problems.append(f"chain {index} spans clocks {sorted(clocks)}")
    if first_stage(members[-1]):
        chain_problems.append(f"chain {index} ends on synchroniser stage {members[-1].getName()}")
    gated = False
    for gate in [iterm.getInst() for branch in end for iterm in branch.getITerms() if iterm.isInputSignal()]:
        inputs = {iterm.getNet().getName() for iterm in gate.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None}
        outputs = [net for iterm in gate.getITerms() if iterm.isOutputSignal()
                   for net in buffered(iterm.getNet())]
        if gate.getMaster().getName().startswith("AND2") and inputs & enable_nets \
                and any(bterm.getName().replace("\\", "") == f"scan_out[{index}]"
                        for net in outputs for bterm in net.getBTerms()):
            gated = True
    if not gated:
        chain_problems.append(f"chain {index} does not reach scan_out[{index}] through an AND with scan_en")
    unused_enable = [inst.getName() for inst in members
                     if inst.findITerm("SE").getNet() is None
                     or inst.findITerm("SE").getNet().getName() not in enable_nets]
    if unused_enable:
        chain_problems.append(f"chain {index} has {len(unused_enable)} flops whose SE is not scan_en")
unchained = scan_flops - chained
if unchained:
    chain_problems.append(f"{len(unchained)} scan flops in no chain")
summary = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" if lengths else "no chains"
result("scan:chains", not chain_problems and len(lengths) == CHAINS, f"{summary}, {chain_problems[:4]}")



# Picture
# Scan flops are blue, clock gates red, buffers green and other cells grey.
# Macros are dark with their pin edge in red, and the keep-out is orange.
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


if args.image:
    scale = 900 / die.dx()
    width = 900
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, max(y0, int((die.yMax() - box.yMin()) * scale) - 1))
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    fill(core, (236, 236, 236))
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if master.findMTerm("SI") is not None:
            colour = (40, 100, 200)
        elif name.startswith("ICG"):
            colour = (220, 0, 0)
        elif re.match(r"^(BUF|INV|HB)", name):
            colour = (150, 200, 150)
        else:
            colour = (150, 150, 150)
        fill(inst.getBBox(), colour)
    fill(keepout, (255, 170, 60))
    for inst in macros:
        box = inst.getBBox()
        fill(box, (200, 200, 215))
        fill(odb.Rect(box.xMin() + int(0.6 / scale), box.yMin() + int(0.6 / scale),
                      box.xMax() - int(0.6 / scale), box.yMax() - int(0.6 / scale)), (40, 40, 70))
        edge = box.xMin() if inst.getOrient() == "R0" else box.xMax() - int(1 / scale)
        fill(odb.Rect(edge, box.yMin(), edge + int(1.2 / scale), box.yMax()), (230, 30, 30))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre = (box.yMin() + box.yMax()) // 2
                x = die.xMin() if box.xMin() == die.xMin() else die.xMax() - int(3 / scale)
                fill(odb.Rect(x, centre, x + int(3 / scale), centre + int(0.5 / scale)), (0, 0, 0))
    write_png(args.image, width, height, pixels)
    print(f"INFO picture in {args.image}, {width} x {height}")

print(f"CHECK {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
