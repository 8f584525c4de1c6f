# Small picture of a routed GDS: the top cell's own wires on M3 to M7 in colour and the outlines
# of the macros and hardened blocks. Standard cells, the M2 rails and the M8 and M9 grid are left out.
#   klayout -zz -r scripts/gds_image.py -rd gds=FILE.gds -rd png=FILE.png [-rd width=800]
import pya

colors = {30: 0x20b020, 40: 0xe08020, 50: 0xc02060, 60: 0x8040c0, 70: 0x20a0a0,
          80: 0x909090, 90: 0xc8c8c8}

source = pya.Layout()
source.read(globals()["gds"])
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
for number in colors:
    index = source.find_layer(number, 0)
    if index is not None:
        canvas.shapes(picture.layer(number, 0)).insert(top.shapes(index))
outlines = picture.layer(100, 0)
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("fake") or cell.name.startswith("talca"):
        canvas.shapes(outlines).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number in [30, 40, 50, 60, 70]:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colors[number]
    node.frame_color = colors[number]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0x303030
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)
box = top.dbbox()
view.max_hier()
view.zoom_box(box)
width = int(globals().get("width", 800))
height = int(width * box.height() / box.width())
view.save_image(globals()["png"], width, height)
print(f"gds_image: {globals()['png']} {width} x {height}")
