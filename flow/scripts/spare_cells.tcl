# Spare cells for metal-only changes, placed after global placement
# SPARE_SHARE is the spare cells' share of the level's logic cells. The core
# is cut into bins of SPARE_BIN um, and the clusters go to the bins in
# proportion to their logic cells, each at the centre of its bin's logic.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster
set cluster_cells {
  nand2 sg13g2_nand2_2 3
  nor2 sg13g2_nor2_2 3
  inv sg13g2_inv_2 3
  mux2 sg13g2_mux2_2 1
  buf sg13g2_buf_4 2
  flop sg13g2_sdfrbpq_1 1
  gate sg13g2_slgcp_1 1
}
set cluster_size 0
foreach {kind master count} $cluster_cells { incr cluster_size $count }

# The flop and the clock gate take the level's clock, because a register
# with a tied clock is an unclocked endpoint for the timer. Every other input
# is tied low, at most eight pins to a tie cell.
set clock_pins {CLK}
set tie_fanout 8

# Logic cells and their bins
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set logic 0
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {(($y - [$core yMin]) / $bin) * $columns + ($x - [$core xMin]) / $bin}]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y
    dict set bins $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  } else {
    dict set bins $key [list 1 $x $y]
  }
}
set clusters [expr {max(1, round($::env(SPARE_SHARE) * $logic / $cluster_size))}]
puts [format "spare cells: %d logic cells, %d clusters of %d cells" $logic $clusters $cluster_size]

# Clusters by largest remainder
set shares {}
set given 0
dict for {key entry} $bins {
  set exact [expr {double($clusters) * [lindex $entry 0] / $logic}]
  set whole [expr {int($exact)}]
  incr given $whole
  lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
set placed {}
set index 0
foreach share $shares {
  lassign $share key whole remainder
  if {$index < $clusters - $given} { incr whole }
  incr index
  if {$whole > 0} { lappend placed $key $whole }
}

# The clock net: SPARE_CLOCK names a port or an instance pin that drives it
if {[set port [$block findBTerm $::env(SPARE_CLOCK)]] ne "NULL"} {
  set clock_net [$port getNet]
} else {
  set clock_net [[[$block findInst [file dirname $::env(SPARE_CLOCK)]] findITerm [file tail $::env(SPARE_CLOCK)]] getNet]
}
if {$clock_net eq "NULL"} { error "spare cells: $::env(SPARE_CLOCK) drives no net" }
puts "spare cells: clocked from [$clock_net getName]"

proc spare_instance {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Clusters
# Spares are marked do-not-touch only once they are on their supplies, since
# global_connect skips do-not-touch cells. The flop and the clock gate are
# clock-tree sinks, which the tree builder moves to its leaf nets; they are
# marked at the end of the tree step (spare_cells_fixed).
set number 0
set untouchable {}
foreach {key count} $placed {
  lassign [dict get $bins $key] cells sum_x sum_y
  for {set copy 0} {$copy < $count} {incr copy} {
    set x [expr {$sum_x / $cells + $copy * 20 * $dbu}]
    set y [expr {$sum_y / $cells}]
    set prefix spare_[incr number]
    set inputs {}
    set insts {}
    foreach {kind master count_of_kind} $cluster_cells {
      for {set k 0} {$k < $count_of_kind} {incr k} {
        set inst [spare_instance $block $master ${prefix}_${kind}_$k $x $y]
        lappend insts $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getName] in $clock_pins} {
            $iterm connect $clock_net
          } else {
            lappend inputs $iterm
          }
        }
      }
    }

    # Ties
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set cell [spare_instance $block sg13g2_tielo ${prefix}_tie_$tie $x $y]
      set net [odb::dbNet_create $block ${prefix}_tie_${tie}_net]
      [$cell findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
      lappend untouchable $cell
      $net setDoNotTouch 1
      incr tie
    }
    foreach inst $insts {
      if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} { lappend untouchable $inst }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare cells: [$inst getName]/[$mterm getName] is left open"
    }
  }
}

# Supplies: the level's global connections were made before the spares
# existed, so they are applied again, and a spare left off a rail stops here.
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is off its supply"
    }
  }
}
puts [format "spare cells: %d clusters placed" $number]
