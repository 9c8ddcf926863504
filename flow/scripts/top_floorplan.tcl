# Top floorplan: four channels around the spine, pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Channels
# Each channel is drawn in the channel 0 frame, with its pins on the east
# edge. The copies are mirrored so that every pin edge faces the spine and
# the delay-line SRAMs sit at the die's north and south edges.
set channel_master mcc_channel
set master [[ord::get_db] findMaster $channel_master]
set channel_width [expr {[$master getWidth] / double($dbu)}]
set channel_height [expr {[$master getHeight] / double($dbu)}]

set west_x $core_llx
set east_x [expr {$core_urx - $channel_width}]
set south_y $core_lly
set north_y [expr {$core_ury - $channel_height}]
set plan [list \
  u_channel0 [list $west_x $north_y R0] \
  u_channel1 [list $west_x $south_y MX] \
  u_channel2 [list $east_x $north_y MY] \
  u_channel3 [list $east_x $south_y R180]]

set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $channel_master} continue
  set name [$inst getName]
  if {![dict exists $plan $name]} {
    utl::error FLW 911 "Channel instance $name has no planned place."
  }
  lassign [dict get $plan $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] 0
  incr found
}
if {$found != 4} { utl::error FLW 912 "Found $found channels, expected 4." }

set spine_left [expr {$west_x + $channel_width}]
set spine_right $east_x
set gap_bottom [expr {$south_y + $channel_height}]
set gap_top $north_y

# Plain channels
# The two plain channels hold only repeaters. Soft blockages keep the
# global placer's logic in the spine, so that the top's registers stay
# within reach of one clock trunk, and leave the channels open to the
# buffers that repair places later.
foreach {x1 x2} [list $core_llx $spine_left $spine_right $core_urx] {
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($gap_top * $dbu)}]]
  $blockage setSoft
}

# Pins
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}

proc ports_in_order {block bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string match "${base}\\\[*\\\]" $name]} { lappend bits $name }
    }
    if {![llength $bits]} { utl::error FLW 913 "Port $base is missing from the netlist." }
    lappend names {*}[lsort -increasing -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits]
  }
  return $names
}

# Spreads the pins evenly between two points on one die edge, on the
# layer's track grid.
proc place_edge {names layer edge from to track} {
  global die_urx die_ury
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  if {$step < 2 * $track} { utl::error FLW 914 "The $edge pin span is too short for [llength $names] pins." }
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) / $track) * $track}]
    switch $edge {
      north { set location [list $along $die_ury]; set size {0.2 1.0} }
      south { set location [list $along 0.0]; set size {0.2 1.0} }
      west  { set location [list 0.0 $along]; set size {1.0 0.2} }
      east  { set location [list $die_urx $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Clocks, resets and AXI4-Lite over the register file at the north end of
# the spine; scan at its south end.
set north [ports_in_order $block {clk_core clk_cfg scan_clk rst_core_n rst_cfg_n
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
  s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid
  s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready}]
set south [ports_in_order $block {scan_mode scan_en scan_in scan_out}]
place_edge $north Metal2 north [expr {$spine_left + $halo_x + 5.0}] [expr {$spine_right - $halo_x - 5.0}] 0.48
place_edge $south Metal2 south [expr {$spine_left + $halo_x + 5.0}] [expr {$spine_right - $halo_x - 5.0}] 0.48

# Samples in on the west edge and the composite out on the east edge, each
# in the mouth of the plain channel that leads to the spine.
set west [ports_in_order $block {in_valid in_tag in_frame in_data tref_pulse}]
set east [ports_in_order $block {out_valid out_data}]
place_edge $west Metal3 west [expr {$gap_bottom + $halo_y}] [expr {$gap_top - $halo_y}] 0.42
place_edge $east Metal3 east [expr {$gap_bottom + $halo_y}] [expr {$gap_top - $halo_y}] 0.42

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 915 "Port [$bterm getName] has no planned edge."
  }
}
