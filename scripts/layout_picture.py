# PNG of a placed or routed level, from its DEF over the kit's LEFs or from its GDS with the kit's
# layer colours (klayout -zz -r, with -rd def_file=... or -rd gds_file=..., png_file and width)
import os
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
view = pya.LayoutView()
if "gds_file" in globals():
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
    # Metals only, solid, so the routing and the supply straps show; -rd layers="M2 M3 ..." picks
    # fewer, so that a top's grid on M7 to M9 does not hide the routing under it
    shown = layers.split() if "layers" in globals() else ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        words = properties.name.split()
        properties.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
        properties.dither_pattern = 0
        view.set_layer_properties(entry, properties)
        entry.next()
else:
    platform = os.path.join(kit, "lef")
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [
        os.path.join(platform, "asap7_tech_1x_201209.lef"),
        os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ]
    config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
height = int(height) if "height" in globals() else int(width)
view.save_image(png_file, int(width), height)
