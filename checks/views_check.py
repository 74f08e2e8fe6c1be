"""Read-back of the hand-off views: abstract, GDS and timing models.

usage: views_check.py VIEW_DIR FLAT_DIR CORNER...
"""
import re
import sys

import klayout.db as db

design = "metadata_unit"
view_dir, flat_dir, *corners = sys.argv[1:]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Pin edges by interface
edge_rules = [
    ("west", r"(compressor|decompressor)\d"),
    ("east", r"fabric_"),
    ("north", r"client\d"),
    ("south", r"(l2_|apb_|fault_|scan_|test_mode$|clk$|pclk$|rst_n$|presetn$)"),
]
supply_layers = {"M8", "M9"}
keepout_size = 25.0
keepout_x = 0.40
keepout_y = 0.50
snap = 0.5


def expected_edge(name):
    for edge, pattern in edge_rules:
        if re.match(pattern, name):
            return edge
    return None


# Netlist ports
with open(f"{view_dir}/{design}.v") as netlist:
    text = netlist.read()
module = re.search(rf"^module {design}\b(.*?)^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"FAIL no module {design} in the netlist")
ports = {}
for direction, msb, lsb, names in re.findall(
    r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M
):
    for name in (part.strip() for part in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
if not ports:
    fail("the netlist declares no port")

# Abstract
pins = {}
obstructions = []
size = None
section = None
pin = None
layer = None
with open(f"{view_dir}/{design}.lef") as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            section = None
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.append((layer, box))
if size is None:
    fail("the abstract has no SIZE")
    size = (0.0, 0.0)
width, height = size

signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

for name in sorted(set(ports) - set(signal_pins)):
    fail(f"port {name} has no pin in the abstract")
for name in sorted(set(signal_pins) - set(ports)):
    fail(f"pin {name} of the abstract is no port of the netlist")

lef_direction = {"input": "input", "output": "output", "inout": "inout"}
pin_edges = 0
for name in sorted(set(ports) & set(signal_pins)):
    pin = signal_pins[name]
    if lef_direction.get(pin["direction"]) != ports[name]:
        fail(f"pin {name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
    edges = set()
    for _, (x0, y0, x1, y1) in pin["shapes"]:
        if x0 <= 0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
        if y0 <= 0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
    expected = expected_edge(name)
    if expected is None:
        fail(f"pin {name} belongs to no interface")
    elif edges != {expected}:
        fail(f"pin {name} touches {sorted(edges) or 'no edge'}, expected {expected}")
    else:
        pin_edges += 1

for name in ("VDD", "VSS"):
    if name not in supply_pins:
        fail(f"no supply pin {name} in the abstract")
    elif not supply_pins[name]["shapes"] or {layer for layer, _ in supply_pins[name]["shapes"]} - supply_layers:
        fail(f"supply pin {name} is not on the grid's top layers only")

# The keep-out must stay open on every layer. Its place is given by the
# floorplan; the half micron allows for the snap to the placement grid.
keepout = (
    keepout_x * width - keepout_size / 2 + snap,
    keepout_y * height - keepout_size / 2 + snap,
    keepout_x * width + keepout_size / 2 - snap,
    keepout_y * height + keepout_size / 2 - snap,
)
shapes = obstructions + [shape for pin in pins.values() for shape in pin["shapes"]]
covered = sorted({layer for layer, (x0, y0, x1, y1) in shapes
                  if x0 < keepout[2] and x1 > keepout[0] and y0 < keepout[3] and y1 > keepout[1]})
if covered:
    fail(f"the abstract covers the keep-out on {', '.join(covered)}")
obstructed = sorted({layer for layer, _ in obstructions})
print(f"abstract: {len(signal_pins)} signal pins against {len(ports)} ports, {pin_edges} on their edge, "
      f"supplies on {sorted({layer for pin in supply_pins.values() for layer, _ in pin['shapes']})}, "
      f"obstructions on {', '.join(obstructed)}, keep-out open: {not covered}")

# GDS
layout = db.Layout()
layout.read(f"{view_dir}/{design}.gds")
names = [cell.name for cell in layout.each_cell()]
withdrawn = [name for name in names if "256x128" in name.lower()]
if withdrawn:
    fail(f"the GDS holds the withdrawn shape: {withdrawn}")
memories = sorted(name for name in names if name.startswith("fakeram"))
print(f"gds: {len(names)} cells, macros {memories}, no 256x128 cell: {not withdrawn}")

# Constraints of both modes: clock periods in ps, test pins held, and a
# delay on every port but the clocks
modes = {
    "func": ({"clk": 714.0, "pclk": 10000.0}, "0"),
    "shift": ({"clk": 10000.0, "pclk": 10000.0}, "1"),
}
for mode, (periods, held) in modes.items():
    with open(f"{view_dir}/{design}_{mode}.sdc") as handle:
        sdc = handle.read()
    for clock, period in periods.items():
        found = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", sdc, re.M)
        if found is None or float(found.group(1)) != period:
            fail(f"{mode} SDC: clock {clock} is not {period} ps")
    for name in ("scan_en", "test_mode"):
        if not re.search(rf"^set_case_analysis {held} \[get_ports \{{{name}\}}\]", sdc, re.M):
            fail(f"{mode} SDC: {name} is not held at {held}")
    delayed = set()
    for names in re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]*)\}\]\s*$", sdc, re.M):
        delayed.update(names.split())
    undelayed = sorted(set(ports) - delayed - {"clk", "pclk"})
    if undelayed:
        fail(f"{mode} SDC: {len(undelayed)} ports have no delay, such as {undelayed[:3]}")
    print(f"sdc {mode}: clocks {periods}, test pins at {held}, {len(delayed)} ports with a delay")

# Timing models against flat timing
# Tolerance in ps, reasoned in the integration notes.
tolerance = 2.0


def first_value(block, table):
    match = re.search(rf"\b{table}\(\w+\)\s*\{{\s*values\(\s*\"\s*([-\d.eE+]+)", block)
    return float(match.group(1)) if match else None


def model_figures(library, name):
    start = library.find(f'pin("{name}")')
    if start < 0:
        return None
    end = library.find("\n    pin(", start + 1)
    block = library[start:end if end > 0 else len(library)]
    figures = {}
    for group in re.split(r"\n\s*timing\(\)\s*\{", block)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else ""
        early = "sdf_cond" in group
        for edge in ("rise", "fall"):
            if kind == "setup_rising":
                figures[("setup", edge)] = first_value(group, f"{edge}_constraint")
            elif kind == "hold_rising":
                figures[("hold", edge)] = first_value(group, f"{edge}_constraint")
            elif kind == "rising_edge":
                figures[("early" if early else "late", edge)] = first_value(group, f"cell_{edge}")
    return figures


for corner in corners:
    with open(f"{view_dir}/{design}_{corner}.lib") as handle:
        library = handle.read()
    model_pins = dict(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', library))
    for name in sorted(set(ports) ^ set(model_pins)):
        fail(f"{corner}: {name} is a port of {'the netlist' if name in ports else 'the model'} only")
    for name in sorted(set(ports) & set(model_pins)):
        if model_pins[name] != ports[name]:
            fail(f"{corner}: {name} is {model_pins[name]} in the model and {ports[name]} in the netlist")
    compared = 0
    worst = 0.0
    with open(f"{flat_dir}/flat_{corner}.tsv") as flat:
        rows = [line.rstrip("\n").split("\t") for line in flat if line.strip()]
    if not rows:
        fail(f"{corner}: no flat timing")
    for name, direction, edge, late, early in rows:
        model = model_figures(library, name)
        if model is None:
            fail(f"{corner}: no pin {name} in the timing model")
            continue
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for kind, flat_value in zip(kinds, (late, early)):
            model_value = model.get((kind, edge))
            if flat_value == "none" or model_value is None:
                fail(f"{corner}: {name} {kind} {edge}: model {model_value}, flat {flat_value}")
                continue
            difference = model_value - float(flat_value)
            worst = max(worst, abs(difference))
            compared += 1
            if abs(difference) > tolerance:
                fail(f"{corner}: {name} {kind} {edge}: model {model_value:.2f} ps, "
                     f"flat {float(flat_value):.2f} ps")
    print(f"timing {corner}: {compared} arcs at {len(rows) // 2} ports, worst difference {worst:.2f} ps "
          f"(tolerance {tolerance} ps)")

if failures:
    print(f"VIEWS FAIL: {len(failures)} problems")
    sys.exit(1)
print("VIEWS PASS")
