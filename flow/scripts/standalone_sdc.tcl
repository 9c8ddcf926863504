# Stand-alone SDC of a routed level, one mode and corner a session

namespace eval ::standalone {
  variable calls {}
  variable depth 0
  variable references {}
  variable warnings {}
}

proc ::standalone::input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  return $::env($name)
}

proc ::standalone::input_file {name} {
  set path [input $name]
  if {![file isfile $path] || ![file readable $path]} { error "$name names no readable file: $path" }
  return $path
}

proc ::standalone::relative {path} {
  set root [string trimright $::standalone::root /]/
  if {[string first $root $path] == 0} { return [string range $path [string length $root] end] }
  return $path
}

proc ::standalone::read_parasitics {spef} {
  set input [open $spef]
  set divider ""
  while {[gets $input line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[string match {\*D_NET*} $line]} break
  }
  close $input
  if {$divider eq ""} { error "no *DIVIDER in the header of $spef" }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Calls of the command a statement runs, with Tcl's substitutions done
proc ::standalone::recorded {command real arguments} {
  variable depth
  if {$depth == 0} { lappend ::standalone::calls [list $command $arguments] }
  incr depth
  set code [catch {uplevel 1 [linsert $arguments 0 $real]} result options]
  incr depth -1
  return -options $options $result
}

proc ::standalone::evaluate {statement} {
  regexp {^\s*(\S+)} $statement -> command
  if {$command eq "set"} {
    uplevel #0 $statement
    return {}
  }
  if {[info commands ::$command] eq "" || ![string match ::sta::* [namespace origin ::$command]]} {
    error "can't write out a statement of $command: $statement"
  }
  set ::standalone::calls {}
  set saved ::standalone::real_$command
  rename ::$command $saved
  # The timer reads its callers' frames as lists, so no frame may expand args.
  proc ::$command {args} "::standalone::recorded [list $command] [list $saved] \$args"
  set code [catch {uplevel #0 $statement} result options]
  rename ::$command {}
  rename $saved ::$command
  if {$code} { return -options $options $result }
  if {[llength $::standalone::warnings]} {
    error "$statement: [join $::standalone::warnings {; }]"
  }
  return $::standalone::calls
}

# Entries of the output for an SDC file and the files it sources. The
# sign-off helper is sourced as it is, and its calls are not written out.
proc ::standalone::process {path helper} {
  set body {}
  foreach entry [statements $path] {
    lassign $entry above statement
    foreach line $above { lappend body [list line $line] }
    if {$statement eq ""} continue
    if {[regexp {^\s*source\s+(.+)$} $statement -> argument]} {
      set file [uplevel #0 [list subst $argument]]
      if {[file normalize $file] eq [file normalize $helper]} {
        uplevel #0 [list source $file]
      } else {
        lappend body {*}[process $file $helper]
      }
      continue
    }
    foreach call [evaluate $statement] {
      lassign $call command arguments
      if {$command in {set_input_delay set_output_delay}} {
        lappend body [list delay $command $arguments]
      } else {
        lappend body [list line [render $command $arguments]]
      }
    }
  }
  return $body
}

# Statements of an SDC file, each with the comment and blank lines above it
proc ::standalone::statements {path} {
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  set found {}
  set above {}
  set pending ""
  foreach line $lines {
    if {$pending eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} {
      lappend above $line
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend found [list $above [string trimright $pending]]
      set above {}
      set pending ""
    }
  }
  if {$pending ne ""} { error "$path ends inside a command" }
  lappend found [list $above ""]
  return $found
}

# Objects by name: [get_ports {...}] and so on, with whole buses as bus[*]
proc ::standalone::objects {value} {
  set kinds {Port ports Pin pins Clock clocks Instance cells Net nets LibertyCell lib_cells LibertyPort lib_pins}
  if {[catch {llength $value}] || ![llength $value]} { return "" }
  set kind ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return "" }
    if {![dict exists $kinds $type]} { error "can't name an object of type $type: $item" }
    if {$kind ne "" && $type ne $kind} { error "mixed objects in one argument: $value" }
    set kind $type
  }
  set names {}
  foreach item $value {
    switch $kind {
      Port - Clock - LibertyCell { lappend names [get_name $item] }
      LibertyPort { lappend names "[get_name [$item liberty_cell]]/[get_name $item]" }
      default { lappend names [get_full_name $item] }
    }
  }
  if {$kind eq "Port"} {
    set power {}
    foreach item $value {
      if {[sta::port_direction $item] in {power ground}} { lappend power [get_name $item] }
    }
    if {[llength $power]} { error "supply ports in a constraint: $power" }
    set names [buses $names]
  }
  if {[llength $names] == 1} {
    set words [list [lindex $names 0]]
  } elseif {[regexp {[\s{}"\\]} [join $names ""]]} {
    set words [list $names]
  } else {
    set words "{[join $names " "]}"
  }
  return "\[get_[dict get $kinds $kind] $words\]"
}

proc ::standalone::buses {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend bits $bus $bit }
  }
  set written {}
  set result {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend result $name
      continue
    }
    if {[dict exists $written $bus]} continue
    set all [llength [get_ports -quiet "$bus\[*\]"]]
    if {[llength [lsort -unique [dict get $bits $bus]]] == $all} {
      lappend result "$bus\[*\]"
      dict set written $bus 1
    } else {
      lappend result $name
    }
  }
  return $result
}

proc ::standalone::render {command arguments} {
  set words [list $command]
  foreach value $arguments {
    set named [objects $value]
    lappend words [expr {$named ne "" ? $named : [list $value]}]
  }
  return [join $words " "]
}

# Rise arrival of a clock at a register pin, in ns: min is early, max late
proc ::standalone::arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name corner edge
    if {$name eq $clock} { lappend found $time }
  }
  if {[llength $found] != 1} { error "[get_full_name $pin]: expected one $side arrival of $clock, found [llength $found]" }
  return [sta::time_sta_ui [lindex $found 0]]
}

# A port delay against a reference pin, as one line for each of min and max
proc ::standalone::port_delay {command arguments} {
  set flags {}
  set sides {}
  set clock ""
  set reference ""
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -min - -max { lappend sides [string range $word 1 end] }
      -clock { set clock [lindex $arguments [incr at]] }
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -add_delay - -rise - -fall { lappend flags $word }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command: option $word is not handled"
        }
        lappend positional $word
      }
    }
  }
  if {$reference eq ""} { return [list [render $command $arguments]] }
  if {[llength $positional] != 2} { error "$command: expected a delay and ports, got $positional" }
  lassign $positional delay ports
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} { set clock [get_name $clock] }
  if {![llength $sides]} { set sides {max min} }
  set lines {}
  foreach side $sides {
    # OpenSTA takes the reference pin's arrival on the path's own side, for
    # output delays too: late at -max, early at -min.
    set arrival [arrival $reference $clock $side]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    dict set ::standalone::references $clock [get_full_name $reference] 1
    lappend lines [join [list $command [format %.4f $value] -clock $clock -$side {*}$flags [objects $ports]] " "]
  }
  return $lines
}

set ::standalone::root [::standalone::input PROJECT_ROOT]
set database [::standalone::input_file ROUTED_DB]
set spef [::standalone::input_file SPEF]
set source_sdc [::standalone::input_file SOURCE_SDC]
set output [::standalone::input OUTPUT]
set level [::standalone::input LEVEL]
set mode [::standalone::input MODE]
set corner [::standalone::input CORNER]
set role [::standalone::input ROLE]
set run [::standalone::input RUN]
set commit [::standalone::input COMMIT]

set helper [::standalone::input_file SDC_HELPER]

# Session as sign-off sets it up
foreach lib [::standalone::input LIBS] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "$database holds [$block getName], not $level" }

# Under a kept module the tree builder escapes the slashes in its names.
# Where the database mixes both forms, sign-off's extraction names them
# plain, so they are renamed here on the same condition.
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $named { $object getName }] {[^\\]/}] >= 0} {
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
}
::standalone::read_parasitics $spef
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

# Constraints, statement by statement. A warning of the timer, such as a
# name that matches nothing, stops the session.
rename ::sta::sta_warn ::standalone::real_warn
proc ::sta::sta_warn {id message} {
  lappend ::standalone::warnings "Warning $id: $message"
  ::standalone::real_warn $id $message
}
cd $::standalone::root
set body [::standalone::process $source_sdc $helper]
set title ""
if {[lindex $body 0 0] eq "line" && [string match "#*" [lindex $body 0 1]]} {
  set title [string trimleft [lindex $body 0 1] "# "]
  set body [lrange $body 1 end]
}
if {$title eq ""} { error "$source_sdc does not begin with its title line" }

# Routed clocks and the analysis type, as sign-off adds them
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_name $clock]
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
::standalone::read_parasitics $spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Port delays against the timed state
set lines {}
foreach entry $body {
  lassign $entry kind first arguments
  if {$kind eq "line"} {
    lappend lines $first
  } else {
    lappend lines {*}[::standalone::port_delay $first $arguments]
  }
}

# Reference registers and the mean arrival of each clock
set arrivals {}
dict for {clock pins} $::standalone::references {
  lassign [::clock_arrival::measure $clock] name registers means
  if {[dict size $means] != 1} { error "$clock: expected the mean at one corner, found [dict size $means]" }
  set mean [sta::time_sta_ui [lindex $means 1]]
  foreach pin [dict keys $pins] {
    set object [get_pins $pin]
    lappend arrivals [format "#   %s at %s: early %.4f ns, late %.4f ns (mean arrival %.4f ns)" \
      $clock $pin [::standalone::arrival $object $clock min] [::standalone::arrival $object $clock max] $mean]
  }
}

set header [list \
  "# $title, $corner, stand-alone" \
  "# Generated by flow/scripts/standalone_sdc.tcl (make handoff) from [::standalone::relative $source_sdc]," \
  "# evaluated on [::standalone::relative $database]" \
  "# with the parasitics [::standalone::relative $spef]," \
  "# run $run, commit $commit. Rerun make handoff rather than edit it." \
  "#" \
  "# Port delays are plain numbers. Each is the budget of the source constraints" \
  "# plus the clock's arrival at the register nearest its mean arrival (the one" \
  "# that at_mean_arrival picks), in the routed level at this corner. Input" \
  "# delays add that arrival and output delays subtract it, the late one at -max" \
  "# and the early one at -min, as OpenSTA takes a reference pin's arrival under" \
  "# on-chip variation." \
  {*}$arrivals \
  "# Sign-off also times recovery, removal and clock gating checks, which are" \
  "# settings of the timer rather than constraints." \
  ""]
set footer [list "" "# Routed level: propagated clocks and on-chip variation"]
foreach clock $clocks { lappend footer "set_propagated_clock \[get_clocks [list $clock]\]" }
lappend footer "set_operating_conditions -analysis_type on_chip_variation"

file mkdir [file dirname $output]
set channel [open $output.part w]
set previous ""
foreach line [concat $header $lines $footer] {
  if {$line ne "" || $previous ne ""} { puts $channel $line }
  set previous $line
}
close $channel
file rename -force $output.part $output
puts [format "standalone sdc: %s %s %s: setup %.6f ns, hold %.6f ns in the source session, %s" \
  $level $mode $corner $setup $hold $output]
