# Flat session: mcc_top with its four channels, slow and fast corners

source [file join [file dirname [info script]] common.tcl]

set flat_mode [input FLAT_MODE]
set flat_work [input STATIC_BUILD]
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $flat_work

# ORFS writes a flat layout's names with '/' inside them under DIVIDER /,
# and the reader would take every '/' for a level of hierarchy. Such a file
# is read from a copy that declares DIVIDER | instead.
proc spef_for_reading {path} {
  set input [open $path r]
  set header {}
  set divider ""
  while {[gets $input line] >= 0} {
    lappend header $line
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  if {$divider eq ""} {
    close $input
    error "no *DIVIDER in the header of $path"
  }
  if {$divider ne "/"} {
    close $input
    return $path
  }
  set copy [file join $::flat_work spef [string map {/ _} [string trimleft [file normalize $path] /]]]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    close $input
    return $copy
  }
  file mkdir [file dirname $copy]
  set output [open $copy.part w]
  puts $output [join [lreplace $header end end "*DIVIDER |"] \n]
  fcopy $input $output
  close $input
  close $output
  file rename -force $copy.part $copy
  return $copy
}

# Files
set channel_netlist [input_file CHANNEL_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set corner_files [dict create \
  slow [list [input FLAT_SLOW_LIBS] [input_file TOP_SPEF_SLOW] [input_file CHANNEL_SPEF_SLOW]] \
  fast [list [input FLAT_FAST_LIBS] [input_file TOP_SPEF_FAST] [input_file CHANNEL_SPEF_FAST]]]
set flat_sdc [input_file FLAT_SDC]
puts "mode $flat_mode, constraints $flat_sdc"
puts "netlists: $top_netlist, $channel_netlist"
dict for {corner files} $corner_files {
  lassign $files libs top_spef channel_spef
  puts "$corner: parasitics $top_spef, $channel_spef (channel in $channels)"
  puts "$corner: liberty $libs"
}
foreach {index level} {1 top 2 channel} {
  if {[lindex [dict get $corner_files slow] $index] eq [lindex [dict get $corner_files fast] $index]} {
    puts "note: the $level's slow and fast corners read one SPEF, so its RC does not follow the corner"
  }
}

# Liberty
dict for {corner files} $corner_files {
  foreach lib [lindex $files 0] {
    if {![file readable $lib]} { error "no Liberty file $lib" }
    read_liberty $lib
  }
}

# Netlists
read_verilog $channel_netlist
read_verilog $top_netlist
link_design mcc_top
foreach name $channels {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || ![get_property $instance is_hierarchical] ||
      [get_property $instance ref_name] ne "mcc_channel"} {
    error "$name is not linked to the channel's netlist"
  }
}

# Parasitics, one named set a corner with the channel netlist's set under
# every instance. A later read of an unnamed set would replace the earlier.
set parasitics_read {}
dict for {corner files} $corner_files {
  lassign $files libs top_spef channel_spef
  set key [list $top_spef $channel_spef]
  if {[dict exists $parasitics_read $key]} {
    dict set corner_parasitics $corner [dict get $parasitics_read $key]
    continue
  }
  set name ${corner}_rc
  read_spef -name $name [spef_for_reading $top_spef]
  set channel_copy [spef_for_reading $channel_spef]
  foreach path $channels { read_spef -name $name -path $path $channel_copy }
  dict set parasitics_read $key $name
  dict set corner_parasitics $corner $name
}
dict for {corner files} $corner_files {
  define_scene $corner -liberty [lindex $files 0] -spef [dict get $corner_parasitics $corner]
}

# Every driver with a load must be annotated.
proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

proc unannotated_loaded_drivers {corner} {
  set report [file join $::flat_work annotation_${::flat_mode}_$corner.txt]
  sta::set_cmd_scene [sta::find_scene $corner]
  report_parasitic_annotation -report_unannotated > $report
  set input [open $report r]
  set text [read $input]
  close $input
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    error "can't read $report"
  }
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
  set loaded {}
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} { set pin [sta::get_port_pin [get_ports $name]] }
    if {![llength $pin]} { error "$report names $name, which is no pin or port" }
    if {[has_load $pin]} { lappend loaded $name }
  }
  return [list $unannotated $partial $loaded]
}
dict for {corner files} $corner_files {
  lassign [unannotated_loaded_drivers $corner] unannotated partial loaded
  puts [format "%s: %d drivers unannotated, %d with loads, %d partly annotated" \
    $corner $unannotated [llength $loaded] $partial]
  if {[llength $loaded] || $partial} {
    error "$corner parasitics miss [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly"
  }
}
sta::set_cmd_scene [sta::find_scene slow]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $flat_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
