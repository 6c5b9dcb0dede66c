# The mix and the cluster sizes come from spare_mix.txt, which scripts/spare_cells.py also reads to
# judge the final layout, so the two cannot drift apart.
namespace eval ::spare_cells {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  # settings
  variable mix {}
  variable units {}
  variable settings [dict create]
  set stream [open [file join [file dirname [info script]] spare_mix.txt]]
  foreach line [split [read $stream] \n] {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    switch [lindex $words 0] {
      cell { lappend mix [lindex $words 1] [lindex $words 2] }
      unit { lappend units [lindex $words 1] }
      default { dict set settings [lindex $words 0] [lindex $words 1] }
    }
  }
  close $stream
  foreach key {suffix registers_per_cluster regions region_registers search_radius_um density_bin_um tie_fanout} {
    if {![dict exists $settings $key]} { error "spare_cells: spare_mix.txt sets no $key" }
  }
  if {![llength $mix] || ![llength $units]} { error "spare_cells: spare_mix.txt lists no cells or no units" }

  proc master {name} {
    variable settings
    set full $name[dict get $settings suffix]
    set found [[ord::get_db] findMaster $full]
    if {$found eq "NULL"} { error "spare_cells: no master $full" }
    return $found
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Packs the cells {name master} into rows around the centre (dbu). Returns {name x y orient} for
  # each cell, or an empty list where the rows there cannot hold them.
  proc pack {cells cx cy} {
    variable rows
    variable row_height
    variable taken
    variable blockages
    variable core_y
    set length 0
    set widest 0
    foreach cell $cells {
      set width [[lindex $cell 1] getWidth]
      incr length $width
      set widest [expr {max($widest, $width)}]
    }
    set count [expr {max(1, round(sqrt(double($length) * $row_height) / $row_height))}]
    set span [expr {max($widest, int(ceil(1.15 * $length / $count)))}]
    set x0 [expr {$cx - $span / 2}]
    set y0 [expr {$cy - $count * $row_height / 2}]

    # the rows of the block, then the nearest rows beyond them
    set lines {}
    for {set i 0} {$i < $count + 4} {incr i} {
      set extra [expr {$i - $count}]
      set offset [expr {$extra < 0 ? $i : ($extra % 2 ? -1 - $extra / 2 : $count + $extra / 2)}]
      lappend lines [expr {$y0 + $offset * $row_height}]
    }
    set placed {}
    set queue $cells
    foreach line $lines {
      if {![llength $queue]} break
      set y [expr {$core_y + round(double($line - $core_y) / $row_height) * $row_height}]
      set row ""
      if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
          lassign $segment rx0 rx1
          if {$rx0 <= $x0 && $rx1 >= $x0 + $span} { set row $segment }
        }
      }
      if {$row eq ""} { return {} }
      lassign $row rx0 rx1 orient site
      set start [expr {$rx0 + int(ceil(double($x0 - $rx0) / $site)) * $site}]
      set end [expr {$start + $span}]
      foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 < $end && $start < $bx1 && $by0 < $y + $row_height && $y < $by1} { return {} }
      }
      set obstacles [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set x $start
      while {[llength $queue]} {
        lassign [lindex $queue 0] name master
        set right [expr {$x + [$master getWidth]}]
        if {$right > $end} break
        set blocked ""
        foreach obstacle $obstacles {
          lassign $obstacle ox0 ox1
          if {$ox0 < $right && $x < $ox1} { set blocked $ox1 }
        }
        if {$blocked ne ""} {
          set x [expr {$rx0 + int(ceil(double($blocked - $rx0) / $site)) * $site}]
          continue
        }
        lappend placed [list $name $x $y $orient]
        lappend obstacles [list $x $right]
        set queue [lrange $queue 1 end]
        set x $right
      }
    }
    if {[llength $queue]} { return {} }
    return $placed
  }

  if {[llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] spare_*]]} {
    error "spare_cells: the design already holds spare cells"
  }

  # rows, fixed cells and blockages
  set core [$block getCoreArea]
  variable core_y [$core yMin]
  variable rows [dict create]
  variable row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient] $site]
  }
  variable taken [dict create]
  variable blockages {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict for {y segments} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
  }
  set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? round($::env(MACRO_ROWS_HALO_X) * $dbu) : 0}]
  set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * $dbu) : 0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set macro_count [llength $blockages]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # registers by unit
  set registers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0 || $unit ni $units} continue
    dict lappend registers $unit [list $inst {*}[centre $inst]]
  }

  # Signal pins per bin of global placement. There is no congestion map at this stage, so the pin
  # count stands in for routing room.
  set bin [expr {round([dict get $settings density_bin_um] * $dbu)}]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { incr count }
    }
    lassign [centre $inst] x y
    dict incr pins "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]" $count
  }

  # manifest and cluster table
  set fanout [dict get $settings tie_fanout]
  set radius [expr {[dict get $settings search_radius_um] * $dbu}]
  set manifest [open $::env(RESULTS_DIR)/spare_cells.tsv w]
  puts $manifest "name\tmaster\tcluster\tx_um\ty_um"
  set summary [open $::env(RESULTS_DIR)/spare_clusters.tsv w]
  puts $summary "cluster\tunit\tregisters\tseed_x_um\tseed_y_um\tspot_x_um\tspot_y_um\tbin_pins\tbox_x0_um\tbox_y0_um\tbox_x1_um\tbox_y1_um"
  set spares 0
  set ties 0
  set total_clusters 0

  # Seeds, region by region of the clock tree: a unit gets clusters in each region that holds enough
  # of its registers, so that a unit spread along the strip has spares at both ends.
  set region_width [expr {double([$core dx]) / [dict get $settings regions]}]
  set seeds {}
  foreach unit $units {
    if {![dict exists $registers $unit]} { error "spare_cells: no registers of unit $unit" }
    set members [lsort -integer -index 1 [dict get $registers $unit]]
    set by_region [dict create]
    foreach member $members {
      set region [expr {min([dict get $settings regions] - 1, int(([lindex $member 1] - [$core xMin]) / $region_width))}]
      dict lappend by_region $region $member
    }
    set parts {}
    foreach region [lsort -integer [dict keys $by_region]] {
      set part [dict get $by_region $region]
      if {[llength $part] >= [dict get $settings region_registers]} { lappend parts $part }
    }
    if {![llength $parts]} { set parts [list $members] }
    foreach part $parts {
      set count [expr {max(1, round(double([llength $part]) / [dict get $settings registers_per_cluster]))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend seeds [list $unit [lrange $part [expr {$k * [llength $part] / $count}] \
          [expr {($k + 1) * [llength $part] / $count - 1}]]]
      }
    }
  }

  set k 0
  set previous ""
  foreach seed $seeds {
    lassign $seed unit group
    if {$unit ne $previous} {
      set k 0
      set clusters [llength [lsearch -all -index 0 $seeds $unit]]
      set previous $unit
    }
    incr k
    set sx 0.0
    set sy 0.0
    foreach member $group {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set sx [expr {round($sx / [llength $group])}]
    set sy [expr {round($sy / [llength $group])}]
    set cluster ${unit}_$k

    # Registers in the channels on both sides of a macro can average to a seed on the macro itself.
    # Such a seed moves straight south to the edge of the macro's halo, into the rows below the
    # macro row, so that the channels stay free for the staging registers and hold buffers.
    foreach blockage [lrange $blockages 0 [expr {$macro_count - 1}]] {
      lassign $blockage bx0 by0 bx1 by1
      if {$sx > $bx0 && $sx < $bx1 && $sy > $by0 && $sy < $by1} {
        puts [format "spare cells: %s seed (%.2f, %.2f) um lies on a macro, moved to y = %.2f um" $cluster \
          [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {double($by0) / $dbu}]]
        set sy $by0
      }
    }

    # cells in packing order, each tie driver ahead of the at most tie_fanout input pins that it holds
    set cells {}
    set loads {}
    set driver 0
    set used $fanout
    foreach {cell count} $mix {
      set master [master $cell]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend inputs [$mterm getName] }
      }
      for {set n 1} {$n <= $count} {incr n} {
        set name spare_${cluster}_${cell}_$n
        if {[llength $inputs] && $used + [llength $inputs] > $fanout} {
          incr driver
          set used 0
          lappend cells [list spare_${cluster}_tie_$driver [master TIELOx1]]
        }
        lappend cells [list $name $master]
        foreach pin $inputs { lappend loads [list $name $pin $driver] }
        incr used [llength $inputs]
      }
    }

    # The emptiest bin within reach of the seed where the block fits, the nearest of equals. A seed among
    # the line macros' channels may have no room within reach, so bins out to twice the reach follow,
    # nearest first.
    set candidates {}
    set farther {}
    set reach [expr {int(ceil(2.0 * $radius / $bin))}]
    set seed_x [expr {($sx - [$core xMin]) / $bin}]
    set seed_y [expr {($sy - [$core yMin]) / $bin}]
    for {set i [expr {$seed_x - $reach}]} {$i <= $seed_x + $reach} {incr i} {
      for {set j [expr {$seed_y - $reach}]} {$j <= $seed_y + $reach} {incr j} {
        set cx [expr {[$core xMin] + $i * $bin + $bin / 2}]
        set cy [expr {[$core yMin] + $j * $bin + $bin / 2}]
        set distance [expr {hypot($cx - $sx, $cy - $sy)}]
        if {$distance > 2 * $radius} continue
        set candidate [list [expr {[dict exists $pins "$i $j"] ? [dict get $pins "$i $j"] : 0}] $distance $cx $cy]
        if {$distance > $radius} { lappend farther $candidate } else { lappend candidates $candidate }
      }
    }
    set places {}
    foreach candidate [concat [lsort -integer -index 0 [lsort -real -index 1 $candidates]] [lsort -real -index 1 $farther]] {
      lassign $candidate bin_pins distance cx cy
      set places [pack $cells $cx $cy]
      if {[llength $places]} break
    }
    if {![llength $places]} {
      error "spare_cells: no room for cluster $cluster within [expr {2 * [dict get $settings search_radius_um]}] um of\
        ([expr {double($sx) / $dbu}], [expr {double($sy) / $dbu}])"
    }

    # cells and tie nets
    set masters [dict create {*}[concat {*}$cells]]
    set bx0 ""
    foreach place $places {
      lassign $place name x y orient
      set inst [odb::dbInst_create $block [dict get $masters $name] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      dict lappend taken $y [list [$box xMin] [$box xMax]]
      if {$bx0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
      }
      set bx0 [expr {min($bx0, [$box xMin])}]
      set by0 [expr {min($by0, [$box yMin])}]
      set bx1 [expr {max($bx1, [$box xMax])}]
      set by1 [expr {max($by1, [$box yMax])}]
      puts $manifest [format "%s\t%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {[string match *_tie_* $name]} {
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm L] connect $net
        incr ties
      } else {
        incr spares
      }
    }
    foreach load $loads {
      lassign $load name pin driver
      [[$block findInst $name] findITerm $pin] connect [$block findNet spare_${cluster}_tie_${driver}_net]
    }

    puts $summary [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $cluster $unit \
      [llength $group] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $bin_pins \
      [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
    puts [format "spare cells: %-12s cluster %d of %d, %4d registers, at (%.2f, %.2f) um, %.1f um from the seed,\
      %d pins in its bin, %d cells" $unit $k $clusters [llength $group] [expr {double($cx) / $dbu}] \
      [expr {double($cy) / $dbu}] [expr {$distance / $dbu}] $bin_pins [llength $places]]
    incr total_clusters
  }
  close $manifest
  close $summary

  # Supplies first: no pin of a dont_touch instance or net can be connected afterwards (ODB-0373).
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spare cells: $total_clusters clusters, $spares spare cells and $ties tie drivers"
}
