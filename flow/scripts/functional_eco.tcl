# Functional ECO on a routed top, from the cones that eco_cones.py found
# Reads 6_eco_in.odb and .sdc of the ECO variant and the patch ECO_PATCH, and
# writes 6_1_fill.odb and .sdc there, so that the flow's final report and GDS
# steps follow. Every cell of the release keeps its place and size: the new
# cells go into free rows beside the logic they join, and only the nets whose
# pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

set release_insts [dict create]
foreach inst [$block getInsts] {
  dict set release_insts [$inst getName] 1
}
set release_loads [dict create]
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  dict set release_loads [$net getName] $count
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "functional eco: no master $name"
  }
  return $master
}

# The database escapes the brackets of a hierarchical cell's name
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "functional eco: no instance $name in the database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_track {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_PROJECT)/flow/scripts/global_route_layers.tcl
global_route -start_incremental

# New cells
# A plain flop of the netlist becomes the scan flop that scan replacement
# gives it in the flow.
set touched_nets [dict create]
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master
  if {[$block findInst [eco_db_name $name]] ne "NULL"} {
    error "functional eco: $name is already in the database"
  }
  lappend new_insts [odb::dbInst_create $block [eco_master $master] $name]
}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master group
  regsub {^sg13g2_df} $master sg13g2_sdf scan_master
  set inst [odb::dbInst_create $block [eco_master $scan_master] [eco_db_name $name]]
  lappend new_insts $inst
  lappend new_flops [list $inst $group]
}

# Nets of the patch
# A release driver is found by its cell and pin, an input port behind its
# input buffer, and each constant pin gets a tie cell of its own.
set tie_count 0
proc eco_net {key} {
  set block [ord::get_db_block]
  switch [lindex $key 0] {
    N {
      set name [lindex $key 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    D {
      set inst [eco_inst [lindex $key 1]]
      set iterm [eco_iterm $inst [lindex $key 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_q_[$inst getId]"]
        $iterm connect $net
      }
      if {[dict exists $::release_insts [$inst getName]]} {
        return [eco_tap $key $net]
      }
      return $net
    }
    P {
      set bterm [$block findBTerm [lindex $key 1]]
      if {$bterm eq "NULL"} {
        error "functional eco: no port [lindex $key 1]"
      }
      # Behind the port's input buffer, or its hold delay cell
      set port_net [$bterm getNet]
      set net "NULL"
      foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm X] getNet]
          break
        }
      }
      if {$net eq "NULL"} {
        error "functional eco: port [lindex $key 1] has no input buffer"
      }
      return [eco_tap $key $net]
    }
    T {
      set master [expr {[lindex $key 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $key 1] ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [eco_master $master] "eco_tie_[incr ::tie_count]"]
      lappend ::new_insts $tie
      set net [odb::dbNet_create $block "eco_tie_net_$::tie_count"]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  error "functional eco: unread net key $key"
}

# Release nets that the new cells read are tapped by a buffer of their own,
# so that each gains one load and keeps its wires' timing. The tap hangs on
# the net of the same buffer tree with room for a load, nearest to the new
# cells, once they are placed (eco_choose_taps).
set fanout_limit 8
set taps [dict create]
set tap_count 0

# Where a net is driven: the driver's output pin, which for a channel lies
# far from the macro's origin
proc eco_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc eco_is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]
                && [dict exists $::release_insts [$inst getName]]}]
}

# Every net of a release buffer tree, from its source down
proc eco_tree_nets {net} {
  while {[eco_is_buffer [eco_net_driver $net]]} {
    set net [[[eco_net_driver $net] findITerm A] getNet]
  }
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![eco_is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc eco_tap {key net} {
  if {[dict exists $::taps $key]} {
    return [[[dict get $::taps $key] findITerm X] getNet]
  }
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [eco_master sg13g2_buf_2] "eco_tap_[incr ::tap_count]"]
  lappend ::new_insts $tap
  [$tap findITerm A] connect $net
  set output [odb::dbNet_create $block "eco_tap_net_$::tap_count"]
  [$tap findITerm X] connect $output
  $tap setLocation {*}[eco_driver_point $net]
  $tap setPlacementStatus PLACED
  dict set ::taps $key $tap
  return $output
}

# Net of a tree with room for one more load, nearest to a point
proc eco_roomy_net {nets x y} {
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    if {[eco_loads $net] >= $::fanout_limit} continue
    if {[eco_net_driver $net] eq "NULL"} continue
    lassign [eco_driver_point $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc eco_choose_taps {} {
  dict for {key tap} $::taps {
    set output [[$tap findITerm X] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set input [$tap findITerm A]
    set current [$input getNet]
    $input disconnect
    set chosen [eco_roomy_net [eco_tree_nets $current] [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
    if {$chosen eq "NULL"} {
      error "functional eco: no net of [$current getName]'s tree has room for the tap of $key"
    }
    $input connect $chosen
    eco_track $chosen
    $tap setLocation {*}[eco_driver_point $chosen]
    $tap setPlacementStatus PLACED
    puts "functional eco: [$tap getName] for $key on [$chosen getName] ([eco_loads $chosen] loads)"
  }
}

# Endpoints move from their old cones to the new ones
set endpoint_pins [dict create]
foreach endpoint $eco_endpoints {
  dict set endpoint_pins "[lindex $endpoint 0] [lindex $endpoint 1]" 1
}
set old_nets {}
foreach entry $eco_pins {
  lassign $entry name pin key
  set inst [eco_inst $name]
  set iterm [eco_iterm $inst $pin]
  set current [$iterm getNet]
  if {$current ne "NULL"} {
    if {![dict exists $endpoint_pins "$name $pin"]} {
      error "functional eco: $name/$pin is connected and is not an endpoint"
    }
    lappend old_nets $current
    eco_track $current
    $iterm disconnect
  }
  if {[catch {eco_net $key} net]} {
    error "functional eco: no net for $name/$pin ($key): $net"
  }
  $iterm connect $net
  eco_track $net
}

# Cells that now drive nothing, from the old cones backwards. Registers,
# macros, ports and everything still read stay.
# Nets left without pins are destroyed once the router has finished, because
# the incremental router still holds them.
set removed {}
set empty_nets [dict create]
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} continue
  set kept 0
  foreach driver $drivers {
    set master [$driver getMaster]
    set name [[$driver getMaster] getName]
    if {[$master isBlock] || [regexp {sg13g2_(s?df|dl[hl]|lgcp|slgcp)} $name]} {
      incr kept
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue $input
        eco_track $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {!$kept} {
    dict set empty_nets [$net getName] $net
  }
}
# A tap is taken out again where its release net, with the old cone's loads
# gone, carries no more loads than in the release: the new cells then read
# it directly, with no buffer in the way.
set dissolved 0
dict for {key tap} $taps {
  set release_net [[$tap findITerm A] getNet]
  set tap_net [[$tap findITerm X] getNet]
  set loads [expr {[eco_loads $release_net] - 1 + [eco_loads $tap_net]}]
  set before [dict get $release_loads [$release_net getName]]
  if {$loads > $before || $loads > $fanout_limit} continue
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getInst] eq $tap} continue
    $iterm disconnect
    $iterm connect $release_net
  }
  set index [lsearch -exact $new_insts $tap]
  set new_insts [lreplace $new_insts $index $index]
  odb::dbInst_destroy $tap
  dict set empty_nets [$tap_net getName] $tap_net
  dict unset taps $key
  eco_track $release_net
  incr dissolved
}
puts "functional eco: [llength $new_insts] cells added, [llength $removed] cells removed, $dissolved taps left out, [dict size $taps] kept"
set listing [open $report_dir/functional_eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing
global_connect

# Starting places: each new cell at the mean of what it connects to, in a few
# rounds, so that a cone settles between its leaves and its endpoint.
proc eco_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set places [dict create]
foreach inst $new_insts {
  dict set places [$inst getName] {}
}
dict for {key tap} $taps {
  dict set places [$tap getName] [$tap getLocation]
}
set tap_names [dict create]
dict for {key tap} $taps {
  dict set tap_names [$tap getName] 1
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $tap_names [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          set place [dict get $places $other_name]
          if {$place eq ""} continue
          lassign $place x y
        } else {
          lassign [eco_pin_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {[dict exists $tap_names [$inst getName]]} continue
  set place [dict get $places [$inst getName]]
  if {$place eq ""} {
    error "functional eco: [$inst getName] connects to nothing placed"
  }
  $inst setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
  $inst setPlacementStatus PLACED
}

# Global placement of the new cells alone, with every release cell fixed and
# the fill out, from the places above. The mean alone left an adder's carry
# chain spread over 100 um, because each cell follows its far leaves.
proc eco_global_place {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -skip_initial_place -density $::env(FUNCTIONAL_ECO_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Only new cells move in legalization. They keep a site free on each side,
# because they go into rows whose wires are already routed and need room
# for pin access.
proc eco_legalize {} {
  set fresh {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::release_insts [$inst getName]]} {
      lappend fresh [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $fresh -left 1 -right 1
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -instances $fresh -left 0 -right 0
}
eco_global_place
eco_legalize
eco_choose_taps
eco_legalize

# Clock, test enable and chain of each new flop, from the nearest release
# flop on the same clock. The new flop goes into that flop's chain right
# after it, so the hop to the next flop of the chain is now its own.
proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

set clock_dict [dict create {*}$eco_clock_groups]
set scan_hops 0
foreach entry $new_flops {
  lassign $entry flop group
  set candidates {}
  foreach name [dict get $clock_dict $group] {
    set inst [$block findInst [eco_db_name $name]]
    if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend candidates [list [eco_distance $flop $inst] $inst]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set reference [lindex $candidate 1]
    set successor [eco_chain_successor $reference]
    if {$successor ne "NULL"} {
      set chosen $reference
      break
    }
  }
  if {$chosen eq ""} {
    error "functional eco: no chain flop on the clock of [$flop getName]"
  }

  # The clock from the nearest leaf net with room that clocks flops of the
  # same module, or failing that a plain leaf of the tree. A leaf behind the
  # scheduled offsets' delay cells would clock the flop late.
  lassign [$flop getLocation] x y
  set module [regsub {/[^/]*$} [$flop getName] ""]
  set leaves [dict create]
  set plain_leaves [dict create]
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    set net [[$inst findITerm CLK] getNet]
    if {[string match "${module}/*" [$inst getName]]} {
      dict set leaves [$net getName] $net
    }
    if {[string match clkbuf_leaf_* [[eco_net_driver $net] getName]]} {
      dict set plain_leaves [$net getName] $net
    }
  }
  set clock [eco_roomy_net [dict values $leaves] $x $y]
  if {$clock eq "NULL"} {
    set clock [eco_roomy_net [dict values $plain_leaves] $x $y]
  }
  if {$clock eq "NULL"} {
    error "functional eco: no clock leaf with room near [$flop getName]"
  }
  [$flop findITerm CLK] connect $clock
  eco_track $clock

  # The test enable from the nearest net of its buffer tree with room
  set enable [eco_roomy_net [eco_tree_nets [[$chosen findITerm SCE] getNet]] $x $y]
  if {$enable eq "NULL"} {
    error "functional eco: no scan enable net with room near [$flop getName]"
  }
  [$flop findITerm SCE] connect $enable
  eco_track $enable
  # Both hops go through a buffer of the ECO's own, so that the nets at the
  # new flop have only new pins and hold can be repaired on them.
  set chain_net [$successor getNet]
  set hop_in [odb::dbInst_create $block [eco_master sg13g2_buf_1] "eco_scan_hop_[incr scan_hops]"]
  lappend new_insts $hop_in
  $hop_in setLocation {*}[$flop getLocation]
  $hop_in setPlacementStatus PLACED
  set hop_in_net [odb::dbNet_create $block "eco_scan_hop_net_$scan_hops"]
  [$hop_in findITerm A] connect $chain_net
  [$hop_in findITerm X] connect $hop_in_net
  [$flop findITerm SCD] connect $hop_in_net
  eco_track $hop_in_net
  $successor disconnect
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "eco_q_[$flop getId]"]
    [$flop findITerm Q] connect $q_net
  }

  set hop [odb::dbInst_create $block [eco_master sg13g2_buf_1] "eco_scan_hop_[incr scan_hops]"]
  lappend new_insts $hop
  $hop setLocation {*}[[$successor getInst] getLocation]
  $hop setPlacementStatus PLACED
  set hop_net [odb::dbNet_create $block "eco_scan_hop_net_$scan_hops"]
  [$hop findITerm A] connect $q_net
  [$hop findITerm X] connect $hop_net
  $successor connect $hop_net
  eco_track $chain_net
  eco_track $q_net
  eco_track $hop_net
  puts "functional eco: [$flop getName] clocked from [[[$flop findITerm CLK] getNet] getName] ([eco_loads [[$flop findITerm CLK] getNet]] loads), chain after [$chosen getName], hop to [[$successor getInst] getName]"
}
global_connect
eco_legalize

# New cells sized and buffered against the flow's corners; the release's
# cells are left alone.
estimate_parasitics -placement
# A net with any pin on a release cell is held too, because the resizer
# can't buffer in front of a cell that it must not touch.
proc eco_hold_release {held} {
  set block [ord::get_db_block]
  foreach name [dict keys $::release_insts] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [$block getNets] {
    set release [expr {![string match eco_* [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $::release_insts [[$iterm getInst] getName]]} {
        set release 1
      }
    }
    if {$release} {
      $net setDoNotTouch $held
    }
  }
}
eco_hold_release 1
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "functional eco: placed, setup [format %.4f $setup_before] ns, hold [format %.4f $hold_before] ns (placement parasitics)"
repair_design
repair_timing -setup -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(FUNCTIONAL_ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_hold_release 0
eco_legalize
check_placement -verbose

# Every net on a new cell, or whose pins changed, is routed again
foreach inst [$block getInsts] {
  if {[dict exists $release_insts [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      eco_track $net
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $release_insts [$inst getName]]} {
    incr added
  }
}
puts "functional eco: $added cells added, [llength $removed] removed, $rerouted nets rerouted"

global_route -end_incremental
dict for {name net} $empty_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -global_routing
set setup_routed [worst_slack -max]
puts "functional eco: after global route, setup [format %.4f $setup_routed] ns, hold [format %.4f [worst_slack -min]] ns"

# Setup again on the global route's parasitics, which read the new paths
# within 10 ps of sign-off where placement's were 2 ns out, with the
# release's cells and nets held again
if {$setup_routed < $::env(FUNCTIONAL_ECO_SETUP_MARGIN)} {
  report_checks -path_delay max -format end -group_path_count 10
  global_route -start_incremental
  eco_hold_release 1
  repair_timing -setup -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  eco_hold_release 0
  eco_legalize
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "functional eco: after the second repair, setup [format %.4f [worst_slack -max]] ns, hold [format %.4f [worst_slack -min]] ns"
}

set route_args [list -output_drc $report_dir/functional_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/functional_eco_antennas.log
if {![design_is_routed]} {
  error "functional eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
