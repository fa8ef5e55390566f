# Hand-off views of nlc from the final database, one corner a session

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

foreach library [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1

if {$::env(VIEW_STEP) eq "model"} {

  # Timing model, functional mode
  # The chip adds its own driver at each input and its own load at each
  # output, so the model leaves the SDC's driving cells and loads out. A
  # driver would otherwise sit inside every arc. The writer sets the loads
  # aside itself, but builds each clock-to-output table on delays that
  # still carry them, so the SDC's 5 or 10 fF came in twice (8 to 16 ps at
  # SS on post-3's model).
  foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  read_sdc $::env(SDC_func)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name nlc_$corner -cell_name nlc $view_dir/nlc_$corner.lib

  # Clock slew at the flops, which sign-off holds to 60 ps at TT
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set channel [open $view_dir/clock_slew_$corner.txt w]
  puts $channel [format "worst clock slew at a flop, %s, func: %.1f ps at %s" $corner $worst $worst_pin]
  close $channel

} elseif {$::env(VIEW_STEP) eq "sdc"} {

  # Constraints of one mode, with the reference pins and delays as built.
  # One mode a session, because the SDC helper keeps one record of
  # reference pins for the whole session.
  set mode $::env(VIEW_MODE)
  read_sdc $::env(SDC_$mode)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/nlc_$mode.sdc

} else {

  # Abstract
  # The writer blocks every layer in use over the whole outline. The chip
  # places the fuse bank in the keep-out, so we rewrite the obstructions
  # without it on every layer that the floorplan keeps free there (M1 to M7
  # by obstruction, the implants by the placement blockage). M8 and M9 stay
  # whole, because the block's straps cross the keep-out.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  proc cut {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend pieces $rect
        continue
      }
      set low [expr {max($y0, $hy0)}]
      set high [expr {min($y1, $hy1)}]
      if {$y0 < $hy0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
      if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
      if {$x0 < $hx0} { lappend pieces [list $x0 $low $hx0 $high] }
      if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    }
    return $pieces
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/nlc.lef.tmp
  set channel [open $view_dir/nlc.lef.tmp]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "the abstract has no obstruction section"
  }
  set section [string range $text {*}$span]
  set obstructions "\n  OBS\n"
  foreach layer [regexp -all -inline {LAYER \S+} $section] {
    set name [lindex $layer 1]
    set tech_layer [[ord::get_db_tech] findLayer $name]
    set layer_holes [expr {[$tech_layer getType] eq "IMPLANT" ? $blockages : ([dict exists $holes $name] ? [dict get $holes $name] : {})}]
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach hole $layer_holes {
      set rects [cut $rects $hole]
    }
    append obstructions "    LAYER $name ;\n"
    foreach rect $rects {
      append obstructions "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $micron}]}]] ;\n"
    }
  }
  append obstructions "  END\n"
  set channel [open $view_dir/nlc.lef w]
  puts -nonewline $channel [string replace $text {*}$span $obstructions]
  close $channel
  file delete $view_dir/nlc.lef.tmp

  # Netlist and parasitics
  file copy -force $::env(FINAL_NETLIST) $view_dir/nlc.v
  file copy -force $::env(FINAL_SPEF) $view_dir/nlc.spef
  read_sdc $::env(SDC_func)
  set_propagated_clock [all_clocks]

  # Routed skew schedule at SS
  # Latency is the mean of early and late arrival of the rising edge, and
  # the intended latency is the clk_core flops' mean plus the offset.
  proc arrival {pin} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* clk_core ^ (clock prop)*" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
  }

  worst_slack -max
  set flops {}
  set macro_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_pins [list [get_full_name $pin] $time]
    } else {
      lappend flops $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]

  set rows {}
  set channel [open $::env(SKEW_SCHEDULE)]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[regexp {^([^,]+),([^,]+),(.*)$} $line -> pattern offset reason]} {
      lappend rows [list $pattern $offset $reason]
    }
  }
  close $channel

  set output [open $view_dir/skew_schedule.csv w]
  puts $output "pin,offset_ps,intended_ps,routed_ps,difference_ps,reason"
  set worst 0.0
  foreach macro_pin [lsort -index 0 $macro_pins] {
    lassign $macro_pin name time
    set found ""
    foreach row $rows {
      if {[string match [lindex $row 0] $name]} {
        set found $row
        break
      }
    }
    if {$found eq ""} {
      error "macro clock pin $name has no row in $::env(SKEW_SCHEDULE)"
    }
    lassign $found pattern offset reason
    set intended [expr {$mean + $offset}]
    set difference [expr {$time - $intended}]
    set worst [expr {max($worst, abs($difference))}]
    puts $output [format "%s,%d,%.1f,%.1f,%.1f,%s" $name $offset $intended $time $difference $reason]
  }
  close $output
  puts [format "skew schedule: clk_core flops mean %.1f ps at SS, %d macro pins, worst difference %.1f ps" \
    $mean [llength $macro_pins] $worst]
}
