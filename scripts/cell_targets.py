# Hold buffer, Vt mix and starting utilization targets of nlc
import argparse
import re
import sys

from openroad import Design, Tech

HOLD_LIMIT = 0.10
SLVT_LIMIT = 0.25
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--area-report", required=True, help="synthesis area report")
args = parser.parse_args()

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu**2


# Standard cells
# Taps, fill and decaps are left out. Tie cells, clock cells and the
# buffers of every repair count as logic.
cells = []
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area(master)
        continue
    if not master.getType().startswith("CORE") or master.getType() in PHYSICAL_TYPES \
            or PHYSICAL_NAMES.match(master.getName()):
        continue
    cells.append(inst)
cell_area = sum(area(inst.getMaster()) for inst in cells)
if not cells:
    result("cells", False, f"no standard cells in {args.db}")
    sys.exit(1)

# Hold buffers
# repair_timing -hold names every cell that it adds hold<number>.
hold = [inst for inst in cells if re.match(r"^hold\d+$", inst.getName())]
hold_area = sum(area(inst.getMaster()) for inst in hold)
hold_masters = sorted({inst.getMaster().getName() for inst in hold})
result("hold_buffers", hold_area <= HOLD_LIMIT * cell_area,
       f"{len(hold)} cells ({', '.join(hold_masters) or 'none'}), {hold_area:.1f} um2, "
       f"{100 * hold_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells ({100 * HOLD_LIMIT:.0f}%)")

# Vt mix
counts = {flavour: 0 for flavour, _ in FLAVOURS}
others = 0
for inst in cells:
    name = inst.getMaster().getName()
    flavour = next((flavour for flavour, suffix in FLAVOURS if name.endswith(suffix)), None)
    if flavour:
        counts[flavour] += 1
    else:
        others += 1
share = counts["SLVT"] / len(cells)
detail = f"{counts['SLVT']} of {len(cells)} standard cells, {100 * share:.2f}%, " \
         f"LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']}"
if others:
    detail += f", {others} of no known Vt"
result("slvt_share", share <= SLVT_LIMIT and not others,
       f"{detail}, taps, fill and decaps left out ({100 * SLVT_LIMIT:.0f}%)")

# Starting utilization
# Synthesis area of the standard cells and the macros over the core
report = open(args.area_report).read()
match = re.search(r"standard[- ]cell area\D*?([0-9][0-9,]*\.?[0-9]*)", report, re.I)
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
if match:
    synth_area = float(match.group(1).replace(",", ""))
    utilization = (synth_area + macro_area) / core_area
    result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"({synth_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {100 * utilization:.2f}% "
           f"({100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}%)")
else:
    result("utilization", False, f"no standard-cell area in {args.area_report}")

sys.exit(1 if failures else 0)
