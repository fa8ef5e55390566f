# ECO on the routed database of nlc: SRAM clock taps, then setup and hold

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set start [clock seconds]

# Libraries and design
set ss_libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
foreach library [concat $ss_libs $ff_libs] {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
set_mode func
define_scene ss_func -mode func -liberty $ss_libs
define_scene ff_func -mode func -liberty $ff_libs
read_sdc $::env(SDC_func)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc summary {stage} {
  global report_dir
  set channel [open $report_dir/eco_summary.txt a]
  foreach scene {ss_func ff_func} {
    set line [format "%-12s %-9s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %10.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $channel $line
  }
  close $channel
}
if {$::env(ECO_STEP) eq "measure"} {
  file delete $report_dir/eco_summary.txt
}

# Rising-edge arrival at a pin in one scene, midway between early and late,
# as the clock targets take it
proc arrival {pin_name scene} {
  set pin [sta::find_pin $pin_name]
  get_property $pin arrival_max_rise
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $scene *(clock prop)*" [$path tag]]} {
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

# Skew schedule
set schedule {}
set channel [open $::env(SKEW_SCHEDULE)]
gets $channel
while {[gets $channel line] >= 0} {
  if {[regexp {^([^,]+),([^,]+),(.*)$} $line -> pattern offset reason]} {
    lappend schedule [list $pattern $offset]
  }
}
close $channel

proc offset_of {pin_name} {
  global schedule
  foreach row $schedule {
    if {[string match [lindex $row 0] $pin_name]} {
      return [lindex $row 1]
    }
  }
  return ""
}

# SRAM clock pins, grouped by macro and net, since the pins of one macro on
# one net can only move together
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![sta::is_clock [sta::find_pin $pin_name]]} continue
    set offset [offset_of $pin_name]
    if {$offset eq ""} {
      error "macro clock pin $pin_name has no row in $::env(SKEW_SCHEDULE)"
    }
    dict lappend groups "[$inst getName] [$net getName]" [list $pin_name $offset]
  }
}

# Mean of the clk_core flops without an offset, per scene
proc flop_mean {scene} {
  set times {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set name [get_full_name $pin]
    if {[offset_of $name] ne ""} continue
    set time [arrival $name $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}

proc group_arrival {members scene} {
  return [mean [lmap member $members {arrival [lindex $member 0] $scene}]]
}

# Errors of the taps on the routed wires
# Extraction drops the router's patches from the database in memory, so the
# taps are measured in a session of their own, which writes nothing back.
# The tree stage's estimates put the long SRAM taps up to 35 ps late.
if {$::env(ECO_STEP) eq "measure"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/eco_route.spef
  foreach scene {ss_func ff_func} {
    read_spef -corner $scene $report_dir/eco_route.spef
  }
  summary extracted

  set ss_mean [flop_mean ss_func]
  set ff_mean [flop_mean ff_func]
  set scale [expr {$ff_mean / $ss_mean}]
  set channel [open $::env(ECO_ERRORS) w]
  dict for {key members} $groups {
    set offset [lindex $members 0 1]
    set ss_error [expr {[group_arrival $members ss_func] - ($ss_mean + $offset)}]
    set ff_error [expr {[group_arrival $members ff_func] - ($ff_mean + $offset * $scale)}]
    puts $channel [list $key $ss_error $ff_error]
  }
  close $channel
  file delete $report_dir/eco_route.spef
  puts [format "clk_core flop mean %.1f ps at SS, %.1f ps at FF" $ss_mean $ff_mean]
  exit
}

set errors {}
set channel [open $::env(ECO_ERRORS)]
while {[gets $channel line] >= 0} {
  dict set errors [lindex $line 0] [lrange $line 1 2]
}
close $channel

# Edits from here on are timed on the global routes, with the edited nets
# routed again incrementally.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
global_route -start_incremental
estimate_parasitics -global_routing
summary estimated

# The resizer legalises each buffer that it inserts, which needs the
# placer's grid. It is built by a placement in which nothing can move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
}

# SRAM clock taps
# Tuning buffers that the tree stage put in front of a late tap come out.
# Then the cell that drives the macro's clock pins is tried in each size of
# its family, and a buffer goes in ahead of it where the weakest is still
# early, until the larger of the SS and FF errors stops shrinking. A buffer
# step alone was 70 ps on a 25 fF clock pin, too coarse for the 15 ps
# tolerance. The new wires beside the macro are left without parasitics
# until the loop ends, a femtofarad or two. The two corners are weighed
# together, because a tap that is mostly cells speeds up at FF more than the
# flops' mean does.
proc tap_cost {members ss_error ff_error base} {
  lassign $base ss_base ff_base
  set ss_now [expr {$ss_error + [group_arrival $members ss_func] - $ss_base}]
  set ff_now [expr {$ff_error + [group_arrival $members ff_func] - $ff_base}]
  return [list [expr {max(abs($ss_now), abs($ff_now))}] $ss_now $ff_now]
}

proc clock_driver {pins} {
  set net [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sizes of the driver's family in its own flavour, strongest first
proc family {master_name} {
  if {![regexp {^(BUF|ICG)x[0-9a-z]+_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
    return {}
  }
  set sizes [expr {$kind eq "BUF" ? {24 16f 12f 12 10 8 6f 5 4f 4 3 2} : {5 4 3 2}}]
  return [lmap size $sizes {format "%sx%s_ASAP7_75t_%s" $kind $size $flavour}]
}

proc best_size {driver members ss_error ff_error base} {
  set name [$driver getName]
  set best [list [lindex [tap_cost $members $ss_error $ff_error $base] 0] [[$driver getMaster] getName]]
  foreach master [family [[$driver getMaster] getName]] {
    replace_cell [get_cells $name] [get_lib_cells $master]
    set cost [lindex [tap_cost $members $ss_error $ff_error $base] 0]
    if {$cost < [lindex $best 0] - 0.5} {
      set best [list $cost $master]
    }
  }
  replace_cell [get_cells $name] [get_lib_cells [lindex $best 1]]
  return [lindex $best 1]
}

set tune_cell $::env(CTS_TUNE_BUF)
set channel [open $report_dir/eco_taps.txt w]
puts $channel [format "%-64s %6s %9s %9s %-24s %9s %9s" group offset "SS error" "FF error" driver "SS after" "FF after"]
dict for {key members} $groups {
  lassign [dict get $errors $key] ss_error ff_error
  set pins [lmap member $members {lindex $member 0}]
  set base [list [group_arrival $members ss_func] [group_arrival $members ff_func]]
  set cost [tap_cost $members $ss_error $ff_error $base]
  set steps {}

  # Late taps lose their tuning buffers
  while {[lindex $cost 0] > 8.0 && [lindex $cost 1] + [lindex $cost 2] > 0} {
    set driver [clock_driver $pins]
    if {![string match clkskew* [$driver getName]]} break
    remove_buffers [$driver getName]
    set cost [tap_cost $members $ss_error $ff_error $base]
    lappend steps "-[$driver getName]"
  }

  # Driver size, then a buffer ahead of it while the weakest is early
  for {set round 0} {$round < 3 && [lindex $cost 0] > 5.0} {incr round} {
    set driver [clock_driver $pins]
    set master [best_size $driver $members $ss_error $ff_error $base]
    set cost [tap_cost $members $ss_error $ff_error $base]
    lappend steps $master
    if {[lindex $cost 0] <= 8.0 || [lindex $cost 1] + [lindex $cost 2] > 0 || $master ne [lindex [family $master] end]} break
    set box [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getBBox]
    insert_buffer -buffer_cell $tune_cell -load_pins $pins \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clkeco -net_name clkeco_net
    set cost [tap_cost $members $ss_error $ff_error $base]
    lappend steps "+$tune_cell"
  }
  puts $channel [format "%-64s %6d %+9.1f %+9.1f %-24s %+9.1f %+9.1f" $key [lindex $members 0 1] \
    $ss_error $ff_error [join $steps " "] [lindex $cost 1] [lindex $cost 2]]
}
close $channel
estimate_parasitics -global_routing
summary taps

# Setup and hold
# The last setup misses are repaired on the global routes with the flow's
# margin, then hold at both corners, which also covers the paths into the
# SRAMs whose clocks moved.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
summary setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -verbose
summary hold

# Legalise the new and resized cells only
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend moved $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed or one of its cells was
# added, resized or moved. Its old wires are taken off first.
set touched {}
foreach name $moved {
  dict set touched $name 1
}
set rerouted 0
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$changed} {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
estimate_parasitics -global_routing
summary eco

set channel [open $report_dir/eco_summary.txt a]
puts $channel "eco: [llength $moved] cells added or resized, $rerouted nets to route again"
close $channel

# Detailed route of the edited nets
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set channel [open $report_dir/eco_summary.txt a]
puts $channel "eco detailed route violations $violations, run time [expr {[clock seconds] - $start}] s"
close $channel
if {$violations > 0} {
  write_db [file rootname $::env(ECO_OUTPUT)]_drc.odb
  error "the ECO route ends with $violations violations, see $report_dir/eco_drc.rpt"
}
write_db $::env(ECO_OUTPUT)
