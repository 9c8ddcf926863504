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
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_PROJECT)/flow/scripts/global_route_layers.tcl
global_route -start_incremental

# Sizing and new buffers only, slew and capacitance first. Pin swaps, cloning
# and buffer removal move connections between cells that stay in place, which
# the wire cleanup below would not see.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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
