# ============================================================================
# common.tcl
# Kit views, corners and paths for every stage
# ============================================================================

set design_top       awasa_xip
set flow_dir         [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir       $flow_dir/reports
set platform_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set data_macro       RM_IHPSG13_1P_512x64_c2_bm_bist
set tag_macro        RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters    [list $data_macro $tag_macro]

set tech_lef         $platform_dir/lef/sg13g2_tech.lef
set cell_lef         $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs       [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]

# The SRAM views are run-time copies with their capacitance limits in the
# library's unit (flow/scripts/macro_views.py).
set macro_view_dir   $flow_dir/kit
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend slow_libs $macro_view_dir/${master}_slow_1p08V_125C.lib
    lappend fast_libs $macro_view_dir/${master}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The four-stage delay gates are kept out of synthesis and setup repair, so
# hold fixing decides alone where they go.
set delay_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_cells   [concat $delay_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}]
set tie_low_cell     {sg13g2_tielo L_LO}
set tie_high_cell    {sg13g2_tiehi L_HI}
set clock_gate_cell  sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set flow_sdc         constraints/awasa_xip_func.sdc
set clock_ports      {clk phy_clk}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set extraction_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cut_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_corner_scale {slow 1.12 fast 0.88}
