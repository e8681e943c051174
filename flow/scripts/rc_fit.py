import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_inputs import fail, need_file, setting, tcl  # noqa: E402


# TABLES
# A table is written under a temporary name and renamed once complete, so that make
# never takes a cut-short table for an up-to-date one.
def write_table(path, header, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    os.replace(path + ".part", path)


def read_table(path, first_columns):
    """Header and rows of a table whose columns after the net name are all numbers."""
    with open(need_file(path, "table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(first_columns)] != first_columns:
            fail(f"input: {path} does not start with the columns {' '.join(first_columns)}")
        rows = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                rows[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"input: cannot read line {number} of {path}")
    if not rows:
        fail(f"input: {path} holds no rows")
    return header, rows


def read_rc_file(path):
    """Layer, via and wire values of an RC file, in kohm/um and pF/um."""
    layer, via, wire = {}, {}, {}
    with open(need_file(path, "RC file")) as rc_file:
        for line in rc_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "set_layer_rc":
                    options = dict(zip(words[1::2], words[2::2]))
                    if len(words) % 2 == 0 or set(options) - {"-layer", "-via", "-resistance", "-capacitance"}:
                        raise ValueError
                    if "-layer" in options:
                        layer[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                    else:
                        via[options["-via"]] = float(options["-resistance"])
                elif words[0] == "set_wire_rc" and words[1] in ("-signal", "-clock") and len(words) == 6:
                    options = dict(zip(words[2::2], words[3::2]))
                    wire[words[1]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    raise ValueError
            except (KeyError, ValueError, IndexError):
                fail(f"input: cannot read '{line.strip()}' in {path}")
    if not layer or not via or len(wire) != 2:
        fail(f"input: {path} lacks layer, via or wire values")
    return layer, via, wire


# OPENROAD SESSION
# Only the slow corner is loaded, as sign-off times one corner a session
LOAD = """
define_corners slow
set files [lsort [glob -nocomplain {PLATFORM}/lib/*slow_1p08V_125C.lib]]
if {[llength $files] != 4} { error "[llength $files] slow Liberty files in {PLATFORM}/lib, 4 expected" }
foreach file $files { read_liberty -corner slow $file }
read_db {DB}
"""

# The flow reads the SDC again once the parasitics give the clock arrival
CONSTRAIN = """
read_sdc {SDC}
{PARASITICS}
set ::clock_tree_built 1
read_sdc {SDC}
set_propagated_clock [all_clocks]
"""

# Wire capacitance in farads of every net, under its database name
NET_CAPACITANCE = """
set scene [sta::find_scene slow]
set lines {}
foreach net [get_nets *] {
    lappend lines "[[sta::sta_to_db_net $net] getName]\t[$net wire_capacitance $scene max]"
}
join $lines "\n"
"""

# Worst setup slack in ns of every constrained endpoint
ENDPOINT_SLACK = """
set lines {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend lines "[get_full_name $pin]\t$slack" }
}
join $lines "\n"
"""


def open_design(db_file):
    from openroad import Design, Tech
    # The design keeps no reference to its technology, so the session holds it
    open_design.tech = Tech()
    design = Design(open_design.tech)
    platform = setting("PLATFORM_DIR", "build/platform/ihp-sg13g2")
    tcl(design, LOAD.replace("{PLATFORM}", platform).replace("{DB}", db_file))
    block = design.getBlock()
    if block is None or not block.getInsts():
        fail(f"input: {db_file} holds no instances")
    return design, block


def constrain(design, parasitics):
    sdc_file = need_file(setting("RC_SDC", "flow/constraints/cmd_func.sdc"), "SDC")
    tcl(design, CONSTRAIN.replace("{SDC}", sdc_file).replace("{PARASITICS}", parasitics))


def tcl_rows(text, what):
    rows = {}
    for line in text.splitlines():
        fields = line.split("\t")
        try:
            if len(fields) != 2:
                raise ValueError
            rows[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{what}: cannot read '{line}'")
    if not rows:
        fail(f"{what}: no value")
    return rows


def routing_layers(block):
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    return sorted(layers, key=lambda layer: layer.getRoutingLevel())


def wire_shape(wire, dbu):
    """Routed length in um and cut count per cut layer of one net."""
    import odb
    length, cuts = 0.0, {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                length += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                cut = box.getTechLayer()
                if cut is not None and cut.getType() == "CUT":
                    cuts[cut.getName()] = cuts.get(cut.getName(), 0) + 1
    return length, cuts


# EXTRACTION OF THE ROUTED BLOCK
def extract():
    db_file = need_file(setting("RC_DB"), "routed database")
    platform = setting("PLATFORM_DIR", "build/platform/ihp-sg13g2")
    rules = need_file(setting("RC_RULES", os.path.join(platform, "rcx_patterns.rules")), "extraction rules")
    spef_file = setting("RC_SPEF")
    extracted_file = setting("RC_EXTRACTED")
    endpoint_file = setting("RC_ENDPOINTS")
    os.makedirs(os.path.dirname(os.path.abspath(spef_file)), exist_ok=True)

    design, block = open_design(db_file)
    dbu = block.getDbUnitsPerMicron()
    routed = [net for net in block.getNets()
              if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None]
    if not routed:
        fail(f"input: {db_file} has no routed signal nets")
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, f"extract_parasitics -ext_model_file {rules}")

    # The kit's rules are nominal. Sign-off's slow corner scales their capacitance
    # by 1.12 and keeps nominal resistance, so the tables and the SPEF do the same.
    cap_scale = float(setting("RC_CAP_SCALE", "1.12"))
    tcl(design, f"adjust_rc -cc_factor {cap_scale} -gndc_factor {cap_scale}")
    tcl(design, f"write_spef {spef_file}.part")
    print(f"extracted {len(routed)} routed nets of {db_file} with {rules}, capacitance times {cap_scale}")

    # Capacitance is ground plus coupling, and neither side counts pin capacitance
    cut_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "CUT"]
    rows, mismatched = [], 0
    for net in routed:
        length, cuts = wire_shape(net.getWire(), dbu)
        if abs(length - net.getWire().getLength() / dbu) > 0.01 * length + 1.0:
            mismatched += 1
        capacitance = net.getTotalCapacitance(0, True) * 1e-3
        resistance = net.getTotalResistance(0) * 1e-3
        if length > 0.0 and (capacitance <= 0.0 or resistance <= 0.0):
            fail(f"extraction: net {net.getName()} has {capacitance} pF and {resistance} kohm over {length:.1f} um")
        rows.append([net.getName(), str(int(net.getSigType() == "CLOCK")), f"{capacitance:.6e}",
                     f"{resistance:.6e}", f"{length:.3f}"] + [str(cuts.get(cut, 0)) for cut in cut_layers])
    if mismatched > 0.01 * len(routed):
        fail(f"decode: routed length of {mismatched} nets differs from the database's wire length")

    # ROUTED SLACK
    constrain(design, f"read_spef {spef_file}.part")
    slacks = tcl_rows(tcl(design, ENDPOINT_SLACK), "routed slack")

    write_table(extracted_file, ["net", "clock", "cap_pf", "res_kohm", "routed_um"] + cut_layers, rows)
    write_table(endpoint_file, ["endpoint", "slack_ns"], ([name, f"{slack:.4f}"] for name, slack in slacks.items()))
    os.replace(spef_file + ".part", spef_file)
    print(f"PASS extraction: {len(rows)} nets in {extracted_file}, {len(slacks)} endpoints in {endpoint_file}, "
          f"worst routed slack {min(slacks.values()):.3f} ns")


# LAYER LENGTHS OF THE ESTIMATE
# estimate_parasitics -global_routing charges each layer's capacitance per um of the
# route it draws on that layer, pin access included. Raising one layer's value by a
# known step and taking the change of every net's wire capacitance gives that length
# exactly as the estimate sees it.
def lengths():
    db_file = need_file(setting("RC_GRT_DB"), "global-routed database")
    stock_file = setting("RC_STOCK", os.path.join(setting("PLATFORM_DIR", "build/platform/ihp-sg13g2"), "setRC.tcl"))
    stock_layer, _, _ = read_rc_file(stock_file)
    lengths_file = setting("RC_LENGTHS")

    design, block = open_design(db_file)
    if tcl(design, "grt::have_routes") != "1":
        fail(f"input: {db_file} holds no global routes")
    tcl(design, f"source {stock_file}")
    constrain(design, "estimate_parasitics -global_routing")
    layers = [layer.getName() for layer in routing_layers(block) if layer.getName() in stock_layer]
    base = tcl_rows(tcl(design, NET_CAPACITANCE), "estimate")
    increment = 1.0e-3
    length = {}
    for layer in layers:
        resistance, capacitance = stock_layer[layer]
        tcl(design, f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance + increment}")
        tcl(design, "estimate_parasitics -global_routing")
        raised = tcl_rows(tcl(design, NET_CAPACITANCE), "estimate")
        if raised.keys() != base.keys():
            fail(f"estimate: the nets differ between two estimates with {layer} raised")
        length[layer] = {net: (raised[net] - base[net]) * 1e12 / increment for net in base}
        tcl(design, f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance}")
        print(f"{layer}: {sum(length[layer].values()):.0f} um of estimated route")

    # The stock values times these lengths must give back the first estimate
    worst = 0.0
    for net, capacitance in base.items():
        rebuilt = sum(stock_layer[layer][1] * length[layer][net] for layer in layers) * 1e-12
        worst = max(worst, abs(rebuilt - capacitance) / max(capacitance, 1e-16))
    if worst > 1e-3:
        fail(f"estimate: wire capacitance is not linear in the layer values, {worst:.2e} relative error")
    rows = []
    for net in sorted(base):
        values = [max(length[layer][net], 0.0) for layer in layers]
        rows.append([net, f"{sum(values):.3f}"] + [f"{value:.3f}" for value in values])
    write_table(lengths_file, ["net", "total_um"] + layers, rows)
    print(f"PASS lengths: {len(rows)} nets of {db_file} in {lengths_file}, "
          f"stock values rebuild the estimate within {worst:.1e}")


# FIT
def dominant_layer(lengths_by_layer, layers):
    return max(layers, key=lambda layer: lengths_by_layer[layer])


# Per-layer medians follow the many nets of 50 to 200 um, whose global route is about
# 15% longer than their wire, mostly on Metal2. Least squares on the totals weighs the
# long nets, whose loads decide the worst paths. On route-6 the medians came out 3.3%
# short on nets over 500 um, and least squares 1.6%.
def least_squares(nets, layers, target):
    import numpy
    lengths = numpy.array([[net["length"][layer] for layer in layers] for net in nets])
    values, _, rank, _ = numpy.linalg.lstsq(lengths, numpy.array([target(net) for net in nets]), rcond=None)
    if rank < len(layers):
        fail(f"fit: the lengths of {', '.join(layers)} do not tell the layers apart")
    for layer, value in zip(layers, values):
        if value <= 0.0:
            fail(f"fit: {layer} comes out at {value:.3e}")
    return dict(zip(layers, values))


def median_ratios(nets, layers, values, target):
    ratios = {}
    for layer in layers:
        group = [sum(values[other] * net["length"][other] for other in layers) / target(net)
                 for net in nets if net["layer"] == layer and target(net) > 0.0]
        ratios[layer] = statistics.median(group) if group else None
    return ratios


def cut_resistance(tech_lef):
    """Resistance per cut in ohm of every cut layer of the technology LEF."""
    import odb
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    tech = database.getTech()
    if tech is None:
        fail(f"input: {tech_lef} holds no technology")
    return {layer.getName(): layer.getResistance() for layer in tech.getLayers() if layer.getType() == "CUT"}


def rules_resistance(rules, level):
    """Resistance in ohm/um of an isolated wire on one metal level of the OpenRCX rules."""
    with open(need_file(rules, "extraction rules")) as rule_file:
        lines = iter(rule_file)
        for line in lines:
            if line.split() == ["Metal", str(level), "RESOVER", "0"]:
                next(lines)
                try:
                    return float(next(lines).split()[3]) * 1e3
                except (IndexError, ValueError):
                    break
    fail(f"input: no resistance of metal level {level} in {rules}")


def fit():
    platform = setting("PLATFORM_DIR", "build/platform/ihp-sg13g2")
    stock_file = setting("RC_STOCK", os.path.join(platform, "setRC.tcl"))
    stock_layer, stock_via, stock_wire = read_rc_file(stock_file)
    tech_lef = need_file(setting("RC_TECH_LEF", os.path.join(platform, "lef/sg13g2_tech.lef")), "technology LEF")
    rules = setting("RC_RULES", os.path.join(platform, "rcx_patterns.rules"))
    db_file = setting("RC_DB")
    grt_db_file = setting("RC_GRT_DB")
    out_file = setting("RC_OUT", "flow/layer_rc.tcl")
    min_length = float(setting("RC_MIN_LENGTH", "50"))
    cap_scale = float(setting("RC_CAP_SCALE", "1.12"))
    minimum_nets = 10

    extracted_header, extracted = read_table(setting("RC_EXTRACTED"), ["net", "clock", "cap_pf", "res_kohm", "routed_um"])
    length_header, estimated = read_table(setting("RC_LENGTHS"), ["net", "total_um"])
    layers = length_header[2:]
    cut_layers = extracted_header[5:]
    for layer in layers:
        if layer not in stock_layer:
            fail(f"input: {stock_file} has no values for {layer}")

    # Cuts are charged at the technology LEF's resistance, as OpenRCX and sign-off
    # charge them, and the rest of the extracted resistance is wire
    cut_ohm = cut_resistance(tech_lef)
    for cut in list(cut_layers) + list(stock_via):
        if cut not in cut_ohm:
            fail(f"input: {tech_lef} has no cut layer {cut}")

    # Nets of the routed block matched to the global-route estimate by name
    nets, missing = [], 0
    for name, (clock, capacitance, resistance, routed, *cuts) in extracted.items():
        if name not in estimated:
            missing += routed >= min_length
            continue
        total, *values = estimated[name]
        if total < min_length:
            continue
        net_length = dict(zip(layers, values))
        via_resistance = sum(cut_ohm[cut] * 1e-3 * count for cut, count in zip(cut_layers, cuts))
        nets.append({"name": name, "clock": clock > 0.5, "length": net_length, "layer": dominant_layer(net_length, layers),
                     "cap": capacitance, "wire_res": resistance - via_resistance, "via_res": via_resistance})
    if missing > 0.01 * max(len(nets), 1):
        fail(f"input: {missing} routed nets of {min_length:.0f} um or more have no global-route estimate")
    if not nets:
        fail(f"input: no net with {min_length:.0f} um or more of global route")

    counts = {layer: sum(net["layer"] == layer for net in nets) for layer in layers}
    fitted = [layer for layer in layers if counts[layer] >= minimum_nets]
    if not fitted:
        fail(f"fit: no layer carries {minimum_nets} nets")
    capacitance = least_squares(nets, fitted, lambda net: net["cap"])
    resistance = least_squares(nets, fitted, lambda net: net["wire_res"])

    # A layer without enough route takes the capacitance of the nearest fitted layer
    # and the resistance of the extraction rules
    level = {layer: number for number, layer in enumerate(layers, 1)}
    nearest = {layer: min(fitted, key=lambda other: abs(level[other] - level[layer]))
               for layer in layers if layer not in fitted}
    for layer, other in nearest.items():
        capacitance[layer] = capacitance[other]
        resistance[layer] = rules_resistance(rules, level[layer]) * 1e-3
    before = median_ratios(nets, layers, {layer: stock_layer[layer][1] for layer in layers}, lambda net: net["cap"])
    after = median_ratios(nets, layers, capacitance, lambda net: net["cap"])

    # WIRE VALUES
    # Global-route length-weighted mean of the fitted layers over each net class. The
    # placement estimate has no cuts, so their resistance is spread over the length.
    wire = {}
    for kind, clock in (("-signal", False), ("-clock", True)):
        used = {layer: sum(net["length"][layer] for net in nets if net["clock"] == clock) for layer in layers}
        total = sum(used.values())
        if total <= 0.0:
            wire[kind] = stock_wire[kind]
            continue
        cut_total = sum(net["via_res"] for net in nets if net["clock"] == clock)
        wire[kind] = ((sum(resistance[layer] * used[layer] for layer in layers) + cut_total) / total,
                      sum(capacitance[layer] * used[layer] for layer in layers) / total)

    # REPORT
    print(f"{len(nets)} nets with {min_length:.0f} um or more of global route, {missing} routed nets unmatched")
    print(f"{'layer':10} {'nets':>6} {'route um':>10} {'C pF/um':>12} {'stock':>12} {'R kohm/um':>12} {'stock':>12} "
          f"{'est/ext before':>15} {'after':>7}")
    for layer in layers:
        route = sum(net["length"][layer] for net in nets)
        ratios = [f"{ratio:.3f}" if ratio is not None else "-" for ratio in (before[layer], after[layer])]
        print(f"{layer:10} {counts[layer]:6d} {route:10.0f} {capacitance[layer]:12.5e} {stock_layer[layer][1]:12.5e} "
              f"{resistance[layer]:12.5e} {stock_layer[layer][0]:12.5e} {ratios[0]:>15} {ratios[1]:>7}")
    for kind in ("-signal", "-clock"):
        print(f"wire {kind[1:]:7} R {wire[kind][0]:.5e} C {wire[kind][1]:.5e}")

    # OUTPUT
    run = os.environ.get("RC_RUN", "")
    source = f"run {run}" if run else f"flow variant {os.path.basename(os.path.dirname(os.path.abspath(db_file)))}"
    lines = [f"# Generated by make rc-fit (flow/scripts/rc_fit.py) from {os.path.basename(db_file)} and "
             f"{os.path.basename(grt_db_file)} of {source}",
             f"# Slow corner at maximum RC, as sign-off times it: OpenRCX capacitance with the kit's rules times "
             f"{cap_scale}, nominal resistance, cuts at the technology LEF's resistance.",
             f"# Least-squares fit of the global-route estimate over {len(nets)} nets of {min_length:.0f} um or more. "
             f"Resistance in kohm/um, capacitance in pF/um."]
    for layer, other in nearest.items():
        lines.append(f"# {layer} carries {counts[layer]} such nets, so it takes the capacitance of {other} "
                     f"and the resistance of the extraction rules.")
    for layer in layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} "
                     f"-capacitance {capacitance[layer]:.5E}")
    for kind in ("-signal", "-clock"):
        lines.append(f"set_wire_rc {kind} -resistance {wire[kind][0]:.5E} -capacitance {wire[kind][1]:.5E}")
    lines.append("")
    for cut in stock_via:
        lines.append(f"set_layer_rc -via {cut} -resistance {cut_ohm[cut] * 1e-3:.5E}")
    os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"PASS rc-fit: wrote {out_file}")


steps = {"extract": extract, "lengths": lengths, "fit": fit}
step = setting("RC_STEP")
if step not in steps:
    fail(f"input: RC_STEP '{step}' is none of {', '.join(steps)}")
steps[step]()
