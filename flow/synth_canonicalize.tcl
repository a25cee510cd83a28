# ============================================================================
# synth_canonicalize.tcl: register naming before ORFS synthesis
# ============================================================================

# Arrays become one register per word here, before memory_share and
# opt_mem_widen can join the words into one wide row. Flip-flops then keep
# the RTL's word and bit names, which the equivalence checks pair by name.
memory_collect
memory_map

# State registers keep the RTL encoding, so that each state bit pairs with
# its RTL register.
setattr -set fsm_encoding {"none"} w:*

# Registers with equal next states stay apart, because a merged copy leaves
# its readers without an RTL partner in the register-by-register proof.
# Unused and constant registers are still removed.
setattr -set keep 1 t:$*dff*
