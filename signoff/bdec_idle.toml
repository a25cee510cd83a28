# ==============================================================================
# bdec_idle.toml: power of the sustained workload's no-burst stretch
# ==============================================================================

# The same design, files and limits as bdec.toml. The window runs from the end
# of the sustained workload's window, after which no burst or block is in
# work, to the last time before the bench's closing reset. Only the power
# check is run with it:
#   signoff run signoff/bdec_idle.toml --only power --out build/signoff/bdec-idle
include = ["signoff/bdec.limits.toml", "signoff/bdec_common.toml"]
name    = "bdec-idle"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[decks]
extra_rules = false

[power]
workload = "test=workload"
mode     = "func"
from_ns  = "sustained_to_ns"
to_ns    = 3948000
