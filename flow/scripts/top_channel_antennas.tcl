# Antenna diodes at the channels' edges
# The channel's abstract carries no antenna areas, so check_antennas can't
# see wires that end on its pins. A diode goes beside each channel input and
# beside each gate that a channel output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach channel [$block getInsts] {
  if {[[$channel getMaster] getName] ne "mcc_channel"} continue
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places {}
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $channel && [$sink isInputSignal]} { lappend places [[$sink getInst] getBBox] }
      }
    }
    foreach box $places {
      set cell [odb::dbInst_create $block $diode "channel_antenna_[incr count]"]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "channel antennas: $count diodes"
global_connect
detailed_placement
