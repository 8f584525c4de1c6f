# Small picture of the placed block: die, macros, pins and cells coloured by unit, drawn
# from the box list that the placement report writes (kind unit x0 y0 x1 y1, in um).
#   klayout -zz -r scripts/layout_image.py -rd boxes=FILE.txt -rd png=FILE.png
import pya

unit_colors = {
    "u_pixel_port": 0x000075, "u_slope_unit": 0x42d4f4, "u_reciprocal": 0x9a6324,
    "u_coef_buffer": 0xfabed4, "u_dot_unit": 0xf032e6, "u_accumulator": 0xe6194b,
    "u_output_unit": 0x469990, "u_result_chain": 0x808000, "u_table": 0x800000,
    "u_gain_estimator": 0x4363d8, "u_regs": 0xf58231, "u_ring_node": 0x911eb4,
    "taps": 0xa0d8a0}
other_color = 0xbfef45

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
units = []


def layer_of(name):
    if name not in layers:
        layers[name] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, name))
    return layers[name][1]


for line in open(globals()["boxes"]):
    kind, unit, *numbers = line.split()
    x0, y0, x1, y1 = (float(value) for value in numbers)
    if kind == "cell":
        name = "unit " + unit
        if unit not in units:
            units.append(unit)
    else:
        name = kind
    top.shapes(layer_of(name)).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for name, (number, _) in sorted(layers.items(), key=lambda item: item[1][0]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    elif name == "macro":
        properties.fill_color = 0x707070
        properties.frame_color = 0x202020
        properties.dither_pattern = 0
    elif name == "pin":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    else:
        color = unit_colors.get(name[5:], other_color)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 780, 620)
print("layout_image: " + ", ".join(f"{unit} #{unit_colors.get(unit, other_color):06x}" for unit in units))
