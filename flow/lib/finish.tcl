# ----------------------------------------------------------------------------
# finish.tcl : fill cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
flow_clock_start

read_db $out_dir/eco.odb

# ----------------------------------------------------------------------------
# Grid islands
# ----------------------------------------------------------------------------

# Where a block's obstruction cuts a strap, pdngen can leave a piece of the
# upper grid that reaches nothing else of its net: in run 38, an M6 stub
# and an M7 strap of VSS in a channel of revision B's top, above the
# engines, which failed sign-off's grid check. Supply shapes on M5 and up
# are joined where they overlap on a layer or through a via, and every
# piece outside a net's largest one is removed.
proc finish_grid_islands {bottom_layer bin_um} {
  set block [ord::get_db_block]
  set bottom [[[[ord::get_db] getTech] findLayer $bottom_layer] getRoutingLevel]
  set bin [expr {round($bin_um * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }

    # Shapes and the routing levels that each one touches
    set shapes {}
    set levels {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set touched [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set touched [list [[$box getTechLayer] getRoutingLevel]]
        }
        if {[tcl::mathfunc::min {*}$touched] >= $bottom} {
          lappend shapes $box
          lappend levels $touched
        }
      }
    }
    set count [llength $shapes]
    if {$count == 0} {
      continue
    }

    # Overlaps within bins of bin_um, joined by union-find
    array unset parent
    array unset bins
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
      set box [lindex $shapes $i]
      foreach level [lindex $levels $i] {
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            lappend bins($level,$x,$y) $i
          }
        }
      }
    }
    foreach key [array names bins] {
      set members $bins($key)
      set size [llength $members]
      for {set a 0} {$a < $size} {incr a} {
        set i [lindex $members $a]
        set p [lindex $shapes $i]
        for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
          set j [lindex $members $b]
          set q [lindex $shapes $j]
          if {[$p xMax] < [$q xMin] || [$q xMax] < [$p xMin] || [$p yMax] < [$q yMin] || [$q yMax] < [$p yMin]} {
            continue
          }
          set ri $i
          while {$parent($ri) != $ri} {
            set ri $parent($ri)
          }
          set rj $j
          while {$parent($rj) != $rj} {
            set rj $parent($rj)
          }
          set parent($ri) $rj
          set parent($i) $rj
          set parent($j) $rj
        }
      }
    }

    # Every piece but the largest goes
    array unset sizes
    for {set i 0} {$i < $count} {incr i} {
      set r $i
      while {$parent($r) != $r} {
        set r $parent($r)
      }
      set root($i) $r
      incr sizes($r)
    }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get sizes]] 0]
    set islands {}
    for {set i 0} {$i < $count} {incr i} {
      if {$root($i) != $main} {
        lappend islands [lindex $shapes $i]
      }
    }
    foreach box $islands {
      puts [format "finish: %s island removed at (%.3f %.3f) (%.3f %.3f)" [$net getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      odb::dbSBox_destroy $box
    }
    puts "finish: [$net getName]: $count shapes on $bottom_layer and up, [llength $islands] in islands removed"
  }
}

finish_grid_islands M5 5.0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $level_fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

flow_save final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
report_picture $out_dir/final.png

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's layouts of the flavours in use. The memories have none, so
# they stay empty cells, which sign-off reads as black boxes.
set cell_gds {}
foreach flavour {L SL R} {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set lefs [concat [list $kit_tech_lef] $kit_cell_lefs]
foreach macro $kit_macros {
  lappend lefs [kit_macro_lef $macro]
}
foreach block [flow_blocks] {
  lappend lefs [lindex $block 1]
}
set block_gds {}
if {[info exists ::env(BLOCK_GDS)]} {
  set block_gds $::env(BLOCK_GDS)
}

puts [exec $::env(PYTHON_EXE) $flow_dir/lib/stream.py \
  --def $out_dir/final.def --top $level_top \
  --technology $kit_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cell_gds --block-gds {*}$block_gds \
  --allow-empty [join $kit_macros |] --out $out_dir/final.gds 2>@1]
