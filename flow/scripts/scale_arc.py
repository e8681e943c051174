# Usage: python3 flow/scripts/scale_arc.py LIBERTY PORT TIMING_TYPE FACTOR OUTPUT
# Writes a copy of a timing model with every value of one arc of one port scaled,
# or with the arc left out when FACTOR is drop
import re
import sys

source, port, timing_type, factor, target = sys.argv[1:6]
text = open(source).read()

match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text, re.M)
if not match:
    print(f"FAIL input: {source} has no pin {port}")
    sys.exit(1)
following = re.search(r'^\s*(pin|bus)\s*\(', text[match.end():], re.M)
end = match.end() + following.start() if following else len(text)
body = text[match.end():end]
arc = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*" + timing_type + r"\s*;", body)
if not arc:
    print(f"FAIL input: {port} has no {timing_type} arc")
    sys.exit(1)
depth, position = 1, arc.start() + body[arc.start():].index("{") + 1
while depth:
    depth += {"{": 1, "}": -1}.get(body[position], 0)
    position += 1


def scaled(values):
    numbers = values.group(1).split(",")
    return 'values("' + ",".join(f"{float(number) * float(factor):.5f}" for number in numbers) + '")'


group = "" if factor == "drop" else re.sub(r'values\("([^"]*)"\)', scaled, body[arc.start():position])
body = body[:arc.start()] + group + body[position:]
with open(target, "w") as handle:
    handle.write(text[:match.end()] + body + text[end:])
print(f"INFO {port} {timing_type} {'left out' if factor == 'drop' else 'scaled by ' + factor} in {target}")
