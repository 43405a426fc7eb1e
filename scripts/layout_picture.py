import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Flops are coloured by the unit that their name starts with; other cells are grey.
UNITS = [
    ("u_issue", "#d62728"),
    ("u_bank_control", "#ff7f0e"),
    ("u_booth_array", "#1f77b4"),
    ("u_accumulator", "#2ca02c"),
    ("u_residue_check", "#9467bd"),
    ("u_carry_registers", "#8c564b"),
    ("u_reset", "#e377c2"),
    ("bank", "#17becf"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--zoom", action="store_true", help="frame the marked nets only")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.tsv_file):
        sys.exit(f"no box list at {arguments.tsv_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ulladulla")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["die", "macro", "cell", "physical", "port", "flop"] + [unit for unit, _ in UNITS] + ["spare", "marked", "wire"])}

    rows = 0
    marked = db.DBox()
    with open(arguments.tsv_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unreadable line in {arguments.tsv_file}: {line!r}")
            kind, name = fields[0], fields[1]
            x0, y0, x1, y1 = (float(value) for value in fields[2:])
            box = db.DBox(x0, y0, x1, y1)
            layer = kind
            if kind == "flop":
                layer = next((unit for unit, _ in UNITS if name.startswith(unit)), "flop")
            if name.startswith("spare_"):
                layer = "spare"
            # Wires and marked cells are widened to stay visible at the picture's scale.
            if kind in ("wire", "marked"):
                box = box.enlarged(0.25, 0.25)
                marked += box
            if kind == "die":
                outline = db.DBox(x0, y0, x1, y1)
                frame = db.Region(outline.to_itype(layout.dbu)) - db.Region(outline.enlarged(-0.4, -0.4).to_itype(layout.dbu))
                top.shapes(layers["die"]).insert(frame)
            else:
                top.shapes(layers[layer]).insert(box)
            rows += 1
    if rows < 2:
        sys.exit(f"{arguments.tsv_file} holds no instances")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    colours = {"die": "#000000", "macro": "#7f7f7f", "cell": "#dddddd", "physical": "#f4f4f4",
               "port": "#000000", "flop": "#bcbd22", "spare": "#000000", "marked": "#000000", "wire": "#e41a1c"}
    colours.update(dict(UNITS))
    for name, number in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    if arguments.zoom:
        if marked.empty():
            sys.exit(f"{arguments.tsv_file} marks no net")
        view.zoom_box(marked.enlarged(8.0, 8.0))
    view.save_image(arguments.png_file, arguments.width, int(arguments.width / 1.45))


if __name__ == "__main__":
    main()
