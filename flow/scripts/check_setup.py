import os
import re
import shlex
import sys

failures = []


def fail(kind, text):
    failures.append(f"FAIL {kind}: {text}")


def stop(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        stop(f"no {what} {path}")
    return path


def read_settings(path):
    settings = {}
    with open(need_file(path, "settings")) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+) = (.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2).split()
    missing = [name for name in VARIABLES if name not in settings]
    if missing:
        stop(f"{path} does not give {' '.join(missing)}")
    return settings


CELL_KINDS = {"dont_use": "DONT_USE_CELLS", "clock_buffer": "CTS_BUF_LIST",
              "hold_buffer": "HOLD_BUF_CELLS", "fill_cell": "FILL_CELLS"}
LAYER_KINDS = {"min_routing_layer": "MIN_ROUTING_LAYER", "max_routing_layer": "MAX_ROUTING_LAYER",
               "pin_layer_vertical": "IO_PLACER_V", "pin_layer_horizontal": "IO_PLACER_H"}
VARIABLES = list(CELL_KINDS.values()) + list(LAYER_KINDS.values())
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

rules_files = os.environ.get("SETUP_RULES", "flow/platform.rules").split()
stock = read_settings(os.environ.get("SETUP_STOCK", "build/checks/base/setup/stock.txt"))
flow = read_settings(os.environ.get("SETUP_FLOW", "build/checks/base/setup/flow.txt"))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")

# RULES
rules = {kind: [] for kind in list(CELL_KINDS) + list(LAYER_KINDS)}
for path in rules_files:
    with open(need_file(path, "rules file")) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            try:
                fields = shlex.split(line)
            except ValueError as error:
                stop(f"{path}:{number}: {error}")
            if len(fields) != 3 or fields[0] not in rules:
                stop(f"{path}:{number}: not kind, name and reason")
            kind, name, reason = fields
            if len(reason.split()) < 3:
                fail("reason", f"{path}:{number}: {kind} {name} gives no reason")
            if kind in LAYER_KINDS:
                rules[kind] = [name]
            elif name in rules[kind]:
                fail("reason", f"{path}:{number}: {kind} {name} is listed twice")
            else:
                rules[kind].append(name)

# KIT
kit_cells = {}
for corner in CORNERS:
    path = need_file(os.path.join(kit, "lib", f"sg13g2_stdcell_{corner}.lib"), "kit Liberty")
    with open(path) as handle:
        kit_cells[corner] = set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', handle.read(), re.M))
    if not kit_cells[corner]:
        stop(f"no cell read from {path}")

routing_layers = []
with open(need_file(os.path.join(kit, "lef", "sg13g2_tech.lef"), "kit technology LEF")) as handle:
    layer = None
    for line in handle:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif layer and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            routing_layers.append(layer)
        elif re.match(r"^\s*END\s+", line):
            layer = None
if not routing_layers:
    stop("no routing layer read from the kit's technology LEF")

# CELLS
# Every cell of the rules and of the lists in force must be in each corner's Liberty
for source, lists in (("rules", {kind: rules[kind] for kind in CELL_KINDS}),
                      ("flow", {variable: flow[variable] for variable in CELL_KINDS.values()})):
    for name, cells in lists.items():
        for cell in cells:
            absent = [corner for corner in CORNERS if cell not in kit_cells[corner]]
            if absent:
                fail("kit", f"{source} {name} {cell} is not in the kit's Liberty at {' '.join(absent)}")

# The stock don't-use list stays in force ahead of the rules' own
for kind, variable in CELL_KINDS.items():
    expected = stock[variable] + rules[kind] if kind == "dont_use" else rules[kind]
    if rules[kind] and flow[variable] != expected:
        fail("drift", f"{variable} in force is '{' '.join(flow[variable])}', the set-up gives '{' '.join(expected)}'")

stock_dont_use = set(stock["DONT_USE_CELLS"])
for cell in sorted(stock_dont_use - set(flow["DONT_USE_CELLS"])):
    fail("forbidden", f"{cell} is don't-use in the stock platform and allowed in the flow")
# Hold repair and the tree builder take their cells regardless of don't-use
for variable in ("CTS_BUF_LIST", "HOLD_BUF_CELLS", "FILL_CELLS"):
    for cell in flow[variable]:
        if cell in stock_dont_use:
            fail("forbidden", f"{cell} is don't-use in the stock platform and listed in {variable}")
for cell in flow["FILL_CELLS"]:
    if cell not in stock["FILL_CELLS"]:
        fail("fill", f"{cell} fills in the flow and not in the stock platform")

# LAYERS
def level(name, source):
    if name not in routing_layers:
        fail("kit", f"{source} layer {name} is not a routing layer of the kit")
        return None
    return routing_layers.index(name)


for kind, variable in LAYER_KINDS.items():
    for source, value in (("rules", rules[kind]), ("flow", flow[variable]), ("stock", stock[variable])):
        if value:
            level(value[0], f"{source} {variable}")
    if rules[kind] and flow[variable] != rules[kind]:
        fail("drift", f"{variable} in force is '{' '.join(flow[variable])}', the rules give {rules[kind][0]}")

low = {source: level(settings["MIN_ROUTING_LAYER"][0], f"{source} MIN_ROUTING_LAYER")
       for source, settings in (("flow", flow), ("stock", stock))}
high = {source: level(settings["MAX_ROUTING_LAYER"][0], f"{source} MAX_ROUTING_LAYER")
        for source, settings in (("flow", flow), ("stock", stock))}
if None not in low.values() and None not in high.values():
    if high["flow"] > high["stock"]:
        fail("layer", f"MAX_ROUTING_LAYER {flow['MAX_ROUTING_LAYER'][0]} is above the stock "
             f"{stock['MAX_ROUTING_LAYER'][0]}")
    if low["flow"] < low["stock"]:
        fail("layer", f"MIN_ROUTING_LAYER {flow['MIN_ROUTING_LAYER'][0]} is below the stock "
             f"{stock['MIN_ROUTING_LAYER'][0]}")
    for variable in ("IO_PLACER_V", "IO_PLACER_H"):
        pin = level(flow[variable][0], f"flow {variable}")
        if pin is not None and not low["flow"] <= pin <= high["flow"]:
            fail("layer", f"{variable} {flow[variable][0]} is outside {flow['MIN_ROUTING_LAYER'][0]} "
                 f"to {flow['MAX_ROUTING_LAYER'][0]}")

for line in failures:
    print(line)
if failures:
    sys.exit(1)
counts = ", ".join(f"{len(rules[kind])} {kind}" for kind in CELL_KINDS)
print(f"PASS setup: {counts}; signals on {flow['MIN_ROUTING_LAYER'][0]} to {flow['MAX_ROUTING_LAYER'][0]}, "
      f"pins on {flow['IO_PLACER_V'][0]} and {flow['IO_PLACER_H'][0]}; "
      f"the stock platform's {len(stock_dont_use)} don't-use cells stay barred")
