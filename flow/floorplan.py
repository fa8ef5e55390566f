# Floorplan of nlc: outline, macros, fuse-bank keep-out, rows, taps and pins
import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--area-report", required=True)
parser.add_argument("--top-rtl", required=True)
parser.add_argument("--utilization", type=float, required=True)
parser.add_argument("--aspect", type=float, required=True)
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--keepout", type=float, nargs=2, required=True)
parser.add_argument("--pin-layers", nargs="+", required=True)
parser.add_argument("--tap-distance", type=float, required=True)
parser.add_argument("--pdn", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--macro-table", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

MACRO_MASTERS = [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# Libraries and netlist
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for master in MACRO_MASTERS:
    tech.readLef(f"{platform}/lef/{master}.lef")

design = Design(tech)
design.readVerilog(args.netlist)
design.link("nlc")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def tcl(command):
    design.evalTclString(command)


# Outline
report = open(args.area_report).read()
match = re.search(r"standard[- ]cell area\D*?([0-9][0-9,]*\.?[0-9]*)", report, re.I)
if not match:
    fail(f"no standard-cell area in {args.area_report}")
cell_area = float(match.group(1).replace(",", ""))

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2

core_area = (cell_area + macro_area) / args.utilization

# The die has the aspect ratio, and the core sits one row pair (0.54 um)
# inside it, because pdngen puts no vias on rails that lie on the die edge.
# So (aspect h - 2 margin)(h - 2 margin) = core area gives the die height h.
# Widths go to 108 nm (site and M1 tracks) and heights to a row pair, so the
# edge rows keep the rail polarity that the kit's tracks expect.
site = None
for library in design.getDb().getLibs():
    site = site or library.findSite("asap7sc7p5t")
x_grid = 2 * site.getWidth()
y_grid = 2 * site.getHeight()
margin = y_grid / dbu
linear = 2 * margin * (1 + args.aspect)
die_height = (linear + math.sqrt(linear**2 - 4 * args.aspect * (4 * margin**2 - core_area))) / (2 * args.aspect)
die_width = args.aspect * die_height
die_width = int(round(to_dbu(die_width) / x_grid)) * x_grid / dbu
die_height = int(round(to_dbu(die_height) / y_grid)) * y_grid / dbu
print(f"floorplan: outline at {100 * args.utilization:.0f}% and {args.aspect}:1 is {die_width:.3f} x {die_height:.3f} um")

# The outline was fixed at RTL freeze, so a later netlist keeps it.
if args.die:
    die_width, die_height = args.die
core_left = core_bottom = margin
core_right = die_width - margin
core_top = die_height - margin

print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"die {die_width:.3f} x {die_height:.3f} um, "
      f"core {core_right - core_left:.3f} x {core_top - core_bottom:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / ((core_right - core_left) * (core_top - core_bottom)):.2f}%")

tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core_left} {core_bottom} {core_right} {core_top}}} -site asap7sc7p5t")
tcl(f"source {platform}/openRoad/make_tracks.tcl")

# Units by instance name from the top RTL
units = {}
rtl = open(args.top_rtl).read()
for module, instance in re.findall(r"^\s*(nlc_\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", rtl, re.M | re.S):
    units[module] = instance


def unit_of(inst):
    return re.split(r"[./]", inst.getName().lstrip("\\"), maxsplit=1)[0]


def macros_of(module, master):
    found = [inst for inst in macros
             if inst.getMaster().getName() == master and unit_of(inst) == units.get(module)]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def clock_net(inst):
    for pin in ("clk", "rclk"):
        iterm = inst.findITerm(pin)
        if iterm and iterm.getNet():
            return iterm.getNet()
    return None


def split_banks(insts, size):
    # Each bank has its own clock gate, so its macros share a clock net.
    groups = {}
    for inst in insts:
        groups.setdefault(clock_net(inst).getName(), []).append(inst)
    if len(groups) != 2 or any(len(group) != size for group in groups.values()):
        fail(f"expected two clock-gated banks of {size}, found {[len(g) for g in groups.values()]}")
    return [groups[name] for name in sorted(groups, key=natural_key)]


capture = macros_of("nlc_capture", "fakeram_256x128")
window = macros_of("nlc_basis", "fakeram7_256x32")
fft_long = macros_of("nlc_fft", "fakeram_256x64")
fft_short = macros_of("nlc_fft", "fakeram7_128x64")
spectrum = split_banks(macros_of("nlc_spectrum", "fakeram_256x64"), 3)
accum = split_banks(macros_of("nlc_accum", "fakeregfile_128x64"), 4)

counts = [len(capture), len(window), len(fft_long), len(fft_short)]
if counts != [2, 1, 3, 2]:
    fail(f"macro counts by unit {counts}, expected [2, 1, 3, 2]")
if sum(counts) + 6 + 8 != len(macros):
    fail(f"{len(macros)} macros in the netlist, 22 expected")

# Macro rows
# R0 has the pins on the west edge and MY on the east edge. Macros that face
# each other share a pin channel, and the others stand back to back.
INPUT_STRIP = 15.0
CAPTURE_CHANNEL = 10.0
FFT_CHANNEL = 10.0
MIN_CHANNEL = 4.0
SITE_WIDTH = site.getWidth() / dbu
M4_PITCH = 0.048

keepout_width, keepout_height = args.keepout
keepout = (die_width / 2 - keepout_width / 2, die_height - keepout_height,
           die_width / 2 + keepout_width / 2, die_height)

placement = []


def size_of(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def on_grid(microns, grid, direction):
    steps = microns / grid
    steps = math.ceil(steps - 1e-9) if direction > 0 else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def put(inst, x, edge, orientation, role):
    # Macros go on the site grid in x and on the M4 pitch in y, so that their
    # pins meet the tracks. North macros round down and south macros round up,
    # so both stay inside the core. A south macro left on the core edge had
    # pins between M4 tracks, and detailed routing found no access (DRT-0255).
    macro_width, macro_height = size_of(inst)
    x = min(on_grid(x, SITE_WIDTH, +1), round(core_right - macro_width, 4))
    y = on_grid(core_top - macro_height, M4_PITCH, -1) if edge == "north" else on_grid(core_bottom, M4_PITCH, +1)
    placement.append((inst, x, y, orientation, role))
    return x + macro_width


def put_row(sequence, x_start, x_end, edge, leading_channel):
    # Channels sit between a MY macro and the R0 macro east of it, and share
    # the free width equally. The last macro ends on x_end.
    used = sum(size_of(inst)[0] for inst, _, _ in sequence)
    channels = sum(1 for index, (_, orientation, _) in enumerate(sequence)
                   if orientation == "R0" and (index > 0 or leading_channel))
    channel = on_grid((x_end - x_start - used - len(sequence) * SITE_WIDTH) / channels, SITE_WIDTH, -1)
    if channel < MIN_CHANNEL:
        fail(f"{edge} row leaves {channel:.2f} um channels")
    x = x_start
    for index, (inst, orientation, role) in enumerate(sequence):
        if orientation == "R0" and (index > 0 or leading_channel):
            x += channel
        if index == len(sequence) - 1:
            x = x_end - size_of(inst)[0]
        x = put(inst, x, edge, orientation, role)
    return channel


# West: capture buffers facing across one channel, window below them
x = put(capture[0], core_left + INPUT_STRIP, "north", "MY", "capture A")
put(capture[1], x + CAPTURE_CHANNEL, "north", "R0", "capture B")
put(window[0], core_left + INPUT_STRIP, "south", "MY", "window")

# Middle: stage 1 west of the keep-out, stages 2 to 4 on the south edge
stage1_short_x = on_grid(keepout[0] - size_of(fft_short[0])[0], SITE_WIDTH, -1)
stage1_long_x = stage1_short_x - FFT_CHANNEL - size_of(fft_long[0])[0]
put(fft_long[0], stage1_long_x, "north", "MY", "FFT stage 1")
put(fft_short[0], stage1_short_x, "north", "R0", "FFT stage 1")

south = [
    (fft_long[1], "MY", "FFT stage 2"),
    (fft_long[2], "R0", "FFT stage 3"),
    (fft_short[1], "MY", "FFT stage 4"),
]
south += [(inst, "R0" if index % 2 == 0 else "MY", "spectrum bank 1")
          for index, inst in enumerate(spectrum[1])]
south += [(inst, "MY" if index % 2 == 0 else "R0", "accumulator bank 1")
          for index, inst in enumerate(accum[1])]
south_channel = put_row(south, stage1_long_x, core_right, "south", False)

# East: bank 0 from the keep-out to the east edge
north = [(inst, "R0" if index % 2 == 0 else "MY", "spectrum bank 0")
         for index, inst in enumerate(spectrum[0])]
north += [(inst, "MY" if index % 2 == 0 else "R0", "accumulator bank 0")
          for index, inst in enumerate(accum[0])]
north_channel = put_row(north, keepout[2], core_right, "north", True)

for inst, x, y, orientation, role in placement:
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.4f} {y:.4f}}} "
        f"-orientation {orientation} -exact")
    if abs(inst.getBBox().yMin() - to_dbu(y)) > 0 or abs(inst.getBBox().xMin() - to_dbu(x)) > 0:
        fail(f"{inst.getName()} moved from {x} {y}")
    inst.setPlacementStatus("FIRM")

core = block.getCoreArea()
for inst, *_ in placement:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() \
            or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} leaves the core")

with open(args.macro_table, "w") as table:
    table.write("instance master orientation x_um y_um role\n")
    for inst, x, y, orientation, role in placement:
        box = inst.getBBox()
        table.write(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                    f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {role.replace(' ', '_')}\n")
print(f"floorplan: pin channels {south_channel:.2f} um south, {north_channel:.2f} um north-east")

# Fuse-bank keep-out
keepout_box = [to_dbu(value) for value in keepout]
odb.dbBlockage_create(block, *keepout_box)
for number in range(1, 8):
    odb.dbObstruction_create(block, design.getDb().getTech().findLayer(f"M{number}"), *keepout_box)

# Rows under the keep-out are cut here, and the tap command cuts those
# under the macros.
site_width = site.getWidth()
for row in list(block.getRows()):
    row_box = row.getBBox()
    if row_box.yMax() <= keepout_box[1] or row_box.yMin() >= keepout_box[3]:
        continue
    name = row.getName()
    origin_x, origin_y = row.getOrigin()
    orientation = row.getOrient()
    odb.dbRow.destroy(row)
    west_sites = (keepout_box[0] - origin_x) // site_width
    east_start = origin_x + -(-(keepout_box[2] - origin_x) // site_width) * site_width
    east_sites = (row_box.xMax() - east_start) // site_width
    if west_sites > 0:
        odb.dbRow_create(block, name + "_west", site, origin_x, origin_y, orientation,
                         "HORIZONTAL", west_sites, site_width)
    if east_sites > 0:
        odb.dbRow_create(block, name + "_east", site, east_start, origin_y, orientation,
                         "HORIZONTAL", east_sites, site_width)

# Taps
# Every row end gets a tap as its end cap, so short rows in the pin channels
# are tapped too.
tap = "TAPCELL_ASAP7_75t_L"
tcl(f"tapcell -distance {args.tap_distance} -tapcell_master {tap} -endcap_master {tap} "
    f"-halo_width_x 1.08 -halo_width_y 1.08")

# Pins
# The order follows the data: samples in at the north-west beside the capture
# buffers, clocks in the middle, coefficients out along the south side. The
# east edge takes the write channel, then read, then reset and test.
def bus(name, bits):
    return [f"{name}[{bit}]" for bit in range(bits)]


west = ["adc_valid", "adc_ready"] + bus("adc_data", 112) \
    + ["clk_core", "clk_cfg"] \
    + ["coef_ready", "coef_valid"] + bus("coef_data", 36)
east = ["s_axi_awvalid", "s_axi_awready"] + bus("s_axi_awaddr", 12) \
    + ["s_axi_wvalid", "s_axi_wready"] + bus("s_axi_wstrb", 4) + bus("s_axi_wdata", 32) \
    + ["s_axi_bvalid", "s_axi_bready"] + bus("s_axi_bresp", 2) \
    + ["s_axi_arvalid", "s_axi_arready"] + bus("s_axi_araddr", 12) \
    + ["s_axi_rvalid", "s_axi_rready"] + bus("s_axi_rresp", 2) + bus("s_axi_rdata", 32) \
    + ["irq", "rst_cfg_n", "rst_core_n", "test_mode", "clk_scan", "scan_en"]
for chain in range(16):
    east += [f"scan_in[{chain}]", f"scan_out[{chain}]"]

# A bit-blasted netlist escapes the brackets of its port names.
port_of = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
ports = set(port_of)
placed = set(west) | set(east)
if ports != placed:
    fail(f"ports without a side: {sorted(ports - placed)}, sides without a port: {sorted(placed - ports)}")


def free_spans(edge_x):
    # Pins stay clear of macros that touch the edge.
    spans = [(1.0, die_height - 1.0)]
    for inst, x, y, _, _ in placement:
        macro_width, macro_height = size_of(inst)
        if x - 0.01 <= edge_x <= x + macro_width + 0.01:
            low, high = y - 1.0, y + macro_height + 1.0
            spans = [piece for start, end in spans
                     for piece in ((start, min(end, low)), (max(start, high), end))
                     if piece[1] - piece[0] > 0.5]
    return spans


def place_side(names, edge_x, core_x):
    spans = sorted(free_spans(core_x), reverse=True)
    total = sum(end - start for start, end in spans)
    pitch = total / len(names)
    index = 0
    for start, end in spans:
        count = int(round((end - start) / pitch))
        count = min(count, len(names) - index)
        for slot in range(count):
            name = names[index]
            y = end - (slot + 0.5) * (end - start) / count
            layer = args.pin_layers[index % len(args.pin_layers)]
            tcl(f"place_pin -pin_name {{{port_of[name].getName()}}} -layer {layer} -location {{{edge_x} {y:.3f}}} "
                f"-pin_size {{0.096 0.024}} -force_to_die_boundary")
            index += 1
    if index != len(names):
        fail(f"{len(names) - index} pins left over on the edge at x = {edge_x}")


place_side(west, 0.0, core_left)
place_side(east, die_width, core_right)

with open(args.pin_order, "w") as order:
    order.write("pin edge layer x_um y_um\n")
    for side, names in (("west", west), ("east", east)):
        for name in names:
            bterm = port_of[name]
            pin_box = bterm.getBBox()
            layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
            order.write(f"{name} {side} {layer} {pin_box.xCenter() / dbu:.3f} {pin_box.yCenter() / dbu:.3f}\n")

# Power grid
tcl(f"source {args.pdn}")

design.writeDb(args.output)
