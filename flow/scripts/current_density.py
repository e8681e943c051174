import csv
import glob
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_inputs import fail, need_file, setting, tcl  # noqa: E402


def lef_limits(path, scale):
    """DCCURRENTDENSITY AVERAGE of every layer, in mA per um of width or mA per cut."""
    limits, kinds, layer = {}, {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and layer:
                kinds[layer] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                try:
                    limits[layer] = float(words[2]) * scale
                except (IndexError, ValueError):
                    fail(f"input: cannot read '{line.strip()}' in {path}")
    return limits, kinds


class Shapes:
    """Supply shapes of one net on a coarse grid, for finding the shape under a point."""

    def __init__(self, step):
        self.step = step
        self.cells = {}

    def add(self, key, box, item):
        for column in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for row in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                self.cells.setdefault((key, column, row), []).append((box, item))

    def under(self, key, x, y, slack=0.01):
        found = []
        for box, item in self.cells.get((key, int(x // self.step), int(y // self.step)), []):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append((box, item))
        return found


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def distance(box, x, y):
    """From a point to the centre of a via array's grown box."""
    return abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)


def main():
    db_file = need_file(setting("CURRENT_DB"), "database")
    platform = setting("PLATFORM_DIR", "build/platform/ihp-sg13g2")
    tech_lef = need_file(setting("CURRENT_LEF", os.path.join(platform, "lef/sg13g2_tech.lef")), "technology LEF")
    sdc_file = need_file(setting("CURRENT_SDC", "flow/constraints/cmd_flow.sdc"), "SDC")
    rc_file = need_file(setting("RC_FILE", os.path.join(platform, "setRC.tcl")), "RC file")
    spef_file = setting("CURRENT_SPEF", "none")
    out_dir = setting("CURRENT_OUT", "build/h_rc/current")
    # The bad-input case scales every limit down
    scale = float(setting("CURRENT_LIMIT_SCALE", "1.0"))
    supply = float(setting("CURRENT_SUPPLY", "1.20"))
    activity = setting("CURRENT_ACTIVITY", "0.1")
    # Supply currents: a folder that holds NET.current.csv from a grid analysis already
    # made on CURRENT_DB (sign-off's ir folder: the workload's power), or none, for
    # OpenROAD's analysis here at the vectorless activity above
    csv_dir = setting("CURRENT_CSV_DIR", "none")
    nets = {"VDD": supply, "VSS": 0.0}
    reach = 5.0
    os.makedirs(out_dir, exist_ok=True)

    limits, kinds = lef_limits(tech_lef, scale)
    if not limits:
        fail(f"input: no DCCURRENTDENSITY in {tech_lef}")

    # POWER AT THE TYPICAL CORNER
    libs = sorted(glob.glob(os.path.join(platform, "lib", "*typ_1p20V_25C.lib")))
    if len(libs) != 4:
        fail(f"input: {len(libs)} typical Liberty files in {platform}/lib, 4 expected")
    tech = Tech()
    design = Design(tech)
    tcl(design, "define_corners typ")
    for lib in libs:
        tcl(design, f"read_liberty -corner typ {lib}")
    tcl(design, f"read_db {db_file}")
    tcl(design, f"source {rc_file}")
    tcl(design, f"read_sdc {sdc_file}")
    if spef_file != "none":
        tcl(design, f"read_spef {need_file(spef_file, 'SPEF')}")
        parasitics = f"SPEF {spef_file}"
    elif tcl(design, "grt::have_routes") == "1":
        tcl(design, "estimate_parasitics -global_routing")
        parasitics = "global-route estimate"
    else:
        tcl(design, "estimate_parasitics -placement")
        parasitics = "placement estimate"
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc_file}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if csv_dir == "none":
        # No VCD: inputs toggle at the default activity, and STA propagates it through the
        # logic. The propagation adds the densities of an XOR's inputs, so that a net deep
        # in an adder can read tens of transitions a cycle (runs/em-1.rst).
        tcl(design, f"set_power_activity -input -activity {activity}")
        power_file = os.path.join(out_dir, "power.rpt")
        tcl(design, f"report_power -scene typ > {power_file}")
        with open(need_file(power_file, "power report")) as report:
            power = report.read()
        total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power, re.M)
        if not total:
            fail("power: no total in report_power")
        print(f"power {float(total.group(4)) * 1e3:.2f} mW at the typical corner, {parasitics}, "
              f"vectorless, input activity {activity}")
    else:
        print(f"power: supply currents read from {csv_dir}, computed on {db_file}; {parasitics} for signal nets")

    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    failures = 0

    # SUPPLY NETS
    for name, voltage in nets.items():
        net = block.findNet(name)
        if net is None or not net.getSWires():
            fail(f"input: no supply grid on {name} in {db_file}")
        shapes = Shapes(50.0)
        vias = []
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cut = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if not cut:
                        fail(f"input: via {via.getName()} on {name} has no cut")
                    item = {"cut": cut[0].getTechLayer().getName(), "cuts": len(cut), "current": 0.0}
                    vias.append(item)
                    pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    # The grid places a via's nodes on its own node pitch, up to a few um off the array
                    shapes.add(pair, grown(rect, reach), item)
                    # Resistors inside the array's landing pads are held to the pad's width
                    for layer in pair:
                        shapes.add(layer, rect, None)
                else:
                    shapes.add(box.getTechLayer().getName(), rect, None)

        # The SRAMs' own supply pins (Metal4) are part of the grid model, and their
        # resistors are held to the pin's width like a strap
        pins = 0
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            transform = inst.getTransform()
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getName() != name:
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                            continue
                        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                        for point in corners:
                            transform.apply(point)
                        xs = sorted(point.x() / dbu for point in corners)
                        ys = sorted(point.y() / dbu for point in corners)
                        shapes.add(box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]), None)
                        pins += 1

        if csv_dir == "none":
            em_file = os.path.join(out_dir, f"em_{name}.csv")
            if os.path.exists(em_file):
                os.remove(em_file)
            tcl(design, f"set_pdnsim_net_voltage -net {name} -voltage {voltage}")
            tcl(design, f"analyze_power_grid -net {name} -corner typ -enable_em -em_outfile {em_file}")
            if not os.path.isfile(em_file):
                fail(f"{name}: analyze_power_grid wrote no {em_file}")
        else:
            em_file = need_file(os.path.join(csv_dir, f"{name}.current.csv"), f"{name} current table")

        # Wire segments are held to their own shape's width. Every resistor of a via array
        # adds to that array, which is then held per cut.
        worst = {}
        segments, unmatched, in_cells = 0, 0, 0
        with open(em_file) as table:
            rows = csv.reader(table)
            header = next(rows, None)
            if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
                fail(f"{name}: unexpected header in {em_file}")
            for row in rows:
                try:
                    layer0, x0, y0, layer1, x1, y1, current = (row[0], float(row[1]), float(row[2]), row[3],
                                                               float(row[4]), float(row[5]), abs(float(row[6])))
                except (IndexError, ValueError):
                    fail(f"{name}: cannot read '{','.join(row)}' in {em_file}")
                segments += 1
                current *= 1e3
                if layer0 == layer1:
                    found = [box for box, _ in shapes.under(layer0, x0, y0) if box in
                             [other for other, _ in shapes.under(layer0, x1, y1)]]
                    if not found:
                        # Metal1 resistors off the grid's shapes lie in the cells' own supply pins
                        if layer0 == "Metal1":
                            in_cells += 1
                        else:
                            unmatched += 1
                        continue
                    across = (lambda box: box[3] - box[1]) if abs(y1 - y0) < abs(x1 - x0) else (lambda box: box[2] - box[0])
                    width = max(across(box) for box in found)
                    if layer0 not in limits:
                        fail(f"{name}: no current limit for {layer0} in {tech_lef}")
                    ratio = current / (limits[layer0] * width)
                    if ratio > worst.get(layer0, (0.0,))[0]:
                        worst[layer0] = (ratio, current, f"{width:.2f} um at ({x0:.2f}, {y0:.2f})")
                else:
                    pair = tuple(sorted((layer0, layer1), key=lambda layer: block.getTech().findLayer(layer).getNumber()))
                    found = shapes.under(pair, x0, y0) or shapes.under(pair, x1, y1)
                    found.sort(key=lambda entry: distance(entry[0], x0, y0))
                    if not found:
                        unmatched += 1
                        continue
                    found[0][1]["current"] += current
        if not segments:
            fail(f"{name}: {em_file} lists no resistor")
        if unmatched:
            fail(f"{name}: {unmatched} of {segments} grid resistors lie on no supply shape")
        for item in vias:
            if item["cut"] not in limits:
                fail(f"{name}: no current limit for {item['cut']} in {tech_lef}")
            ratio = item["current"] / (limits[item["cut"]] * item["cuts"])
            if ratio > worst.get(item["cut"], (0.0,))[0]:
                worst[item["cut"]] = (ratio, item["current"], f"{item['cuts']} cuts")
        for layer, (ratio, current, where) in sorted(worst.items()):
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} current {name} {layer}: {current:.4f} mA on {where}, {100 * ratio:.1f}% of the limit")
        print(f"INFO current {name}: {segments} resistors, {len(vias)} via arrays, "
              f"{in_cells} Metal1 resistors inside cell pins not judged, {pins} macro supply pin shapes")

    # SIGNAL NETS
    # The charge current C V f of one transition per cycle on every data net and two on
    # every clock net is held to the smallest limit of a minimum-width wire or a single cut,
    # which bounds the average current on any segment of the net.
    routing = [layer for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING" and layer.getName() in limits and layer.getRoutingLevel() <= 5]
    cuts = [name for name, kind in kinds.items() if kind == "CUT" and name in limits]
    smallest = min([limits[layer.getName()] * layer.getWidth() / dbu for layer in routing]
                   + [limits[cut] for cut in cuts if cut.startswith("Via")])
    clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    result = tcl(design, """
        set scene [sta::find_scene typ]
        set caps {}
        foreach net [get_nets -hierarchical *] { lappend caps [get_full_name $net] [$net capacitance $scene max] }
        set caps
    """)
    period = min(float(value) for value in
                 tcl(design, "lmap clock [all_clocks] {get_property $clock period}").split())
    words = result.split()
    if not words or len(words) % 2:
        fail("signal: cannot read the net capacitances")
    current, worst_net = 0.0, ""
    for name, capacitance in zip(words[0::2], words[1::2]):
        name = name.strip("{}")
        try:
            charges = 1.0 if name in clock_nets else 0.5
            amps = charges * float(capacitance) * supply / (period * 1e-9)
        except ValueError:
            fail(f"signal: cannot read the capacitance of {name}")
        if amps * 1e3 > current:
            current, worst_net = amps * 1e3, name
    verdict = "PASS" if current <= smallest else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} current signal: {current:.4f} mA on {worst_net} at {period} ns, "
          f"{100 * current / smallest:.1f}% of {smallest:.3f} mA")
    sys.exit(1 if failures else 0)


main()
