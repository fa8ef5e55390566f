# Port budgets, abstract check and manifest of the nlc hand-off set
import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

budgets = steps.add_parser("budgets")
budgets.add_argument("--sdc", nargs="+", required=True)
budgets.add_argument("--clocks", nargs="+", required=True)
budgets.add_argument("--output", required=True)

abstract = steps.add_parser("lef")
abstract.add_argument("--lef", required=True)
abstract.add_argument("--pin-order", required=True)
abstract.add_argument("--die", type=float, nargs=2, required=True)
abstract.add_argument("--keepout", type=float, nargs=2, required=True)

manifest = steps.add_parser("manifest")
manifest.add_argument("--dir", required=True)
manifest.add_argument("--run", required=True)
manifest.add_argument("--database", required=True)
manifest.add_argument("--clocks", nargs="+", required=True)
manifest.add_argument("--rules", required=True)

args = parser.parse_args()


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else None


# adc_data[0] to adc_data[111] as adc_data[111:0]
def group_ports(ports):
    buses = defaultdict(list)
    for port in ports:
        buses[bus_name(port)].append(bit(port))
    names = []
    for name, bits in sorted(buses.items()):
        if bits == [None]:
            names.append(name)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"{name}[{max(bits)}:{min(bits)}]")
        else:
            names.extend(f"{name}[{index}]" for index in sorted(bits))
    return names


# Port budgets
# write_sdc puts one port on each delay, driver and load line, and joins
# long commands with backslashes.
def read_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    mode = re.sub(r"^nlc_|\.sdc$", "", os.path.basename(path))
    clocks = {}
    uncertainty = {}
    delays = defaultdict(dict)
    drivers = {}
    loads = {}
    bounded = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and words[1] == "-setup":
            uncertainty[words[3]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            port = re.search(r"\[get_ports \{(.*?)\}\]$", line).group(1)
            clock = re.search(r"-clock \[get_clocks \{(.*?)\}\]", line).group(1)
            reference = re.search(r"-reference_pin \[get_pins \{(.*?)\}\]", line)
            side = "max" if "-max" in words else "min"
            direction = "in" if words[0] == "set_input_delay" else "out"
            delays[(direction, port)]["clock"] = clock
            delays[(direction, port)][side] = float(words[1])
            delays[(direction, port)]["reference"] = reference.group(1) if reference else ""
        elif words[0] == "set_driving_cell":
            port = re.search(r"\[get_ports \{(.*?)\}\]$", line).group(1)
            drivers[port] = words[words.index("-lib_cell") + 1]
        elif words[0] == "set_load":
            port = re.search(r"\[get_ports \{(.*?)\}\]$", line).group(1)
            loads[port] = float(words[-3])
        elif words[0] == "set_max_delay":
            ports = re.findall(r"\[get_ports \{(.*?)\}\]", line)
            bounded.append((ports, float(words[-1])))
    return mode, clocks, uncertainty, delays, drivers, loads, bounded


# Mean rising-edge arrival at each clock's flops, from the clock targets
def read_means(paths):
    means = {}
    for path in paths:
        found = re.search(r"clock_(\w+?)_(\w+)\.txt$", os.path.basename(path))
        mode, corner = found.group(1), found.group(2)
        times = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                if line.startswith("flop "):
                    fields = line.split()
                    times[fields[1]].append(float(fields[-1]))
        for clock, values in times.items():
            means[(mode, clock, corner)] = sum(values) / len(values)
    return means


def write_budgets():
    means = read_means(args.clocks)
    rows = []
    references = []
    for path in args.sdc:
        mode, clocks, uncertainty, delays, drivers, loads, bounded = read_sdc(path)
        groups = defaultdict(list)
        for (direction, port), delay in delays.items():
            clock = delay["clock"]
            internal = clocks[clock] - delay.get("max", 0.0) - uncertainty.get(clock, 0.0)
            key = (direction, clock, clocks[clock], delay.get("max", 0.0), delay.get("min", 0.0), internal,
                   drivers.get(port, "") if direction == "in" else "", loads.get(port, 0.0) if direction == "out" else 0.0)
            groups[key].append(port)
            if (mode, clock, delay["reference"]) not in references:
                references.append((mode, clock, delay["reference"]))
        for key, ports in groups.items():
            direction, clock, period, external_max, external_min, internal, driver, load = key
            rows.append([mode, direction, clock, f"{period:.0f}", f"{external_max:.0f}", f"{external_min:.0f}",
                         f"{internal:.0f}", driver or "-", f"{load:g}" if direction == "out" else "-",
                         " ".join(group_ports(ports))])
        for ports, limit in bounded:
            rows.append([mode, "in", "none", "-", f"max_delay {limit:.0f}", "no hold", "-",
                         drivers.get(ports[0], "-"), "-", " ".join(group_ports(ports))])

    header = ["mode", "dir", "clock", "period", "external_max", "external_min", "internal_max",
              "driver", "load_ff", "ports"]
    order = {"func": 0, "shift": 1}
    rows.sort(key=lambda row: (order.get(row[0], 9), row[2], row[1], row[9]))
    with open(args.output, "w") as output:
        output.write("# nlc port budgets in ps, generated by make handoff (scripts/handoff.py) from the written SDC of each mode\n")
        output.write("# external: outside the block, counted from the clock's mean arrival at the block's own flops\n")
        output.write("# internal_max: the period less external_max and the setup uncertainty, left to the block\n\n")
        output.write(table(header, rows))
        output.write("\n# reference pin of each clock's delays and the mean arrival at its flops, from make targets\n\n")
        reference_rows = []
        for mode, clock, reference in references:
            reference_rows.append([mode, clock, reference or "(clock pin)",
                                   *(f"{means[(mode, clock, corner)]:.1f}" if (mode, clock, corner) in means else "-"
                                     for corner in ("SS", "FF"))])
        output.write(table(["mode", "clock", "reference_pin", "mean_ss", "mean_ff"], reference_rows))
    print(f"port budgets: {len(rows)} rows in {args.output}")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


# Abstract
def check_lef():
    with open(args.lef) as handle:
        text = handle.read()
    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} lef:{name}: {detail}")
        failures += not passed

    width, height = args.die
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    foreign = re.search(r"FOREIGN nlc (\S+) (\S+) ;", text)
    outline = (size and abs(float(size.group(1)) - width) < 1e-3 and abs(float(size.group(2)) - height) < 1e-3
               and foreign and float(foreign.group(1)) == 0 and float(foreign.group(2)) == 0 and "ORIGIN" not in text)
    result("outline", bool(outline), f"SIZE {size.group(1)} BY {size.group(2)}, origin at the lower left corner"
           if size else "no SIZE")

    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        layers = re.findall(r"LAYER (\S+) ;", found.group(2))
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", found.group(2))]
        use = re.search(r"USE (\S+) ;", found.group(2))
        pins[found.group(1)] = (layers, rects, use.group(1) if use else "")
    wrong = []
    listed = 0
    with open(args.pin_order) as handle:
        next(handle)
        for line in handle:
            port, edge, layer, x, y = line.split()
            listed += 1
            if port not in pins:
                wrong.append(f"{port} missing")
                continue
            layers, rects, _ = pins[port]
            x0, y0, x1, y1 = rects[0]
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            on_edge = {"west": x0 == 0, "east": abs(x1 - width) < 1e-3,
                       "south": y0 == 0, "north": abs(y1 - height) < 1e-3}.get(edge, False)
            if layers != [layer] or abs(centre[0] - float(x)) > 1e-3 or abs(centre[1] - float(y)) > 1e-3 or not on_edge:
                wrong.append(f"{port} on {layers} at {centre[0]:.3f} {centre[1]:.3f}")
    signal_pins = len([name for name, (_, _, use) in pins.items() if use not in ("POWER", "GROUND")])
    result("pins", not wrong and signal_pins == listed,
           f"{signal_pins} signal pins, {listed} in the pin order" + (", " + "; ".join(wrong[:5]) if wrong else ""))

    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    blocked = defaultdict(list)
    if obstruction:
        for found in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT .*\n?)*)", obstruction.group(1)):
            blocked[found.group(1)] = [tuple(map(float, rect)) for rect in
                                       re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", found.group(2))]
    keepout_width, keepout_height = args.keepout
    keepout = (width / 2 - keepout_width / 2, height - keepout_height, width / 2 + keepout_width / 2, height)

    def overlap(rect, box):
        return max(0.0, min(rect[2], box[2]) - max(rect[0], box[0])) * max(0.0, min(rect[3], box[3]) - max(rect[1], box[1]))

    die = (0.0, 0.0, width, height)
    area = width * height
    problems = []
    for number in range(1, 8):
        rects = blocked.get(f"M{number}", [])
        inside = sum(overlap(rect, keepout) for rect in rects)
        outside = sum(overlap(rect, die) for rect in rects) - inside
        expected = area - keepout_width * keepout_height
        if inside > 0 or abs(outside - expected) > 1e-3:
            problems.append(f"M{number} blocks {inside:.1f} of {keepout_width * keepout_height:.1f} um2 "
                            f"in the keep-out and {outside:.1f} of {expected:.1f} um2 outside it")
    result("keepout", not problems,
           f"{keepout_width:g} x {keepout_height:g} um at {keepout[0]:.3f} {keepout[1]:.3f} open on M1 to M7, the rest blocked"
           if not problems else "; ".join(problems[:3]))

    power = []
    supplied = True
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers, rects, found_use = pins.get(net, ([], [], ""))
        power.append(f"{net} {found_use or 'missing'} on {'/'.join(sorted(set(layers))) or 'no layer'}, {len(rects)} straps")
        supplied &= found_use == use and bool(layers) and set(layers) <= {"M8", "M9"}
    for layer in ("M8", "M9"):
        covered = sum(overlap(rect, die) for rect in blocked.get(layer, []))
        power.append(f"{layer} blocked over {100 * covered / area:.2f}% of the outline")
        supplied &= abs(covered - area) <= 1e-3
    result("power", supplied, ", ".join(power))
    sys.exit(1 if failures else 0)


# Manifest
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout


def write_manifest():
    # Every clock measurement must name the database at its present date.
    stamp = int(os.path.getmtime(args.database))
    for path in args.clocks:
        with open(path) as handle:
            words = handle.readline().split()
        if words[:2] != ["database", args.database] or int(words[2]) != stamp:
            sys.exit(f"manifest: {path} was measured on {' '.join(words[1:3])}, not on {args.database} of {stamp}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    with open(args.rules) as handle:
        corners = len(re.findall(r"^DensityModel \d+", handle.read(), re.M))

    files = sorted(name for name in os.listdir(args.dir) if name != "manifest.txt")
    with open(os.path.join(args.dir, "manifest.txt.tmp"), "w") as output:
        output.write("# nlc hand-off set, generated by make handoff (scripts/handoff.py)\n")
        output.write(f"commit    {commit}\n")
        output.write(f"checkout  {'clean' if not changed else 'changed: ' + ' '.join(changed)}\n")
        output.write(f"run       {args.run}\n")
        output.write(f"database  {args.database} sha256 {sha256(args.database)}\n")
        if corners == 1:
            output.write(f"spef      one extraction, the only corner of {os.path.basename(args.rules)}, serves SS, TT and FF\n")
        else:
            output.write(f"spef      corner 0 of the {corners} in {os.path.basename(args.rules)}, used at SS, TT and FF\n")
        output.write("\n")
        for name in files:
            output.write(f"{sha256(os.path.join(args.dir, name))}  {name}\n")
    os.replace(os.path.join(args.dir, "manifest.txt.tmp"), os.path.join(args.dir, "manifest.txt"))
    print(f"manifest: {len(files)} files, commit {commit[:7]}, run {args.run}")


{"budgets": write_budgets, "lef": check_lef, "manifest": write_manifest}[args.step]()
