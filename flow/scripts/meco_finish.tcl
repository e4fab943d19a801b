# ============================================================================
# meco_finish.tcl
# Routed changed nets and final views of the metal-only ECO
# ============================================================================

source flow/scripts/meco_lib.tcl

file mkdir $final_dir

read_db $apply_dir/${design_top}_patched.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------
set routes [read_steps $route_dir/routes.steps]
set released [read_names $route_dir/released.txt]
set touched [lmap name [concat [read_names $apply_dir/touched.txt] $released] {plain_name $name}]

# A released neighbour keeps its old wire in the patched database
foreach name $released {
    set net [meco_net $name]
    if {$net eq "NULL"} { error "released net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set route_names [lmap name [dict keys $routes] {plain_name $name}]
foreach name $touched {
    set net [meco_net $name]
    if {$net eq "NULL"} { error "changed net $name is not in the database" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && $name ni $route_names} {
        error "changed net $name has no route"
    }
}
dict for {name steps} $routes {
    if {[plain_name $name] ni $touched} { error "the routes hold $name, which is no changed net" }
}
set encoded [encode_routes $routes]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_violations 0
foreach name $touched {
    if {[[meco_net $name] getWire] eq "NULL"} continue
    incr antenna_violations [check_antennas -net $name]
}
check_macros
check_supplies 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v
write_verilog -include_pwr_gnd $final_dir/${design_top}_power.v
write_summary $final_dir/meco_finish.rpt [concat [design_summary] \
    [list nets_routed $encoded antenna_violations $antenna_violations]]
if {$antenna_violations} { error "$antenna_violations antenna violations on the changed nets" }
