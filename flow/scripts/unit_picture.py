# Usage: unit_picture.py CELLS_TSV UNITS_TSV PNG [WIDTH], with the tables of unit_report.tcl
import sys

import klayout.db as db
import klayout.lay as lay

# Units under this many cells are drawn grey with the flow's own cells
SMALL_UNIT = 300
PALETTE = [0xe6194b, 0x3cb44b, 0xffc000, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0x9a6324, 0x469990, 0x800000, 0x808000, 0x000075, 0xaaffc3, 0xdcbeff, 0xbfef45]
GREY = 0xb0b0b0


def main():
    cells_path, units_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

    sizes = {}
    centres = {}
    with open(units_path) as units:
        header = units.readline().rstrip("\n").split("\t")
        for line in units:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            sizes[row["unit"]] = int(row["cells"])
            centres[row["unit"]] = (float(row["centre_x"]), float(row["centre_y"]))
    named = sorted(unit for unit, count in sizes.items() if count >= SMALL_UNIT and unit != "none")
    if len(named) > len(PALETTE):
        sys.exit(f"FAIL {len(named)} units, only {len(PALETTE)} colours")
    colour = {unit: PALETTE[index] for index, unit in enumerate(named)}

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    top = layout.create_cell("cmd")
    view.select_cell(top.cell_index(), index)
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    die = None
    with open(cells_path) as cells:
        for line in cells:
            unit, name, block, *box = line.rstrip("\n").split("\t")
            box = db.Box(*(int(value) for value in box))
            if unit == "die":
                die = box
                scale = int(name)
                layout.dbu = 1.0 / scale
                continue
            group = unit if unit in colour else "other"
            top.shapes(layer(("macro" if block == "1" else "cell", group))).insert(box)
    if die is None:
        sys.exit(f"FAIL no die row in {cells_path}")
    top.shapes(layer(("die", "other"))).insert(db.Box(die))

    # Legend east of the die, one line a unit, and a cross at each unit's centre of cells
    step = die.height() // (len(named) + 2)
    left = die.right + step // 2
    for number, unit in enumerate(named + ["other"]):
        bottom = die.top - (number + 1) * step
        top.shapes(layer(("cell", unit))).insert(db.Box(left, bottom, left + step * 2 // 3, bottom + step * 2 // 3))
        top.shapes(layer(("label", unit))).insert(
            db.Text(unit.removeprefix("u_"), db.Trans(db.Vector(left + step, bottom + step // 3))))
        if unit in centres:
            x, y = (int(value * scale) for value in centres[unit])
            arm = step // 3
            marks = top.shapes(layer(("centre", unit)))
            marks.insert(db.Box(x - arm, y - arm // 6, x + arm, y + arm // 6))
            marks.insert(db.Box(x - arm // 6, y - arm, x + arm // 6, y + arm))

    view.add_missing_layers()
    found = {layout.get_info(value).layer: key for key, value in layers.items()}
    walker = view.begin_layers()
    while not walker.at_end():
        properties = walker.current().dup()
        kind, group = found[properties.source_layer]
        fill = colour.get(group, GREY)
        properties.fill_color = fill
        properties.frame_color = 0x000000 if kind in ("die", "label", "centre") else fill
        properties.dither_pattern = 1 if kind in ("macro", "die") else 0
        properties.width = {"macro": 4, "die": 2, "centre": 2}.get(kind, 0)
        view.set_layer_properties(walker, properties)
        walker.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("default-text-size", str(step / scale / 2))
    view.set_config("text-color", "#000000")
    view.max_hier()
    right = die.right + 6 * step
    view.zoom_box(db.DBox(die.left / scale, die.bottom / scale, right / scale, die.top / scale))
    height = int(width * die.height() / (right - die.left))
    view.save_image(png_path, width, height)
    print(f"{png_path}: {len(named)} units coloured, {width} x {height} px")


if __name__ == "__main__":
    main()
