# Layout picture

import pya

# Show the routing layers and the cell outlines
layers = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
    "M5": (50, 0), "M6": (60, 0), "M7": (70, 0), "boundary": (100, 0),
}
colors = {
    "M1": 0x4040ff, "M2": 0xff4040, "M3": 0x40c040, "M4": 0xc040c0,
    "M5": 0xe0a000, "M6": 0x00b0b0, "M7": 0x808080, "boundary": 0xffffff,
}

# Load the GDS
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
print(f"Loaded {gds}, top cell {view.cellview(index).cell.name}")

# Colour one entry per layer
view.clear_layers()
for name, (number, datatype) in layers.items():
    entry = pya.LayerPropertiesNode()
    entry.source = f"{number}/{datatype}@1"
    entry.name = name
    entry.fill_color = colors[name]
    entry.frame_color = colors[name]
    entry.dither_pattern = 1 if name != "boundary" else 0
    view.insert_layer(view.end_layers(), entry)

# Write a small picture of the whole block
view.zoom_fit()
view.save_image_with_options(output, 1000, 730, 0, 0, 0, pya.DBox(), False)
print(f"Wrote {output}")
