# ============================================================================
# layout_image.py   placement picture coloured by unit
# ============================================================================

# Arguments: a shape list of lines 'kind x0 y0 x1 y1' in um, and the PNG.
# Layers listed first are drawn on top.

import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "die":       0x606060,
    "core":      0x909090,
    "fence":     0xffffff,
    "ingest":    0xe07020,
    "bank":      0x40a0e0,
    "matrix":    0xc03030,
    "matcher":   0xf0c000,
    "pacer":     0x60c060,
    "packer":    0xb060d0,
    "wrappers":  0x20d0d0,
    "ticker":    0x20d0d0,
    "top":       0xa0a0a0,
    "macro":     0x3050a0,
    "strap":     0x707070,
}
OUTLINED = {"die", "core", "fence", "strap"}


def main():
    shapes_path, png_path = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("credit_scheduler")
    layers = {}
    for kind in COLOURS:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)

    with open(shapes_path) as shapes:
        for line in shapes:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in layers:
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            top.shapes(layers[fields[0]]).insert(kdb.DBox(x0, y0, x1, y1))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("credit_scheduler").cell_index(), index)

    for kind, colour in COLOURS.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        properties.name = kind
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if kind in OUTLINED else 0
        properties.width = 2 if kind in OUTLINED else 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1800, 1240)


if __name__ == "__main__":
    main()
