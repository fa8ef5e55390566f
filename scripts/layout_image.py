# Floorplan picture of the final nlc database for the README
import argparse
import itertools
import re

import klayout.db as kdb
import klayout.lay as lay
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(rect):
    return kdb.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


die = microns(block.getDieArea())

# Picture layout
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("nlc_floorplan")
styles = []


def layer(fill, frame, pattern=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, pattern, width))
    return top.shapes(index)


def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(box.to_itype(layout.dbu))
    return result


# Fill and outline by macro function
COLOURS = {
    "capture": (0xdde8f6, 0x2f5f9e),
    "window": (0xd9f0ec, 0x237a6f),
    "fft": (0xe8e0f4, 0x5d3f92),
    "spectrum": (0xdff0da, 0x357a30),
    "accumulator": (0xf8e8cf, 0x9a5c12),
}

# Layers in drawing order, bottom first
cell_shapes = layer(0xededea, 0xededea)
power_shapes = layer(0xdcdcdc, 0xdcdcdc)
clock_shapes = layer(0xc2d6ec, 0xc2d6ec)
macro_shapes = {function: layer(fill, frame) for function, (fill, frame) in COLOURS.items()}
pin_edge_shapes = {function: layer(frame, frame) for function, (fill, frame) in COLOURS.items()}
keepout_shapes = layer(0xf2b8a0, 0xf2b8a0)
keepout_frame_shapes = layer(0xffffff, 0xb8441f, pattern=1, width=2)
plate_shapes = layer(0xffffff, 0xffffff)
die_shapes = layer(0xffffff, 0x303030, pattern=1, width=2)
tick_shapes = layer(0x909090, 0x909090)
bracket_shapes = layer(0x303030, 0x303030)
text_shapes = {function: layer(frame, frame) for function, (fill, frame) in COLOURS.items()}
text_shapes["keepout"] = layer(0x9c3414, 0x9c3414)
text_shapes["plain"] = layer(0x303030, 0x303030)

# Text
# KLayout's built-in font has capitals only. Labels are polygons, so they
# scale with the picture and keep their size at any resolution.
font = kdb.TextGenerator.default_generator()
TEXT_SIZE = 4.0
LINE_GAP = 0.4
PADDING = 0.8
labels = []


def text_block(lines, size):
    height = 0.7 * size
    block_region = kdb.Region()
    for index, line in enumerate(lines):
        shape = font.text(line, layout.dbu, size)
        shift_x = -shape.bbox().width() // 2
        shift_y = int(((len(lines) - 1 - index) * (1 + LINE_GAP) * height) / layout.dbu)
        block_region += shape.moved(shift_x, shift_y)
    centre = block_region.bbox().center()
    return block_region.moved(-centre.x, -centre.y)


def put_text(lines, centre, style, vertical=False, size=TEXT_SIZE, plate=False):
    shape = text_block(lines, size)
    if vertical:
        shape = shape.transformed(kdb.ICplxTrans(1, 90, False, 0, 0))
    shape = shape.moved(int(centre.x / layout.dbu), int(centre.y / layout.dbu))
    extent = shape.bbox().to_dtype(layout.dbu).enlarged(PADDING / 2, PADDING / 2)
    text_shapes[style].insert(shape)
    if plate:
        plate_shapes.insert(extent)
    labels.append((" ".join(lines), extent))
    return extent


def fits(lines, box, vertical, size=TEXT_SIZE):
    extent = text_block(lines, size).bbox().to_dtype(layout.dbu)
    width, height = (extent.height(), extent.width()) if vertical else (extent.width(), extent.height())
    return width + 2 * PADDING <= box.width() and height + 2 * PADDING <= box.height()


# Standard-cell rows
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages()
            if blockage.getBBox().yMax() >= block.getDieArea().yMax()]
rows = region(microns(row.getBBox()) for row in block.getRows())
rows -= region(microns(inst.getBBox()) for inst in macros)
rows -= region(keepouts)
cell_shapes.insert(rows.merged())

# Power straps on M8 and M9
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in ("M8", "M9"):
                power_shapes.insert(microns(wire))

# Clock trunk
# Only nets that drive further clock cells are drawn, because the leaf nets
# would cover the rows. Clock wires are far thinner than a pixel, so each is
# widened to stay visible.
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
clock_names = {net.getName() for net in clock_nets}


def drives_clock(net):
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        for output in iterm.getInst().getITerms():
            if output.getIoType() == "OUTPUT" and output.getNet() is not None \
                    and output.getNet().getName() in clock_names:
                return True
    return False


clock_wires = kdb.Region()
for net in clock_nets:
    if net.getWire() is None or not drives_clock(net):
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(step):
            if not step.shape.isVia():
                clock_wires.insert(microns(step.shape).to_itype(layout.dbu))
clock_shapes.insert(clock_wires.sized(150).merged())

# Macros by function
STREAMS = ["R", "B2", "B3"]


def function_of(name):
    name = name.replace("\\", "")
    if match := re.match(r"u_capture\.g_buffer\[(\d+)\]", name):
        buffer = "AB"[int(match[1])]
        return "capture", [[f"CAPTURE BUFFER {buffer}"], ["CAPTURE", f"BUFFER {buffer}"]]
    if re.match(r"u_basis\.u_window\b", name):
        return "window", [["WINDOW"]]
    if match := re.match(r"u_fft\.u_stage(\d+)", name):
        stage = match[1]
        return "fft", [["FFT DELAY LINE", f"STAGE {stage}"], [f"FFT {stage}", "DELAY"]]
    if match := re.match(r"u_spectrum\.g_bank\[(\d+)\]\.g_stream\[(\d+)\]", name):
        bank, stream = match[1], STREAMS[int(match[2])]
        return "spectrum", [[f"SPECTRUM BANK {bank}", f"STREAM {stream}"], [f"SPECTRUM {bank}", stream]]
    if match := re.match(r"u_accum\.g_bank\[(\d+)\]\.g_word\[(\d+)\]", name):
        bank = match[1]
        return "accumulator", [["ACCUMULATOR", f"BANK {bank}"], [f"ACCUMULATOR {bank}"], [f"ACCUM {bank}"]]
    raise SystemExit(f"no function known for macro {name}")


for inst in macros:
    function, choices = function_of(inst.getName())
    box = microns(inst.getBBox())
    macro_shapes[function].insert(box)

    # R0 has its pins on the west edge and MY on the east edge
    strip = 0.8
    if inst.getOrient() == "MY":
        pin_edge_shapes[function].insert(kdb.DBox(box.right - strip, box.bottom, box.right, box.top))
    else:
        pin_edge_shapes[function].insert(kdb.DBox(box.left, box.bottom, box.left + strip, box.top))

    inner = box.enlarged(-strip, 0)
    for lines, vertical in itertools.product(choices, (False, True)):
        if fits(lines, inner, vertical):
            put_text(lines, inner.center(), function, vertical)
            break
    else:
        raise SystemExit(f"no label fits macro {inst.getName()}")

# North keep-out
for box in keepouts:
    stripes = kdb.Region()
    pitch = 2.0
    for index in range(int((box.width() + box.height()) / pitch) + 1):
        x = box.left - box.height() + index * pitch
        stripes.insert(kdb.DPolygon([kdb.DPoint(x, box.bottom), kdb.DPoint(x + 0.6, box.bottom),
                                     kdb.DPoint(x + 0.6 + box.height(), box.top),
                                     kdb.DPoint(x + box.height(), box.top)]).to_itype(layout.dbu))
    keepout_shapes.insert(stripes & region([box]))
    keepout_frame_shapes.insert(box)
    put_text(["FUSE BANK", "KEEP-OUT", f"{box.width():g} X {box.height():g} UM"],
             box.center(), "keepout", plate=True)

die_shapes.insert(die)

# Pin sides
# A bracket outside the pin ticks spans each group, with its label beyond.
# Labels that would overlap are pushed apart along the edge.
GROUPS = {
    "west": [("ADC SAMPLES", r"adc_"), ("COEFFICIENTS, CLOCKS", r"(coef_|clk_core$|clk_cfg$)")],
    "east": [("AXI4-LITE, IRQ", r"(s_axi_|irq$)"), ("SCAN, RESETS", r"(scan_|clk_scan$|test_mode$|rst_)")],
}
SMALL_SIZE = 3.6
TICK = 1.5
spans = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for rect in bpin.getBoxes():
            pin = microns(rect)
            if pin.left <= die.left:
                side, x0, x1 = "west", die.left - TICK, die.left
            elif pin.right >= die.right:
                side, x0, x1 = "east", die.right, die.right + TICK
            else:
                continue
            y = pin.center().y
            tick_shapes.insert(kdb.DBox(x0, y - 0.15, x1, y + 0.15))
            for name, pattern in GROUPS[side]:
                if re.match(pattern, bterm.getName()):
                    low, high = spans.get((side, name), (y, y))
                    spans[(side, name)] = (min(low, y), max(high, y))

for side in GROUPS:
    outward = -1 if side == "west" else 1
    edge = die.left if side == "west" else die.right
    bracket = edge + outward * (TICK + 1.0)
    cap = bracket - outward * 0.8
    placed = []
    for (group_side, name), (low, high) in sorted(spans.items(), key=lambda item: item[1]):
        if group_side != side:
            continue
        low, high = low - 0.4, high + 0.4
        bracket_shapes.insert(kdb.DBox(min(bracket, cap), low, max(bracket, cap), low + 0.35))
        bracket_shapes.insert(kdb.DBox(min(bracket, cap), high - 0.35, max(bracket, cap), high))
        bracket_shapes.insert(kdb.DBox(min(bracket, bracket + outward * 0.35), low,
                                       max(bracket, bracket + outward * 0.35), high))
        length = text_block([name], SMALL_SIZE).bbox().width() * layout.dbu
        placed.append([(low + high) / 2 - length / 2, length, name])
    if placed:
        placed[0][0] = max(placed[0][0], die.bottom)
    for previous, current in zip(placed, placed[1:]):
        current[0] = max(current[0], previous[0] + previous[1] + 3 * PADDING)
    if placed and placed[-1][0] + placed[-1][1] > die.top:
        placed[-1][0] = die.top - placed[-1][1]
        for current, following in reversed(list(zip(placed, placed[1:]))):
            current[0] = min(current[0], following[0] - current[1] - 3 * PADDING)
    label_x = bracket + outward * (0.35 + PADDING + 0.35 * SMALL_SIZE)
    for start, length, name in placed:
        put_text([name], kdb.DPoint(label_x, start + length / 2), "plain", vertical=True, size=SMALL_SIZE)

# Legend
legend_y = die.bottom - 5.0
x = die.left
for name, shapes in [
    ("STANDARD-CELL ROWS", cell_shapes),
    ("M8 AND M9 POWER STRAPS", power_shapes),
    ("CLOCK TRUNK", clock_shapes),
    ("MACRO PIN EDGE", pin_edge_shapes["capture"]),
]:
    shapes.insert(kdb.DBox(x, legend_y - 1.2, x + 4.0, legend_y + 1.2))
    length = text_block([name], SMALL_SIZE).bbox().width() * layout.dbu
    put_text([name], kdb.DPoint(x + 5.0 + length / 2, legend_y), "plain", size=SMALL_SIZE)
    x += 5.0 + length + 5.0

name = f"DIE {die.width():.1f} X {die.height():.1f} UM"
length = text_block([name], SMALL_SIZE).bbox().width() * layout.dbu
put_text([name], kdb.DPoint(die.right - length / 2, legend_y), "plain", size=SMALL_SIZE)

# Label overlaps
for index, (name, extent) in enumerate(labels):
    for other, other_extent in labels[index + 1:]:
        if extent.overlaps(other_extent):
            raise SystemExit(f"labels overlap: {name} and {other}")

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

frame = top.dbbox().enlarged(2.0, 2.0)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.output, args.width, height, 0, 3, 0, frame, False)
print(f"floorplan picture of {args.odb} in {args.output}, {args.width} x {height}")
