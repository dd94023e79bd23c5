"""Render a routed layout from its GDS: metal M1 up to a given layer, and the die outline."""
import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and fill pattern of each metal, from the bottom up
METALS = [
    ("M1", 19, 0xb0b0b0, 0),
    ("M2", 20, 0x3a6fd8, 5),
    ("M3", 30, 0x2e9e4a, 5),
    ("M4", 40, 0xd8843a, 5),
    ("M5", 50, 0xc0304a, 9),
    ("M6", 60, 0x7a3ad8, 9),
    ("M7", 70, 0x1a1a1a, 9),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--top-metal", default="M5", choices=[metal[0] for metal in METALS])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    if die.empty():
        raise SystemExit(f"{args.gds}: the top cell {top.name} is empty")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    handle = view.load_layout(args.gds, True)
    view.select_cell(top.cell_index(), handle)
    view.clear_layers()
    names = [metal[0] for metal in METALS]
    for name, number, colour, pattern in METALS[: names.index(args.top_metal) + 1]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left, die.bottom, die.right, die.top) * layout.dbu)
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
