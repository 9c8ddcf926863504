# Antenna diodes at the SRAM inputs
# check_antennas passed every SRAM input of r12's channel, but the kit's
# antenna deck, with a diode counted only by its own area, flagged three nets
# into SRAM inputs at cumulative ratios of 203 to 247 against 200. A diode
# goes beside each SRAM input that a logic cell drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue

    # Tie cells and the clock tree are left alone
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]] || [$master isBlock]} continue
    if {[$iterm getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} continue

    set box [$iterm getBBox]
    set cell [odb::dbInst_create $block $diode "sram_antenna_[incr count]"]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
puts "SRAM antennas: $count diodes"
global_connect
detailed_placement
