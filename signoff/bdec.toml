# ==============================================================================
# bdec.toml: sign-off configuration of the bdec block
# ==============================================================================

include = ["signoff/bdec.limits.toml", "signoff/bdec_common.toml"]
design  = "design.json"

[vars]
power_run  = "test=bist"
power_mode = "bist"
power_from = "bist_from_ns"
power_to   = "bist_to_ns"
# The layout under judgement; an earlier stage's database may be given with
# -D odb=... while the flow runs, for the logic checks alone.
odb        = "build/flow/6_final.odb"

[files]
synth = "build/flow/1_synth.v"
odb   = "$odb"
gds   = "build/flow/6_final.gds"

# The extra rule sets of the kit's deck take over an hour on this die and are
# left out of a release above 10,000 cells, so working runs leave them out
# as well. bdec_extra.toml runs them on the same GDS.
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
