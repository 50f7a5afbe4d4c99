import pya

# Run with klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd out=PNG
# -rd width=PIXELS -rd show=LAYER/DATATYPE,... Only the layers named are drawn,
# so that the wiring is not hidden under wells, implants and fill.
width = int(width)  # noqa: F821
shown = {tuple(map(int, item.split("/"))) for item in show.split(",") if item}  # noqa: F821

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)  # noqa: F821
view.max_hier()

layout = view.cellview(0).layout()
for properties in view.each_layer():
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown

view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)  # noqa: F821
print(f"layout image {out}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
