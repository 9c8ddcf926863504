# Area of the hold buffers against the standard-cell area, per level

source [file join [file dirname [info script]] common.tcl]

run_check "hold buffers" {
  set limit [input_number HOLD_SHARE_LIMIT]

  # Rows of hold_share.tsv for the skew schedule report, renamed into place
  # only once complete
  set table_path [file join [input STATIC_BUILD] hold_share.tsv]
  file delete $table_path
  set table [open $table_path.part w]

  foreach {level variable} {mcc_channel CHANNEL_ROUTED_DB mcc_top TOP_ROUTED_DB} {
    set database [input_file $variable]
    set block [read_layout $database]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cell_count 0
    set hold_area 0.0
    set hold_count 0
    set other_delay_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![logic_cell $master]} continue
      set area [box_area_um2 [$inst getBBox] $dbu]
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
      } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr other_delay_cells
      }
    }
    if {$cell_area == 0} { error "no standard cells in $database" }
    puts [format "%s: %d hold buffers of %.0f um2 in %.0f um2 of cells; %d delay cells not named hold*" \
      $database $hold_count $hold_area $cell_area $other_delay_cells]
    set share [expr {100.0 * $hold_area / $cell_area}]
    set ok [expr {$share < $limit}]
    figure $ok "$level hold buffer share" [format "%.2f%%" $share] [format "under %.1f%%" $limit]
    puts $table [join [list hold $level $database $hold_count [format %.0f $hold_area] $cell_count [format %.0f $cell_area] \
      $other_delay_cells [format %.2f $share] [format %.1f $limit] [expr {$ok ? "PASS" : "FAIL"}]] \t]
  }

  puts $table "end\t$::failures"
  close $table
  file rename -force $table_path.part $table_path
}
