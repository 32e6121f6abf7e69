# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of a level and its partitions
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib kit.tcl]

set level      $::env(LEVEL)
set mode       $::env(MODE)
set out_dir    $::env(OUT_DIR)
set corners    {slow fast}
file mkdir $out_dir
set report_file $out_dir/$level.$mode.rpt

# Copies of the hardened partition that each level holds
set partition        cfr_engine
set partition_counts {cfr_engine 0 cfr_top 8}

# Cells without a timing view that a routed netlist may list. They have no
# signal pins, so they are linked as empty black boxes.
set physical_cells {TAPCELL* FILLER* DECAP*}

set started [clock seconds]

# ============================================================================
# Results
# ============================================================================

set results {}
set figures {}

proc check {item passed text} {
  lappend ::results [list $item [expr {$passed ? 1 : 0}] $text]
}

proc cannot_run {item text} {
  check $item 0 "cannot run: $text"
}

proc report {text} {
  set handle [open $::report_file a]
  puts $handle $text
  close $handle
}

# Stage times go into the log
proc step {name} {
  puts [format "step %-22s at %5d s" $name [expr {[clock seconds] - $::started}]]
}

# File names may hold {corner}
proc corner_file {pattern corner} {
  return [string map [list "{corner}" $corner] $pattern]
}

# ============================================================================
# Inputs
# ============================================================================

proc level_inputs {} {
  global level corners partition_counts kit_macros libraries
  set files {}
  foreach corner $corners {
    set libraries($corner) [kit_libs $corner]
    foreach macro $kit_macros {
      lappend libraries($corner) [kit_macro_lib $macro]
    }
    lappend files {*}$libraries($corner)
    lappend files [corner_file $::env(SPEF) $corner]
    if {[dict get $partition_counts $level] > 0} {
      lappend files [corner_file $::env(PARTITION_SPEF) $corner]
    }
  }
  lappend files {*}$::env(NETLISTS) $::env(SDC)
  set missing {}
  foreach file [lsort -unique $files] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  check inputs [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength [lsort -unique $files]] files"}]
  return [expr {[llength $missing] == 0}]
}

# ============================================================================
# Netlist
# ============================================================================

proc read_netlists {} {
  global level corners libraries
  # The kit's suppression of warning 1212 uses OpenROAD's command
  suppress_msg 1212
  set read {}
  foreach corner $corners {
    foreach library $libraries($corner) {
      if {$library ni $read} {
        read_liberty $library
        lappend read $library
      }
    }
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design $level]} {
    cannot_run link "$level did not link"
    return 0
  }
  check link 1 "$level linked from [join [lmap netlist $::env(NETLISTS) {file tail $netlist}] {, }]"
  return 1
}

# Every leaf must have a timing view, except empty physical cells
proc check_black_boxes {} {
  global physical_cells
  set boxes {}
  set physical 0
  set leaves 0
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    set name [[$inst cell] name]
    set connected 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        incr connected
      }
    }
    $pins finish
    set empty_physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $name] && $connected == 0} {
        set empty_physical 1
      }
    }
    if {$empty_physical} {
      incr physical
    } else {
      lappend boxes "[get_full_name $inst] ($name)"
    }
  }
  $iterator finish
  dict set ::figures cells [expr {$leaves - $physical}]
  check black_boxes [expr {[llength $boxes] == 0}] \
    [expr {[llength $boxes] ? "[llength $boxes] instances without a timing view, [lrange $boxes 0 4] first" \
             : "[expr {$leaves - $physical}] timed cells, $physical empty physical cells"}]
}

# The level must hold its partitions as netlists, each copy linked
proc find_partitions {} {
  global level partition partition_counts
  set copies {}
  set boxes {}
  set iterator [[sta::top_instance] child_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    if {[[$inst cell] name] ne $partition} {
      continue
    }
    if {[$inst is_leaf]} {
      lappend boxes [get_full_name $inst]
    } else {
      lappend copies [get_full_name $inst]
    }
  }
  $iterator finish
  set expected [dict get $partition_counts $level]
  set text "[llength $copies] of $expected copies of $partition linked as netlists"
  if {[llength $boxes]} {
    append text ", [llength $boxes] black boxes ([lindex $boxes 0] first)"
  }
  if {$expected > 0 || [llength $boxes]} {
    check partitions [expr {[llength $copies] == $expected && [llength $boxes] == 0}] $text
  }
  return [lsort -dictionary $copies]
}

# ============================================================================
# Parasitics
# ============================================================================

# Each corner's parasitics are one named set that the level and every copy
# of the partition are read into. Reads without a name would each replace
# the corner's set, so only the last file would count.
proc read_parasitics {copies} {
  global corners libraries
  set plant [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
  set annotated {}
  foreach corner $corners {
    set reads [list [list "" [corner_file $::env(SPEF) $corner]]]
    foreach copy $copies {
      lappend reads [list $copy [corner_file $::env(PARTITION_SPEF) $corner]]
    }
    set faults {}
    foreach read $reads {
      lassign $read copy file
      if {$plant eq "drop_spef" && $read eq [lindex $reads end]} {
        puts "planted drop_spef: [expr {$copy eq "" ? $::level : $copy}] SPEF not read at $corner"
        continue
      }
      set path [expr {$copy eq "" ? {} : [list -path $copy]}]
      if {[catch {read_spef -name flat_$corner {*}$path $file} error]} {
        lappend faults "[file tail $file] [string trim "$path"]: $error"
      }
    }
    if {[llength $faults]} {
      cannot_run parasitics/$corner [lindex $faults 0]
    }
    if {[catch {define_scene $corner -liberty $libraries($corner) -spef flat_$corner} error]} {
      define_scene $corner -liberty $libraries($corner)
      if {![llength $faults]} {
        cannot_run parasitics/$corner "no parasitics: $error"
      }
    } elseif {![llength $faults]} {
      lappend annotated $corner
    }
  }
  return $annotated
}

# A driver without a load has nothing to annotate, and the extractor
# writes no net for it. Any other driver that SPEF leaves out is a fault.
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc check_annotation {corner} {
  set file $::out_dir/$::level.$::mode.annotation_$corner.rpt
  if {[catch {report_parasitic_annotation -name flat_$corner -report_unannotated > $file} error]} {
    cannot_run parasitics/$corner $error
    return
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle

  set whole {}
  set partial {}
  set section ""
  set counts {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> pin] && $section eq "unannotated"} {
      lappend whole $pin
    } elseif {[regexp {^ (\S+)$} $line -> pin] && $section eq "partially unannotated"} {
      lappend partial $pin
    } elseif {[regexp {^  (\S+)$} $line]} {
    } elseif {[string trim $line] ne ""} {
      cannot_run parasitics/$corner "unparsed line in [file tail $file]: $line"
      return
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $whole] ||
      [dict get $counts "partially unannotated"] != [llength $partial]} {
    cannot_run parasitics/$corner "[file tail $file] does not hold both lists"
    return
  }

  set unexplained $partial
  set unloaded 0
  foreach pin $whole {
    if {[drives_load $pin]} {
      lappend unexplained $pin
    } else {
      incr unloaded
    }
  }
  set text "[llength $whole] unannotated drivers, $unloaded of them without a load, and [llength $partial] partly annotated"
  if {[llength $unexplained]} {
    append text ", [llength $unexplained] at fault ([lrange $unexplained 0 2] first)"
  }
  check parasitics/$corner [expr {[llength $unexplained] == 0}] $text
}

# ============================================================================
# Constraints
# ============================================================================

# The plant scales every clock's period, so that setup must fail
proc read_constraints {} {
  set plant [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
  if {$plant eq "fast_clock"} {
    rename create_clock sdc_create_clock
    proc create_clock {args} {
      set index [lsearch -exact $args -period]
      set period [expr {[lindex $args $index+1] / 2.0}]
      puts "planted fast_clock: period [lindex $args $index+1] read as $period"
      sdc_create_clock {*}[lreplace $args $index+1 $index+1 $period]
    }
  }

  # The tree is built, so port delays count from its mean arrival
  set ::clock_tree_built 1
  set failed [catch {read_sdc $::env(SDC)} error]
  if {$plant eq "fast_clock"} {
    rename create_clock {}
    rename sdc_create_clock create_clock
  }
  if {$failed} {
    cannot_run constraints "[file tail $::env(SDC)]: $error"
    return 0
  }
  set_propagated_clock [all_clocks]

  # OpenSTA disables an ICG's CLK to GCLK arc while its SE is held at 1, so
  # with test_mode held high the flops behind every clock gate would go
  # untimed in shift. test_mode is released here, which times both sides of
  # the reset bypass as well and is the more pessimistic reading.
  if {$::mode eq "shift" && [llength [get_ports -quiet test_mode]]} {
    unset_case_analysis [get_ports test_mode]
  }
  check constraints 1 "[file tail $::env(SDC)] read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] propagated"
  return 1
}

# While SE is held at 1 (scan shift), a scan flop's D input is deselected
# and has no check. Any other unconstrained endpoint is a fault.
proc deselected {name} {
  if {![regexp {^(.*)/D$} $name -> inst_name]} {
    return 0
  }
  set inst [sta::find_instance $inst_name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst cell] name]]} {
    return 0
  }
  set enable [sta::find_pin $inst_name/SE]
  return [expr {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "1"}]
}

# check_timing_cmd takes, in order: no input delay, no output delay,
# multiple clocks, no clock, unconstrained endpoints, loops, generated clocks
#
# In shift, test_mode is released (read_constraints). A level that holds it
# by case analysis gives it no input delay, so the clock gates' SE pins,
# which test_mode drives, have no arrival at all (run 19 listed 144 of them
# at the top; the engine alone gives test_mode a budget). Such a pin is
# counted apart. Any other source on an SE pin shows in function, where
# test_mode is held at 0 and the pin would otherwise be constant.
proc released_gate_enable {name} {
  if {$::mode ne "shift" || ![llength [get_ports -quiet test_mode]]
      || ![regexp {^(.*)/SE$} $name -> inst_name]} {
    return 0
  }
  set inst [sta::find_instance $inst_name]
  return [expr {$inst ne "NULL" && [string match ICG* [[$inst cell] name]]}]
}

proc check_endpoints {} {
  set faults {}
  set unconstrained {}
  set deselected 0
  set released 0
  foreach error [sta::check_timing_cmd 0 0 0 1 1 1 0] {
    if {![string match "*unconstrained endpoints*" [lindex $error 0]]} {
      lappend faults "[lindex $error 0] [lrange $error 1 5]"
      continue
    }
    foreach name [lrange $error 1 end] {
      if {[deselected $name]} {
        incr deselected
      } elseif {[released_gate_enable $name]} {
        incr released
      } else {
        lappend unconstrained $name
      }
    }
  }
  if {[llength $unconstrained]} {
    lappend faults "[llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 4] first)"
    set handle [open $::out_dir/$::level.$::mode.unconstrained.rpt w]
    puts $handle [join $unconstrained "\n"]
    close $handle
  }
  set text [expr {[llength $faults] ? [join $faults {; }] : "every endpoint constrained and clocked, no loops"}]
  if {$deselected > 0} {
    append text ", $deselected scan flop D inputs deselected by SE"
  }
  if {$released > 0} {
    append text ", $released clock gates' SE pins driven by the released test_mode"
  }
  check endpoints [expr {[llength $faults] == 0}] $text
}

# ============================================================================
# Slack
# ============================================================================

proc failing_endpoints {corner side} {
  set file $::out_dir/$::level.$::mode.failing_${side}_$corner.rpt
  report_checks -path_delay $side -scenes $corner -slack_max -0.0001 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end > $file
  set handle [open $file]
  set endpoints {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+) .*\(VIOLATED\)$} $line -> endpoint]} {
      dict set endpoints $endpoint 1
    }
  }
  close $handle
  return [dict size $endpoints]
}

proc check_slack {check corner} {
  set side [dict get {setup max hold min} $check]
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  set failing [failing_endpoints $corner $side]
  if {$worst > 1e9} {
    cannot_run $check/$corner "no $check path is timed"
    return
  }
  dict set ::figures $check/$corner [list $worst $total $failing]
  set passed [expr {$worst >= 0 && $failing == 0}]
  check $check/$corner $passed [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
}

proc report_worst_path {check corner} {
  set side [dict get {setup max hold min} $check]
  report "\n# [string totitle $check] at $corner"
  report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 >> $::report_file
}

# A planted run stops when the item that it names has failed, since the
# rest would take most of the session at the top
proc planted_caught {} {
  if {![info exists ::env(EXPECT_FAIL)] || $::env(EXPECT_FAIL) eq ""} {
    return 0
  }
  foreach result $::results {
    if {[lindex $result 0] eq $::env(EXPECT_FAIL) && ![lindex $result 1]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Main
# ============================================================================

file delete $report_file
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

proc run_checks {} {
  if {![level_inputs] || ![read_netlists]} {
    return
  }
  step linked
  check_black_boxes
  set annotated [read_parasitics [find_partitions]]
  step parasitics
  foreach corner $annotated {
    check_annotation $corner
  }
  step annotation
  if {[planted_caught]} {
    puts "planted $::env(PLANT): stopped after the annotation check"
    return
  }
  if {![read_constraints]} {
    return
  }
  step constraints
  check_endpoints
  step endpoints
  foreach check {setup hold} {
    foreach corner $::corners {
      check_slack $check $corner
      step $check/$corner
    }
  }
}

if {[catch run_checks error]} {
  cannot_run session [lindex [split $error "\n"] 0]
  puts stderr $::errorInfo
}

# ============================================================================
# Report
# ============================================================================

# An item that never ran fails
set required {inputs link black_boxes parasitics/slow parasitics/fast constraints endpoints
              setup/slow setup/fast hold/slow hold/fast}
if {[dict get $partition_counts $level] > 0} {
  lappend required partitions
}
set done [lmap result $results {lindex $result 0}]
foreach item $required {
  if {$item ni $done} {
    cannot_run $item "not reached"
  }
}

set failed {}
set lines {}
foreach result $results {
  lassign $result item ok text
  lappend lines [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    lappend failed $item
  }
}
set elapsed [expr {[clock seconds] - $started}]

report "$level, $mode mode, flat timing in OpenSTA with [sta::thread_count] threads"
report ""
if {[dict exists $figures cells]} {
  report [format "%-16s %d" "timed cells" [dict get $figures cells]]
}
foreach name [concat $::env(NETLISTS) [list $::env(SDC)]] {
  report [format "%-16s %s" "read" $name]
}
foreach corner $corners {
  report [format "%-16s %s" "SPEF $corner" [corner_file $::env(SPEF) $corner]]
  if {[dict get $partition_counts $level] > 0} {
    report [format "%-16s %s" "" "[corner_file $::env(PARTITION_SPEF) $corner] for each copy"]
  }
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    report [format "%-16s %s" "ports of $clock" "from the mean arrival, at $pin"]
  }
}
report ""
report [format "%-10s %-8s %12s %12s %10s" check corner "WNS (ps)" "TNS (ps)" failing]
foreach check {setup hold} {
  foreach corner $corners {
    if {[dict exists $figures $check/$corner]} {
      lassign [dict get $figures $check/$corner] worst total failing
      report [format "%-10s %-8s %12.1f %12.1f %10d" $check $corner $worst $total $failing]
    } else {
      report [format "%-10s %-8s %12s %12s %10s" $check $corner - - -]
    }
  }
}
report ""
foreach line $lines {
  report $line
  puts $line
}
report [format "%-16s %d s" "run time" $elapsed]

if {[dict exists $figures setup/slow]} {
  foreach check {setup hold} {
    foreach corner $corners {
      if {[catch {report_worst_path $check $corner} error]} {
        report "no path report for $check at $corner: $error"
      }
    }
  }
}

set summary "$level $mode"
foreach {check corner} {setup slow hold fast} {
  if {[dict exists $figures $check/$corner]} {
    lassign [dict get $figures $check/$corner] worst total failing
    append summary [format ", %s %s WNS %.1f ps TNS %.1f ps %d failing" $check $corner $worst $total $failing]
  }
}
append summary ", $elapsed s"

if {[llength $failed]} {
  puts "FLAT_TIMING FAIL $summary; failed: [join $failed {, }]"
} else {
  puts "FLAT_TIMING PASS $summary"
}
report "\nreport written [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"

# A planted fault passes only when the item named fails
if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) ne ""} {
  set caught [expr {$::env(EXPECT_FAIL) in $failed}]
  puts "planted $::env(PLANT): [expr {$caught ? {caught by} : {missed by}}] $::env(EXPECT_FAIL)"
  exit [expr {$caught ? 0 : 1}]
}
exit [expr {[llength $failed] ? 1 : 0}]
