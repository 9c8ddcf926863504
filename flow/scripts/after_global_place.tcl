# After global placement: scan chains, then the spare cells, which join none
source [file join $::env(FLOW_PROJECT) flow scripts scan_stitch.tcl]
source [file join $::env(FLOW_PROJECT) flow scripts spare_cells.tcl]
