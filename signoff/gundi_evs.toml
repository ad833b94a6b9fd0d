# ----------------------------------------------------------------------------
# gundi_evs.toml   Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = "signoff/gundi_evs.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/gundi_evs.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gundi_evs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gundi_evs_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gundi_evs_capture.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_shift = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
