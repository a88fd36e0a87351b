# ------------------------------------------------------------------------------
# prattle_sbd.toml : sign-off configuration of the prattle_sbd block
# ------------------------------------------------------------------------------
include  = "signoff/prattle_sbd.limits.toml"
name     = "prattle_sbd-$bench_set"
design   = "$design_file"
patience = 4

# Bench set
# The full set holds every bench run, listed misses too. Coverage and mutants
# need every run to pass, so make bench also measures them over the passing
# set (scripts/passing_bench.py), as variant prattle_sbd-passing.
[vars]
bench_set   = "full"
design_file = "design.json"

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

# Clock-domain crossings (specification sections 2.5 and 6.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.desc_request", "u_cfg.start_toggle", "u_cfg.stop_toggle", "u_res.read_gray", "u_res.write_gray", "u_sched.core_hold_n", "u_sched.desc_ack", "u_sched.start_ack", "u_sched.status_finished", "u_sched.status_started", "u_sched.status_port_error"]
reason = "control toggles, the descriptor request and the acknowledges, the two flops of the run-state code (one bit changes at a time), port error and the results FIFO's Gray pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_host_n", "rst_ring_n"]
reason = "each reset pin asserts asynchronously and is released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_res.u_host_reset_sync.stage2_reg", "u_ring_reset_sync.stage2_reg", "u_sched.u_core_reset_sync.stage2_reg"]
reason = "a domain's synchronized reset enters the other running domains through synchronizers of theirs"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.desc_index", "u_cfg.desc_data"]
reason = "descriptor index and data, loaded only by a DESC_HI that is taken and not reset, so stable while the request is high; taken in clk_core when the synchronized desc_request is high and desc_ack low"

[[crossing]]
scheme = "static"
from = ["u_cfg.cfg_channels", "u_cfg.cfg_run_first", "u_cfg.cfg_run_count", "u_cfg.cfg_match_enable", "u_cfg.cfg_matched_only", "u_cfg.cfg_term_mask", "u_cfg.cfg_term_value", "u_cfg.cfg_spi_falling", "u_cfg.cfg_odd", "u_cfg.cfg_bit_time", "u_cfg.cfg_data_bit_time", "u_cfg.cfg_parity", "u_cfg.cfg_protocol", "u_cfg.cfg_switch_data", "u_cfg.cfg_switch_delimiter", "u_cfg.cfg_switch_ack", "u_cfg.cfg_half_delimiter"]
reason = "configuration is written only while the engine is stopped (writes are refused while running) and start crosses through a synchronizer after the last write"

# Hand-off views (make handoff), rebuilt from the layout and equal to the
# committed ones
[[rebuilt]]
committed = "views/prattle_sbd_*.lib"
built     = "build/handoff/lib/prattle_sbd_*.lib"

[[rebuilt]]
committed = "views/prattle_sbd.lef"
built     = "build/handoff/lef/prattle_sbd.lef"
