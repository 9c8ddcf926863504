# Logic netlist of a placed or routed database, from NETLIST_DB into NETLIST_FILE

read_db $::env(NETLIST_DB)

# Fill, decap, antenna diodes and taps have no function, and masters
# without signal pins are dropped as well, as the flow's final write does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
        || $signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [llength $physical] physical-only masters left out"
