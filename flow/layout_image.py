import pya

# variables from klayout -rd: gds, out, width, height
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out, int(width), int(height))
