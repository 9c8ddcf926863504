# Worst paths that the flow's own timing sees on a globally routed database:
# the stage's constraints, the flow's layer RC and the global route's
# parasitics, as the global route stage's repair saw them. Reads
# WORST_PATHS_ODB and its .sdc from the variant's results.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(WORST_PATHS_ODB)]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "worst paths: $stage.odb holds no global route"
}
estimate_parasitics -global_routing

# One line a check, for checks/static/worst_paths.py
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "worst paths: no $check path in $stage.odb"
  }
  puts "worst paths: $check [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
