# Global and detailed routing of nlc

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set step $::env(ROUTE_STEP)
file mkdir $report_dir
set start [clock seconds]

# Libraries and design
set ss_libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
foreach library [concat $ss_libs $ff_libs] {
  read_liberty $library
}
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]

# Each mode is repaired in a session of its own, because the SDC helper
# keeps one record of reference pins for the whole session. The scenes come
# ahead of the SDC, whose port delays refer to the arrivals they time.
set ::clock_tree_built 1
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set_mode $mode
define_scene ss_$mode -mode $mode -liberty $ss_libs
define_scene ff_$mode -mode $mode -liberty $ff_libs
read_sdc $::env(SDC_$mode)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

proc summary {stage} {
  global report_dir mode
  set channel [open $report_dir/route_summary.txt a]
  foreach scene [list ss_$mode ff_$mode] {
    set line [format "%-12s %-9s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %10.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Overflow from the router's per-layer totals, else from the congested
# cells that its report lists
proc overflow {log report} {
  set total 0
  foreach line [split $log \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total
  }
  if {[file exists $report]} {
    set channel [open $report]
    set total [expr {max($total, [regexp -all -line {^violation type} [read $channel]])}]
    close $channel
  }
  return $total
}

if {$step eq "global"} {
  file delete $report_dir/route_summary.txt

  # Layer adjustments
  # M2 and M3 carry the cells' pin access and most of the short nets, so
  # they keep the most room for the detailed router.
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Global route
  pin_access
  tee -variable grt_log {global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt}
  estimate_parasitics -global_routing
  summary global

  # Repair on routed wires, functional mode
  # Extracted slews came out up to 19% above the global-route estimate
  # (clk_scan at the clock muxes, 0.38 ns against the 0.32 ns limit), so
  # the repair keeps a 20% margin.
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -verbose

} elseif {$step eq "shift"} {

  # Repair on routed wires, shift mode
  estimate_parasitics -global_routing
  summary global
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -verbose
}

if {$step ne "detail"} {
  file delete $report_dir/congestion_$mode.rpt
  global_route -start_incremental
  detailed_placement
  tee -variable grt_final {global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/congestion_$mode.rpt}
  estimate_parasitics -global_routing
  summary repaired
  check_placement -verbose

  # Overflow
  # The router prints its totals per layer. Detailed routing starts only
  # from a global route without overflow.
  set overflow [overflow $grt_final $report_dir/congestion_$mode.rpt]
  set channel [open $report_dir/route_summary.txt a]
  puts $channel "$mode global route overflow $overflow, run time [expr {[clock seconds] - $start}] s"
  close $channel
  report_design_area
  if {$overflow > 0} {
    write_db [file rootname $::env(ROUTE_OUTPUT)]_overflow.odb
    error "global route ends with $overflow overflow, see $report_dir/congestion_$mode.rpt"
  }
  write_db $::env(ROUTE_OUTPUT)

} else {

  # Detailed route
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations 0
  if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  set channel [open $report_dir/route_summary.txt a]
  puts $channel "detailed route violations $violations, run time [expr {[clock seconds] - $start}] s"
  close $channel
  write_db $::env(ROUTE_OUTPUT)
}
