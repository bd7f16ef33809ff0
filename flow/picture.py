# Layout picture of the placed block, drawn by KLayout from the DEF
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_net_names = False
options.lefdef_config.produce_inst_names = False
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("background-color", "#f4f4f4")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Cells, macros and soft blockages
styles = [
    ("OUTLINE", 0x7fa3d6, 0xa8c4e8, 0),
    ("PLACEMENT_BLK", 0xd09000, 0xf0c040, 5),
    ("M4.OBS", 0x505050, 0x909090, 0),
]
# The die outline would cover the whole picture
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()

for name, frame, fill, pattern in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        props = pya.LayerPropertiesNode()
        info = layout.get_info(index)
        props.source = "%d/%d" % (info.layer, info.datatype)
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern
        props.transparent = True
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 700, 980)
