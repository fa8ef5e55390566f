# Clock trees, SRAM clock schedule and timing repair of nlc

set platform $::env(PLATFORM_DIR)
set step $::env(CTS_STEP)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block_start [clock seconds]

# Libraries and design
set ss_libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
foreach library [concat $ss_libs $ff_libs] {
  read_liberty $library
}
read_db $::env(CTS_INPUT)
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters on a straight line from a driver to the centre of its loads, one
# every 60 um, the first beside the loads
proc add_repeaters {driver loads cell name} {
  lassign [center $driver] driver_x driver_y
  set xs [lmap load $loads {lindex [center [$load getInst]] 0}]
  set ys [lmap load $loads {lindex [center [$load getInst]] 1}]
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set count [expr {int(floor([um [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]] / 60.0))}]
  set pins [lmap load $loads {format "%s/%s" [[$load getInst] getName] [[$load getMTerm] getName]}]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {$index / double($count + 1)}]
    set x [um [expr {$load_x + ($driver_x - $load_x) * $fraction}]]
    set y [um [expr {$load_y + ($driver_y - $load_y) * $fraction}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    lappend repeaters [get_full_name $buffer]
    set pins [list "[get_full_name $buffer]/A"]
  }
  return $repeaters
}

# Each mode is repaired in a session of its own. The SDC helper keeps one
# record of reference pins for the whole session, so a second mode's port
# delays after the tree would clash with the first's.
if {$step eq "tree"} {

  # The tree is built and scheduled on the SS scene. The FF scene is there
  # from the start, and wire RC follows both, because the estimator sizes
  # its tables by the scenes that exist when RC is set.
  set_mode func
  read_sdc $::env(SDC_func)
  define_scene ss_func -mode func -liberty $ss_libs
  define_scene ff_func -mode func -liberty $ff_libs
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # Clock muxes
  # The placer pulls each root mux to the east edge, where clk_scan enters,
  # and leaves the whole block's width of clk_core and clk_cfg wire ahead of
  # the trees. We put both muxes and their select inverters beside their west
  # clock pins, and repair_design buffers clk_scan across the block, where it
  # is a plain signal in this mode. Repair would pull the muxes east again, so
  # they stay FIRM once legal.
  set roots {}
  foreach port {clk_core clk_cfg} {
    set pin_box [[$block findBTerm $port] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {[[$block getCoreArea] xMin] + [dbu 2.0]}]
    # Follow the port through any buffers to the mux.
    set net [[$block findBTerm $port] getNet]
    set path {}
    while {1} {
      set sinks [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
      set inst [[lindex $sinks 0] getInst]
      lappend path $inst
      if {[llength $sinks] != 1 || ![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm Y] getNet]
    }
    # Wire buffers that placement put ahead of the mux only add delay once
    # the mux is beside the pin.
    set buffers [lmap inst [lrange $path 0 end-1] {$inst getName}]
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    foreach mux [lrange $path end end] {
      $mux setLocation $x $y
      lappend roots $mux
      foreach input [$mux getITerms] {
        set net [$input getNet]
        if {$net eq "NULL" || [$input isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setLocation $x [expr {$y + [dbu 1.08]}]
            lappend roots [$driver getInst]
          }
        }
      }
    }
  }

  detailed_placement
  foreach inst $roots {
    $inst setPlacementStatus FIRM
  }

  # Test nets to the muxes
  # test_mode is held constant in both modes and clk_scan is no clock in
  # this one, so repair_design left their 250 um runs from the east pins to
  # the muxes unbuffered (0.51 ns edges at SS). Wire buffers behind the port
  # buffer come out, and a repeater goes in every 60 um. In shift mode this
  # is the clk_scan trunk.
  foreach port {clk_scan test_mode} {
    set net [[$block findBTerm $port] getNet]
    set port_buffer ""
    set wire_buffers {}
    while {1} {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
      set inst [[lindex $loads 0] getInst]
      if {$port_buffer eq ""} {
        set port_buffer $inst
      } else {
        lappend wire_buffers [$inst getName]
      }
      set net [[$inst findITerm Y] getNet]
    }
    if {$port_buffer eq ""} {
      error "$port has no port buffer"
    }
    if {[llength $wire_buffers]} {
      remove_buffers {*}$wire_buffers
    }
    set net [[$port_buffer findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    estimate_parasitics -placement
    set repeaters [add_repeaters $port_buffer $loads $::env(TEST_NET_BUF) ${port}_repeat]
    puts "$port: [llength $wire_buffers] wire buffers out, [llength $repeaters] repeaters in"
  }

  # Design rules
  # With the muxes moved, clk_scan is a long signal wire in this mode, so
  # slew, capacitance and long wires are repaired again.
  estimate_parasitics -placement
  repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 10
  detailed_placement
  estimate_parasitics -placement

  # Macro clock pins
  # The tree builder balances the SRAMs' macro trees against the flops and
  # slows both with their 25 fF pins. We take the macro clock pins off their
  # nets, build the register trees, and hang each macro back on its own
  # gated tree at the scheduled offset. A gate that drives only macros is
  # moved as a whole.
  set schedule {}
  set channel [open $::env(SKEW_SCHEDULE)]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[regexp {^([^,]+),([^,]+),(.*)$} $line -> pattern offset reason]} {
      lappend schedule [list $pattern $offset $reason]
    }
  }
  close $channel

  report_worst_slack -max
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![sta::is_clock [sta::find_pin $pin_name]]} continue
      set offset ""
      foreach row $schedule {
        if {[string match [lindex $row 0] $pin_name]} {
          set offset [lindex $row 1]
          break
        }
      }
      if {$offset eq ""} {
        error "macro clock pin $pin_name has no row in $::env(SKEW_SCHEDULE)"
      }
      dict lappend groups [$net getName] [list $iterm $offset]
    }
  }

  set gated {}
  dict for {net_name members} $groups {
    set net [$block findNet $net_name]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    set others [expr {[llength [$net getITerms]] - [llength $members] - ($gate ne "" ? 1 : 0)}]
    foreach member $members {
      [lindex $member 0] disconnect
    }
    set source ""
    if {$gate ne "" && $others == 0} {
      set source [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
    }

    # A gate that clocks flops as well is copied for its macros. The FFT
    # gate's output came at 283 ps on post-4 against a 260 ps target, so no
    # tap below it could be early. The copy shares the enable and test
    # enable, and its flops stay on the register tree.
    if {$gate ne "" && $others > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram"]
      foreach term {ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set copy_net [odb::dbNet_create $block "${net_name}_sram"]
      [$copy findITerm GCLK] connect $copy_net
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      set source [[$gate findITerm CLK] getNet]
      set gate $copy
      set net_name [$copy_net getName]
    }
    lappend gated [dict create net $net_name gate $gate source $source members $members]
  }
  puts "macro clock pins: [llength [concat {*}[dict values $groups]]] on [dict size $groups] nets"

  # Clock gates
  # Every gate sits in the path of its whole tree, and ICGx1 is slow with the
  # wire to the first tree buffer, so all of them become CTS_GATE_CELL, the
  # ICGx4 of the tree's Vt (SLVT).
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    }
  }

  # Register trees
  # Clock cells are all of one flavour, so the others are barred until the
  # timing repair. Wire buffers that the tree builder adds would take them
  # otherwise. The root muxes change flavour too.
  set vt $::env(CTS_VT)
  set other_vt [get_lib_cells [lmap flavour {L SL R} {
    if {$flavour eq $vt} continue
    format "*_ASAP7_75t_%s" $flavour
  }]]
  set_dont_use $other_vt
  foreach inst $roots {
    if {![string match AO* [[$inst getMaster] getName]]} continue
    regsub {_(L|SL|R)$} [[$inst getMaster] getName] _$vt name
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
  clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  tee -file $report_dir/cts_tree.txt -quiet {report_cts}

  # Clock arrival at SS
  # The mean of early and late arrival of the rising edge, as sign-off takes it.
  proc arrival {pin_name} {
    # Paths exist only once the timer has searched since the last edit.
    worst_slack -max
    set times {}
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* ss_func *(clock prop)*" [$path tag]]} {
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

  proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set name [get_full_name $pin]
      set time [arrival $name]
      if {$time ne ""} {
        dict set arrivals $name $time
      }
    }
    return $arrivals
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Nets of one tree, from its root through buffers and inverters, leaving
  # out the macro drivers and tuning buffers
  proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]] || [regexp {^clk(macro|skew)} [$inst getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    return $nets
  }

  proc driver_pin {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc distance {iterm_a iterm_b} {
    lassign [center [$iterm_a getInst]] xa ya
    lassign [center [$iterm_b getInst]] xb yb
    return [um [expr {abs($xa - $xb) + abs($ya - $yb)}]]
  }

  set core_arrivals [register_arrivals clk_core]
  set core_mean [mean [dict values $core_arrivals]]
  puts [format "clk_core after the tree: %d flops, mean %.1f ps, spread %.1f ps" \
    [dict size $core_arrivals] $core_mean \
    [expr {[tcl::mathfunc::max {*}[dict values $core_arrivals]] - [tcl::mathfunc::min {*}[dict values $core_arrivals]]}]]

  # Macro clock drivers
  # A macro clock pin loads its net with 25 fF, so each macro gets a buffer
  # of its own beside its pins. A gate of macros alone is hung early as a
  # whole, and macros without one are hung by their buffers.
  set hangs {}
  foreach group $gated {
    set feed [$block findNet [dict get $group net]]
    set gate [dict get $group gate]
    set by_macro {}
    foreach member [dict get $group members] {
      set iterm [lindex $member 0]
      $iterm connect $feed
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    # The resizer edits only a netlist whose parasitics match it.
    estimate_parasitics -placement
    set offset [lindex [dict get $group members] 0 1]
    set target [expr {$core_mean + $offset}]

    # A gate of macros alone moves to their centre, and drives a single macro
    # directly.
    set dedicated [expr {[dict get $group source] ne ""}]
    if {$dedicated} {
      set xs [lmap member [dict get $group members] {[[lindex $member 0] getBBox] xMin}]
      set ys [lmap member [dict get $group members] {[[lindex $member 0] getBBox] yMin}]
      $gate setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
      estimate_parasitics -placement
    }
    set drivers {}
    if {$dedicated && [dict size $by_macro] == 1} {
      set by_macro {}
    }
    # Inserted buffers and their nets get different names, since a Verilog
    # netlist can't give one name to an instance and a net.
    dict for {macro iterms} $by_macro {
      set box [[lindex $iterms 0] getBBox]
      set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -load_pins [lmap iterm $iterms {iterm_name $iterm}] \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clkmacro -net_name clkmacro_net]
      lappend drivers [list [[$block findInst [get_full_name $buffer]] findITerm A] $iterms]
    }
    estimate_parasitics -placement
    if {$dedicated} {
      lappend hangs [dict create pin [$gate findITerm CLK] root [dict get $group source] \
        macros [lmap member [dict get $group members] {lindex $member 0}] target $target offset $offset]
    } else {
      foreach driver $drivers {
        lassign $driver input iterms
        $input disconnect
        lappend hangs [dict create pin $input root $feed macros $iterms target $target offset $offset]
      }
    }
  }
  estimate_parasitics -placement

  proc macro_arrival {macros} {
    return [mean [lmap macro $macros {arrival [iterm_name $macro]}]]
  }

  # Taps
  # An early tap can lie across the core, and its wire alone gave one gate a
  # 290 ps edge, so a connection longer than 60 um gets a buffer every 60 um.
  # Each trial is timed with its buffers in place.
  # The resizer keeps parasitics incrementally, so they are estimated again
  # after each raw edit of a connection and before the next resizer command.
  proc connect_tap {pin net} {
    $pin connect $net
    estimate_parasitics -placement
    set repeaters [add_repeaters [[driver_pin $net] getInst] [list $pin] $::env(CTS_MACRO_BUF) clkrepeat]
    estimate_parasitics -placement
    return $repeaters
  }

  proc disconnect_tap {pin repeaters} {
    # remove_buffers with no names would take out every buffer.
    if {[llength $repeaters]} {
      remove_buffers {*}$repeaters
      estimate_parasitics -placement
    }
    $pin disconnect
    estimate_parasitics -placement
  }

  # Hang the macros
  # Each hang point tries the tree nets from the nearest one toward the root
  # and keeps the first whose macro pins arrive ahead of the target. Tuning
  # buffers (CTS_TUNE_BUF) beside the pin then take up the rest. Only the
  # macro pins can measure the result, since a gate and a driver add their
  # own delay.
  set tune_cell $::env(CTS_TUNE_BUF)
  set results {}
  foreach hang $hangs {
    set pin [dict get $hang pin]
    set target [dict get $hang target]
    set macros [dict get $hang macros]
    # A root mux drives the whole trunk, so its net takes no tap. On post-4
    # two taps there slowed the mux from 28 to 54 ps and every flop by about
    # 40 ps.
    set candidates {}
    foreach net [tree_nets [dict get $hang root]] {
      set driver [driver_pin $net]
      if {$driver eq "" || [$driver getInst] in $roots} continue
      lappend candidates [list $net [distance $driver $pin]]
    }

    # Tree nets from the nearest one up to the trunk, each tried in turn. The
    # accumulator banks lie at the far east, ten stages from the root mux,
    # so the walk may go up to the net below the mux.
    set net [lindex [lsort -real -index 1 $candidates] 0 0]
    set tried {}
    while {$net ne "NULL" && [llength $tried] < 12} {
      set repeaters [connect_tap $pin $net]
      lappend tried [list $net [macro_arrival $macros]]
      disconnect_tap $pin $repeaters
      if {[lindex $tried end 1] <= $target + 5.0} break
      set driver [[driver_pin $net] getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set up [driver_pin $net]
      if {$up eq "" || [$up getInst] in $roots} break
    }
    set ahead [lsort -real -decreasing -index 1 [lmap trial $tried {
      if {[lindex $trial 1] > $target + 5.0} continue
      set trial
    }]]
    set choice [expr {[llength $ahead] ? [lindex $ahead 0] : [lindex [lsort -real -index 1 $tried] 0]}]
    connect_tap $pin [lindex $choice 0]

    # Buffers beside the pin
    set count 0
    while {$count < 12} {
      set now [macro_arrival $macros]
      if {$target - $now < 8.0} break
      lassign [center [$pin getInst]] x y
      set before [$pin getNet]
      set buffer [insert_buffer -buffer_cell $tune_cell -load_pins [iterm_name $pin] \
        -location [list [um $x] [um $y]] -buffer_name clkskew -net_name clkskew_net]
      estimate_parasitics -placement
      set after [macro_arrival $macros]
      if {$after - $target > $target - $now} {
        # The buffer overshoots by more than it gains, so it comes out again.
        set buffer_inst [$block findInst [get_full_name $buffer]]
        set buffer_net [[$pin getNet] getName]
        $pin disconnect
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy [$block findNet $buffer_net]
        $pin connect $before
        estimate_parasitics -placement
        break
      }
      incr count
    }

    set now [macro_arrival $macros]
    foreach macro $macros {
      lappend results [list [iterm_name $macro] [dict get $hang offset] $target [arrival [iterm_name $macro]] $count]
    }
    puts [format "hang %-60s target %.1f ps, now %.1f ps, %d buffers" [iterm_name $pin] $target $now $count]
  }

  # The taps load the tree nets that they hang on, so the flops are measured
  # again before clk_cfg is balanced to them.
  set core_arrivals [register_arrivals clk_core]
  set core_mean [mean [dict values $core_arrivals]]
  puts [format "clk_core after the taps: mean %.1f ps, spread %.1f ps" $core_mean \
    [expr {[tcl::mathfunc::max {*}[dict values $core_arrivals]] - [tcl::mathfunc::min {*}[dict values $core_arrivals]]}]]

  # clk_cfg against clk_core
  # nlc_regs exchanges data with the core as if on one clock, so the smaller
  # clk_cfg tree gets buffers at its root until its mean meets clk_core's.
  set cfg_root [[[$block findBTerm clk_cfg] getNet] getITerms]
  set cfg_net ""
  foreach iterm $cfg_root {
    set mux [$iterm getInst]
    foreach output [$mux getITerms] {
      if {[$output isOutputSignal]} {
        set cfg_net [$output getNet]
      }
    }
  }
  set balance_count 0
  while {$balance_count < 12} {
    set cfg_mean [mean [dict values [register_arrivals clk_cfg]]]
    set gap [expr {$core_mean - $cfg_mean}]
    puts [format "clk_cfg mean %.1f ps against clk_core %.1f ps" $cfg_mean $core_mean]
    if {$gap < 10.0} break
    set loads [lmap iterm [$cfg_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      sta::find_pin [iterm_name $iterm]
    }]
    lassign [center [[driver_pin $cfg_net] getInst]] x y
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUF) -load_pins $loads \
      -location [list [um $x] [expr {[um $y] + 1.08}]] -buffer_name clkbalance_[incr balance_count] -net_name clkbalance_net
    estimate_parasitics -placement
  }

  unset_dont_use $other_vt
  set_dont_use $::env(DONT_USE)

  # Legalise the tree and the tuning buffers
  detailed_placement
  estimate_parasitics -placement

  # Constraints after the tree
  # Port budgets now count from the mean arrival at the registers, so the
  # SDC is read again with the tree in place.
  set ::clock_tree_built 1
  source $::env(SDC_func)
  set mode func

} else {

  set ::clock_tree_built 1
  set_mode shift
  define_scene ss_shift -mode shift -liberty $ss_libs
  define_scene ff_shift -mode shift -liberty $ff_libs
  read_sdc $::env(SDC_shift)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set mode shift
  set results {}
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc summary {stage} {
  global report_dir mode
  set channel [open $report_dir/cts_summary.txt a]
  foreach scene [list ss_$mode ff_$mode] {
    set line [format "%-12s %-9s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %10.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $channel $line
  }
  close $channel
}
if {$step eq "tree"} {
  file delete $report_dir/cts_summary.txt
}
summary $step

# Timing repair
# Setup at SS in functional mode, then hold at both corners in each mode.
# The cells that hold repair adds are counted against the hold buffer budget.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  summary setup
}
set before_hold [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -verbose
summary hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary placed

# Reports
set known [dict create]
foreach name $before_hold {
  dict set known $name 1
}
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $known [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set channel [open $report_dir/cts_summary.txt a]
puts $channel [format "$mode hold repair: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
foreach result $results {
  puts $channel [format "schedule %-60s offset %4d target %6.1f ps after tree %6.1f ps, %d tuning buffers" {*}$result]
}
puts $channel "run time [expr {[clock seconds] - $block_start}] s"
close $channel

tee -file $report_dir/cts_${mode}_skew.txt -quiet {report_clock_skew -setup}
tee -file $report_dir/cts_${mode}_latency.txt -quiet {report_clock_latency}
tee -file $report_dir/cts_${mode}_paths.txt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report_dir/cts_${mode}_paths.txt -append -quiet {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
report_design_area

write_db $::env(CTS_OUTPUT)
