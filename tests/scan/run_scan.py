#!/usr/bin/env python3
"""Scan shift simulation of the stitched nlc netlist in Icarus Verilog."""
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/nlc/place.odb")
parser.add_argument("--chains", default="build/nlc/scan_chains.txt")
parser.add_argument("--build", default="build/verif/scan")
parser.add_argument("--edit", help="Tcl sourced on the database before the netlist is written")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
args = parser.parse_args()

CHAINS = 16
ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.chdir(root)
os.makedirs(args.build, exist_ok=True)
started = time.time()


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log_name, environment=None):
    log_path = os.path.join(args.build, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} stopped, see {log_path}")


# Netlist
for path in (args.odb, args.chains):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
netlist = os.path.join(args.build, "nlc_scan.v")
run(["openroad", "-no_splash", "-exit", "-threads", "4", "tests/scan/write_netlist.tcl"], "netlist.log",
    {"SCAN_ODB": args.odb, "SCAN_NETLIST": netlist, "SCAN_CHAINS": args.chains,
     "SCAN_EDIT": os.path.abspath(args.edit) if args.edit else ""})

# Ports and instances, with the names as the netlist spells them
ports = collections.OrderedDict()
cell_of = {}
spelling = {}
with open(netlist) as source:
    for line in source:
        match = re.match(r"^ (input|output) (\[(\d+):0\] )?(\\\S+ |\S+);", line)
        if match:
            direction, width, name = match.group(1), match.group(3), match.group(4)
            bit = re.match(r"^\\(\w+)\[(\d+)\] $", name)
            if bit:
                base, index = bit.group(1), int(bit.group(2))
                ports.setdefault(base, [direction, 0, {}])
                ports[base][1] = max(ports[base][1], index + 1)
                ports[base][2][index] = name
            else:
                ports[name] = [direction, int(width) + 1 if width else 0, None]
            continue
        match = re.match(r"^ (\w+) (\\\S+ |\S+) \(", line)
        if match:
            name = match.group(2).strip().lstrip("\\")
            cell_of[name] = match.group(1)
            spelling[name] = match.group(2)
scan_flops = {name for name, cell in cell_of.items() if cell.startswith("SDF")}

# Chain list
# It has the database's names, which escape brackets.
chains = collections.defaultdict(list)
with open(args.chains) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, flop, _clock, inverted = line.split()
        chains[int(chain)].append((int(position), flop.replace("\\", ""), int(inverted)))

if sorted(chains) != list(range(CHAINS)):
    fail(f"the chain list has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
listed = [flop for members in chains.values() for _, flop, _ in members]
duplicates = [flop for flop, count in collections.Counter(listed).items() if count > 1]
if duplicates:
    fail(f"{len(duplicates)} flops are listed twice, such as {duplicates[0]}")
if set(listed) != scan_flops:
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops)
    fail(f"{len(missing)} scan flops of the netlist are in no chain {missing[:3]}, "
         f"{len(unknown)} listed flops are no scan flop of the netlist {unknown[:3]}")

# The inverted column says whether a flop holds the complement of the bit
# shifted in. The last flop drives scan_out from QN, which inverts once more.
table = os.path.join(args.build, "chains.hex")
flop_table = os.path.join(args.build, "flops.bin")
probe = os.path.join(args.build, "nlc_scan_flops.v")
with open(table, "w") as words, open(flop_table, "w") as bits, open(probe, "w") as taps:
    taps.write(f"module nlc_scan_flops;\n  wire [{len(listed) - 1}:0] qn;\n")
    index = 0
    for chain in range(CHAINS):
        members = sorted(chains[chain])
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"chain {chain} has gaps in its positions")
        words.write(f"{(1 - members[-1][2]) << 16 | len(members):05x}\n")
        for _, flop, inverted in members:
            bits.write(f"{inverted}\n")
            taps.write(f"  assign qn[{index}] = nlc_scan_tb.dut.netlist.{spelling[flop]}.QN;\n")
            index += 1
    taps.write("endmodule\n")
# The placed netlist has a scalar port for every bit, so the bench connects
# through a wrapper that gathers them into the ports of the RTL.
wrapper = os.path.join(args.build, "nlc_scan_ports.v")
with open(wrapper, "w") as text:
    declarations = []
    connections = []
    for base, (direction, width, bits) in ports.items():
        declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base}")
        if bits is None:
            connections.append(f"    .{base}({base})")
        else:
            connections += [f"    .{bits[index]}({base}[{index}])" for index in sorted(bits)]
    text.write("module nlc_scan_ports (\n" + ",\n".join(declarations) + "\n);\n\n")
    text.write("  nlc netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

print(f"scan: {len(scan_flops)} scan flops in {CHAINS} chains, "
      f"{len(cell_of)} cells in the netlist")

# Cell models
# Yosys turns the functions of the kit's Liberty into modules. The clock gates
# have no function there, so their model is written here.
liberty = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM")
commands = []
for threshold in ("LVT", "SLVT", "RVT"):
    for path in sorted(glob.glob(os.path.join(liberty, f"asap7sc7p5t_*_{threshold}_TT_nldm_2*.lib*"))):
        commands.append(f"read_liberty -ignore_miss_func {path}")
commands.append(f"write_verilog -noattr {os.path.join(args.build, 'cells.v')}")
run(["yosys", "-q", "-p", "; ".join(commands)], "cells.log")

gates = sorted({cell for cell in cell_of.values() if cell.startswith("ICG")})
with open(os.path.join(args.build, "clock_gates.v"), "w") as models:
    models.write("\n".join(ICG_MODEL.format(name=name) for name in gates))

# Simulate
image = os.path.join(args.build, "nlc_scan.vvp")
macros = sorted(glob.glob("tb/models/fake*.sv"))
run(["iverilog", "-g2012", "-s", "nlc_scan_tb", f"-Pnlc_scan_tb.FLOPS={len(listed)}", "-o", image,
     "tests/scan/nlc_scan_tb.sv", wrapper, probe, netlist, os.path.join(args.build, "cells.v"),
     os.path.join(args.build, "clock_gates.v")] + macros, "compile.log")
compiled = time.time()

sim_log = os.path.join(args.build, "sim.log")
result = subprocess.run(["vvp", "-n", image, f"+chains={table}", f"+flops={flop_table}"],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(sim_log, "w") as log:
    log.write(result.stdout)
lines = result.stdout.splitlines()
print("\n".join(lines))

finished = time.time()
print(f"scan: {compiled - started:.0f} s to build, {finished - compiled:.0f} s to simulate")
if result.returncode != 0 or "SCAN PASS" not in lines or "SCAN FAIL" in lines:
    if "SCAN FAIL" not in lines:
        print(f"SCAN FAIL: the simulation ended without a verdict (exit {result.returncode})")
    sys.exit(1)
