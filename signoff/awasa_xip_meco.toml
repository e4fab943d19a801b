# ============================================================================
# awasa_xip_meco.toml
# Sign-off configuration of the metal-only ECO level
# ============================================================================

include = ["signoff/awasa_xip_meco.limits.toml", "signoff/awasa_xip.power.toml"]
design  = "eco/awasa_xip_meco.json"

# A whole run holds DRC over 3.6 mm2 in tiles and equivalence of about
# 45,000 cells, so every tool's time-out is raised.
patience = 4

# Build folders, for a run on another build (signoff run -D meco_dir=...)
[vars]
flow_dir = "build/flow"
eco_dir  = "build/flow/eco"
meco_dir = "build/flow/meco"

# The key lock changes the function, so the netlist is proved against the
# patched RTL's own synthesis.
[files]
synth = "$meco_dir/synth/awasa_xip.v"
odb   = "$meco_dir/final/awasa_xip.odb"
gds   = "$meco_dir/final/awasa_xip.gds"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
lib  = "$eco_dir/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "$eco_dir/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$eco_dir/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "$eco_dir/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$eco_dir/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "$eco_dir/kit/rcx/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------
# Spare cells are rewired in metal and via layers only, so every cell and
# filler keeps its master and place. The changed nets are routed up to
# Metal4, and the wire check of make meco finds their shapes changed on
# Metal1 to Metal4 and Via1 to Via3 (the changed masks). The check below
# holds every layer above them unchanged, since a layer named here must
# keep its wires and vias. The flow has no metal fill.
[frozen]
start  = "$eco_dir/final/awasa_xip.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "utilisation_pct"
max    = 58.0

# Workload power at the typical corner, as the kit-update ECO level's
[[goal]]
figure = "clock_power_mw"
max    = 4.1

[[goal]]
figure = "power_mw"
max    = 19.0

# ----------------------------------------------------------------------------
# Macros, modes and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/awasa_xip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/awasa_xip_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# The IR-drop feed points are generated from the frozen power grid
[[rebuilt]]
committed = "signoff/awasa_xip.power.toml"
built     = "$flow_dir/pdn/awasa_xip.power.toml"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahbc_haddr[0]", "ahbc_haddr[1]", "ahbs_haddr[0]", "ahbs_haddr[1]"]
reason = "reads are word reads; the byte offset of a narrower read does not change the word returned (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["ahbc_htrans[0]", "ahbs_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the chip's test controller drives it; scan uses scan_en alone and the block has no test-only logic"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["abort_toggle_reg", "u_cmd_fifo.rd_ptr_binary[2]_reg", "u_cmd_fifo.rd_ptr_gray[*]_reg",
          "u_cmd_fifo.u_wr_ptr_sync.async_in[*]_reg", "u_data_fifo.rd_ptr_binary[3]_reg",
          "u_data_fifo.rd_ptr_gray[*]_reg", "u_data_fifo.u_wr_ptr_sync.async_in[*]_reg"]
reason = "Gray-coded FIFO pointers and the abort toggle; synthesis merges a pointer's binary top bit with its Gray top bit"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst_status.u_sync.stage[*]_reg"]
modes  = ["func"]
reason = "the PHY side learns of a core reset through its own synchroniser and clears at a phy_clk edge"

[[crossing]]
scheme = "reset"
from   = ["phy_alive_reg"]
modes  = ["func", "shift"]
reason = "phy_rst_n sampled in phy_clk; the core side learns of a PHY reset through its own synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["abort_txn[*]_reg"]
to     = ["u_flash_seq.pending_txn[*]_reg"]
reason = "the aborted transaction number is held until the abort toggle has crossed and is taken on its edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.mem[*]_reg", "u_data_fifo.mem[*]_reg"]
reason = "FIFO words are read only after the synchronised write pointer has passed them"
