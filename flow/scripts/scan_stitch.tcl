# Scan chains, stitched by location after global placement
# SCAN_CHAINS names a clock and the scan port bits that its registers fill,
# for example "clk_core:16,17 clk_cfg:18,19". Each clock's scan flops are cut
# into strips across the long side of their spread, one strip a chain, and
# each strip is walked in a serpentine. Registers stay on their own clock,
# so no chain needs a lockup latch.

proc scan_flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order within one strip: bands across the strip, alternating direction
proc scan_serpentine {insts band_axis band_width} {
  set keyed {}
  foreach inst $insts {
    set location [scan_flop_location $inst]
    set band [expr {[lindex $location $band_axis] / $band_width}]
    set position [lindex $location [expr {1 - $band_axis}]]
    if {$band % 2} { set position [expr {-$position}] }
    lappend keyed [list $band $position $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A buffer at a scan port, as the flow gives every other port before
# placement, when the scan ports still had no logic
proc scan_port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_port_buffer]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_port]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
}

proc scan_build_chain {index flops} {
  set block [ord::get_db_block]

  # A chain must not end on a synchronizer's first stage
  set last [lindex $flops end]
  if {[string match "*first_stage*" [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [scan_net_of [$inst findITerm Q] "scan_chain_${index}_[$inst getId]"]
  }

  # The port was tied low until now
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set sinks 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  scan_port_buffer $scan_in
  scan_port_buffer $scan_out
  puts "scan chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  foreach group $::env(SCAN_CHAINS) {
    lassign [split $group :] clock indices
    set indices [split $indices ,]

    set flops {}
    foreach cell [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    if {[llength $flops] < [llength $indices]} {
      error "scan_stitch: $clock has [llength $flops] scan flops for chains $indices"
    }

    # Strips across the long side of the spread
    set xs {}
    set ys {}
    foreach inst $flops {
      lassign [scan_flop_location $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [scan_flop_location $inst] $along] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }

    # Bands of 20 um across each strip
    set band_width [expr {20 * [$block getDbUnitsPerMicron]}]
    set count [llength $indices]
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set strip [lrange $sorted $first $last]
      scan_build_chain [lindex $indices $chain] [scan_serpentine $strip [expr {1 - $along}] $band_width]
    }
  }
}

scan_stitch
