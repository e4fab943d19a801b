# ============================================================================
# write_timing_view.tcl
# Liberty timing model of a level in one mode and corner
# ============================================================================

source flow/settings/common.tcl

# Only this corner's views are loaded. With several corners in one session,
# every model gets the slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)

# The model is built without the external load, and the parasitics are
# reduced with the loads present when the SPEF is read, so the SPEF comes
# after the load is taken off.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)

set library $::env(VIEWS_LEVEL)_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
write_timing_model -library_name $library -cell_name $design_top $::env(VIEWS_LIB)
