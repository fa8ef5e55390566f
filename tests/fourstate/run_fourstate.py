#!/usr/bin/env python3
"""Four-state reset simulation of nlc in Icarus Verilog."""
import argparse
import glob
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
parser.add_argument("--build", default="build/verif/fourstate")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.chdir(root)
os.makedirs(args.build, exist_ok=True)
started = time.time()

# Compile
sources = ["tests/fourstate/nlc_fourstate_tb.sv"]
sources += sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
sources += sorted(glob.glob("tb/models/*.sv"))
image = os.path.join(args.build, "nlc_fourstate.vvp")
compile_log = os.path.join(args.build, "compile.log")
command = ["iverilog", "-g2012", "-s", "nlc_fourstate_tb", "-o", image] + sources
with open(compile_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

# Icarus makes an always_comb sensitive to a whole vector when it reads a
# constant part of it. That only costs speed, so those notes are counted and
# every other message is shown.
with open(compile_log) as log:
    messages = log.read().splitlines()
partial = [line for line in messages if "constant selects in always_* processes" in line]
for line in messages:
    if line not in partial:
        print(line)
print(f"fourstate: {len(sources) - 1} design files, {len(partial)} notes on constant selects in {compile_log}")
if result.returncode != 0:
    print("FOURSTATE FAIL: Icarus did not compile the design")
    sys.exit(1)

# Simulate
sim_log = os.path.join(args.build, "sim.log")
with open(sim_log, "w") as log:
    result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(result.stdout)
lines = result.stdout.splitlines()
for line in lines:
    if not line.startswith("VCD info"):
        print(line)

seconds = time.time() - started
passed = result.returncode == 0 and "FOURSTATE PASS" in lines and "FOURSTATE FAIL" not in lines
if not passed:
    if "FOURSTATE FAIL" not in lines:
        print(f"FOURSTATE FAIL: the simulation ended without a verdict (exit {result.returncode})")
    sys.exit(1)
print(f"fourstate: {seconds:.1f} s")
