# Global and detailed placement of nlc

set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(PLACE_STEP)

# Libraries at the slow corner
foreach library $::env(PLACE_LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACE_INPUT)
read_sdc $::env(PLACE_SDC)
set_dont_use $::env(PLACE_DONT_USE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

if {$step eq "global"} {

  # Global placement
  # The pin channels are narrow, so routability drives the placer as well as
  # timing. The density leaves room for the scan flops, which are 25% wider
  # than the flops that synthesis chose.
  global_placement \
    -density $::env(PLACE_DENSITY) \
    -timing_driven \
    -routability_driven \
    -pad_left $::env(PLACE_PAD) \
    -pad_right $::env(PLACE_PAD)

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_design_area

} else {

  # Port buffers and tie cells
  # Every port gets a buffer of its own beside its pin, the scan outputs
  # too, so this waits for the chains. Synthesis leaves one tie cell of each
  # kind for the whole block, and one cell is given to each load here.
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

  # buffer_ports skips ports under case analysis (test_mode, scan_en) and
  # the scan outputs that scan_en holds constant, so those get their buffer
  # here. The clock pins go straight to their muxes.
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer on [$bterm getName]"
  }

  repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

  # Detailed placement
  detailed_placement -report_file_name $::env(PLACE_REPORT)
  optimize_mirroring
  check_placement -verbose
  report_design_area

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

write_db $::env(PLACE_OUTPUT)
