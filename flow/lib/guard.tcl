# ----------------------------------------------------------------------------
# guard.tcl : constraint, macro and supply checks on a placed level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl

set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC is watched while it is read. A query that
# returns nothing leaves its constraint without effect, so it is a fault.
set guard_empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command guard_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [guard_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::guard_empty "COMMAND $args"
    }
    return $found
  }]
}

flow_read_libs
read_db $out_dir/place.odb
flow_read_sdc
flow_set_rc

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename guard_$command $command
}
foreach query $guard_empty {
  lappend faults "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# check_timing_cmd takes, in order: no input delay, no output delay,
# multiple clocks, no clock, unconstrained endpoints, loops, generated clocks
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 0] {
  set objects [lrange $error 1 end]
  lappend faults "[lindex $error 0] [lrange $objects 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 5} {
  lappend faults "[expr {$loose - 5}] more supply pins are not on a supply net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set handle [open $out_dir/guard.rpt w]
foreach fault $faults {
  puts $handle "FAULT $fault"
  puts "FAULT $fault"
}
puts $handle "[llength $faults] faults, [llength $macros] macros"
close $handle

if {[llength $faults] > 0} {
  error "guard: [llength $faults] faults on the placed $level_name"
}
