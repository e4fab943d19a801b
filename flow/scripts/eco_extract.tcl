# ============================================================================
# eco_extract.tcl
# Extraction of an ECO database with the updated rules
# ============================================================================

# A session of its own, since extraction rewrites the routed wires in a way
# that a later detailed route no longer reads (DRT-1010)
source flow/scripts/eco_lib.tcl

read_db $::env(EXTRACT_DB)
extract_eco_parasitics $::env(EXTRACT_SPEF)
