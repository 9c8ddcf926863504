# Routed channel utilization and the plain channels between channel instances

source [file join [file dirname [info script]] common.tcl]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

run_check "floorplan" {
  set channel_database [input_file CHANNEL_ROUTED_DB]
  set top_database [input_file TOP_ROUTED_DB]
  set goal [input_number UTILIZATION_GOAL]
  lassign [input UTILIZATION_BAND] band_min band_max
  set plain_limit [input_number PLAIN_CHANNEL_LIMIT]

  # Channel: cells over the core less the SRAMs and their halos
  set block [read_layout $channel_database]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set keepouts {}
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      if {$halo eq "NULL"} { error "[$inst getName] has no halo in $channel_database" }
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [box_area_um2 $box $dbu]}]
      lappend keepouts [list [$inst getName] \
        [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
        [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]]
    } elseif {[logic_cell $master]} {
      set cell_area [expr {$cell_area + [box_area_um2 [$inst getBBox] $dbu]}]
      incr cells
    }
  }
  if {![llength $keepouts] || !$cells} { error "$channel_database holds [llength $keepouts] macros and $cells cells" }
  set keepout_area 0.0
  foreach first $keepouts {
    foreach second $keepouts {
      if {[lindex $first 0] < [lindex $second 0] && [overlap [lrange $first 1 end] [lrange $second 1 end]]} {
        error "keep-outs of [lindex $first 0] and [lindex $second 0] overlap"
      }
    }
    lassign $first name x1 y1 x2 y2
    set keepout_area [expr {$keepout_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  }
  set core_area [box_area_um2 $core $dbu]
  set free_area [expr {$core_area - $keepout_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "%s: %d cells, %.0f um2, core %.0f um2, SRAMs %.0f um2, with halos %.0f um2" \
    $channel_database $cells $cell_area $core_area $macro_area $keepout_area]
  puts [format "utilization over the core less the SRAMs alone: %.1f%%" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  figure [expr {$utilization >= $band_min && $utilization <= $band_max}] \
    "channel utilization, core less SRAMs and halos" [format "%.1f%% (goal %.0f%%)" $utilization $goal] \
    [format "%.1f to %.1f%%" $band_min $band_max]

  # Top: gap between the facing edges of the instances on either side of
  # each plain channel
  set block [read_layout $top_database]
  set dbu [$block getDbUnitsPerMicron]
  puts "$top_database"
  foreach {first second} {u_channel0 u_channel1 u_channel2 u_channel3} {
    set boxes {}
    foreach name [list $first $second] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no $name in $top_database" }
      if {![[$inst getMaster] isBlock]} { error "$name is not a macro in $top_database" }
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { error "$name is not placed" }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $boxes a b
    set across_x [expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
    set across_y [expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
    set width [expr {max($across_x, $across_y) / double($dbu)}]
    figure [expr {$width > 0 && $width <= $plain_limit}] "plain channel between $first and $second" \
      [format "%.2f um" $width] [format "0 to %.2f um" $plain_limit]
  }
}
