# Layout picture of a placed or routed block, from its DEF and the kit's LEF views.
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd out=PNG [-rd width=PIXELS]
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Only the macro outlines and the upper signal layers are drawn: the rails, the supply mesh and
# the lower layers hide the floorplan
shown = ("OUTLINE", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.source.split("/")[0]
    if not any(name.startswith(prefix) for prefix in shown) or "VIA" in name.upper():
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(globals().get("width", "800"))
view.save_image(out, width, width * 41 // 80)
print("wrote", out)
