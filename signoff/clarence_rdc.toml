# ==============================================================================
# clarence_rdc.toml    Sign-off configuration of the frozen design
# ==============================================================================

include = "signoff/clarence_rdc.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------
[files]
synth = "build/clarence_rdc/synth.v"
def   = "build/clarence_rdc/final.def"
gds   = "build/clarence_rdc/final.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/clarence_rdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clarence_rdc_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
