# The flow's constraints place the port budgets at the register nearest the mean clock arrival,
# which a helper of the sign-off installation finds at run time. The hand-off constraints name that
# register instead. It is found here once, with both corners loaded, so that one register serves
# both, and the written file reads in a plain OpenSTA session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set source flow/constraints/$mode.sdc

foreach {corner rc} {slow rcmax fast rcmin} {
  read_spef -corner $corner $views/chert_cac_$rc.spef
}
set stream [open $source]
set text [read $stream]
close $stream
set ::clock_tree_built 1
eval $text

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} { error "views: expected one reference register for clk, found [llength $chosen]" }
set label [string range [lindex $chosen 0] 4 end]
set pin $::clock_arrival::chosen([lindex $chosen 0])

# arrival of the reference register and the mean over all registers, each corner
sta::worst_slack_cmd max
set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
set figures {}
foreach {corner name} {slow SS fast FF} {
  if {![dict exists $arrivals $corner]} { error "views: no arrival of $label at the $corner corner" }
  set own [expr {[dict get $arrivals $corner] * 1e12}]
  set mean [mean_clock_arrival clk $corner]
  lappend figures [format "%.1f ps at %s (mean %.1f ps)" $own $name $mean]
  puts [format "views: %s reference %s, arrival %.1f ps at %s, mean %.1f ps" $mode $label $own $name $mean]
}

set reference "-clock clk -reference_pin \[get_pins {$label}\]"
set note "# Port budgets count from the clock arrival at the register nearest the mean arrival over all
# registers at both corners on the final layout, which is $label.
# Its arrival is [join $figures {, and }].
# The register was found by the sign-off installation's own helper (at_mean_arrival) with both
# corners loaded, and is named here so that the file reads without it."
set count 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^source .*sdc\.tcl$} $line]} continue
  if {[regexp {^set outside } $line]} {
    lappend lines $note
    incr count
    continue
  }
  if {[regexp {^create_clock } $line]} {
    lappend lines $line "# the block is timed with its own clock tree" "set_propagated_clock \[get_clocks clk\]"
    continue
  }
  lappend lines [string map [list "{*}\$outside" $reference] $line]
}
set text [join $lines \n]
if {$count != 1 || [string first "\$outside" $text] >= 0 || [string first "{*}" $text] >= 0} {
  error "views: $source does not have the expected form for the hand-off constraints"
}

set stream [open $views/chert_cac_$mode.sdc w]
puts $stream "# written by make views (flow/views_sdc.tcl) from $source and the final layout of the eco step"
puts -nonewline $stream $text
close $stream
