# ============================================================================
# extract.tcl
# Parasitic extraction of a routed database
# ============================================================================

source flow/settings/common.tcl

# The kit's flow rules with the cut resistances that sign-off sets
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]
dict for {layer ohms} $extraction_cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
