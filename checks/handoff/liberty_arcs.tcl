# Timing arcs of one level's Liberty view, one line each

if {[catch {
  read_liberty $::env(LIBERTY)
  set cells [get_lib_cells -quiet */$::env(LEVEL)]
  if {[llength $cells] != 1} { error "$::env(LIBERTY) holds [llength $cells] cells named $::env(LEVEL)" }
  set count 0
  foreach arcs [[lindex $cells 0] timing_arc_sets] {
    set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] bus_name]}]
    puts "arc $from [[$arcs to] bus_name] [$arcs role]"
    incr count
  }
  puts "arcs: $count"
} message]} {
  puts "FAIL liberty arcs: $message"
  exit 1
}
