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

# Hold in shift mode
# Shift mode is timed in a session of its own, because the SDC helper keeps
# one record of reference pins a session. It reads the measure session's
# extraction with the tap sizes applied. Every endpoint under 10 ps gets
# enough RVT buffers, about 12 ps each at FF, to reach the hold margin. The
# threshold leaves room for sign-off's own extraction, which read
# u_regs.wdata[1]_reg 4.4 ps worse than this one on post-5 (-2.4 against
# +2.0 ps at FF).
if {$::env(ECO_STEP) eq "shift"} {
  set_mode shift
  define_scene ss_shift -mode shift -liberty $ss_libs
  define_scene ff_shift -mode shift -liberty $ff_libs
  read_sdc $::env(SDC_shift)
  set_propagated_clock [all_clocks]

  set channel [open $::env(ECO_SIZES)]
  while {[gets $channel line] >= 0} {
    lassign $line name master
    if {$name in {split hold}} continue
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $channel
  foreach scene {ss_shift ff_shift} {
    read_spef -corner $scene $report_dir/eco_route.spef
  }

  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes {ss_shift ff_shift} -slack_max 10 \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name]} {
      dict set worst $pin_name $slack
    }
  }
  set sizes [open $::env(ECO_SIZES) a]
  set report [open $report_dir/eco_shift_hold.txt w]
  puts $report [format "shift hold on extracted wires: SS %.1f ps, FF %.1f ps, %d endpoints under 10 ps" \
    [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift] [dict size $worst]]
  dict for {pin_name slack} $worst {
    if {[get_pins -quiet $pin_name] eq ""} {
      error "shift hold miss at port $pin_name, which the ECO does not buffer"
    }
    set count [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / 12.0))}]
    puts $sizes [list hold $pin_name $count]
    puts $report [format "%-56s %6.1f ps  %d buffers" $pin_name $slack $count]
  }
  close $report
  close $sizes

  file delete $report_dir/eco_route.spef
  exit
}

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

# SRAM clock taps
# The cell that drives each macro's clock pins is tried in each size of its
# family on the extracted wires, which a change of size leaves valid, and
# the size that gives the smallest of the larger SS and FF errors is kept.
# While a tap is still off, the cells ahead of it that serve the taps alone
# are tried in the same way, up to six stages. The far accumulator bank's
# tap is a buffer and a gate behind four repeaters.
# The two corners are weighed together, because a tap that is mostly cells
# speeds up at FF more than the flops' mean does. Extraction drops the
# router's patches from the database in memory, so this session writes only
# the sizes, and the next one applies them to the routed database.
proc tap_cost {members ss_target ff_target} {
  set ss_now [expr {[group_arrival $members ss_func] - $ss_target}]
  set ff_now [expr {[group_arrival $members ff_func] - $ff_target}]
  return [list [expr {max(abs($ss_now), abs($ff_now))}] $ss_now $ff_now]
}

# Sizes of a driver's family in its own flavour
proc family {master_name} {
  if {![regexp {^(BUF|ICG)x[0-9a-z]+_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
    return {}
  }
  set sizes [expr {$kind eq "BUF" ? {24 16f 12f 12 10 8 6f 5 4f 4 3 2} : {5 4 3 2}}]
  return [lmap size $sizes {format "%sx%s_ASAP7_75t_%s" $kind $size $flavour}]
}

# Larger cells of the same function, in LVT and SLVT
proc upsizes {master_name} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|SL|R)$} $master_name -> base size fraction fast flavour]} {
    return {}
  }
  set current [expr {$size + ($fraction eq "" ? 0 : 0.5)}]
  set result {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|SL)$} $name -> other other_size other_fraction]} continue
      if {$other ne $base || $other_size + ($other_fraction eq "" ? 0 : 0.5) < $current || $name eq $master_name} continue
      set barred 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend result $name
      }
    }
  }
  return $result
}

# The cell that drives a tap net, where it belongs to the tap alone: a macro
# driver, a repeater, a tuning buffer, or a gate that clocks no flop
proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clk(macro|repeat|skew)} [$inst getName]]} {
      return $inst
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![regexp {^clk(macro|repeat|skew)} [$load_inst getName]]} {
        return ""
      }
    }
    return $inst
  }
  return ""
}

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
  puts [format "clk_core flop mean %.1f ps at SS, %.1f ps at FF" $ss_mean $ff_mean]

  set sizes [open $::env(ECO_SIZES) w]
  set targets {}
  set before_errors {}
  dict for {key members} $groups {
    set offset [lindex $members 0 1]
    dict set targets $key [list [expr {$ss_mean + $offset}] [expr {$ff_mean + $offset * $scale}]]
    dict set before_errors $key [tap_cost $members {*}[dict get $targets $key]]
  }

  # Two passes, because taps share repeaters and gates, and a later tap's
  # sizes move an earlier one.
  set chosen {}
  foreach pass {1 2} {
    dict for {key members} $groups {
      set cost [tap_cost $members {*}[dict get $targets $key]]
      set net [[sta::sta_to_db_pin [sta::find_pin [lindex $members 0 0]]] getNet]
      for {set level 0} {$level < 6 && [lindex $cost 0] > 5.0} {incr level} {
        set driver [tap_driver $net]
        if {$driver eq ""} break
        set first [[$driver getMaster] getName]
        set best [concat $cost $first]
        foreach master [family $first] {
          $driver swapMaster [[ord::get_db] findMaster $master]
          set trial [tap_cost $members {*}[dict get $targets $key]]
          if {[lindex $trial 0] < [lindex $best 0] - 0.5} {
            set best [concat $trial $master]
          }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $best 3]]
        set cost [lrange $best 0 2]
        if {[lindex $best 3] ne $first} {
          puts $sizes [list [$driver getName] [lindex $best 3]]
          dict lappend chosen $key "[$driver getName] [lindex $best 3]"
        }
        set input [expr {[string match ICG* $first] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
      }
    }
  }

  set channel [open $report_dir/eco_taps.txt w]
  puts $channel [format "%-64s %6s %9s %9s %9s %9s  %s" group offset "SS error" "FF error" "SS after" "FF after" "new sizes"]
  dict for {key members} $groups {
    set start [dict get $before_errors $key]
    set cost [tap_cost $members {*}[dict get $targets $key]]
    set sized [expr {[dict exists $chosen $key] ? [join [dict get $chosen $key] ", "] : ""}]
    puts $channel [format "%-64s %6d %+9.1f %+9.1f %+9.1f %+9.1f  %s" $key [lindex $members 0 1] \
      [lindex $start 1] [lindex $start 2] [lindex $cost 1] [lindex $cost 2] $sized]
  }
  close $channel

  # Slew on the extracted wires
  # On post-4 a BUFx10 from placement drove a 124-pin select net with a
  # 0.353 ns edge at SS and 0.371 ns at FF, over Liberty's 0.32 ns, where the
  # global-route estimate had passed it. The driver of every pin over 0.30 ns
  # is tried in its larger sizes, and the smallest that brings its loads
  # under that is kept. Where none does, the wire itself is too long for its
  # loads (BUFx24 still gave 0.355 ns on that net), so the net is split in
  # the edit session.
  set slew_bound 300.0
  proc slow_drivers {bound} {
    global block
    set drivers {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {![string is double -strict $slew] || $slew <= $bound} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
            dict set drivers [[$driver getInst] getName] [$iterm getNet]
          }
        }
      }
    }
    return $drivers
  }
  proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    return $worst
  }
  set channel [open $report_dir/eco_slew.txt w]
  dict for {name net} [slow_drivers $slew_bound] {
    set inst [$block findInst $name]
    set first [[$inst getMaster] getName]
    set before_slew [net_slew $net]
    set best [list $before_slew $first [[$inst getMaster] getWidth]]
    foreach master [upsizes $first] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set slew [net_slew $net]
      set width [[$inst getMaster] getWidth]
      set best_meets [expr {[lindex $best 0] <= $slew_bound}]
      if {($slew <= $slew_bound && (!$best_meets || $width < [lindex $best 2])) ||
          (!$best_meets && $slew < [lindex $best 0])} {
        set best [list $slew $master $width]
      }
    }
    if {[lindex $best 0] > $slew_bound} {
      $inst swapMaster [[ord::get_db] findMaster $first]
      puts $sizes [list split [$net getName]]
      puts $channel [format "%-24s %-24s split, %7.1f ps with %s" $name $first $before_slew [lindex $best 1]]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $first} {
      puts $sizes [list $name [lindex $best 1]]
    }
    puts $channel [format "%-24s %-24s %-24s %7.1f ps %7.1f ps" $name $first [lindex $best 1] $before_slew [lindex $best 0]]
  }
  close $channel

  # Setup on the extracted wires
  # The global-route estimate passed paths that failed once extracted
  # (post-3: u_xspec.b_im[11] through a 69 fF fanout, -10.5 ps at SS, where
  # the estimate read -3 ps and the repair left it), so the cells of the
  # worst paths are sized here, where the wires are exact. A size is kept
  # where it raises the endpoint's slack without lowering the worst slack.
  set evaluations 0
  set setup_sized {}
  for {set round 0} {$round < 30 && $evaluations < 600} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -scenes ss_func -group_path_count 1 \
      -slack_max $::env(SETUP_MARGIN)] 0]
    if {$path eq ""} break
    # A path end is read before the next timing update, which frees it.
    set endpoint [get_full_name [get_property $path endpoint]]
    set best_slack [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    set worst [worst_slack -max -scene ss_func]
    set improved 0
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set first [[$inst getMaster] getName]
      set choice $first
      foreach master [upsizes $first] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr evaluations
        set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -scenes ss_func] 0] slack]
        if {$slack > $best_slack + 0.3 && [worst_slack -max -scene ss_func] >= min($worst, $slack) - 0.01} {
          set best_slack $slack
          set choice $master
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $choice]
      if {$choice ne $first} {
        puts $sizes [list $name $choice]
        lappend setup_sized "$name $choice"
        set improved 1
      }
    }
    if {!$improved} break
  }
  set channel [open $report_dir/eco_setup.txt w]
  puts $channel [format "extracted setup at SS after sizing: WNS %.1f ps, TNS %.1f ps, %d evaluations" \
    [worst_slack -max -scene ss_func] [total_negative_slack -max -scene ss_func] $evaluations]
  puts $channel [join $setup_sized \n]
  close $channel
  close $sizes
  exit
}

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

# Sizes from the measurement, taps and setup paths
set splits {}
set shift_holds {}
set channel [open $::env(ECO_SIZES)]
while {[gets $channel line] >= 0} {
  lassign $line name master count
  if {$name eq "split"} {
    lappend splits $master
    continue
  }
  if {$name eq "hold"} {
    lappend shift_holds $master $count
    continue
  }
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $channel

estimate_parasitics -global_routing
summary estimated

# The resizer legalises each buffer that it inserts, which needs the
# placer's grid. It is built by a placement in which only the resized cells
# can move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

# Nets with slow edges
# The loads are taken in order of x, at most 32 to a buffer placed at
# their centre.
set split_cell BUFx6f_ASAP7_75t_L
foreach net_name $splits {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 31) / 32}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    insert_buffer -buffer_cell $split_cell -load_pins [lmap load $group {lindex $load 0}] \
      -location [list [um $x] [um $y]] -buffer_name ecosplit -net_name ecosplit_net
  }
  puts "$net_name: [llength $loads] loads on $groups buffers"
}
estimate_parasitics -global_routing

# Hold in shift mode
# The buffers of the shift session go ahead of each listed pin where setup
# at SS in functional mode leaves 30 ps a buffer. A scan input has no
# functional path and is always buffered.
set shift_buffers 0
set channel [open $report_dir/eco_summary.txt a]
foreach {pin_name count} $shift_holds {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max -scenes ss_func] 0]
  if {$path ne "" && [get_property $path slack] < $::env(SETUP_MARGIN) + 30 * $count} {
    puts $channel [format "shift hold at %s left, functional setup %.1f ps" $pin_name [get_property $path slack]]
    continue
  }
  set inst [sta::sta_to_db_inst [[lindex [get_pins $pin_name] 0] instance]]
  lassign [$inst getLocation] x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin_name -location [list [um $x] [um $y]] \
      -buffer_name hold -net_name hold_net
    incr shift_buffers
  }
}
puts $channel "shift hold: [llength [dict keys $shift_holds]] pins, $shift_buffers buffers"
close $channel
estimate_parasitics -global_routing

# Hold
# Setup is sized on the extracted wires above. A setup repair on the global
# routes only moved paths that extraction did not fail (runs/eco-1.rst), so
# hold alone is repaired here, at both corners, which keeps the edits few
# and covers the paths into the SRAMs whose clocks moved.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -verbose
summary hold

# Legalise the new and resized cells only
# They keep a site free on each side. On post-4 the router twice found no
# access point for pin A of _104062_ among the edited cells (DRT-1231), and
# taking its wires off did not help, so the cells are kept from abutting.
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
set_placement_padding -instances [get_cells -quiet $moved] -left 1 -right 1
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
# added, resized or moved, or lies next to one in its row. The router lost
# the access points of a neighbour's pin on post-4 (DRT-1231) when only the
# edited nets were taken off. Their old wires are taken off first.
set touched {}
foreach name $moved {
  dict set touched $name 1
}
set grid [dict create]
set bin 4000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend grid "$x [expr {[$box yMin] / $bin}]" $inst
  }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
foreach name $moved {
  set box [[$block findInst $name] getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    set key "$x [expr {[$box yMin] / $bin}]"
    if {![dict exists $grid $key]} continue
    foreach other [dict get $grid $key] {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high} {
        dict set touched [$other getName] 1
      }
    }
  }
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
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
estimate_parasitics -global_routing
summary eco

set channel [open $report_dir/eco_summary.txt a]
puts $channel "eco: [llength $moved] cells added or resized, $rerouted nets to route again"
close $channel

# Detailed route of the edited nets
# The access points stored with the routed database predate the edits, and
# with them the router found none for pin A of _104062_ on post-4, three
# times. They are computed again on the edited placement first.
pin_access

# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231, pin A of _104062_ on post-4). The wires of
# every net on that pin's cell are taken off too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  # tee runs its command as a list of words, without substitution.
  set route [list detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  set failed [catch {tee -file $report_dir/eco_route.log $route} message]
  if {!$failed} break
  set channel [open $report_dir/eco_route.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
    error "the ECO route stopped on $message"
  }
  foreach {line pin_name} $pins {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "the ECO route stopped at $pin_name, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set channel [open $report_dir/eco_summary.txt a]
    puts $channel "eco route attempt $attempt: no access point at $pin_name, its cell's nets taken off"
    close $channel
  }
}

# Nets left in violation
# On post-8 the route ended with 129 violations on 44 nets, clock trunks
# among them, that its own iterations did not clear. Taking those nets' wires
# off and routing them again cleared every one, so the route runs again while
# violations are left, at most twice.
proc violation_nets {block report} {
  set channel [open $report]
  set sources [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]]
  close $channel
  set nets {}
  foreach source [concat {*}$sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

for {set round 1} {1} {incr round} {
  set violations 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  set channel [open $report_dir/eco_summary.txt a]
  puts $channel "eco detailed route round $round: violations $violations, run time [expr {[clock seconds] - $start}] s"
  close $channel
  if {$violations == 0 || $round == 3} break

  set nets [violation_nets $block $report_dir/eco_drc.rpt]
  if {![llength $nets]} break
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $report_dir/eco_summary.txt a]
  puts $channel "eco detailed route round $round: [llength $nets] nets in violation taken off"
  close $channel
  file rename -force $report_dir/eco_drc.rpt $report_dir/eco_drc_round$round.rpt
  tee -file $report_dir/eco_route_round[expr {$round + 1}].log \
    [list detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
}
if {$violations > 0} {
  write_db [file rootname $::env(ECO_OUTPUT)]_drc.odb
  error "the ECO route ends with $violations violations, see $report_dir/eco_drc.rpt"
}
write_db $::env(ECO_OUTPUT)
