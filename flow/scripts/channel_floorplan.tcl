# Channel floorplan in the channel 0 frame, with the spine to the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die_urx [expr {[[$block getDieArea] xMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site_width 0.48

# SRAMs by master, told apart by their place in the hierarchy
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach role {u_ram_low u_ram_high u_table} {
    if {[string match "*${role}*" [$inst getName]]} { dict lappend srams $role $inst }
  }
}
foreach role {u_ram_low u_ram_high u_table} {
  if {![dict exists $srams $role] || [llength [dict get $srams $role]] != 1} {
    utl::error FLW 901 "Expected exactly one $sram_master under $role."
  }
}

# The delay-line banks sit on the north edge with their pins facing south, the
# high bank one halo in from the spine edge. The table sits under it on the
# south edge, mirrored so that its pins face north.
set east_x [expr {$core_llx + floor(($core_urx - $halo_x - $sram_width - $core_llx) / $site_width) * $site_width}]
set west_x [expr {$core_llx + floor(($east_x - 2 * $halo_x - $sram_width - $core_llx) / $site_width) * $site_width}]
set north_y [expr {$core_ury - $sram_height}]
set plan [list \
  u_ram_high [list $east_x $north_y R0] \
  u_ram_low  [list $west_x $north_y R0] \
  u_table    [list $east_x $core_lly MX]]

set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach {role place} $plan {
  set inst [lindex [dict get $srams $role] 0]
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  $inst setHalo $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu 0
}

# Pins
# Every signal pin is on the spine edge, north to south in the order of the
# datapath: samples in, delay and loop status, clock and scan, NCO, outputs,
# and last the table port, nearest the table SRAM. The pins keep clear of the
# SRAM bands so that no pin is walled in by a macro.
set pin_order {
  in_strobe in_frame in_sample
  delay_setting enable relock
  locked sample_missing sample_double
  rst_n clk scan_mode scan_en scan_in scan_out
  nco_freq
  out_frame out_mu out_i out_q
  table_request table_write table_address table_write_data table_byte_enable
  table_done table_error table_read_data
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}

set pins {}
set placed [dict create]
foreach base $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string match "${base}\\\[*\\\]" $name]} { lappend bits $name }
  }
  if {![llength $bits]} { utl::error FLW 902 "Port $base is missing from the netlist." }
  foreach name [lsort -decreasing -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits] {
    lappend pins $name
    dict set placed $name 1
  }
}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 903 "Port [$bterm getName] has no place on the spine edge."
  }
}

# Each pin runs from the die edge to the core edge, so that the abstract's
# obstruction can stop at the core and leave the pins open to the top.
set track 0.42
set pin_top [expr {$north_y - $halo_y - 5.0}]
set pin_bottom [expr {$core_lly + $sram_height + $halo_y + 5.0}]
set pin_step [expr {($pin_top - $pin_bottom) / ([llength $pins] - 1)}]
if {$pin_step < 2 * $track} {
  utl::error FLW 904 "Spine edge too short for [llength $pins] pins."
}
set index 0
foreach name $pins {
  set y [expr {round(($pin_top - $index * $pin_step) / $track) * $track}]
  place_pin -pin_name $name -layer Metal3 -location [list $die_urx $y] \
    -pin_size {4.8 0.2} -force_to_die_boundary
  incr index
}
