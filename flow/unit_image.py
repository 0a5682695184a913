import sys

import klayout.db as db
import klayout.lay as lay

map_file, png_file = sys.argv[1], sys.argv[2]

# UNIT COLOURS
# Transmit units in warm colours, receive units in cool ones; the key is in the README.
colours = {
    "u_tx_packer": 0xF28E2B,
    "u_replay_ctrl": 0xE15759,
    "u_tx_merge": 0xFF4FD8,
    "u_rx_capture0": 0x76B7B2,
    "u_rx_capture1": 0x76B7B2,
    "u_elastic_buffer0": 0x17BECF,
    "u_elastic_buffer1": 0x17BECF,
    "u_rx_align": 0x9CDE6A,
    "u_fec_decoder": 0x59A14F,
    "u_crc_check": 0xB5BD32,
    "u_delivery_queue": 0x4E79A7,
    "u_host_packer": 0xA070D0,
    "clock": 0xFFE14D,
    "macro": 0x505050,
}
other_colour = 0xB0B0B0

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("frt")
layers = {}
die = None
with open(map_file) as handle:
    for line in handle:
        unit, *values = line.split()
        box = db.DBox(*[float(value) for value in values])
        if unit == "die":
            die = box
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(die)

# PICTURE
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    unit = next((unit for unit, layer in layers.items() if layout.get_info(layer).layer == properties.source_layer), None)
    colour = 0x000000 if unit is None else colours.get(unit, other_colour)
    properties.fill_color = colour
    properties.frame_color = colour if unit != "macro" else 0x000000
    properties.dither_pattern = 0 if unit is not None else 1
    properties.width = 1 if unit == "macro" or unit is None else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_box(die.enlarged(1.0, 1.0))
width = 2400
view.save_image(png_file, width, int(width * (die.height() + 2.0) / (die.width() + 2.0)))
print("wrote", png_file)
