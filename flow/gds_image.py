# KLayout picture of the final GDS: the signal metal layers M2 to M7 (GDS layers 20 and 30
# to 70, as in the platform's layer map; the M1 rails and the M8 and M9 straps would hide
# them), with KLayout's default colours, the whole die in view.
# Run as: klayout -zz -r flow/gds_image.py -rd gds=GDS -rd image=PNG
import pya

view = pya.LayoutView()
view.load_layout(globals()["gds"], True)
view.max_hier()
view.add_missing_layers()
metals = {20, 30, 40, 50, 60, 70}
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    node.visible = node.source_layer in metals and node.source_datatype == 0
    it.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(globals()["image"], 1800, 1220)
print("gds_image: wrote", globals()["image"])
