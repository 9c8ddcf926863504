# Netlist of a routed ORFS database for the flat session. ORFS's own
# 6_final.v leaves out the antenna diodes, which its SPEF still names, so
# here only cells without a signal pin are left out.

source [file join [file dirname [info script]] common.tcl]

if {[catch {
  set database [input_file ROUTED_DB]
  set netlist [input NETLIST]
  read_db $database
  set block [ord::get_db_block]
  set used {}
  foreach inst [$block getInsts] { dict set used [$inst getMaster] 1 }
  set physical {}
  foreach master [dict keys $used] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
  file mkdir [file dirname $netlist]
  write_verilog -remove_cells $physical $netlist.part
  file rename -force $netlist.part $netlist
  puts "$netlist from $database, without [lsort $physical]"
} message]} {
  puts "FAIL routed netlist: $message"
  exit 1
}
