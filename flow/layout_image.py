# ============================================================================
# layout_image.py : PNG picture of a placed DEF in klayout
# ============================================================================

import pya

# Run as: klayout -zz -r flow/layout_image.py -rd def=FILE -rd lefs="A B" -rd out=FILE

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
# "def" is a Python keyword, so the variable given by -rd is read by name
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Macro outlines, cells (written as blockages) and signal pins
for layer in view.each_layer():
    source = layer.source
    if "OUTLINE" in source or "outline" in source.lower():
        layer.visible = True
        layer.frame_color = 0x203080
        layer.dither_pattern = 1
    elif "BLK" in source.upper() or "BLOCKAGE" in source.upper():
        layer.visible = True
        layer.frame_color = 0x307030
        layer.fill_color = 0x307030
        layer.dither_pattern = 0
    elif "PIN" in source.upper() and (source.startswith("met2") or source.startswith("met3")):
        layer.visible = True
        layer.frame_color = 0xd00000
        layer.fill_color = 0xd00000
    else:
        layer.visible = False

view.zoom_fit()
view.save_image(out, 1400, 1000)
print(f"layout_image: wrote {out}")
