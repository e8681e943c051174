# Usage: python3 flow/scripts/fit_model.py loads RAW_LIBERTY
#        python3 flow/scripts/fit_model.py fit RAW_LIBERTY FLAT_TSV OUTPUT
# write_timing_model leaves out the mode's derates and the wire between an output's
# driver and its pin, so every arc of its model takes the flat figure instead: setup
# and hold from the port, clock to output and transition at each load of the table,
# and the shortest and longest clock tree path. Each load table's steps are cut into
# four, and the added loads are timed flat as well.
import re
import sys


def stop(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def braced(body, start):
    depth = 1
    for position in range(start, len(body)):
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        if depth == 0:
            return position
    stop("unbalanced braces")


def dense(points):
    """The table's loads with each step cut into four. Flat clock-to-output is not
    linear between write_timing_model's 7 loads: on route-12, mwr_data[51] read the
    same 4.215 ns at 1, 12.2 and 20 fF and 4.226 ns at 23.4 fF, so the 7-load table
    read 10 ps over flat at 20 fF and one with halved steps 8 ps."""
    points = sorted(points)
    return sorted(set(points) | {round(low + (high - low) * part / 4, 6)
                                 for low, high in zip(points, points[1:]) for part in (1, 2, 3)})


INDEX = re.compile(r'index_1\s*\(\s*"([^"]*)"\s*\)')
action, raw_file = sys.argv[1:3]
text = INDEX.sub(lambda match: 'index_1("' + ", ".join(f"{load:.6f}" for load in dense(numbers(match.group(1)))) + '")',
                 open(raw_file).read())
loads = sorted({value for match in INDEX.finditer(text) for value in numbers(match.group(1))})
if action == "loads":
    if not loads:
        stop(f"{raw_file} has no load table")
    print(" ".join(f"{load:g}" for load in loads))
    sys.exit(0)

flat_file, target = sys.argv[3:5]
flat = {}
with open(flat_file) as handle:
    if handle.readline().split() != ["port", "clock", "check", "edge", "load", "ns"]:
        stop(f"{flat_file} has no table header")
    for line in handle:
        port, clock, check, edge, load, value = line.rstrip("\n").split("\t")
        flat[(port, clock, check, edge, load if load == "-" else f"{float(load):g}")] = float(value)

CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output",
          "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
# A clock tree arc has no related pin. It takes the clock defined on its port.
tree_clock = {key[0]: key[1] for key in flat if key[2].startswith("tree")}
used = set()
missing = []


def figure(port, clock, check, edge, load="-"):
    key = (port, clock, check, edge, load if load == "-" else f"{load:g}")
    if key not in flat:
        missing.append(" ".join(key))
        return 0.0
    used.add(key)
    return flat[key]


TABLE = re.compile(r"(?P<name>(rise|fall)_constraint|cell_(rise|fall)|(rise|fall)_transition)"
                   r"\s*\(\s*\w+\s*\)\s*\{(?P<body>[^{}]*)\}")


def refit(port, group):
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
    if not kind or kind.group(1) not in CHECKS:
        stop(f"{port} has a {kind.group(1) if kind else 'untyped'} arc that the fit does not read")
    check = CHECKS[kind.group(1)]
    if check.startswith("tree"):
        clock = tree_clock.get(port, port)
    elif related:
        clock = related.group(1)
    else:
        stop(f"{port} has a {kind.group(1)} arc without a related pin")

    def table(match):
        name, body = match.group("name"), match.group("body")
        edge = "rise" if "rise" in name else "fall"
        figure_kind = "transition" if "transition" in name else check
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            values = [figure(port, clock, figure_kind, edge, point) for point in numbers(index.group(1))]
        else:
            values = [figure(port, clock, figure_kind, edge)]
        text = ",".join(f"{value:.5f}" for value in values)
        return match.group(0).replace(body, re.sub(r'values\s*\(\s*"[^"]*"\s*\)', f'values("{text}")', body))

    return TABLE.sub(table, group)


pieces = []
position = 0
for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
    if match.start() < position:
        continue
    end = braced(text, match.end())
    body = text[match.end():end]
    result, cursor = [], 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        close = braced(body, timing.end())
        result += [body[cursor:timing.end()], refit(match.group(1), body[timing.end():close])]
        cursor = close
    result.append(body[cursor:])
    pieces += [text[position:match.end()], "".join(result)]
    position = end
pieces.append(text[position:])

unused = sorted(" ".join(key) for key in set(flat) - used if key[2] != "transition")
for line in missing:
    print(f"FAIL missing: {line} has an arc in the model and no flat figure")
for line in unused:
    print(f"FAIL missing: {line} is timed flat and has no arc in the model")
if missing or unused:
    sys.exit(1)
with open(target, "w") as handle:
    handle.write("".join(pieces))
print(f"PASS fit: {len(used)} figures of {flat_file} written into {target}")
