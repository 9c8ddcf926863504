# Antenna ECO on a routed level, from the stricter deck's markers
# OpenROAD's antenna check reads each metal layer on its own, with a driver's
# diffusion counted, while the kit's deck adds the layers up. With a diode
# counted only by its own area, that deck flagged a top net of r13 at 200.1
# against 200 where check_antennas read 62.6 at the gate. So the stricter deck
# runs on the routed level's GDS, and this step puts a diode beside each
# flagged gate, on each signal input of its cell, then routes the changed nets
# again. Reads 6_final.odb and .sdc of the ECO variant and the marker list
# ANTENNA_MARKERS (x1 y1 x2 y2 ratio in um a line), writes 6_1_fill.odb and
# .sdc there, so that the flow's final report and GDS steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "antenna eco: no sg13g2_antennanp in the libraries"
}

set source [open $::env(ANTENNA_MARKERS)]
set markers {}
foreach line [split [read $source] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} {
    error "antenna eco: unread line in $::env(ANTENNA_MARKERS): $line"
  }
  lappend markers $line
}
close $source
puts "antenna eco: [llength $markers] flagged gate areas"

# A diode on a net at a point, legalized later
proc antenna_diode {block diode name net x y} {
  set cell [odb::dbInst_create $block $diode $name]
  if {$cell eq "NULL"} {
    error "antenna eco: $name is already in the database"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  return $cell
}

# The hardened block's pins that feed a gate under a point inside it. The
# block's own routed database (ANTENNA_BLOCK_DB) tells which cell lies under
# the point and which of its inputs come from the block's pins. In r24 the
# pin nearest the marker (table_address[6]) was not the gate's: the gates
# under r24's two markers inside u_channel1 are hold2687 on table_write and
# hold2796 on table_request.
proc antenna_block_pins {block x y} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {![info exists ::antenna_inner]} {
      if {![info exists ::env(ANTENNA_BLOCK_DB)] || ![file exists $::env(ANTENNA_BLOCK_DB)]} {
        error "antenna eco: a marker inside [$inst getName], and no block database in ANTENNA_BLOCK_DB"
      }
      set db [odb::dbDatabase_create]
      odb::read_db $db $::env(ANTENNA_BLOCK_DB)
      set ::antenna_inner [[$db getChip] getBlock]
    }
    set inner $::antenna_inner
    if {[$inner getName] ne [$master getName]} {
      error "antenna eco: ANTENNA_BLOCK_DB holds [$inner getName], not [$master getName]"
    }
    # The point in the block's own coordinates
    set die [$inner getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    set dx [expr {$x - [$box xMin]}]
    set dy [expr {$y - [$box yMin]}]
    switch [$inst getOrient] {
      R0 { set lx $dx; set ly $dy }
      MX { set lx $dx; set ly [expr {$height - $dy}] }
      MY { set lx [expr {$width - $dx}]; set ly $dy }
      R180 { set lx [expr {$width - $dx}]; set ly [expr {$height - $dy}] }
      default { error "antenna eco: [$inst getName] has orientation [$inst getOrient]" }
    }
    set lx [expr {$lx + [$die xMin]}]
    set ly [expr {$ly + [$die yMin]}]
    foreach cell [$inner getInsts] {
      set cell_master [$cell getMaster]
      if {[$cell_master isFiller] || [$cell_master isBlock]} continue
      set cell_box [$cell getBBox]
      if {$lx < [$cell_box xMin] || $lx > [$cell_box xMax] || $ly < [$cell_box yMin] || $ly > [$cell_box yMax]} continue
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          set pin [$inst findITerm [$bterm getName]]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend pins $pin
            puts "antenna eco: inside [$inst getName], [$cell getName] ([$cell_master getName]) takes [[$iterm getMTerm] getName] from the pin [$bterm getName]"
          }
        }
      }
    }
  }
  return $pins
}

# The standard cell under each marker's centre
set flagged [dict create]
set block_pins [dict create]
foreach marker $markers {
  lassign $marker x1 y1 x2 y2 ratio
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set found ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    # A gate inside a hardened block: the diode goes on the top's side of
    # the block's pins that feed it
    set pins [antenna_block_pins $block $x $y]
    if {![llength $pins]} {
      error "antenna eco: no standard cell, nor a block's gate fed from its pins, under the marker at ($x1, $y1), ratio $ratio"
    }
    foreach pin $pins {
      dict set block_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] $pin
      puts "antenna eco: marker at ($x1, $y1), ratio $ratio, inside [[$pin getInst] getName], at its pin [[$pin getMTerm] getName]"
    }
    continue
  }
  dict set flagged [$found getName] $found
  puts "antenna eco: marker at ($x1, $y1), ratio $ratio, on [$found getName] ([[$found getMaster] getName])"
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_PROJECT)/flow/scripts/global_route_layers.tcl
global_route -start_incremental

# A diode on each signal input net of each flagged cell, the clock aside.
# A spare cell's signal inputs are tie nets, so on a flagged spare flop the
# gate is its clock pin's, and the diode goes on its clock net: r24's channel
# GDS held spare_9_flop_0's clock pin at 201.0, hung by the tree builder on a
# trunk net 247 um away.
# ANTENNA_ECO_PREFIX names the diodes, so that a later ECO on a database
# that already holds this step's diodes gives its own new names
set prefix [expr {[info exists ::env(ANTENNA_ECO_PREFIX)] ? $::env(ANTENNA_ECO_PREFIX) : "eco_antenna_"}]
set nets [dict create]
set count 0
dict for {name inst} $flagged {
  set spare [string match spare_* $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set clock [expr {[$iterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"}]
    if {$spare} {
      if {!$clock} continue
    } elseif {$clock || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    set cell [antenna_diode $block $diode $prefix[incr count] $net {*}[$inst getLocation]]
    puts "antenna eco: [$cell getName] on [$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
dict for {name iterm} $block_pins {
  set net [$iterm getNet]
  if {[dict exists $nets [$net getName]]} continue
  dict set nets [$net getName] $net
  set box [$iterm getBBox]
  set cell [antenna_diode $block $diode $prefix[incr count] $net [$box xMin] [$box yMin]]
  puts "antenna eco: [$cell getName] on [$net getName] at block pin $name"
}
global_connect

# Only the diodes move in legalization
set kept {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna eco: $count diodes, [dict size $nets] nets rerouted"

global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_antenna_eco_drc.rpt -verbose 1

# The new routes can take another gate on a rerouted net over OpenROAD's own
# rule, which sign-off's antenna check applies: in r24 net4923, rerouted for
# a diode at u_ingress/channel_strobe[2], read 204.66 against 200 at
# u_regfile/u_ki_gate/u_cell/SCE on Metal4. As the flow's route step does,
# the router's diode repair and a second route follow, at most three rounds;
# on r24's database one round with one diode cleared it.
set violations [check_antennas]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_antenna_eco_drc.rpt -verbose 1
  set violations [check_antennas]
  puts "antenna eco: diode repair round $round, $violations nets over OpenROAD's rule"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_antenna_eco_antennas.log
if {$violations > 0} {
  error "antenna eco: $violations nets still break OpenROAD's antenna rule after three rounds of repair"
}
if {![design_is_routed]} {
  error "antenna eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
