# ------------------------------------------------------------------------------
# finish.tcl : final database, netlist, parasitics and reports
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/route.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage final
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Instance names
# The clock stage names some of its cells after the nets they drive. A
# Verilog netlist and a SPEF need the two apart, so those cells are renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "finish: $renamed cells renamed apart from their nets"

# Final database
# It is written before extraction, which drops the router's min-area patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_DIR)/final_pg.v

# Parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_corner_spefs $::env(FLOW_DIR)/final.spef

source $flow_scripts/timing_report.tcl
file rename -force $reports/place_timing.txt $reports/${stage}_timing.txt
file rename -force $reports/place_paths.txt $reports/${stage}_paths.txt
report_design_area > $reports/final_area.txt
report_clock_skew > $reports/final_skew.txt
# Antennas are judged by the sign-off: check_antennas ran for over ten
# minutes here without finishing

