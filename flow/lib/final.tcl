# CELL LAYOUTS
set cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $kit_dir/KLayout/asap7.lyt

# Fill and taps carry no logic, so the netlist leaves them out.
proc physical_cells {} {
  return [concat $::tap_cell $::fill_masters]
}

# GDS
# The fakeram macros have no layout in the kit and stay empty, as black
# boxes drawn from their LEF pins. blocks is a list of NAME GDS pairs.
proc write_final_gds {name lefs blocks} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set command [list $python scripts/merge_gds.py \
    --def $::build_dir/$name.def --top $::design --tech $::layer_map \
    --allow-empty {fakeram.*} --out $::build_dir/$name.gds]
  foreach lef $lefs {
    lappend command --lef $lef
  }
  foreach gds $::cell_gds {
    lappend command --gds $gds
  }
  foreach {block gds} $blocks {
    if {![file exists $gds]} {
      fail "no layout of $block at $gds"
    }
    lappend command --block $block=$gds
  }
  set log $::report_dir/${name}_gds.log
  if {[catch {exec {*}$command >& $log}]} {
    fail "the GDS merge failed, see $log"
  }
  set channel [open $log]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  puts "$name: [lindex $lines end]"
}

# PICTURE
# The picture is drawn from a copy that keeps, of all the metal, only the
# supply straps on the given layers, so that cells and macros stay visible.
# Run it last, since it strips the database in memory.
proc draw_final_picture {name lefs strap_layers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} {
            odb::dbSBox_destroy $box
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set picture_def $::build_dir/pictures/$name.def
  write_def $picture_def
  set ::env(PICTURE_WIDTH) 1200
  draw_picture $picture_def $name $lefs
  file delete $picture_def
}
