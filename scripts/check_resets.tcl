# ----------------------------------------------------------------------------
# check_resets.tcl : asynchronous reset assertion into data inputs
# ----------------------------------------------------------------------------

# A register cleared or set asynchronously from a reset port changes at the
# reset's own edge, not at a clock edge. Its output may reach a data input
# only where the register there is the next stage of the same reset
# synchronizer, is cleared by the same reset or is the first stage of a
# crossing synchronizer. Anywhere else a word can be taken in part, or a
# flop go metastable, as the reset is asserted.
#
# Sources are rst_dsp_n, hresetn and every register whose clear or set they
# reach, directly, through a reset synchronizer's register or through another
# source. A retiming stage without a clear is no source. Endpoints are the
# timing checks on data inputs (registers, clock gates, memories, engine
# pins) found by a path search from each source alone, one path per
# endpoint, in functional mode (scan_en and test_mode at 0). Clear and set
# pins and scan inputs held off by scan_en are not judged. The SDC is not
# read, so that none of its exceptions can hide a path.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib kit.tcl]

set level        $::env(LEVEL)
set design       [regsub {_revb$} $level ""]
set netlist      $::env(NETLIST)
set hierarchy    $::env(SYNTH_NETLIST)
set engine_lib   $::env(ENGINE_LIB)
set plant        [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
set reset_ports  {rst_dsp_n hresetn}
set sync_modules {cfr_reset_sync}

# A crossing synchronizer's first stage takes an asynchronous input by
# design, and its second stage retimes it
set crossing_modules {cfr_sync}

# A search that returns this many paths may have stopped short
set path_limit   200000

# Cells without a timing view that a routed netlist may list. They have no
# signal pins, so they are linked as empty black boxes.
set physical_cells {TAPCELL* FILLER* DECAP*}

# ============================================================================
# Results
# ============================================================================

set results {}
set findings {}

proc check {item passed text} {
  lappend ::results [list $item [expr {$passed ? 1 : 0}] $text]
}

proc cannot_run {item text} {
  check $item 0 "cannot run: $text"
}

# ============================================================================
# Synchronizers
# ============================================================================

# Instance paths of the synchronizer modules, from the synthesized netlist,
# where every unit keeps its own module
proc sync_instances {file top modules} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set children {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }
  if {![dict exists $children $top]} {
    error "[file tail $file] holds no module $top"
  }
  set found {}
  set queue [list [list $top ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry module prefix
    foreach child [dict get $children $module] {
      lassign $child type name
      foreach pattern $modules {
        if {[string match $pattern $type] || [string match "$pattern\$*" $type]} {
          lappend found $prefix$name
        }
      }
      if {[dict exists $children $type]} {
        lappend queue [list $type $prefix$name/]
      }
    }
  }
  return $found
}

# The crossing synchronizer that holds a register, or ""
proc crossing_of {name} {
  foreach sync $::crossings {
    if {[string first $sync/ $name] == 0} {
      return $sync
    }
  }
  return ""
}

# The synchronizer that holds a register, or ""
proc sync_of {name} {
  foreach sync $::syncs {
    if {[string first $sync/ $name] == 0} {
      return $sync
    }
  }
  return ""
}

proc sync_registers {} {
  set found {}
  foreach sync $::syncs {
    set names [lsearch -all -inline -glob [dict keys $::registers] $sync/*]
    if {![llength $names]} {
      error "synchronizer $sync has no register in [file tail $::netlist]"
    }
    lappend found {*}$names
  }
  return $found
}

# ============================================================================
# Netlist
# ============================================================================

proc read_netlist {} {
  global design netlist engine_lib kit_macros physical_cells
  suppress_msg 1212
  foreach library [kit_libs slow] {
    read_liberty $library
  }
  foreach macro $kit_macros {
    read_liberty [kit_macro_lib $macro]
  }
  read_liberty $engine_lib
  read_verilog $netlist
  if {![link_design $design]} {
    cannot_run link "$design did not link"
    return 0
  }

  # An engine or cell without a timing view would hide every path through it
  set boxes {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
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
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $name] && $connected == 0} {
        set physical 1
      }
    }
    if {!$physical} {
      lappend boxes "[get_full_name $inst] ($name)"
    }
  }
  $iterator finish
  set ::registers {}
  foreach inst [all_registers -cells] {
    dict set ::registers [get_full_name $inst] $inst
  }
  set passed [expr {[llength $boxes] == 0}]
  check link $passed [expr {$passed ? "[file tail $netlist] linked, [dict size $::registers] registers" \
                              : "[llength $boxes] instances without a timing view, [lrange $boxes 0 2] first"}]
  return $passed
}

# ============================================================================
# Mode
# ============================================================================

proc set_mode {} {
  # Only connectivity counts, so both clock ports carry one clock and each
  # crossing between hclk and clk_dsp is searched as a plain path
  create_clock -name clock -period 1000 [get_ports {clk_dsp hclk}]
  set_input_delay 0 -clock clock [get_ports {rst_dsp_n hresetn}]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # The search finds a path only where it ends at a timing check. A loop that
  # the timer breaks, a register without a clock or a pin without a check
  # would hide the paths into it.
  set faults {}
  foreach error [sta::check_timing_cmd 0 0 0 1 1 1 0] {
    set names [lrange $error 1 end]
    if {[string match "*unconstrained endpoints*" [lindex $error 0]]} {
      set names [lsearch -all -inline -not -exact [lmap name $names {
        expr {[has_check [sta::find_pin $name]] ? "" : $name}
      }] ""]
    }
    if {[llength $names]} {
      lappend faults "[lindex $error 0] ([lindex $names 0] first)"
    }
  }
  check mode [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] \
             : "scan_en and test_mode at 0; every register clocked, every endpoint checked, no loops"}]
  return [expr {[llength $faults] == 0}]
}

# Output ports have no output delay here and end no path
proc has_check {pin} {
  if {$pin eq "NULL"} {
    return 0
  }
  if {[$pin is_top_level_port]} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[sta::timing_role_is_check [[$edges next] role]]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# ============================================================================
# Path search
# ============================================================================

# Every endpoint that one source reaches, as {role pin} pairs
proc reached {source} {
  global path_limit
  if {[string match port:* $source]} {
    set from [get_ports [string range $source 5 end]]
  } else {
    set from [dict get $::registers $source]
  }
  set ends [find_timing_paths -from $from -path_delay max -group_path_count $path_limit \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    error "the search from $source returned [llength $ends] paths, the limit, so it may be cut short"
  }
  incr ::paths_found [llength $ends]
  set found {}
  foreach end $ends {
    lappend found [list [$end check_role] [$end pin]]
  }
  return $found
}

# A scan input is deselected while its flop's scan enable is held at 0
proc held_off {pin} {
  set inst [$pin instance]
  if {[get_name [$pin port]] ne "SI" || ![string match SDF* [get_name [$inst cell]]]} {
    return 0
  }
  set enable [sta::find_pin [get_full_name $inst]/SE]
  return [expr {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"}]
}

# ============================================================================
# Sources
# ============================================================================

# Walks from the reset ports, then from the registers that they clear and
# from every synchronizer register. Each register whose clear or set is
# reached joins the sources with the reset of the source that reached it.
proc find_sources {} {
  global reset_ports syncs plant
  set ::cleared {}
  set ::reached_data {}
  set walked {}

  # Clears reached from the ports
  foreach port $reset_ports {
    walk port:$port $port
  }

  # A synchronizer takes the reset that clears its registers
  set ::sync_roots {}
  foreach sync $syncs {
    set roots {}
    dict for {name cleared_by} $::cleared {
      if {[sync_of $name] eq $sync} {
        lappend roots {*}$cleared_by
      }
    }
    if {![llength $roots]} {
      cannot_run sources "synchronizer $sync has no register cleared from [join $reset_ports { or }]"
      return 0
    }
    dict set ::sync_roots $sync [lsort -unique $roots]
  }

  # Retiming stages are walked for the clears behind them. The planted
  # fault reads them as cleared, so that their data fan-out is judged.
  set queue {}
  foreach name [sync_registers] {
    if {![dict exists $::cleared $name]} {
      foreach root [dict get $::sync_roots [sync_of $name]] {
        lappend queue [list $name $root]
        if {$plant eq "retimed_as_cleared"} {
          dict lappend ::cleared $name $root
          puts "planted retimed_as_cleared: $name read as cleared from $root"
        }
      }
    }
  }
  dict for {name cleared_by} $::cleared {
    foreach root $cleared_by {
      lappend queue [list $name $root]
    }
  }

  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry source root
    if {[dict exists $walked $entry]} {
      continue
    }
    dict set walked $entry 1
    foreach name [walk $source $root] {
      lappend queue [list $name $root]
    }
  }
  return 1
}

# Registers newly cleared from one source are returned. Data inputs are
# kept for judgement when the source is a port or a cleared register.
proc walk {source root} {
  set added {}
  set judged [expr {[string match port:* $source] || ([dict exists $::cleared $source]
                                                      && $root in [dict get $::cleared $source])}]
  foreach end [reached $source] {
    lassign $end role pin
    if {$role in {recovery removal}} {
      set name [get_full_name [$pin instance]]
      if {![dict exists $::cleared $name] || $root ni [dict get $::cleared $name]} {
        dict lappend ::cleared $name $root
        lappend added $name
      }
    } elseif {$judged} {
      lappend ::reached_data [list $source $root $role $pin]
    }
  }
  return $added
}

# ============================================================================
# Judgement
# ============================================================================

proc judge {} {
  global reset_ports
  set accepted {}
  foreach entry $::reached_data {
    lassign $entry source root role pin
    set inst [$pin instance]
    set name [get_full_name $inst]
    set sync [sync_of $name]
    if {[held_off $pin]} {
      dict set accepted $root scan [get_full_name $pin] 1
    } elseif {$sync ne "" && $sync eq [sync_of $source]} {
      dict set accepted $root stages [get_full_name $pin] 1
    } elseif {[crossing_of $name] ne ""} {
      dict set accepted $root crossing [get_full_name $pin] 1
    } elseif {[dict exists $::cleared $name] && $root in [dict get $::cleared $name]} {
      dict set accepted $root cleared [get_full_name $pin] 1
    } else {
      dict set ::findings $root [get_full_name $pin] role $role
      dict set ::findings $root [get_full_name $pin] sources [string map {port: {}} $source] 1
    }
  }

  foreach root $reset_ports {
    set sources 0
    dict for {name cleared_by} $::cleared {
      if {$root in $cleared_by} {
        incr sources
      }
    }
    if {$sources == 0} {
      cannot_run $root "no register is cleared from $root"
      continue
    }
    set bad [expr {[dict exists $::findings $root] ? [dict get $::findings $root] : {}}]
    set counts {}
    foreach class {stages cleared scan crossing} {
      lappend counts [expr {[dict exists $accepted $root $class] ? [dict size [dict get $accepted $root $class]] : 0}]
    }
    set text [format "%d registers cleared; accepted data inputs: next synchronizer stage %d,\
                      cleared with %s %d, held off by scan_en %d, crossing synchronizer %d" \
                $sources [lindex $counts 0] $root [lindex $counts 1] [lindex $counts 2] [lindex $counts 3]]
    if {[dict size $bad]} {
      set units {}
      foreach pin [dict keys $bad] {
        dict incr units [lindex [split $pin /] 0]
      }
      set text "[dict size $bad] data inputs take the asserting $root ([join [lmap {unit count} $units {list $unit $count}] {, }]); $text"
    }
    check $root [expr {[dict size $bad] == 0}] $text
  }
}

# ============================================================================
# Main
# ============================================================================

set started [clock seconds]
set paths_found 0
set syncs {}
set crossings {}

proc run_checks {} {
  global design netlist hierarchy engine_lib sync_modules
  set missing {}
  foreach file [list $netlist $hierarchy $engine_lib] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    cannot_run inputs "missing [join $missing {, }]"
    return
  }
  check inputs 1 "[file tail $netlist], hierarchy from [file tail $hierarchy], engine view [file tail $engine_lib]"

  set ::syncs [sync_instances $hierarchy $design $sync_modules]
  set ::crossings [sync_instances $hierarchy $design $::crossing_modules]
  if {![llength $::syncs] || ![llength $::crossings]} {
    cannot_run synchronizers "no instance of $sync_modules or $::crossing_modules in [file tail $hierarchy]"
    return
  }
  if {![read_netlist] || ![set_mode]} {
    return
  }
  sync_registers
  check synchronizers 1 [join $::syncs {, }]
  if {[find_sources]} {
    judge
  }
}

if {[catch run_checks error]} {
  cannot_run session [lindex [split $error "\n"] 0]
  puts stderr $::errorInfo
}

# An item that never ran fails
set done [lmap result $results {lindex $result 0}]
foreach item [concat {inputs link mode synchronizers} $reset_ports] {
  if {$item ni $done} {
    cannot_run $item "not reached"
  }
}

# Misses stand in the project's list of open items under keys such as
# check_resets/cfr_top/hresetn, and a row that covers nothing fails
set rows {}
foreach path {signoff/pending tb/pending} {
  if {[file isfile $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      set key [lindex [split [string trim $line]] 0]
      if {[string match "check_resets/$level/*" $key]} {
        lappend rows [string range $key [string length "check_resets/$level/"] end]
      }
    }
    close $handle
  }
}

set failed {}
set still_open {}
foreach result $results {
  lassign $result item ok text
  set open [expr {!$ok && $item in $rows}]
  puts [format "%-5s %s:%-14s %s" [expr {$ok ? "PASS" : $open ? "OPEN" : "FAIL"}] $level $item $text]
  if {$open} {
    lappend still_open $item
  } elseif {!$ok} {
    lappend failed $item
  }
}
foreach row $rows {
  if {$row ni $still_open} {
    puts [format "FAIL  %s:%-14s check_resets/%s/%s covers nothing that fails; remove the row" $level pending $level $row]
    lappend failed pending
  }
}
foreach root $reset_ports {
  if {[dict exists $findings $root]} {
    puts "\nData inputs that take the asserting $root"
    puts [format "  %-56s %-6s %s" "data input" check sources]
    foreach pin [lsort -dictionary [dict keys [dict get $findings $root]]] {
      set sources [lsort -dictionary [dict keys [dict get $findings $root $pin sources]]]
      set text [lindex $sources 0]
      if {[llength $sources] > 1} {
        append text " and [expr {[llength $sources] - 1}] more"
      }
      puts [format "  %-56s %-6s %s" $pin [dict get $findings $root $pin role] $text]
    }
  }
}
set elapsed [expr {[clock seconds] - $started}]
puts ""
puts "$paths_found paths searched, $elapsed s"
if {[llength $failed]} {
  puts "RESETS FAIL $level; failed: [join $failed {, }]"
} elseif {[llength $still_open]} {
  puts "RESETS OPEN $level; open: [join $still_open {, }]"
} else {
  puts "RESETS PASS $level"
}

if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) ne ""} {
  set caught [expr {$::env(EXPECT_FAIL) in $failed}]
  puts "bad input $plant: [expr {$caught ? {caught by} : {missed by}}] $::env(EXPECT_FAIL)"
  exit [expr {$caught ? 0 : 1}]
}
exit [expr {[llength $failed] ? 1 : 0}]
