# ------------------------------------------------------------------------------
# tie_share.tcl : tie cells shared on a placed database
# ------------------------------------------------------------------------------
# Experiment of runs/area-01.rst, outside the flow and CI:
#   DB=build/r24/global_place.odb TIE_BIN=50 TIE_FANOUT=8 \
#       openroad -no_init -no_splash -exit scripts/experiments/tie_share.tcl
# Ties whose cells lie in one TIE_BIN square share one cell, up to
# TIE_FANOUT loads; prints the utilization as scripts/check_floorplan.tcl
# forms it (84,100 um2 of keep-out in the core, 10 um macro halo).
read_db $::env(DB)
set block [ord::get_db_block]
set bin [expr {$::env(TIE_BIN) * 1000}]
set maxf $::env(TIE_FANOUT)
set removed 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  array unset groups
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} {set out $it} }
    set net [$out getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    lappend groups($key) [list $inst $net]
  }
  foreach key [array names groups] {
    set keep ""; set n 0
    foreach e $groups($key) {
      lassign $e inst net
      set loads {}
      foreach it [$net getITerms] { if {![$it isOutputSignal]} {lappend loads $it} }
      if {$keep eq "" || $n + [llength $loads] > $maxf} { set keep $net; set n [llength $loads]; continue }
      foreach it $loads { $it disconnect; $it connect $keep }
      incr n [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "tie_share: removed $removed tie cells"
set used 0; set macros 0; set halo 10000
foreach inst [$block getInsts] { set m [$inst getMaster]; set area [expr {[$m getWidth]*double([$m getHeight])}]
 if {[$m getType] eq "BLOCK"} {set macros [expr {$macros + ([$m getWidth]+2*$halo)*double([$m getHeight]+2*$halo)}]} else {set used [expr {$used+$area}]}}
set core [$block getCoreArea]
set avail [expr {[$core dx]*double([$core dy]) - 84100e6 - $macros}]
puts [format "used %.0f um2 utilization %.2f %%" [expr {$used/1e6}] [expr {100*$used/$avail}]]
