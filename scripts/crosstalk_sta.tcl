suppress_message STA 1212
foreach library $xtalk(libraries) { read_liberty $library }
read_db $xtalk(odb)

# with an early extraction, late paths read xtalk(spef) and early paths xtalk(early_spef)
proc read_parasitics {} {
    global xtalk
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $xtalk(spef)] 1]
    if {[info exists xtalk(early_spef)]} {
        read_spef -max -coupling_reduction_factor $xtalk(factor) $xtalk(spef)
        read_spef -min -coupling_reduction_factor $xtalk(early_factor) $xtalk(early_spef)
    } else {
        read_spef -coupling_reduction_factor $xtalk(factor) $xtalk(spef)
    }
    sta::set_path_divider /
}
read_parasitics

# constraints as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $xtalk(corner) SIGNOFF_ROLE $xtalk(role) SIGNOFF_MODE $xtalk(mode)] {
    set ::$name $value
    set ::env($name) $value
}
cd $xtalk(root)
foreach file $xtalk(constraints) { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# at_mean_arrival has timed the design already, and a net keeps the reduced model of that
# first timing until the parasitics are read again
read_parasitics

set facts [open $xtalk(facts) w]
proc emit {args} { puts $::facts [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
# the database escapes brackets and dots in its names, the timer does not
proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
        return [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
    }
    set net [$pin net]
    return [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
}
proc rule_of {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
        set net [sta::sta_to_db_net [$pin net]]
    }
    set rule [expr {$net eq "NULL" ? "NULL" : [$net getNonDefaultRule]}]
    return [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}

# annotation
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $text -> count]} { error "cannot read report_parasitic_annotation" }
    emit annotation [string map {" " _} $kind] $count
}

# worst slack, both sides
foreach side {max min} { emit worst $side [ns [sta::worst_slack_cmd $side]] }

# every endpoint of the bounded side
foreach end [sta::find_timing_paths -path_delay $xtalk(side) -group_path_count 100000000 -endpoint_path_count 1] {
    emit endpoint [get_full_name [$end pin]] [ns [$end slack]]
}

# worst paths and the nets on them, launch and capture clock included
set worst [sta::find_timing_paths -path_delay $xtalk(side) -group_path_count $xtalk(paths) -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach end [lrange $worst 0 $xtalk(paths)-1] {
    incr rank
    emit path $rank [ns [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
    set pins [[$end path] pins]
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} { lappend pins {*}[$capture pins] }
    foreach net [lsort -unique [lmap pin $pins { net_of $pin }]] {
        if {$net ne ""} { emit path_net $rank $net }
    }
}

# clock network
set clocked {}
foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::is_clock $pin] && [set name [net_of $pin]] ne "" && ![dict exists $clocked $name]} {
            dict set clocked $name [rule_of $pin]
        }
    }
    $pins finish
}
dict for {name rule} $clocked { emit clock_net $name $rule }

emit end
close $facts
