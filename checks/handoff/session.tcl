# Hand-off set of one level, mode and corner, read in a fresh OpenSTA session

source [file join [file dirname [info script]] .. static common.tcl]

proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

run_check "handoff [input LEVEL] [input MODE] [input ROLE]" {
  set level [input LEVEL]
  set work [input WORK]
  set name [input MODE]_[input ROLE]
  set tolerance [input_number SLACK_TOLERANCE]

  # Liberty, netlist, constraints, parasitics
  foreach lib [input LIBS] {
    if {![file readable $lib]} { error "no Liberty file $lib" }
    read_liberty $lib
  }
  read_verilog [input_file NETLIST]
  link_design $level
  read_sdc [input_file SDC]
  read_spef [input_file SPEF]

  # Timer settings that sign-off adds to the constraints
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Every driver with a load must be annotated.
  set report [file join $work annotation_${level}_$name.txt]
  report_parasitic_annotation -report_unannotated > $report
  set input [open $report]
  set text [read $input]
  close $input
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    error "can't read $report"
  }
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
  set loaded {}
  foreach driver [split [string trim $listing] \n] {
    set driver [string trim $driver]
    if {$driver eq ""} continue
    set pin [get_pins -quiet $driver]
    if {![llength $pin] && [llength [get_ports -quiet $driver]]} { set pin [sta::get_port_pin [get_ports $driver]] }
    if {![llength $pin]} { error "$report names $driver, which is no pin or port" }
    if {[has_load $pin]} { lappend loaded $driver }
  }
  figure [expr {![llength $loaded] && !$partial}] "$level $name annotation" \
    [format "%d drivers unannotated, %d of them with a load%s, %d partly annotated" \
       $unannotated [llength $loaded] [expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}] $partial] \
    "no loaded driver unannotated"

  # Worst slacks against sign-off's
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst) > 1e6} { error "no constrained $check path" }
    set signed [input_number SIGNOFF_[string toupper $check]]
    set difference [expr {$worst - $signed}]
    figure [expr {abs($difference) <= $tolerance}] "$level $name $check" \
      [format "%.6f ns, sign-off %.6f ns, difference %+.2f ps" $worst $signed [expr {$difference * 1000}]] \
      [format "within %.1f ps" [expr {$tolerance * 1000}]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 \
      > [file join $work ${check}_${level}_$name.rpt]
  }
}
