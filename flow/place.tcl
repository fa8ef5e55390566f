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
