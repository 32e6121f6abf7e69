# ----------------------------------------------------------------------------
# picture.tcl : small layout picture of a saved stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl

set stage $::env(STAGE)
read_db $out_dir/$stage.odb

# The picture is PIXELS wide, whatever the level's width
set pixels $::env(PIXELS)
lassign [flow_die] x1 y1 x2 y2
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution [expr {($x2 - $x1) / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $out_dir/${stage}_small.png
