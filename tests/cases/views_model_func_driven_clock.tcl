# ============================================================================
# views_model_func_driven_clock.tcl
# Bad func model case: written from the SDC with its driving cells
# ============================================================================

set ::env(VIEWS_MODEL_SDC) $::env(VIEWS_MODEL_SDC_SOURCE)
set ::env(VIEWS_LIB) $::env(CASE_OUT)
source flow/scripts/write_timing_view.tcl
