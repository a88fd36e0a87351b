# ------------------------------------------------------------------------------
# prattle_sbd.toml : sign-off configuration of the prattle_sbd block
# ------------------------------------------------------------------------------
include = "signoff/prattle_sbd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/prattle_sbd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/prattle_sbd_shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains are stitched by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Power from the sustained workload's full-load window
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
