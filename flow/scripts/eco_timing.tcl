# Electrical and timing ECO on a routed database, against extracted parasitics
# Reads 6_eco_in.odb and .sdc from the ECO variant with the SPEFs of a sign-off
# run on the same database, and writes 6_1_fill.odb and .sdc there, so that the
# flow's final report and GDS steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics from sign-off's extraction, one file a corner. The flow's own
# extraction reads the nominal rules at both corners, and read r07's channel
# 0.33 ns better than sign-off did.
foreach corner {slow fast} {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no single $corner SPEF in $::env(ECO_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# The fanout count crashes OpenSTA on the top (CheckFanouts::check), so only
# slew and capacitance decide whether the ECO runs
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, setup [format %.4f $setup_before] ns, hold [format %.4f $hold_before] ns, $electrical_before slew or capacitance violations"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $electrical_before == 0} {
  puts "eco: no change, both slacks are within their margins and no electrical limit is broken"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Cells as routed, to find what the repair changes
set ::block [ord::get_db_block]
set block $::block
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Next drive strength of a cell's own function, or nothing at the largest
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> function drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells ${function}_*] {
    set name [get_name $cell]
    if {[regexp "^${function}_(\\d+)\$" $name -> size] && $size > $drive
        && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# Drivers of the nets over a slew or capacitance limit, from the checks'
# own report
proc electrical_drivers {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_PROJECT)/flow/scripts/global_route_layers.tcl
global_route -start_incremental

# Slew and capacitance by sizing the drivers up, one drive step a round. The
# nets keep their wires, so their extracted parasitics stay valid. In r09 the
# resizer's own electrical repair put new buffers on the top's loop filter
# whose routed loads (197 fF on a size-1 buffer) cost 0.34 ns of setup.
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach name [electrical_drivers] {
    set master [[[$::block findInst $name] getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      puts "eco: $name ($master) has no stronger size"
      continue
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $stronger
    puts "eco: round $round, $name $master to $stronger"
    incr resized
  }
  if {$resized == 0} break
}

# Setup by sizing alone, for the same reason; hold needs its delay buffers.
# Pin swaps, cloning and buffer removal move connections between cells that
# stay in place, which the wire cleanup below would not see.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup"
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Only new and resized cells move in legalization
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are rerouted
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets rerouted"

global_route -end_incremental
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
