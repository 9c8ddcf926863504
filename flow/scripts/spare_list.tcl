# Spare cells of a routed level, by cluster, as a reStructuredText table
# ROUTED_DB is the level's database and OUTPUT the file written.
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clusters {}
set kinds {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
  if {$kind eq "tie"} continue
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $kind [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict incr kinds "$kind [[$inst getMaster] getName]"
}
if {[dict size $clusters] == 0} {
  puts "spare list: no spare cell in $::env(ROUTED_DB)"
  exit 1
}

set out [open $::env(OUTPUT) w]
set rule "========  ===========  ===========  ==========  ==========  =========================================="
puts $out $rule
puts $out "Cluster   Centre x um  Centre y um  Span x um   Span y um   Cells"
puts $out $rule
foreach cluster [lsort -integer [dict keys $clusters]] {
  set xs {}
  set ys {}
  set count {}
  foreach cell [dict get $clusters $cluster] {
    lassign $cell kind master x y
    lappend xs $x
    lappend ys $y
    dict incr count $kind
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set sum_x 0.0
  set sum_y 0.0
  foreach x $xs { set sum_x [expr {$sum_x + $x}] }
  foreach y $ys { set sum_y [expr {$sum_y + $y}] }
  set cells {}
  dict for {kind number} $count { lappend cells "$number $kind" }
  puts $out [format "%-8s  %11.1f  %11.1f  %10.1f  %10.1f  %s" spare_$cluster \
    [expr {$sum_x / [llength $xs]}] [expr {$sum_y / [llength $ys]}] \
    [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] [join $cells ", "]]
}
puts $out $rule
puts $out ""
puts $out "Kinds: [join [lmap {kind number} $kinds {format "%s %d" $kind $number}] ", "]"
close $out
puts "spare list: [dict size $clusters] clusters, $::env(OUTPUT)"
