# ------------------------------------------------------------------------------
# utilization.tcl : standard-cell area, macro area with halo and core area
# ------------------------------------------------------------------------------
# Experiment helper of runs/area-01.rst, outside the flow and CI:
#   DB=build/r24/place.odb openroad -no_init -no_splash -exit scripts/experiments/utilization.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu 1000.0
set used 0; set macros 0; set halo 10000
foreach inst [$block getInsts] { set m [$inst getMaster]; set area [expr {[$m getWidth]*double([$m getHeight])}]
 if {[$m getType] eq "BLOCK"} {set macros [expr {$macros + ([$m getWidth]+2*$halo)*double([$m getHeight]+2*$halo)}]} else {set used [expr {$used+$area}]}}
set core [$block getCoreArea]
puts "used [expr {$used/1e6}] macros [expr {$macros/1e6}] core [expr {[$core dx]*double([$core dy])/1e6}]"
