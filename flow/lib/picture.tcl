# ----------------------------------------------------------------------------
# picture.tcl : small layout picture of a saved stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl

set stage $::env(STAGE)
read_db $out_dir/$stage.odb

# The picture is PIXELS wide, whatever the level's width. AREA (x1 y1 x2 y2
# in um) crops it, and the crop takes NAME in its file name.
set pixels $::env(PIXELS)
lassign [flow_die] x1 y1 x2 y2
set name ${stage}_small
if {[info exists ::env(AREA)]} {
  lassign $::env(AREA) x1 y1 x2 y2
  set name ${stage}_$::env(NAME)
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {($x2 - $x1) / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $out_dir/$name.png
