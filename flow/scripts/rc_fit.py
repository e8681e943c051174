import os
import statistics
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        fail(f"input: {name} is not set")
    return default


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"input: no {what} {path}")
    return path


def tcl(design, command):
    # evalTclString does not raise on a Tcl error, so the result is checked by catch
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message \"error: $message\" }} else {{ set message }}")
    if result.startswith("error: "):
        fail(f"{command.split()[0]}: {result[7:400]}")
    return result


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer is not None and layer.getName() == bottom.getName() else bottom


def wire_lengths(wire, dbu):
    """Routed length in um per metal layer and cut count per via layer of one net."""
    lengths, cuts = {}, {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                step = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                lengths[layer.getName()] = lengths.get(layer.getName(), 0.0) + step
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                cut = box.getTechLayer()
                if cut is not None and cut.getType() == "CUT":
                    cuts[cut.getName()] = cuts.get(cut.getName(), 0) + 1
            layer = other_layer(via, layer)
    return lengths, cuts


def fit_layers(nets, layers, start, value_of, dominant=0.7, minimum_nets=10):
    """Per-layer value per um that matches the extracted totals.

    Each pass takes, for every layer, the median over the nets that run mostly on it of
    (extracted total minus the other layers' share) / length on the layer. Three passes
    settle the small shares that the nets have on other layers.
    """
    values = dict(start)
    counts = {}
    for _ in range(3):
        for layer in layers:
            ratios = []
            for net in nets:
                total = sum(net["length"].values())
                here = net["length"].get(layer, 0.0)
                if total <= 0.0 or here / total < dominant:
                    continue
                rest = sum(values[other] * length for other, length in net["length"].items() if other != layer)
                ratios.append((value_of(net) - rest) / here)
            counts[layer] = len(ratios)
            if len(ratios) >= minimum_nets:
                values[layer] = max(statistics.median(ratios), 0.0)
    return values, counts


def main():
    db_file = need_file(setting("RC_DB"), "database")
    platform = setting("PLATFORM_DIR", "build/platform/ihp-sg13g2")
    rules = need_file(os.path.join(platform, "IHP_rcx_patterns.rules"), "extraction rules")
    stock_file = need_file(setting("RC_STOCK", os.path.join(platform, "setRC.tcl")), "stock RC file")
    out_file = setting("RC_OUT", "flow/layer_rc.tcl")
    spef_file = setting("RC_SPEF", "build/h_rc/rc_fit.spef")
    table_file = setting("RC_NETS", "build/h_rc/rc_nets.tsv")
    min_length = float(setting("RC_MIN_LENGTH", "20"))
    for path in (out_file, spef_file, table_file):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    # STOCK VALUES
    stock_layer, stock_via, stock_wire = {}, {}, {}
    with open(stock_file) as stock:
        for line in stock:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            # set_wire_rc takes a bare -signal or -clock before its values
            values = words[2:] if words[0] == "set_wire_rc" else words[1:]
            options = dict(zip(values[0::2], values[1::2]))
            try:
                if "-layer" in options:
                    stock_layer[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                elif "-via" in options:
                    stock_via[options["-via"]] = float(options["-resistance"])
                elif words[1] in ("-signal", "-clock"):
                    stock_wire[words[1]] = (float(options["-resistance"]), float(options["-capacitance"]))
            except (KeyError, ValueError):
                fail(f"input: cannot read '{line.strip()}' in {stock_file}")
    if not stock_layer or not stock_via or len(stock_wire) != 2:
        fail(f"input: {stock_file} lacks layer, via or wire values")

    # EXTRACTION
    tech = Tech()
    design = Design(tech)
    tcl(design, f"read_db {db_file}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    routed = [net for net in block.getNets()
              if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None]
    if not routed:
        fail(f"input: {db_file} has no routed signal nets")
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, f"extract_parasitics -ext_model_file {rules}")
    tcl(design, f"write_spef {spef_file}")
    print(f"extracted {len(routed)} routed nets of {db_file} with {rules}")

    # NETS
    # Extracted capacitance is ground plus coupling, in fF, and resistance in ohm.
    # The estimate has no pin capacitance either, so none is added here.
    nets, mismatched = [], 0
    for net in routed:
        lengths, cuts = wire_lengths(net.getWire(), dbu)
        total = sum(lengths.values())
        if abs(total - net.getWire().getLength() / dbu) > 0.01 * total + 1.0:
            mismatched += 1
        if total < min_length:
            continue
        capacitance = net.getTotalCapacitance(0, True)
        resistance = net.getTotalResistance(0)
        if capacitance <= 0.0 or resistance <= 0.0:
            fail(f"extraction: net {net.getName()} has {capacitance} fF and {resistance} ohm")
        nets.append({"name": net.getName(), "clock": net.getSigType() == "CLOCK", "length": lengths,
                     "cuts": cuts, "cap": capacitance * 1e-3, "res": resistance * 1e-3})
    if mismatched > 0.01 * len(routed):
        fail(f"decode: routed length of {mismatched} nets differs from the database's wire length")
    if not nets:
        fail(f"input: no net of {min_length} um or more")

    layers = sorted({layer for net in nets for layer in net["length"]},
                    key=lambda name: block.getTech().findLayer(name).getRoutingLevel())
    for layer in layers:
        if layer not in stock_layer:
            fail(f"input: {stock_file} has no values for {layer}")

    # Via resistance is kept at the stock values and taken off before the fit
    def net_cap(net):
        return net["cap"]

    def net_wire_res(net):
        return net["res"] - sum(stock_via.get(cut, 0.0) * count for cut, count in net["cuts"].items())

    capacitance, cap_counts = fit_layers(nets, layers, {layer: stock_layer[layer][1] for layer in stock_layer}, net_cap)
    resistance, _ = fit_layers(nets, layers, {layer: stock_layer[layer][0] for layer in stock_layer}, net_wire_res)

    with open(table_file, "w") as table:
        table.write("net\tclock\tcap_pf\tres_kohm\t" + "\t".join(layers) + "\n")
        for net in nets:
            table.write(f"{net['name']}\t{int(net['clock'])}\t{net['cap']:.6e}\t{net['res']:.6e}\t"
                        + "\t".join(f"{net['length'].get(layer, 0.0):.3f}" for layer in layers) + "\n")

    # WIRE VALUES
    # Length-weighted mean of the fitted layers over each net class, as used by the placement estimate
    wire = {}
    for kind, clock in (("-signal", False), ("-clock", True)):
        chosen = [net for net in nets if net["clock"] == clock]
        used = {layer: sum(net["length"].get(layer, 0.0) for net in chosen) for layer in layers}
        total = sum(used.values())
        if total <= 0.0:
            wire[kind] = stock_wire[kind]
            continue
        wire[kind] = (sum(resistance[layer] * used[layer] for layer in layers) / total,
                      sum(capacitance[layer] * used[layer] for layer in layers) / total)

    # OUTPUT
    lines = [f"# Generated by flow/scripts/rc_fit.py from OpenRCX extraction of {os.path.basename(db_file)}",
             f"# {len(nets)} routed nets of {min_length:.0f} um or more. Resistance in kohm/um, capacitance in pF/um.",
             "# A layer with fewer than 10 nets that run mostly on it keeps the platform value."]
    print(f"{'layer':10} {'nets':>6} {'length um':>11} {'C pF/um':>12} {'stock':>12} {'R kohm/um':>12} {'stock':>12}")
    for layer in sorted(stock_layer, key=lambda name: block.getTech().findLayer(name).getRoutingLevel()):
        length = sum(net["length"].get(layer, 0.0) for net in nets)
        print(f"{layer:10} {cap_counts.get(layer, 0):6d} {length:11.0f} {capacitance[layer]:12.5e} "
              f"{stock_layer[layer][1]:12.5e} {resistance[layer]:12.5e} {stock_layer[layer][0]:12.5e}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} "
                     f"-capacitance {max(capacitance[layer], 1e-10):.5E}")
    for kind in ("-signal", "-clock"):
        print(f"wire {kind[1:]:7} R {wire[kind][0]:.5e} C {wire[kind][1]:.5e}")
        lines.append(f"set_wire_rc {kind} -resistance {wire[kind][0]:.5E} -capacitance {wire[kind][1]:.5E}")
    lines.append("")
    for via, value in stock_via.items():
        lines.append(f"set_layer_rc -via {via} -resistance {value:.5E}")
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"PASS rc-fit: wrote {out_file}, {spef_file} and {table_file}")


main()
