# Usage: python3 flow/scripts/compare_models.py MODEL_LIB FLAT_TSV LOAD_PF TOLERANCE_NS CORNER
import bisect
import re
import sys
from collections import defaultdict

model_file, flat_file, load, tolerance, corner = sys.argv[1:6]
load, tolerance = float(load), float(tolerance)


def stop(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def table(body, name):
    match = re.search(name + r"\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if not match:
        return None
    values = re.search(r'values\s*\(\s*"([^"]*)"', match.group(2))
    if not values:
        stop(f"{model_file}: {name} without values")
    numbers = [float(value) for value in values.group(1).replace(" ", "").split(",")]
    if match.group(1) == "scalar":
        return numbers[0]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
    if not index:
        stop(f"{model_file}: table {name} without index_1")
    points = [float(value) for value in index.group(1).replace(" ", "").split(",")]
    if len(points) != len(numbers) or len(points) < 2:
        stop(f"{model_file}: table {name} has {len(points)} loads and {len(numbers)} values")
    # Linear in the load, as the timer reads it between two points
    right = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    x0, x1, y0, y1 = points[right - 1], points[right], numbers[right - 1], numbers[right]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def braced(body, start):
    depth = 1
    for position in range(start, len(body)):
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        if depth == 0:
            return body[start:position]
    stop(f"{model_file}: unbalanced braces")


# MODEL
text = open(model_file).read()
if not re.search(r"^\s*cell\s*\(", text, re.M):
    stop(f"{model_file} holds no cell")
model = {}
kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output",
         "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
    start = match.end()
    following = re.search(r'^\s*(pin|bus)\s*\(', text[start:], re.M)
    body = text[start:start + following.start()] if following else text[start:]
    port = match.group(1)
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        group = braced(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        if not kind or kind.group(1) not in kinds:
            print(f"FAIL arc: {port} has a {kind.group(1) if kind else 'untyped'} arc that the check does not read")
            sys.exit(1)
        check = kinds[kind.group(1)]
        if check.startswith("tree"):
            clock = port
        elif related:
            clock = related.group(1)
        else:
            print(f"FAIL arc: {port} has a {kind.group(1)} arc without a related pin")
            sys.exit(1)
        for edge in ("rise", "fall"):
            name = f"{edge}_constraint" if check in ("setup", "hold") else f"cell_{edge}"
            value = table(group, name)
            if value is not None:
                model[(port, clock, check, edge)] = value
if not model:
    stop(f"no arc read from {model_file}")

# FLAT
flat = {}
with open(flat_file) as handle:
    header = handle.readline().split()
    if header != ["port", "clock", "check", "edge", "load", "ns"]:
        stop(f"{flat_file} has no table header")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            stop(f"{flat_file}:{number}: not six fields")
        port, clock, check, edge, at, value = fields
        if check == "transition" or (check == "output" and abs(float(at) - load) > 1e-9):
            continue
        # A clock tree arc sits on the clock's port and has no related pin
        flat[(port, port if check.startswith("tree") else clock, check, edge)] = float(value)
if not flat:
    stop(f"no figure read from {flat_file}")

# COMPARISON
failures = []
for key in sorted(set(flat) - set(model)):
    failures.append(f"FAIL missing: {corner} {' '.join(key[:3])} {key[3]} is timed flat ({flat[key]:.3f} ns) "
                    "and has no arc in the model")
for key in sorted(set(model) - set(flat)):
    failures.append(f"FAIL missing: {corner} {' '.join(key[:3])} {key[3]} has an arc in the model "
                    f"({model[key]:.3f} ns) and no flat path")

# Worst difference for each port group (the port name without its bit) and check
groups = defaultdict(lambda: (0.0, None))
for key in set(flat) & set(model):
    difference = model[key] - flat[key]
    group = (re.sub(r"\[\d+\]$", "", key[0]), key[1], key[2])
    if abs(difference) >= abs(groups[group][0]):
        groups[group] = (difference, key)
    if abs(difference) > tolerance:
        failures.append(f"FAIL {key[2]}: {corner} {key[0]} {key[1]} {key[3]} model {model[key]:.3f} ns, "
                        f"flat {flat[key]:.3f} ns, off by {difference * 1000:+.0f} ps")

print(f"{'group':<16} {'clock':<9} {'check':<7} {'worst port':<18} {'model':>8} {'flat':>8} {'ps':>6}")
for group, (difference, key) in sorted(groups.items()):
    print(f"{group[0]:<16} {group[1]:<9} {group[2]:<7} {key[0] + ' ' + key[3]:<18} {model[key]:8.3f} "
          f"{flat[key]:8.3f} {difference * 1000:+6.0f}")
for line in failures:
    print(line)
if failures:
    sys.exit(1)
worst = max(abs(difference) for difference, _ in groups.values())
print(f"PASS models: {corner} {len(model)} arcs on {len(groups)} port groups within {tolerance * 1000:.0f} ps "
      f"of flat timing, worst {worst * 1000:.1f} ps, outputs at {load * 1000:g} fF")
