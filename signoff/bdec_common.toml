# ==============================================================================
# bdec_common.toml: sign-off settings of every bdec layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdec_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bdec_bist.sdc"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_ingest.req", "u_fe_ingest.fe_up", "u_burst_handshake.ack", "u_burst_handshake.core_up"]
reason = "timeslot handshake and ring state, levels held until the other side's synchronized answer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets of the two domains, released through their reset synchronizers"

# Scan shift bypasses the reset synchronizers, and the tester holds both
# resets released for the whole shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "fe_rst_n"]
modes  = ["shift"]
reason = "reset synchronizers bypassed in test mode, resets static during shift"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fe_data[24]", "fe_data[25]"]
reason = "reserved bits of the stream word, which the interface leaves unread"

# ------------------------------------------------------------------------------
# Test insertion
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Layout decks
# ------------------------------------------------------------------------------

# The deck settings stand in bdec.toml and bdec_extra.toml, since an
# included file cannot be overridden.

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------

# The workload settings stand in each configuration, since an included file
# cannot be overridden: bdec.toml (memory BIST, or the sustained workload
# through its variables), bdec_idle.toml (the no-burst stretch) and
# bdec_extra.toml.

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

# The specification plans about 32,000 cells, and the size rule allows 1.5
# times the plan. The locked 'cells' is 64,000, so this goal holds synthesis
# to 1.5 times the specification's figure.
[[goal]]
figure = "logic_cells"
max    = 48000
