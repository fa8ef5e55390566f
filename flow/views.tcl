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
  # The chip adds its own driver at each port, so the model leaves the SDC's
  # driving cells out. Each would otherwise sit inside every arc.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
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

  # Abstract, netlist and parasitics
  write_abstract_lef -bloat_occupied_layers $view_dir/nlc.lef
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
