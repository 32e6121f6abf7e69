# ----------------------------------------------------------------------------
# port_reference.tcl : one reference register for the port budgets
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest a clock's mean arrival. Each
# session chose its own register from its own parasitics and corners, so
# hold was repaired against one budget and checked against another (run 26:
# the ECO took a stitcher register and the flat view a spine register).
# The session that builds the tree therefore records its
# choice in the file that PORT_REFERENCE names, and every later session,
# sign-off's included, hangs the budgets on that register. Before the tree
# and without a record, the choice is at_mean_arrival's.
proc port_reference {clock} {
  set record ""
  if {[info exists ::PORT_REFERENCE]} {
    set record $::PORT_REFERENCE
  } elseif {[info exists ::env(PORT_REFERENCE)]} {
    set record $::env(PORT_REFERENCE)
  }
  set chosen [at_mean_arrival $clock]
  if {[llength $chosen] == 2 || $record eq ""} {
    return $chosen
  }

  # The tree's session writes the record
  if {[info exists ::port_reference_record] && $::port_reference_record} {
    set pin [sta::get_full_name [lindex $chosen 3]]
    set handle [open $record a]
    puts $handle [list set ::port_reference_pin($clock) $pin]
    close $handle
    puts "port budgets of $clock recorded at $pin"
    return $chosen
  }

  if {![file exists $record]} {
    error "port_reference: the record $record is missing, so the budgets of $clock have no reference"
  }
  source $record
  if {![info exists ::port_reference_pin($clock)]} {
    error "port_reference: $record holds no register for $clock"
  }
  set pin [get_pins -quiet $::port_reference_pin($clock)]
  if {[llength $pin] != 1} {
    error "port_reference: $::port_reference_pin($clock) from $record is not a pin of this design"
  }
  array unset ::clock_arrival::chosen $clock,*
  set ::clock_arrival::chosen($clock,$::port_reference_pin($clock)) $pin
  return [list -clock $clock -reference_pin $pin]
}
