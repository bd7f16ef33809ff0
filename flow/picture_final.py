# Layout picture of the routed block, drawn by KLayout from the final DEF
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
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()

# Macros as their M4 obstructions, then routing by layer. M2, which is
# mostly followpin rails, and the supply straps on M8 and M9 are left out,
# since they would hide the rest.
styles = [
    ("M4.OBS", 0x707070, 0x404040, 0),
    ("M3", 0x30a060, 0x30a060, 0),
    ("M4", 0xd0a020, 0xd0a020, 0),
    ("M5", 0xd05030, 0xd05030, 0),
    ("M6", 0xa050c0, 0xa050c0, 0),
    ("M7", 0x40c0c0, 0x40c0c0, 0),
]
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
        props.transparent = False
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 700, 980)
