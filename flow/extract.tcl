# ============================================================================
# extract.tcl: parasitics of a routed stage as sign-off extracts them
# ============================================================================

source flow/load.tcl
read_db $::env(EXTRACT_DATABASE)
write_extracted_spef $::env(EXTRACT_SPEF)
