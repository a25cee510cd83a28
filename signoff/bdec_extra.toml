# ==============================================================================
# bdec_extra.toml: the kit's extra DRC rule sets on the signed-off GDS
# ==============================================================================

# The same design, files and limits as bdec.toml, with the extra rule sets of
# the kit's deck switched on. Only the deck check is run with it:
#   signoff run signoff/bdec_extra.toml --only drc --out build/signoff/extra
include = ["signoff/bdec.limits.toml", "signoff/bdec_common.toml"]
name    = "bdec-extra"
design  = "design.json"

[vars]
power_run  = "test=bist"
power_mode = "bist"
power_from = "bist_from_ns"
power_to   = "bist_to_ns"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[decks]
extra_rules = true

# Memory BIST on all 14 macros draws about eight times the sustained MCS-9
# workload, so it is the peak that the grid is signed off at. The other peak
# is run with -D power_run=test=workload -D power_mode=func
# -D power_from=sustained_from_ns -D power_to=sustained_to_ns.
[power]
workload = "$power_run"
mode     = "$power_mode"
from_ns  = "$power_from"
to_ns    = "$power_to"
