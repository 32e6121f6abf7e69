# ----------------------------------------------------------------------------
# floorplan.tcl : cfr_engine outline, memories, pins, taps and grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of margin keep the rails inside the outline. The core takes the
# nearest whole number of rows, so up to half a row of the top margin joins it.
set margin [expr {2 * $kit_row_height}]
set rows [expr {round(($level_height - 2 * $margin) / $kit_row_height)}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $level_width $level_height] \
  -core_area [list $margin $margin [expr {$level_width - $margin}] [expr {$margin + $rows * $kit_row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

lassign [flow_core] core_x1 core_y1 core_x2 core_y2
set centre  [expr {$level_width / 2.0}]

# ----------------------------------------------------------------------------
# Block buffers
# ----------------------------------------------------------------------------

# The buffers stand against the west and east edges with the datapath column
# between them. Their pins are on the macro's west edge, so the west buffer is
# mirrored to face the column too. They sit low enough that the capture and
# drain paths to the south pins stay short, with room below for that logic.
set buffers [flow_instances_of fakeram_256x64]
lassign [flow_master_size fakeram_256x64] buffer_width buffer_height
set buffer_y 22.0

flow_place [lindex $buffers 0] $core_x1 $buffer_y MY
flow_place [lindex $buffers 1] [expr {$core_x2 - $buffer_width}] $buffer_y R0

# ----------------------------------------------------------------------------
# Pulse stores
# ----------------------------------------------------------------------------

# One store above each buffer, pins facing the column where its generator
# is placed
set stores [flow_instances_of fakeram7_64x28]
lassign [flow_master_size fakeram7_64x28] store_width store_height
set store_y [expr {$buffer_y + $buffer_height + 4.0}]

set side 0
foreach store $stores {
  if {$side % 2 == 0} {
    flow_place $store $core_x1 [expr {$store_y + ($side / 2) * ($store_height + 4.0)}] MY
  } else {
    flow_place $store [expr {$core_x2 - $store_width}] [expr {$store_y + ($side / 2) * ($store_height + 4.0)}] R0
  }
  incr side
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

foreach macro [concat $buffers $stores] {
  flow_halo $macro $level_macro_halo
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All signal pins in one span at the centre of the south edge, where the
# spine stage below connects to them. The spacing leaves barely more slots
# than pins, so that the pins fill the span rather than crowd at one end.
set pin_x1 [expr {$centre - $level_pin_span / 2.0}]
set pin_x2 [expr {$centre + $level_pin_span / 2.0}]
set_io_pin_constraint -region bottom:$pin_x1-$pin_x2 -pin_names [flow_signal_ports]
place_pins -hor_layers M4 -ver_layers $level_pin_layers -min_distance $level_pin_spacing \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$pin_x1 -exclude bottom:$pin_x2-$level_width

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The 4 um gap between a block buffer and the pulse store above it lies
# inside the memory grid's halo, which has no vias down to the rails, so a
# cell there would hang on rails fed from 20 um away. Half the gap of halo
# above and below each macro cuts every row in it.
tapcell -distance $level_tap_distance \
  -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $level_macro_halo -halo_width_y $level_gap_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $level_pdn_top
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' rails are on M4; the M5 straps cross them
define_pdn_grid -name memories -macro -cells $kit_macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
