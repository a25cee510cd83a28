# ==============================================================================
# bdec_eco.toml: sign-off of the antenna ECO on release 1.0
# ==============================================================================

include = ["signoff/bdec.limits.toml", "signoff/bdec_common.toml"]
name    = "bdec-eco"
design  = "design.json"

[vars]
power_run  = "test=bist"
power_mode = "bist"
power_from = "bist_from_ns"
power_to   = "bist_to_ns"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release layout
# ------------------------------------------------------------------------------

# The ECO adds diodes beside SRAM inputs and reroutes only their nets. The
# fill cells are placed again around the diodes.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["eco_antenna_*"]
reason = "the diodes are the ECO's own cells, which have no logic function"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
