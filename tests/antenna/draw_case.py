# Draws a small layout for the strict antenna check's own cases (flow/checks.mk,
# check-antenna-cases): one NMOS gate whose poly is joined through a contact to a
# Metal1 wire, and, by variant, a diode joined to that wire.
# Run as: klayout -b -r tests/antenna/draw_case.py -rd variant=NAME -rd out=FILE.gds
#   long_metal1       a 200 um Metal1 wire on a 0.12 um2 gate, no diode (ratio 333)
#   diode_on_metal2   the same wire, and a diode that only Metal2 joins to it
#   diode_on_metal1   the same wire, and a diode that Metal1 joins to it
import pya

variant = globals().get("variant", "")
out = globals().get("out", "")
if variant not in ("long_metal1", "diode_on_metal2", "diode_on_metal1") or not out:
    raise SystemExit("draw_case.py: give -rd variant=long_metal1|diode_on_metal2|diode_on_metal1 -rd out=FILE")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0)}


def box(name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


# The transistor: 0.2 um of poly across 0.6 um of Activ gives 0.12 um2 of gate
box("Activ", 0.0, 0.0, 1.5, 0.6)
box("GatPoly", 0.65, -0.3, 0.85, 1.4)
box("GatPoly", 0.5, 0.9, 1.0, 1.4)
box("Cont", 0.67, 1.07, 0.83, 1.23)
box("Metal1", 0.5, 0.95, 1.0, 1.35)
# The wire: 200 um of 0.2 um Metal1, 40 um2
box("Metal1", 1.0, 1.05, 201.0, 1.25)

if variant != "long_metal1":
    # A diode of 1 um2 of Activ beyond the wire's end, with its own Metal1 pad
    box("Activ", 205.0, 0.5, 206.0, 1.5)
    box("Cont", 205.42, 0.92, 205.58, 1.08)
    box("Metal1", 205.3, 0.8, 205.7, 1.2)
    if variant == "diode_on_metal1":
        box("Metal1", 200.8, 0.95, 205.7, 1.2)
    else:
        # Up through Via1 at both ends, across on Metal2
        box("Via1", 200.86, 1.06, 201.05, 1.25)
        box("Via1", 205.41, 0.91, 205.6, 1.1)
        box("Metal2", 200.7, 0.85, 205.7, 1.35)

layout.write(out)
