#!/usr/bin/env python3
# ECO cones
#
# Compares the frozen design's synthesized netlist with the patched RTL's, register by register, and writes
# the fan-in cones of every register, macro or clock gate input and output port whose function changed, as
# cells of the new netlist that the layout's patch script copies into the routed database.
#
# Usage: eco_cones.py OLD.v NEW.v OUT_DIR
# Environment: FLOW_HOME, BLOCK (the Yosys runs source the flow's setup for the libraries)
import json
import os
import re
import subprocess
import sys
from collections import deque

old_netlist, new_netlist, out_dir = sys.argv[1:4]
block = os.environ.get("BLOCK", "whittling_chn")
os.makedirs(out_dir, exist_ok=True)

# Cells whose outputs are state: flops, latches, clock gates and macros. The gates of a cone stop at them.
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
FUNCTIONAL_STATE = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk", "CLKN"}


def yosys(script, log):
    print(f"eco cones: yosys, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-c", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"eco cones: yosys failed, see {log}")


# Write each netlist as JSON, with the cells' pin directions
for tag, path in (("old", old_netlist), ("new", new_netlist)):
    script = os.path.join(out_dir, f"json_{tag}.tcl")
    with open(script, "w") as handle:
        handle.write(f"""yosys -import
source flow/{block}/setup.tcl
foreach lib [concat $slow_libs $macro_libs] {{ read_liberty -lib -ignore_redef $lib }}
read_verilog {path}
hierarchy -check -top {block}
write_json {out_dir}/{tag}.json
""")
    yosys(script, os.path.join(out_dir, f"json_{tag}.log"))

designs = {}
for tag in ("old", "new"):
    with open(os.path.join(out_dir, f"{tag}.json")) as handle:
        designs[tag] = json.load(handle)["modules"][block]


def is_state(cell):
    return bool(STATE_CELL.match(cell["type"]))


# State cells that synthesis left unnamed (registers with no wire name of their own) get numbers that
# differ between the two runs. They are paired in the order that synthesis made them, which the
# comparison below then proves or refutes.
def unnamed_state(module):
    found = [(int(name.strip("_")), name) for name, cell in module["cells"].items()
             if is_state(cell) and re.fullmatch(r"_\d+_", name)]
    return [name for number, name in sorted(found)]


old_unnamed = unnamed_state(designs["old"])
new_unnamed = unnamed_state(designs["new"])
if len(old_unnamed) != len(new_unnamed):
    sys.exit(f"eco cones: {len(old_unnamed)} unnamed state cells in the old netlist, {len(new_unnamed)} in the new")
for old_name, new_name in zip(old_unnamed, new_unnamed):
    old_type = designs["old"]["cells"][old_name]["type"]
    new_type = designs["new"]["cells"][new_name]["type"]
    if old_type != new_type:
        sys.exit(f"eco cones: unnamed state cells {old_name} ({old_type}) and {new_name} ({new_type}) differ")
cells = designs["new"]["cells"]
renamed = {new_name: old_name for old_name, new_name in zip(old_unnamed, new_unnamed)}
for name in cells:
    if name not in renamed and name in renamed.values():
        renamed[name] = f"new{name}"
designs["new"]["cells"] = {renamed.get(name, name): cell for name, cell in cells.items()}
print(f"eco cones: {len(renamed)} unnamed state cells paired by order", flush=True)


# Cut both netlists at their state cells: each state cell's outputs become inputs of the same name, and
# its other pins outputs, so that each register's next state is an output of a combinational module
def everted(module):
    ports = {name: info for name, info in module["ports"].items()}
    cells = {}
    for name, cell in module["cells"].items():
        if not is_state(cell):
            cells[name] = cell
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                ports[f"s${name}${pin}"] = {"direction": "input", "bits": bits}
            elif pin not in CLOCK_PINS:
                ports[f"d${name}${pin}"] = {"direction": "output", "bits": bits}
    netnames = {name: {"hide_name": 0, "bits": info["bits"], "attributes": {}} for name, info in ports.items()}
    return {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}


for tag, module_name in (("old", "gold"), ("new", "gate")):
    with open(os.path.join(out_dir, f"compare_{tag}.json"), "w") as handle:
        json.dump({"modules": {module_name: everted(designs[tag])}}, handle)

# Compare the cut netlists output by output: a miter of the two, one comparison output for each of
# their outputs, swept by ABC's fraig, which proves an output equal when its comparison becomes constant
# true. Whatever the sweep leaves is taken as changed, so that a comparison it can't decide only costs a
# cone copied without need.
script = os.path.join(out_dir, "compare.tcl")
with open(script, "w") as handle:
    handle.write(f"""yosys -import
source flow/{block}/setup.tcl
foreach lib $slow_libs {{ read_liberty -ignore_miss_func $lib }}
foreach lib [concat $slow_libs $macro_libs] {{ read_liberty -lib -ignore_redef $lib }}
read_json {out_dir}/compare_old.json
read_json {out_dir}/compare_new.json
flatten gold gate
opt_clean
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
opt_clean
techmap
opt_clean
aigmap
write_aiger -map {out_dir}/miter.map {out_dir}/miter.aig
""")
yosys(script, os.path.join(out_dir, "compare.log"))

log = os.path.join(out_dir, "fraig.log")
print(f"eco cones: abc fraig, log in {log}", flush=True)
with open(log, "w") as handle:
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {out_dir}/miter.aig; strash; print_stats; "
                             f"fraig -C 100000; print_stats; write_aiger {out_dir}/swept.aig"],
                            stdout=handle, stderr=subprocess.STDOUT)
if result.returncode != 0 or not os.path.exists(os.path.join(out_dir, "swept.aig")):
    sys.exit(f"eco cones: abc failed, see {log}")

# Read the swept comparisons: literal 1 is constant true
output_names = {}
with open(os.path.join(out_dir, "miter.map")) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "output":
            output_names.setdefault(int(fields[1]), fields[3])
with open(os.path.join(out_dir, "swept.aig"), "rb") as handle:
    header = handle.readline().split()
    if header[0] != b"aig" or int(header[3]) != 0:
        sys.exit("eco cones: the swept miter is not a combinational AIGER file")
    literals = [int(handle.readline()) for _ in range(int(header[4]))]
# The map leaves out comparisons that Yosys already found constant, which must be true
compared = 0
unproven = {}
for index, literal in enumerate(literals):
    name = output_names.get(index)
    if name is None:
        if literal != 1:
            sys.exit(f"eco cones: miter output {index} has no name and is not constant true")
        compared += 1
        continue
    if name == "trigger":
        continue
    if not name.startswith("cmp_"):
        sys.exit(f"eco cones: unexpected miter output {name}")
    compared += 1
    if literal != 1:
        unproven[name[4:]] = None
proven_count = compared - len(unproven)

# Changed points: the inputs of a state cell (a register's next state, a macro's or clock gate's inputs)
# and output ports
new = designs["new"]
roots = []
for name in sorted(unproven):
    if name.startswith("d$"):
        cell_name, pin = name[2:].rsplit("$", 1)
        cell = new["cells"].get(cell_name)
        if cell is None:
            sys.exit(f"eco cones: {name} has no cell in the new netlist")
        bits = cell["connections"][pin]
        roots.append({"inst": cell_name, "pin": pin, "bits": bits, "indexes": list(range(len(bits)))})
    elif name in new["ports"] and new["ports"][name]["direction"] == "output":
        bits = new["ports"][name]["bits"]
        roots.append({"port": name, "bits": bits, "indexes": list(range(len(bits)))})
    else:
        sys.exit(f"eco cones: unproven point {name} is not a state cell input or an output port")

# State cells that only one netlist has would need new registers and scan stitching, which this ECO avoids
old_state = {name for name, cell in designs["old"]["cells"].items() if is_state(cell)}
new_state = {name for name, cell in new["cells"].items() if is_state(cell)}
if old_state != new_state:
    added = sorted(new_state - old_state)[:10]
    removed = sorted(old_state - new_state)[:10]
    sys.exit(f"eco cones: the state cells differ (new {added}, gone {removed})")

# Drivers of the new netlist's bits
driver = {}
for name, cell in new["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            for index, bit in enumerate(bits):
                driver[bit] = (name, pin, index)
input_bits = {}
for port, info in new["ports"].items():
    if info["direction"] == "input":
        for index, bit in enumerate(info["bits"]):
            input_bits[bit] = (port, index)


# Reference a bit as the patch names it: a net of the patch, or a state pin or input port of the database
def boundary(bit):
    if isinstance(bit, str):
        sys.exit(f"eco cones: constant {bit} in a cone; the netlist ties constants with cells")
    if bit in input_bits:
        port, index = input_bits[bit]
        width = len(new["ports"][port]["bits"])
        return {"port": port if width == 1 else f"{port}[{index}]"}
    name, pin, index = driver[bit]
    cell = new["cells"][name]
    if is_state(cell):
        width = len(cell["connections"][pin])
        return {"inst": name, "pin": pin if width == 1 else f"{pin}[{index}]"}
    return {"net": f"eco_net_{bit}"}


# Collect each root's cone back to state pins and input ports
cone = {}
queue = deque()
for root in roots:
    for index in root["indexes"]:
        queue.append(root["bits"][index])
while queue:
    bit = queue.popleft()
    if isinstance(bit, str) or bit in input_bits:
        continue
    name, pin, index = driver[bit]
    cell = new["cells"][name]
    if is_state(cell) or name in cone:
        continue
    cone[name] = cell
    for input_pin, bits in cell["connections"].items():
        if cell["port_directions"][input_pin] == "input":
            queue.extend(bits)

# Write the patch: cells with their pins, and the roots that the database reconnects
cells = []
for index, (name, cell) in enumerate(sorted(cone.items())):
    pins = {}
    for pin, bits in cell["connections"].items():
        if len(bits) != 1:
            sys.exit(f"eco cones: cell {name} has a bus pin {pin}")
        pins[pin] = {"direction": cell["port_directions"][pin], **boundary(bits[0])}
    cells.append({"name": f"eco1_{index}", "source": name, "master": cell["type"], "pins": pins})

root_list = []
for root in roots:
    for index in root["indexes"]:
        entry = {"source": boundary(root["bits"][index])}
        if "port" in root:
            entry["port"] = root["port"] if len(root["bits"]) == 1 else f"{root['port']}[{index}]"
        else:
            entry["inst"] = root["inst"]
            entry["pin"] = root["pin"] if len(root["bits"]) == 1 else f"{root['pin']}[{index}]"
        root_list.append(entry)

patch = {"cells": cells, "roots": root_list, "unproven": sorted(unproven)}
if not root_list:
    sys.exit("eco cones: the two netlists compare equal, so there is nothing to patch")
with open(os.path.join(out_dir, "patch.json"), "w") as handle:
    json.dump(patch, handle, indent=1)

# Report the changed points and the patch's size
masters = {}
for cell in cells:
    masters[cell["master"]] = masters.get(cell["master"], 0) + 1
with open(os.path.join(out_dir, "patch.txt"), "w") as handle:
    handle.write(f"points compared: {compared}, proved equal: {proven_count}, changed: {len(unproven)}\n")
    for root in root_list:
        where = root.get("port") or f"{root['inst']}/{root['pin']}"
        handle.write(f"root {where}\n")
    handle.write(f"cells: {len(cells)}\n")
    for master, count in sorted(masters.items()):
        handle.write(f"  {master} {count}\n")
print(open(os.path.join(out_dir, "patch.txt")).read(), end="")
print(f"eco cones: {len(root_list)} roots, {len(cells)} cells, written to {out_dir}/patch.json")
