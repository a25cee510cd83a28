# ==============================================================================
# clip_gds.py: cut windows out of a GDS, for the kit's DRC decks
# ==============================================================================
#
# Run with KLayout's Python:
#   klayout -b -r scripts/clip_gds.py -rd gds=IN.gds -rd out=DIR \
#       -rd windows="name:x0,y0,x1,y1 name:x0,y0,x1,y1 ..."
#
# Each window (um, die coordinates) becomes DIR/NAME.gds, whose top cell holds
# the clipped top cell with its instances kept. Shapes are cut at the window's
# edge, so a marker within a few um of that edge may be an artefact of the cut.

import os
import sys

import pya

gds = os.environ.get("CLIP_GDS") or globals().get("gds")
out = os.environ.get("CLIP_OUT") or globals().get("out")
windows = os.environ.get("CLIP_WINDOWS") or globals().get("windows")
if not gds or not out or not windows:
    sys.stderr.write("clip_gds.py: gds, out and windows are needed\n")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.stderr.write(f"clip_gds.py: {gds} has {len(tops)} top cells, expected 1\n")
    sys.exit(1)
top = tops[0]
os.makedirs(out, exist_ok=True)

count = 0
for window in windows.split():
    name, _, corners = window.partition(":")
    values = [float(v) for v in corners.split(",")]
    if not name or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        sys.stderr.write(f"clip_gds.py: window '{window}' is not name:x0,y0,x1,y1\n")
        sys.exit(1)
    box = pya.DBox(*values).to_itype(layout.dbu)
    clip = layout.cell(layout.clip(top.cell_index(), box))
    clip.name = f"{top.name}_{name}"
    if clip.bbox().empty():
        sys.stderr.write(f"clip_gds.py: window '{window}' holds no shape\n")
        sys.exit(1)
    options = pya.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    path = os.path.join(out, f"{name}.gds")
    layout.write(path, options)
    print(f"{path}: {clip.name}, {values[2] - values[0]:.1f} x {values[3] - values[1]:.1f} um")
    count += 1

print(f"clip_gds.py: {count} windows written")
