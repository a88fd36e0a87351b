# ------------------------------------------------------------------------------
# rebuffer.tcl : repair buffers of a placement taken out and built again
# ------------------------------------------------------------------------------
# Experiment of runs/area-01.rst, outside the flow and CI. Run inside the
# flow's environment, from the checkout:
#   make -s -f flow/flow.mk THREADS=2 --eval='rb: ; DB=build/r24/global_place.odb GAIN= \
#       RC_MODE=$(RC_EARLY) $(OPENROAD) scripts/experiments/rebuffer.tcl' rb
# GAIN, when set, is passed as repair_design -buffer_gain (deprecated in this
# OpenROAD). Prints the standard-cell area before, without buffers and after.
set input_db $::env(DB)
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
proc std_area {} {
  set used 0
  foreach inst [[ord::get_db_block] getInsts] { set m [$inst getMaster]
    if {[$m getType] ne "BLOCK"} {set used [expr {$used + [$m getWidth]*double([$m getHeight])}]} }
  return [expr {$used / 1e6}]
}
puts [format "start: %.0f um2" [std_area]]
set cells [get_cells -filter "ref_name =~ sg13g2_buf_*" *]
puts "buffers: [llength $cells]"
if {[llength $cells] == 0} { error "no buffers found" }
remove_buffers $cells
puts [format "without buffers: %.0f um2" [std_area]]
estimate_parasitics -placement
if {$::env(GAIN) ne ""} { repair_design -buffer_gain $::env(GAIN) } else { repair_design }
puts [format "after repair_design %s: %.0f um2" $::env(GAIN) [std_area]]
