"""Verdict of the strict antenna check (flow/checks.mk, check-antenna).

Reads the KLayout report database that the strict copy of the kit's antenna deck
wrote, and the deck's log. Every marker is a fault: the deck marks a gate only where
a ratio reaches its rule's limit. Prints one FAIL line for each rule with markers and
one line for each marker, with its cumulative ratio, or PASS when the deck ran to its
last rule and marked nothing.

Usage: antenna_report.py REPORT.lyrdb DECK.log
"""
import re
import sys
import xml.etree.ElementTree as ET

# Per-layer ratio names of the deck, lowest first; a cumulative rule sums its layer
# and those below it, metal and vias apart
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
LAST_RULE = "Executing rule Ant.i"
# Markers listed one a line; the report holds them all
SHOWN = 60


def cumulative(rule, ratios):
    """The ratio that a cumulative rule (Ant.b/d/e/f_LAYER) judged, or None"""
    match = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
    if not match:
        return None
    for steps in (METALS, VIAS):
        names = [name for name, _ in steps]
        if match.group(1) in names:
            upto = names.index(match.group(1)) + 1
            return sum(ratios.get(key + "_ratio", 0.0) for _, key in steps[:upto])
    return None


def main(report, log):
    try:
        with open(log) as handle:
            if LAST_RULE not in handle.read():
                print(f"FAIL input: the deck's log {log} does not reach its last rule")
                return 1
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL input: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL input: {report} has no items section")
        return 1
    markers = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        ratios = {}
        where = ""
        for value in item.iter("value"):
            text = value.text or ""
            found = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.eE+]+)", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif text.startswith(("polygon:", "box:")):
                where = text.split(":", 1)[1].strip().split(";")[0].lstrip("(")
            elif text:
                print(f"FAIL input: unread value '{text}' in a {rule} marker")
                return 1
        if not rule:
            print("FAIL input: a marker without a rule")
            return 1
        markers.setdefault(rule, []).append((cumulative(rule, ratios), cell, where))
    if not markers:
        print("PASS no antenna marker")
        return 0
    for rule in sorted(markers):
        worst = max((ratio for ratio, _, _ in markers[rule] if ratio is not None), default=None)
        figure = f", largest cumulative ratio {worst:.2f}" if worst is not None else ""
        print(f"FAIL {rule}: {len(markers[rule])} gate shapes{figure}")
    shown = 0
    for rule in sorted(markers):
        for ratio, cell, where in sorted(markers[rule], key=lambda m: -(m[0] or 0)):
            if shown == SHOWN:
                break
            figure = f"{ratio:.2f}" if ratio is not None else "-"
            print(f"marker {rule} ratio {figure} in cell {cell} at ({where})")
            shown += 1
    total = sum(len(found) for found in markers.values())
    if total > shown:
        print(f"{total - shown} more markers in the report")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("FAIL input: usage antenna_report.py REPORT.lyrdb DECK.log")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
