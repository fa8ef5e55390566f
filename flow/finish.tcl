# Fill, final database, netlist and extracted timing of nlc

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set step $::env(FINISH_STEP)
file mkdir $report_dir
set start [clock seconds]

if {$step eq "fill"} {
  foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(FINISH_INPUT)

  # Fill
  # Filler cells only. Decaps have M1 shapes that can break spacing to
  # wires that are already routed.
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Final database, DEF and netlist
  # They are written before extraction, which drops the router's patches.
  # The netlist leaves out taps, end caps and fill, and has no supply pins.
  write_db $::env(FINAL_ODB)
  write_def $::env(FINAL_DEF)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
          [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

  # Parasitics
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FINAL_SPEF)
  if {![file exists $::env(FINAL_SPEF)]} {
    error "extraction gave no parasitics, so the layout is not routed"
  }
  puts "fill and extraction: [expr {[clock seconds] - $start}] s"
  exit
}

# Extracted timing of one mode at both corners
set mode $::env(REPORT_MODE)
set ss_libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
foreach library [concat $ss_libs $ff_libs] {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_mode $mode
define_scene ss_$mode -mode $mode -liberty $ss_libs
define_scene ff_$mode -mode $mode -liberty $ff_libs
foreach scene [list ss_$mode ff_$mode] {
  read_spef -corner $scene $::env(FINAL_SPEF)
}
read_sdc $::env(SDC_$mode)
set_propagated_clock [all_clocks]

set channel [open $report_dir/final_$mode.txt w]
foreach scene [list ss_$mode ff_$mode] {
  puts $channel [format "final %-9s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %10.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Cells by kind
# Hold repair names its buffers hold*, so they are counted by name.
set cells 0
set cell_area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $channel [format "cells %d, %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.2f%% of cell area)" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $channel

tee -file $report_dir/final_${mode}_paths.txt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report_dir/final_${mode}_paths.txt -append -quiet {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report_dir/final_${mode}_clocks.txt -quiet {report_clock_latency}
tee -file $report_dir/final_${mode}_clocks.txt -append -quiet {report_clock_skew -setup}
