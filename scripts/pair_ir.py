#!/usr/bin/env python3
"""IR drop of the pair's grid with each hardened instance's current drawn at its own
M8-to-M9 via arrays, in the proportions of the block's own sign-off solve.

Usage: scripts/pair_ir.py [--odb DB] [--config TOML] [--currents FOLDER] [--mw MW] [--work FOLDER]
Run from the project's root."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

SUPPLY_VOLTS = 0.7
ARRAY_LAYERS = ("M8", "M9")

# the vias of one array span under 2 um, and the block's arrays stand 10.8 um apart
ARRAY_GAP_UM = 2.0
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pair_ir.tcl")


def fail(message):
    print(f"pair_ir: FAIL {message}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def centres(values):
    groups = []
    for value in sorted(set(values)):
        if groups and value - groups[-1][-1] <= ARRAY_GAP_UM:
            groups[-1].append(value)
        else:
            groups.append([value])
    return {value: (group[0] + group[-1]) / 2 for group in groups for value in group}


def via_arrays(path):
    # each via of the block's own solve between M8 and M9, gathered into its array
    vias = []
    try:
        with open(path) as file:
            header = file.readline().strip()
            if not header.startswith("Node0 Layer,"):
                fail(f"{path}:1 is not a current file: {header}")
            for number, line in enumerate(file, 2):
                fields = line.strip().split(",")
                try:
                    if len(fields) != 7:
                        raise ValueError
                    numbers = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
                except ValueError:
                    fail(f"{path}:{number} unread: {line.strip()}")
                if (fields[0], fields[3]) == ARRAY_LAYERS:
                    vias.append((numbers[0], numbers[1], abs(numbers[4])))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if sum(v[2] for v in vias) <= 0:
        fail(f"no current through {ARRAY_LAYERS[0]}-to-{ARRAY_LAYERS[1]} vias in {path}")

    across, along = centres(v[0] for v in vias), centres(v[1] for v in vias)
    arrays = {}
    for x, y, amps in vias:
        key = (across[x], along[y])
        arrays[key] = arrays.get(key, 0.0) + amps
    return arrays


def placed(inst, x, y, dbu):
    # block coordinates to the pair's, for the orientations without rotation
    orient, left, bottom, width, height = inst
    x, y = round(x * dbu), round(y * dbu)
    flips = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}
    if orient not in flips:
        fail(f"instance orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    return left + (width - x if flip_x else x), bottom + (height - y if flip_y else y)


def pads(points, shapes, dbu):
    # A square one strap wide can fall between M8 crossings, where the solver has no node
    # and invents a source. Each bump's run of points along a strap is therefore joined into
    # one box, the pad's own footprint on that strap.
    runs = {}
    for layer, x, y in points:
        x, y = round(x * dbu), round(y * dbu)
        under = [box for name, box in shapes if name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not under:
            fail(f"source {layer} ({x / dbu}, {y / dbu}) lies on no strap of its net")
        runs.setdefault((layer, under[0]), []).append((x, y))

    boxes = []
    for (layer, strap), run in runs.items():
        left, bottom, right, top = strap
        upright = top - bottom > right - left
        width = right - left if upright else top - bottom
        axis = 1 if upright else 0
        run.sort(key=lambda point: point[axis])
        groups = [[run[0]]]
        for point in run[1:]:
            if point[axis] - groups[-1][-1][axis] > width + 1:
                groups.append([])
            groups[-1].append(point)
        for group in groups:
            low = max(group[0][axis] - width // 2, strap[axis])
            high = min(group[-1][axis] + width - width // 2, strap[axis + 2])
            boxes.append((layer, left, low, right, high) if upright else (layer, low, bottom, high, top))
    return boxes


def openroad(environment, log):
    command = ["openroad", "-exit", "-no_init", "-threads", "2", SCRIPT]
    with open(log, "w") as file:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=file, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^\[(ERROR|WARNING) ", text, re.M):
        fail(f"openroad stopped or warned, see {log}")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/talca_wfs_pair/results/6_final.odb")
parser.add_argument("--config", default="signoff/talca_wfs_pair.toml")
parser.add_argument("--block", default="talca_wfs")
parser.add_argument("--currents", default="build/signoff/talca_wfs/ir")
parser.add_argument("--mw", type=float, help="power of each instance, the configuration's macro_mw by default")
parser.add_argument("--work", default="build/checks/pair_ir")
options = parser.parse_args()

# configuration and limit
config = read_toml(options.config)
limits_file = config.get("include", options.config)
limit = read_toml(limits_file).get("limits", {}).get("ir_drop_pct")
if limit is None:
    fail(f"no [limits] ir_drop_pct in {limits_file}")
power = config.get("power", {})
mw = options.mw if options.mw is not None else power.get("macro_mw", {}).get(options.block)
if mw is None:
    fail(f"no [power] macro_mw.{options.block} in {options.config}")
if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")
arrays = {net: via_arrays(os.path.join(options.currents, f"{net}.current.csv")) for net in ("VDD", "VSS")}
os.makedirs(options.work, exist_ok=True)

# hardened instances and supply shapes
survey = os.path.join(options.work, "survey.txt")
openroad({"PAIR_IR_STEP": "survey", "PAIR_IR_DB": options.odb, "PAIR_IR_MASTER": options.block,
          "PAIR_IR_SURVEY": survey}, os.path.join(options.work, "survey.log"))
instances, shapes, dbu = {}, {"VDD": [], "VSS": []}, None
for line in open(survey):
    kind, *fields = line.split()
    if kind == "dbu":
        dbu = int(fields[0])
    elif kind == "inst":
        instances[fields[0]] = (fields[1], *map(int, fields[2:]))
    else:
        shapes[fields[0]].append((fields[1], tuple(map(int, fields[2:]))))
if not instances:
    fail(f"no instance of {options.block} in {options.odb}")

print(f"pair_ir: {len(instances)} instances of {options.block} at {mw} mW each, limit {limit}% of {SUPPLY_VOLTS} V")
above = []
for net in ("VDD", "VSS"):
    folder = os.path.join(options.work, net)
    os.makedirs(folder, exist_ok=True)

    # sinks at the arrays, each instance's power shared as the block's solve shares its current
    total = sum(arrays[net].values())
    with open(os.path.join(folder, "sinks.txt"), "w") as file:
        for name, inst in instances.items():
            for (x, y), amps in sorted(arrays[net].items()):
                file.write("%s %d %d %.6e\n" % (name, *placed(inst, x, y, dbu), mw / 1000 * amps / total))
    with open(os.path.join(folder, "sink.lef"), "w") as file:
        use = "POWER" if net == "VDD" else "GROUND"
        file.write(f"VERSION 5.8 ;\nMACRO pair_ir_sink\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1.6 BY 1.6 ;\n"
                   f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER {ARRAY_LAYERS[1]} ;\n"
                   f"        RECT 0 0 1.6 1.6 ;\n    END\n  END {net}\nEND pair_ir_sink\nEND LIBRARY\n")

    # bump pads
    points = power.get("sources", {}).get(net)
    if not points:
        fail(f"no [power] sources.{net} in {options.config}")
    with open(os.path.join(folder, "sources.txt"), "w") as file:
        for box in pads(points, shapes[net], dbu):
            file.write("%s %d %d %d %d\n" % box)

    # solve
    voltages = os.path.join(folder, "voltage.csv")
    if os.path.exists(voltages):
        os.remove(voltages)
    log = openroad({"PAIR_IR_STEP": "solve", "PAIR_IR_DB": options.odb, "PAIR_IR_NET": net,
                    "PAIR_IR_VOLTS": str(SUPPLY_VOLTS), "PAIR_IR_INSTS": " ".join(instances),
                    "PAIR_IR_SINK_LEF": os.path.join(folder, "sink.lef"),
                    "PAIR_IR_SINKS": os.path.join(folder, "sinks.txt"),
                    "PAIR_IR_SOURCES": os.path.join(folder, "sources.txt"),
                    "PAIR_IR_VOLTAGES": voltages}, os.path.join(folder, "solve.log"))

    # The solver's total must be the instances' power, or some sink drew nothing.
    reported = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
    if not reported or abs(float(reported[1]) * 1000 - mw * len(instances)) > 0.01 * mw * len(instances):
        fail(f"{net}: the solver's total power is not {mw * len(instances):.1f} mW, see {folder}/solve.log")
    level = SUPPLY_VOLTS if net == "VDD" else 0.0
    try:
        rows = [row for row in csv.DictReader(open(voltages)) if "_array_" in row["Instance"]]
        worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - level))
        drop = abs(float(worst["Voltage"]) - level)
    except (OSError, KeyError, ValueError) as error:
        fail(f"{net}: cannot read {voltages}: {error}")
    percent = 100 * drop / SUPPLY_VOLTS
    owner = worst["Instance"].split("_array_")[0]
    verdict = "above" if percent > limit else "within"
    print(f"pair_ir: {net} worst {percent:.2f}% ({drop * 1000:.2f} mV) at {owner}'s array at "
          f"({float(worst['X location']):.2f}, {float(worst['Y location']):.2f}) um, {verdict} {limit}%")
    if percent > limit:
        above.append(net)

if above:
    fail(f"{' and '.join(above)} above {limit}%")
print(f"pair_ir: PASS, both rails within {limit}%")
