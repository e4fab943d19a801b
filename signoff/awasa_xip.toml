# ============================================================================
# awasa_xip.toml
# Sign-off configuration of the main level
# ============================================================================

include = ["signoff/awasa_xip.limits.toml", "signoff/awasa_xip.power.toml"]
design  = "design.json"

# A whole run holds DRC over 3.6 mm2 in tiles and equivalence of about
# 45,000 cells, so every tool's time-out is raised.
patience = 4

[files]
synth = "build/flow/synth/awasa_xip.v"
odb   = "build/flow/final/awasa_xip.odb"
gds   = "build/flow/final/awasa_xip.gds"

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

# The IR-drop feed points are generated from the power grid database
[[rebuilt]]
committed = "signoff/awasa_xip.power.toml"
built     = "build/flow/pdn/awasa_xip.power.toml"
