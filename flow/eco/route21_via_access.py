# VIA ACCESS OF _362585_/C
# Moves the Via1 access of net51266 on pin C of _362585_ (nor3_1) 35 nm right, to
# the pin's centre, on route-21's routed databases (5_2_route to 6_final, commit
# 534d8d5 or earlier). Its cut stood 0.22 um from net50335's cut on pin B, in line,
# and the sign-off extraction joins two such cuts. Via1, the Metal2 stub, Via2 and
# the Metal2 patch move, the 35 nm Metal3 jog goes, and the Metal3 patch stays.
# ODB_IN=<routed.odb> ODB_OUT=<mended.odb> openroad -python -no_init -no_splash -exit route21_via_access.py
import os
import sys

import odb

NET, INST, PIN = "net51266", "_362585_", "C"
X_OLD, X_NEW = 610525, 610560
Y_VIA1, Y_VIA2 = 697225, 697620
RECT_OPCODE = 14

# LOAD
db = odb.read_db(odb.dbDatabase.create(), os.environ["ODB_IN"])
block = db.getChip().getBlock()
inst = block.findInst(INST)
if inst.getLocation() != [608640, 695520] or inst.getOrient() != "R0":
    sys.exit(f"{INST} is not where route-21 placed it; not edited")
net = block.findNet(NET)
if inst.findITerm(PIN).getNet().getName() != NET:
    sys.exit(f"{INST}/{PIN} is not on {NET}; not edited")
wire = net.getWire()

# DECODE
# The decoder's rectangle has no Python binding, so rectangles are read from the raw data.
rects = [tuple(wire.getData(i + k) for k in range(4))
         for i in range(wire.length()) if wire.getOpcode(i) & 31 == RECT_OPCODE]
Decoder = odb.dbWireDecoder
decoder = Decoder()
decoder.begin(wire)
operations = []
rect_index = 0
while True:
    op = decoder.next()
    if op == Decoder.END_DECODE:
        break
    if op == Decoder.PATH:
        operations.append(["PATH", decoder.getLayer(), decoder.getWireType()])
    elif op == Decoder.POINT:
        operations.append(["POINT", *decoder.getPoint()])
    elif op == Decoder.POINT_EXT:
        operations.append(["POINT_EXT", *decoder.getPoint_ext()])
    elif op == Decoder.TECH_VIA:
        operations.append(["TECH_VIA", decoder.getTechVia()])
    elif op == Decoder.VIA:
        operations.append(["VIA", decoder.getVia()])
    elif op == Decoder.RECT:
        operations.append(["RECT", *rects[rect_index]])
        rect_index += 1
    elif op == Decoder.ITERM:
        operations.append(["ITERM", decoder.getITerm()])
    elif op == Decoder.BTERM:
        operations.append(["BTERM", decoder.getBTerm()])
    else:
        sys.exit(f"unexpected wire opcode {op} in {NET}; not edited")
if rect_index != len(rects):
    sys.exit(f"{len(rects)} rectangles in {NET}, {rect_index} decoded; not edited")

paths = []
for operation in operations:
    if operation[0] == "PATH":
        paths.append([operation])
    else:
        paths[-1].append(operation)

# MOVE
edits = 0
moved = []
for path in paths:
    layer = path[0][1].getName()
    kinds = [operation[0] for operation in path[1:]]
    points = [tuple(operation[1:3]) for operation in path if operation[0] in ("POINT", "POINT_EXT")]
    if layer == "Metal3" and points == [(X_OLD, Y_VIA2), (X_NEW, Y_VIA2)] and kinds == ["POINT", "POINT"]:
        edits += 1
        continue
    kept = [path[0]]
    patch = False
    for operation in path[1:]:
        at_access = (operation[0] in ("POINT", "POINT_EXT") and operation[1] == X_OLD
                     and operation[2] in (Y_VIA1, Y_VIA2) and layer in ("Metal1", "Metal2", "Metal3"))
        if at_access:
            operation = [operation[0], X_NEW, *operation[2:]]
            edits += 1
            patch = layer == "Metal3" and "TECH_VIA" not in kinds
        elif operation[0] == "RECT" and patch:
            # The Metal3 patch is relative to its anchor, which moved.
            shift = X_NEW - X_OLD
            operation = ["RECT", operation[1] - shift, operation[2], operation[3] - shift, operation[4]]
        kept.append(operation)
    moved.append(kept)
if edits != 7:
    sys.exit(f"{edits} edits instead of 7: the wire is not route-21's; not edited")

# ENCODE
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for path in moved:
    encoder.newPath(path[0][1], path[0][2])
    for operation in path[1:]:
        kind, values = operation[0], operation[1:]
        if kind == "POINT":
            encoder.addPoint(*values)
        elif kind == "POINT_EXT":
            encoder.addPoint(*values)
        elif kind == "TECH_VIA":
            encoder.addTechVia(*values)
        elif kind == "VIA":
            encoder.addVia(*values)
        elif kind == "RECT":
            encoder.addRect(*values)
        elif kind == "ITERM":
            encoder.addITerm(*values)
        elif kind == "BTERM":
            encoder.addBTerm(*values)
encoder.end()
odb.write_db(db, os.environ["ODB_OUT"])
print(f"{NET}: access on {INST}/{PIN} moved to x = {X_NEW / 1000:.3f} um, {edits} edits, written {os.environ['ODB_OUT']}")
