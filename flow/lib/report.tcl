# ----------------------------------------------------------------------------
# report.tcl : stage reports, figures and pictures
# ----------------------------------------------------------------------------

proc report_line_to {handle args} {
  puts $handle [format {*}$args]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Standard cells by kind: {count area slvt_count flops taps}
proc report_cell_counts {} {
  set count 0
  set area 0.0
  set slvt 0
  set flops 0
  set taps 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr count
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
      incr buffers
    }
  }
  return [dict create cells $count area $area slvt $slvt flops $flops taps $taps buffers $buffers]
}

# Utilization of a region: cell area with its centre inside, over the
# region's row area less macros and placement blockages
proc report_region_util {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set rx1 [um $x1]
  set ry1 [um $y1]
  set rx2 [um $x2]
  set ry2 [um $y2]

  # Row area inside the region, less the hard blockages that cover it
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [expr {max([$box yMin], $ry1)}]
    set y2 [expr {min([$box yMax], $ry2)}]
    set x1 [expr {max([$box xMin], $rx1)}]
    set x2 [expr {min([$box xMax], $rx2)}]
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    set covered {}
    foreach cut $blockages {
      if {[$cut yMin] < $y2 && [$cut yMax] > $y1 && [$cut xMin] < $x2 && [$cut xMax] > $x1} {
        lappend covered [list [expr {max([$cut xMin], $x1)}] [expr {min([$cut xMax], $x2)}]]
      }
    }
    set length [expr {$x2 - $x1}]
    set reach $x1
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span a b
      set a [expr {max($a, $reach)}]
      if {$b > $a} {
        set length [expr {$length - ($b - $a)}]
        set reach $b
      }
    }
    set free [expr {$free + [to_um $length] * [to_um [expr {$y2 - $y1}]]}]
  }

  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $rx1 && $cx < $rx2 && $cy >= $ry1 && $cy < $ry2} {
      set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return [list $used $free [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc report_slack {scene min_max} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
  return [sta::format_time $slack 1]
}

proc report_total_negative {scene min_max} {
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]
  return [sta::format_time $total 1]
}

# The core, then each region that the floorplan made, as {name box ...}
proc report_regions {} {
  set regions [list core [flow_core]]
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [$region getName] [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  return $regions
}

proc report_timing_figures {} {
  return [dict create \
    setup_wns [report_slack slow max] setup_tns [report_total_negative slow max] \
    hold_wns [report_slack fast min] hold_tns [report_total_negative fast min]]
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

proc report_floorplan {path} {
  global level_start_util kit_row_height
  set cells [report_cell_counts]
  set cell_area [dict get $cells area]
  set macro_area [flow_macro_area]
  set core_area [flow_core_area]
  lassign [flow_die] x1 y1 x2 y2
  set core [[ord::get_db_block] getCoreArea]
  set core_height [to_um [$core dy]]
  set margin_x [expr {($x2 - $x1) - [to_um [$core dx]]}]


  set handle [open $path w]
  report_line_to $handle "%-28s %10.2f x %.2f um" die [expr {$x2 - $x1}] [expr {$y2 - $y1}]
  report_line_to $handle "%-28s %10.2f x %.2f um" core [to_um [$core dx]] $core_height
  report_line_to $handle "%-28s %10d" "standard cells" [dict get $cells cells]
  report_line_to $handle "%-28s %10d" "flops" [dict get $cells flops]
  report_line_to $handle "%-28s %10d" "taps" [dict get $cells taps]
  report_line_to $handle "%-28s %10.1f um2" "cell area" $cell_area
  report_line_to $handle "%-28s %10.1f um2" "macro area" $macro_area
  report_line_to $handle "%-28s %10.1f um2" "core area" $core_area
  report_line_to $handle "%-28s %10.1f %%" "start utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # The width that gives a block its start utilization at this height
  if {[info exists level_start_util]} {
    set width [expr {($cell_area + $macro_area) / $level_start_util / $core_height + $margin_x}]
    report_line_to $handle "%-28s %10.2f um" "width for [expr {round(100 * $level_start_util)}]% at this height" $width
  }
  close $handle
  puts [exec cat $path]
}

proc report_placement {path} {
  set cells [report_cell_counts]
  set timing [report_timing_figures]
  set handle [open $path w]
  report_line_to $handle "%-28s %10d" "standard cells" [dict get $cells cells]
  report_line_to $handle "%-28s %10d" "flops" [dict get $cells flops]
  report_line_to $handle "%-28s %10d" "buffers and inverters" [dict get $cells buffers]
  report_line_to $handle "%-28s %10d" "taps" [dict get $cells taps]
  report_line_to $handle "%-28s %10.1f um2" "cell area" [dict get $cells area]
  report_line_to $handle "%-28s %10.1f %%" "SLVT cells" [expr {100.0 * [dict get $cells slvt] / max(1, [dict get $cells cells])}]
  report_line_to $handle "%-28s %10.1f %%" "utilization of the core" \
    [expr {100.0 * ([dict get $cells area] + [flow_macro_area]) / [flow_core_area]}]
  foreach {name box} [report_regions] {
    lassign [report_region_util {*}$box] used free percent
    report_line_to $handle "%-28s %10.1f %%   (%.0f of %.0f um2)" "utilization $name" $percent $used $free
  }
  report_line_to $handle "%-28s %10s ps" "setup WNS, slow" [dict get $timing setup_wns]
  report_line_to $handle "%-28s %10s ps" "setup TNS, slow" [dict get $timing setup_tns]
  report_line_to $handle "%-28s %10s ps" "hold WNS, fast" [dict get $timing hold_wns]
  report_line_to $handle "%-28s %10s ps" "hold TNS, fast" [dict get $timing hold_tns]
  report_line_to $handle "%-28s %10d s" "stage run time" [flow_elapsed]
  close $handle
  puts [exec cat $path]
}

proc report_paths {path} {
  report_checks -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > [file rootname $path]_failing.rpt
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $path
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# The picture is drawn without a display
proc report_picture {path} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $path
}
