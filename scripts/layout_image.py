# Small PNG of a placed DEF, run as
#   klayout -b -r scripts/layout_image.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# Instances are drawn as boxes by kind, so that the picture shows the
# floorplan rather than the cells' own layers.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
kinds = {
    "macro": (picture.layer(1, 0), "#c8a040", 0),
    "cell": (picture.layer(2, 0), "#3060c0", 0),
    "tap": (picture.layer(3, 0), "#b0b0b0", 0),
    "outline": (picture.layer(4, 0), "#000000", 1),
}
canvas.shapes(kinds["outline"][0]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.lower().startswith("via"):
        continue
    if name.startswith("TAPCELL") or name.startswith("FILL") or name.startswith("DECAP"):
        kind = "tap"
    elif inst.cell.bbox().width() * source.dbu > 5.0:
        kind = "macro"
    else:
        kind = "cell"
    canvas.shapes(kinds[kind][0]).insert(inst.bbox())

# Global-route overflow from the router's congestion report, if one is given:
# red in routable gcells, violet in gcells of no capacity (over the SRAMs).
if "congestion" in globals():
    import re
    kinds["overflow"] = (picture.layer(5, 0), "#e02020", 0)
    kinds["blocked"] = (picture.layer(6, 0), "#a040c0", 0)
    capacity = 0
    for line in open(congestion):
        found = re.search(r"capacity:(\d+)", line)
        if found:
            capacity = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            x1, y1, x2, y2 = (round(float(value) / source.dbu) for value in found.groups())
            kind = "overflow" if capacity > 0 else "blocked"
            canvas.shapes(kinds[kind][0]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color, pattern in kinds.values():
    info = picture.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1000)), int(globals().get("height", 500)))
