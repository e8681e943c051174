# Usage: python3 flow/scripts/abstract_lef.py OPENROAD_LEF OUTPUT_LEF
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

source, target = sys.argv[1:3]
text = open(source).read()
failures = []

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size or text.count("\nMACRO ") != 1:
    print(f"FAIL input: {source} holds no single macro with a size")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# PINS
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
if not pins:
    print(f"FAIL input: {source} holds no pin")
    sys.exit(1)
signals = {"south": 0, "west": 0}
supplies = {}
for name, body in pins:
    use = re.search(r"USE (\w+)", body)
    use = use.group(1) if use else "SIGNAL"
    shapes = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"^\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match:
            shapes.append((layer, *map(float, match.groups())))
    if not shapes:
        failures.append(f"FAIL pins: {name} has no shape")
        continue
    if use in ("POWER", "GROUND"):
        for layer, *_ in shapes:
            if layer != SUPPLY_LAYER:
                failures.append(f"FAIL pins: supply pin {name} has a shape on {layer}, not {SUPPLY_LAYER}")
        supplies[name] = len(shapes)
        continue
    edges = set()
    for layer, x0, y0, x1, y1 in shapes:
        if layer not in SIGNAL_LAYERS:
            failures.append(f"FAIL pins: signal pin {name} is on {layer}, above {SIGNAL_LAYERS[-1]}")
        if x1 >= width or y1 >= height:
            failures.append(f"FAIL pins: signal pin {name} reaches the north or east edge ({x0} {y0} {x1} {y1})")
        elif y0 == 0:
            edges.add("south")
        elif x0 == 0:
            edges.add("west")
        else:
            failures.append(f"FAIL pins: signal pin {name} is off the south and west edges ({x0} {y0} {x1} {y1})")
    for edge in edges:
        signals[edge] += 1
if FREE_LAYER in text:
    failures.append(f"FAIL layers: the abstract names {FREE_LAYER}, which stays free")

# OBSTRUCTIONS
# Metal1 to Metal5 are blocked over the whole die. TopMetal1 holds only the supply
# straps, which are pins, and is left open between them.
obstruction = ["  OBS"]
for layer in SIGNAL_LAYERS:
    obstruction += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:g} {height:g} ;"]
obstruction.append("  END")
text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(obstruction) + "\n", text, flags=re.M | re.S)
if count != 1:
    failures.append(f"FAIL input: {source} has {count} obstruction sections, 1 expected")

for line in failures:
    print(line)
if failures:
    sys.exit(1)
with open(target, "w") as handle:
    handle.write(text)
print(f"PASS abstract: {width:g} x {height:g} um, {signals['south']} signal pins south and {signals['west']} west, "
      f"supply pins {' '.join(f'{name} ({count} shapes)' for name, count in sorted(supplies.items()))} "
      f"on {SUPPLY_LAYER}, obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, {FREE_LAYER} free")
