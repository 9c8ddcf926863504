# Shared by the static checks: inputs, result lines and cell classes

set ::failures 0

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file isfile $path] || ![file readable $path]} {
    error "$name names no readable file: $path"
  }
  return $path
}

proc input_number {name} {
  set value [input $name]
  if {![string is double -strict $value]} { error "$name is not a number: $value" }
  return $value
}

# One line per figure
proc figure {ok label value limit} {
  if {!$ok} { incr ::failures }
  puts [format "%s %s: %s (limit %s)" [expr {$ok ? "PASS" : "FAIL"}] $label $value $limit]
}

proc ns {seconds} {
  return [format "%.3f ns" [expr {$seconds * 1e9}]]
}

# A check that stops on an error has failed, whatever it printed before.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: could not run: $message"
    puts stderr $::errorInfo
    exit 2
  }
  if {$::failures} {
    puts "$name: $::failures figure(s) failed"
    exit 1
  }
  puts "$name: all figures passed"
  exit 0
}

# Layout databases, each in a database of its own
proc read_layout {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "no design in $path" }
  return [$chip getBlock]
}

# Standard cells that hold logic: fill, decap, tap and antenna diodes are
# left out, and so are macros.
proc logic_cell {master} {
  if {[$master isBlock]} { return 0 }
  set type [$master getType]
  if {![string match CORE* $type]} { return 0 }
  return [expr {$type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc box_area_um2 {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
