# ==============================================================================
# clip_picture.py: picture of the top supply layers in a window of a GDS
# ==============================================================================
#
# Run with KLayout in batch mode:
#   QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/clip_picture.py \
#       -rd gds=IN.gds -rd out=OUT.png -rd x0=.. -rd y0=.. -rd x1=.. -rd y1=..
#
# Shows TopMetal1 (blue), TopVia2 (yellow) and TopMetal2 (red) only. The
# picture of the slotted edge straps in runs/ was made with it from a window
# that scripts/clip_gds.py cut out of the final GDS.

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for layer, datatype, colour, name in [(126, 0, 0x3060FF, "TopMetal1"),
                                      (134, 0, 0xFF5020, "TopMetal2"),
                                      (133, 0, 0xFFFF40, "TopVia2")]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 9 if layer == 134 else 5
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
view.save_image(out, 1000, 470)
