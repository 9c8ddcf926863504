# Block views: abstract LEF and one Liberty view a corner
# Run with CORNERS naming a single corner: with two loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# write_timing_model counts the clock port's driving cell into every arc.
# Before the tree that cell drives every clock pin at once, which put up to
# 2.6 ns of clock tree path into the view, so it is left out here.
set stage $::env(ABSTRACT_SOURCE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [read $source]
close $source
set filtered [open $::env(RESULTS_DIR)/${stage}_abstract.sdc w]
foreach line [split $constraints \n] {
  if {[string match "set_driving_cell *" $line] && [string match "*\\\[get_ports {clk}\\\]" $line]} continue
  puts $filtered $line
}
close $filtered

load_design $stage.odb ${stage}_abstract.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Mean register arrival behind the clock pin, which the top's tree allows for
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set clock [lindex [all_clocks] 0]
set insertion [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion_$::env(CORNERS).txt w]
puts $insertion [format %.4f [mean_clock_arrival [get_name $clock]]]
close $insertion

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# On the pins' layer the obstruction stops where the east edge's pins
# begin. Covered by it, the channel's pins were reached only across the
# block, and the top's global route overflowed over the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [[$block getDieArea] xMax]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != $east} continue
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box xMin] / double($dbu)}]
      if {![dict exists $pin_layers $layer] || $edge < [dict get $pin_layers $layer]} {
        dict set pin_layers $layer $edge
      }
    }
  }
}
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set source [open $view]
set lines [split [read $source] \n]
close $source
set target [open $view w]
set layer ""
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
  if {$in_obstruction && [dict exists $pin_layers $layer] &&
      [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set x2 [expr {min($x2, [dict get $pin_layers $layer])}]
    set line "$head$x1 $y1 $x2 $y2$tail"
  }
  puts $target $line
}
close $target
