# Flat setup and hold of the whole block, one mode a session

source [file join [file dirname [info script]] common.tcl]

proc failing_endpoints {side corner} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
                      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$path_end slack] < 0} { incr count }
  }
  return $count
}

run_check "flat timing" {
  source [file join [file dirname [info script]] flat_load.tcl]
  set limit [input_number SLACK_LIMIT]
  puts "setup counts recovery checks and hold counts removal checks"

  # Setup and recovery at slow, hold and removal at both corners
  foreach {check side corner} {setup max slow hold min slow hold min fast} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack -$side -scene $corner]
    if {abs($worst) > 1e6} { error "no constrained $check path at $corner" }
    set total [sta::total_negative_slack -$side -scene $corner]
    set failing [failing_endpoints $side $corner]
    report_checks -path_delay $side -scenes $scene -group_path_count 20 -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 3 > [file join $flat_work flat_${flat_mode}_${check}_$corner.rpt]
    figure [expr {$worst >= $limit}] "$flat_mode $check $corner" \
      [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $worst $total $failing] \
      [format "WNS >= %.3f ns" $limit]
  }
}
