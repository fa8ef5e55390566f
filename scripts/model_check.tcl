# Liberty model of nlc against the block's own timing at SS

set step $::env(CHECK_STEP)

# Ports and clocks compared
set inputs {adc_valid adc_data[0] adc_data[111] coef_ready s_axi_awvalid s_axi_wdata[31] s_axi_rready}
set outputs {adc_ready coef_valid coef_data[35] s_axi_rdata[0] s_axi_bvalid irq}
set clocks {clk_core clk_cfg}

# Tolerances, in ps
# The model's setup, hold and insertion come from the same search of the
# same database and libraries, and its clock to output is a table over load
# that the writer builds from each port driver's own table, so both sides
# should agree to the rounding and the table's interpolation, well under
# 1 ps. The setup of adc_valid alone moves by 30 ps between the SS and TT
# models, and counting the SDC's port loads twice costs 8 to 16 ps, so 5 ps
# catches both.
set tolerance {setup 5.0 hold 5.0 clock_to_output 5.0 insertion 5.0}

# Worst slack of the paths from or to one port, with the arrival at the
# endpoint and the capturing clock's period
proc worst_path {direction port delay_type} {
  set worst ""
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $delay_type \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [get_property $path_end points]
      set arrival [get_property [lindex $points end] arrival]
      set period [get_property [get_property $path_end endpoint_clock] period]
      set worst [list $slack $arrival $period]
    }
  }
  return $worst
}

# Rising-edge latency of a clock, min and max over its register clock pins
proc insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

# Figures with every input switching at the clock edge and every output at
# its SDC load. Setup is the capturing period less the worst setup slack and
# hold the negative worst hold slack, both against the edge at the block's
# clock pin, as the model states them.
proc measure {file label} {
  global inputs outputs clocks
  set channel [open $file a]
  foreach port $inputs {
    set setup [worst_path -from $port max]
    set hold [worst_path -from $port min]
    if {$setup ne ""} {
      lassign $setup slack arrival period
      puts $channel [list $label setup $port [format %.1f [expr {$period - $slack}]]]
    }
    if {$hold ne ""} {
      puts $channel [list $label hold $port [format %.1f [expr {-[lindex $hold 0]}]]]
    }
  }
  foreach port $outputs {
    set path [worst_path -to $port max]
    if {$path ne ""} {
      puts $channel [list $label clock_to_output $port [format %.1f [lindex $path 1]]]
    }
  }
  foreach clock $clocks {
    set latency [insertion $clock]
    if {$latency ne ""} {
      puts $channel [list $label insertion $clock {*}[lmap value $latency {format %.1f $value}]]
    }
  }
  close $channel
}

# Port delays that both sessions set alike, AXI4-Lite and irq on clk_cfg
proc port_delays {} {
  global inputs outputs
  foreach port [concat $inputs $outputs] {
    set clock [expr {[string match s_axi_* $port] || $port eq "irq" ? "clk_cfg" : "clk_core"}]
    if {$port in $inputs} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

if {$step eq "block"} {
  set start [clock seconds]
  foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(FINAL_ODB)
  read_spef $::env(FINAL_SPEF)
  set ::clock_tree_built 1

  # The model writer drops the port delays and drivers, so the SDC's are
  # left out here as well and the ports get plain delays at the edge.
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  read_sdc $::env(SDC_func)
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  port_delays

  # With the SDC's derates first, for the record only. The model writer
  # sets derates aside, so the comparison is made without them.
  set file $::env(BLOCK_FIGURES)
  file mkdir [file dirname $file]
  file delete $file
  measure $file derated
  unset_timing_derate
  measure $file block
  puts "block timing at SS: [expr {[clock seconds] - $start}] s"
  exit
}

if {$step eq "model"} {
  read_liberty $::env(MODEL_LIB)
  set cell [sta::find_liberty_cell nlc]
  if {$cell eq "NULL"} {
    error "$::env(MODEL_LIB) has no cell nlc"
  }

  # A one-instance netlist around the model
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]} [$port bus_name] -> high low
      lappend declarations "  $direction \[$high:$low\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend names $name
  }
  $ports finish
  set file $::env(MODEL_FIGURES)
  file mkdir [file dirname $file]
  set netlist [file rootname $file].v
  set channel [open $netlist w]
  puts $channel "// One nlc timing model as a cell, generated by scripts/model_check.tcl"
  puts $channel "module nlc_model_top([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  nlc u_nlc([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design nlc_model_top

  # Clocks and port loads as in the functional SDC
  set channel [open $::env(SDC_func)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(create_clock|set_load) } $line]} {
      eval $line
    }
  }
  close $channel
  set_propagated_clock [all_clocks]
  port_delays

  file delete $file
  measure $file model
  exit
}

# Comparison
set figures {}
foreach file [list $::env(BLOCK_FIGURES) $::env(MODEL_FIGURES)] {
  if {![file exists $file]} {
    puts "FAIL model_check:input: $file is missing"
    exit 1
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set figures {*}[lrange $line 0 2] [lrange $line 3 end]
  }
  close $channel
}

puts "# nlc timing model against its own timing at SS, generated by scripts/model_check.tcl"
set failures 0
set count 0
foreach kind {setup hold clock_to_output insertion} {
  set names [expr {$kind eq "insertion" ? $clocks : ($kind eq "clock_to_output" ? $outputs : $inputs)}]
  set limit [dict get $tolerance $kind]
  foreach name $names {
    set key "$kind:$name"
    incr count
    if {![dict exists $figures block $kind $name] || ![dict exists $figures model $kind $name]} {
      set side [expr {[dict exists $figures block $kind $name] ? "model" : "block"}]
      puts "FAIL $key: no figure from the $side"
      incr failures
      continue
    }
    set block [dict get $figures block $kind $name]
    set model [dict get $figures model $kind $name]
    set derated [expr {[dict exists $figures derated $kind $name] ? [dict get $figures derated $kind $name] : ""}]
    set worst 0.0
    foreach block_value $block model_value $model {
      set worst [expr {max($worst, abs($model_value - $block_value))}]
    }
    set passed [expr {$worst <= $limit}]
    if {!$passed} {
      incr failures
    }
    set detail [format "model %s ps, block %s ps, difference %.1f ps (%.0f ps)" \
      [join $model /] [join $block /] $worst $limit]
    if {$derated ne ""} {
      append detail ", block with the SDC's derates [join $derated /] ps"
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] $key: $detail"
  }
}
puts [format "model check: %d of %d figures within tolerance" [expr {$count - $failures}] $count]
exit [expr {$failures > 0}]
