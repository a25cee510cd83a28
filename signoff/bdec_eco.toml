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

# The diodes have no logic function and take free sites, so none of the kept
# items counts them. Fill and the wires of their nets change.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds diodes beside SRAM inputs and reroutes their nets"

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

# As in bdec.toml, the extra rule sets run only through bdec_extra.toml.
[decks]
extra_rules = false

# Memory BIST on all 14 macros draws about eight times the sustained MCS-9
# workload, so it is the peak that the grid is signed off at. The other peak
# is run with -D power_run=test=workload -D power_mode=func
# -D power_from=sustained_from_ns -D power_to=sustained_to_ns.
[power]
workload = "$power_run"
mode     = "$power_mode"
from_ns  = "$power_from"
to_ns    = "$power_to"
