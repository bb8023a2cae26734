# Small PNG of a routed GDS, with the metal layers drawn over the cells and
# macros, run as
#   klayout -b -r scripts/gds_image.py -rd gds=X.gds -rd png=X.png [-rd width=1200 -rd height=640] [-rd top_metal=6]
# A top's GDS holds the banks' own layouts, so its picture shows the
# assembled die. Layer numbers are those of the kit's GDS (M1 19 to M9 90).
# Metals above top_metal (default M6) are left out: at this size the top's
# M7 to M9 power mesh would cover the picture.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Lower layers first, so that the upper metals stay visible. The cell
# outline layer (100) marks standard cells and the boundary layer (235) the
# macros.
layers = [
    (235, 0, "#c8a040", 1),
    (100, 0, "#d8d8d8", 0),
    (19, 0, "#9090ff", 2),
    (20, 0, "#4060e0", 2),
    (30, 0, "#30a030", 2),
    (40, 0, "#e0a000", 2),
    (50, 0, "#e03030", 2),
    (60, 0, "#a030c0", 2),
    (70, 0, "#20b0b0", 2),
    (80, 0, "#806040", 0),
    (90, 0, "#404040", 0),
]

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#000000")
view.clear_layers()
top_metal = int(globals().get("top_metal", 6))
metal_numbers = {19: 1, 20: 2, 30: 3, 40: 4, 50: 5, 60: 6, 70: 7, 80: 8, 90: 9}
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
drawn = 0
for number, datatype, color, pattern in layers:
    if (number, datatype) not in present:
        continue
    if metal_numbers.get(number, 0) > top_metal:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (number, datatype)
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
    drawn += 1
if drawn == 0:
    raise RuntimeError("gds_image: none of the metal layers is in %s" % gds)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1200)), int(globals().get("height", 640)))
print("gds_image: %s, %d layers, %.1f x %.1f um" % (
    png, drawn, top.bbox().width() * layout.dbu, top.bbox().height() * layout.dbu))
