# Picture of a placed or routed block from its DEF: klayout -zz -r scripts/layout_image.py -rd def=X -rd png=Y
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_inst_names = True
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Each instance as a plain box in a flat picture: cells grey, SRAMs dark blue, pin keep-outs orange.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placed")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
keepouts = picture.layer(3, 0)
marked = picture.layer(5, 0)
# -rd highlight=PREFIX draws the instances whose names start with it in red, enlarged by 8 um.
highlight = globals().get("highlight", "")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(macros).insert(inst.bbox())
    elif name.startswith("sg13g2_"):
        canvas.shapes(cells).insert(inst.bbox())
    if highlight and str(inst.property(1) or "").startswith(highlight):
        canvas.shapes(marked).insert(inst.bbox().enlarged(int(8 / layout.dbu)))
blockages = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blockages is not None:
    canvas.shapes(keepouts).insert(top.shapes(blockages))
outline = picture.layer(4, 0)
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, pattern in ((2, 0x203a70, 0), (3, 0xf0a040, 0), (1, 0x9aa4b0, 0), (4, 0x404040, 1), (5, 0xd01010, 0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
