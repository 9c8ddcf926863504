# Placed-channel gate for CI: constraints, macros and supplies
# Runs in the flow's environment with CHECK_SDC naming one mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints
if {![check_setup -verbose]} {
  fail "check_setup reports unclocked, unconstrained or looping logic under [file tail $::env(CHECK_SDC)]"
}
report_worst_slack -max
report_tns

# Macros: inside the die, on the manufacturing grid, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] is outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "[$inst getName] is off the manufacturing grid at $x $y" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "ci_place_checks: $failures failure(s)"
  exit 1
}
puts "ci_place_checks: passed under [file tail $::env(CHECK_SDC)]"
