# spare cells first, so that the chains are stitched among them and leave them out
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
