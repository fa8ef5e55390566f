# Scan insertion on the globally placed nlc: flop swap and chains by location
import argparse
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--chain-file", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--dont-use", required=True)
args = parser.parse_args()

FUNCTIONAL_CLOCKS = ["clk_core", "clk_cfg"]
SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
FLOP_NAME = re.compile(r"^(DFFHQN|DFFLQN)x(\d)_ASAP7_75t_(\w+)$")


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


tech = Tech()
for library in args.liberty:
    tech.readLiberty(library)
design = Design(tech)
design.readDb(args.input)
block = design.getBlock()
db = design.getDb()


def tcl(command):
    design.evalTclString(command)


# A bit-blasted netlist escapes the brackets of its port names.
port_of = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def is_register(master):
    return master.findMTerm("CLK") is not None and not master.getName().startswith("ICG")


def outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


# Clock trees
# A register belongs to the functional clock whose port reaches its clock pin
# through buffers, the clock muxes and the clock gates.
def trace_clock(port):
    registers = set()
    seen = set()
    pending = [port_of[port].getNet()]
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
            pending.extend(output.getNet() for output in outputs(inst))
    return registers


domain_of = {}
for clock in FUNCTIONAL_CLOCKS:
    for name in trace_clock(clock):
        if name in domain_of:
            fail(f"{name} is clocked by {domain_of[name]} and {clock}")
        domain_of[name] = clock


# Synchroniser first stages
# Their D comes from an input port, at most through buffers or inverters.
# A chain must not end on one, because the scan-out gate would then load the
# metastable node.
def driven_by_port(net, depth=4):
    if net is None or depth == 0:
        return False
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
                return driven_by_port(inputs[0].getNet(), depth - 1)
    return False


# Flop swap
swapped = []
skipped = Counter()
scan_enable = port_of["scan_en"].getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, "scan_en")
    port_of["scan_en"].connect(scan_enable)

for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not is_register(master) or master.isBlock():
        continue
    match = FLOP_NAME.match(master.getName())
    twin = db.findMaster(f"{SCAN_TWIN[match.group(1)]}x{match.group(2)}_ASAP7_75t_{match.group(3)}") if match else None
    if twin is None:
        skipped[master.getName()] += 1
        continue
    name = inst.getName()
    if name not in domain_of:
        fail(f"{name} has no functional clock")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    x, y = inst.getLocation()
    orientation = inst.getOrient()
    first_stage = driven_by_port(nets["D"])
    odb.dbInst.destroy(inst)

    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.setOrient(orientation)
    scan_flop.setLocation(x, y)
    scan_flop.setPlacementStatus("PLACED")
    swapped.append((scan_flop, first_stage))

print(f"scan: swapped {len(swapped)} flops, kept {sum(skipped.values())} without a scan twin "
      f"{dict(skipped)}")

# Chains per clock tree, in proportion to its flops
by_domain = {clock: [entry for entry in swapped if domain_of[entry[0].getName()] == clock]
             for clock in FUNCTIONAL_CLOCKS}
by_domain = {clock: flops for clock, flops in by_domain.items() if flops}
total = sum(len(flops) for flops in by_domain.values())
share = {clock: max(1, round(args.chains * len(flops) / total)) for clock, flops in by_domain.items()}
largest = max(share, key=lambda clock: len(by_domain[clock]))
share[largest] += args.chains - sum(share.values())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Each chain takes a horizontal band of its tree's flops. It runs west along
# the upper half of the band and comes back east along the lower half, so it
# starts and ends near the scan pins on the east edge.
chains = []
for clock, flops in by_domain.items():
    flops = sorted(flops, key=lambda entry: -centre(entry[0])[1])
    count = share[clock]
    for band in range(count):
        members = flops[band * len(flops) // count:(band + 1) * len(flops) // count]
        half = len(members) // 2
        upper = sorted(members[:half], key=lambda entry: -centre(entry[0])[0])
        lower = sorted(members[half:], key=lambda entry: centre(entry[0])[0])
        order = upper + lower
        if order[-1][1]:
            last = next(index for index in range(len(order) - 1, -1, -1) if not order[index][1])
            order.append(order.pop(last))
        chains.append((clock, order))

# Chain i goes to the i-th scan pin pair from the north.
chains.sort(key=lambda chain: -sum(centre(inst)[1] for inst, _ in chain[1]) / len(chain[1]))

and_gate = db.findMaster("AND2x2_ASAP7_75t_L")
with open(args.chain_file, "w") as listing:
    listing.write("# chain position flop clock inverted\n")
    for index, (clock, order) in enumerate(chains):
        scan_in = port_of[f"scan_in[{index}]"]
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(net)

        # Every SDFH stores its SI and drives QN, so each step inverts.
        for position, (flop, _) in enumerate(order):
            flop.findITerm("SI").connect(net)
            listing.write(f"{index} {position} {flop.getName()} {clock} {position % 2}\n")
            net = flop.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
                flop.findITerm("QN").connect(net)

        # scan_out is the last QN gated with scan_en, so it stays low in
        # functional mode. The RTL ties it low, so that net is cut off here.
        scan_out = port_of[f"scan_out[{index}]"]
        tied = scan_out.getNet()
        if tied is not None:
            scan_out.disconnect()
            if len(tied.getBTerms()) == 0 and all(iterm.isOutputSignal() for iterm in tied.getITerms()):
                for iterm in list(tied.getITerms()):
                    iterm.disconnect()
                odb.dbNet.destroy(tied)
        out_net = odb.dbNet_create(block, f"scan_out[{index}]")
        if out_net is None:
            out_net = odb.dbNet_create(block, f"scan_out_{index}")
        scan_out.connect(out_net)
        gate = odb.dbInst_create(block, and_gate, f"scan_out_gate_{index}")
        gate.findITerm("A").connect(net)
        gate.findITerm("B").connect(scan_enable)
        gate.findITerm("Y").connect(out_net)
        x, y = order[-1][0].getLocation()
        gate.setLocation(x, y)
        gate.setPlacementStatus("PLACED")
        print(f"scan: chain {index} on {clock}, {len(order)} flops")

# Tie cells left without a load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        if not any(iterm.getNet() is not None for iterm in outputs(inst)):
            odb.dbInst.destroy(inst)

# Scan enable and the new SI nets
# scan_en now drives every SE pin, about 9,500 of them, so the stock repair
# builds its buffer tree before detailed placement legalizes the new cells.
# It reads the shift constraints, because in func mode scan_en is a constant
# and the repair leaves constant nets alone.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tcl(f"read_sdc {args.sdc}")
tcl(f"source {platform}/setRC.tcl")
tcl(f"set_dont_use {{{args.dont_use}}}")
tcl("estimate_parasitics -placement")
tcl("repair_design")

tcl("global_connect")
design.writeDb(args.output)
