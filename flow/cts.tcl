# Clock trees, SRAM clock schedule and timing repair of nlc

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] clock_nets.tcl]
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

# A net of the clock network is made as a clock net. The placement
# estimate gives a plain net the signal wire's resistance (32.3 ohm/um on
# ASAP7's M2 to M3) and a clock net the clock wire's (M5, 19.3 ohm/um), and
# the global-route stage marks every clock net as one. Made plain, the taps
# were tuned to latencies that the router beat by 1 to 40 ps (post-7).
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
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
    # The clk_scan trunk is a clock net in shift mode.
    if {$name eq "clk_scan_repeat"} {
      [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    }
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
  set root_muxes {}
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
      dict set root_muxes $port $mux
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
  # nets, build the register trees, and hang each macro back on the
  # register tree through a gate of its own at the scheduled offset.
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

  # Gate copies
  # Macros of one gate that lie within 40 um of each other share a gate
  # beside them, and each of them gets a buffer of its own beside its clock
  # pins. So no tap has a long wire after its gate. On post-6 the FFT gate
  # copy drove five macros across up to 80 um of wire, which the placement
  # estimate put at 32 ps and extraction at 10 ps, and the taps came out
  # 30 ps early. A copy shares the gate's enable and test enable. A gate that
  # clocks flops as well stays on the register tree with them, and a gate of
  # macros alone serves its first group itself.
  set taps {}
  set macro_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUF)]
  dict for {net_name members} $groups {
    set net [$block findNet $net_name]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    set others [expr {[llength [$net getITerms]] - [llength $members] - ($gate ne "" ? 1 : 0)}]
    set by_macro {}
    foreach member $members {
      [lindex $member 0] disconnect
      dict lappend by_macro [[[lindex $member 0] getInst] getName] $member
    }

    set clusters {}
    foreach macro [lsort [dict keys $by_macro]] {
      set box [[lindex [dict get $by_macro $macro] 0 0] getBBox]
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] x y
        if {[um [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]] <= 40.0} {
          lset clusters $index 2 [concat [lindex $clusters $index 2] [list $macro]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list [$box xMin] [$box yMin] [list $macro]]
      }
    }

    set index 0
    foreach cluster $clusters {
      set cluster_macros [lindex $cluster 2]
      set boxes [lmap macro $cluster_macros {[lindex [dict get $by_macro $macro] 0 0] getBBox}]
      set x [expr {round([mean [lmap box $boxes {$box xMin}]])}]
      set y [expr {round([mean [lmap box $boxes {$box yMin}]])}]
      # A macro clocked straight from the tree gets a buffer in place of a gate.
      if {$gate eq ""} {
        set hang [odb::dbInst_create $block $macro_master "clkmacro_[regsub -all {[^A-Za-z0-9]+} $net_name _]_$index"]
        set feed [clock_net "clkmacro_[regsub -all {[^A-Za-z0-9]+} $net_name _]_${index}_clk"]
        [$hang findITerm Y] connect $feed
      } elseif {$others == 0 && $index == 0} {
        [$gate findITerm CLK] disconnect
        set feed $net
        set hang $gate
      } else {
        set hang [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram$index"]
        foreach term {ENA SE} {
          [$hang findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set feed [clock_net "[$gate getName]_sram${index}_clk"]
        [$hang findITerm GCLK] connect $feed
      }
      $hang setLocation $x $y
      $hang setPlacementStatus PLACED

      set cluster_members {}
      foreach macro $cluster_macros {
        set macro_members [dict get $by_macro $macro]
        set macro_feed $feed
        if {[llength $cluster_macros] > 1} {
          set box [[lindex $macro_members 0 0] getBBox]
          set driver [odb::dbInst_create $block $macro_master "clkmacro_[regsub -all {[^A-Za-z0-9]+} $macro _]"]
          set macro_feed [clock_net "clkmacro_[regsub -all {[^A-Za-z0-9]+} $macro _]_clk"]
          [$driver findITerm A] connect $feed
          [$driver findITerm Y] connect $macro_feed
          $driver setLocation [$box xMin] [$box yMin]
          $driver setPlacementStatus PLACED
        }
        foreach member $macro_members {
          [lindex $member 0] connect $macro_feed
        }
        set cluster_members [concat $cluster_members $macro_members]
      }
      lappend taps [dict create gate $hang members $cluster_members offset [lindex $cluster_members 0 1]]
      incr index
    }
  }
  puts "macro clock pins: [llength [concat {*}[dict values $groups]]] on [dict size $groups] nets, [llength $taps] taps"

  # Clock gates
  # Every gate sits in the path of its whole tree, and ICGx1 is slow with the
  # wire to the first tree buffer, so all of them become ICGx4 (SLVT).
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

  # Clock arrival
  # The mean of early and late arrival of the rising edge, as sign-off takes it.
  proc arrival {pin_name {scene ss_func}} {
    # Paths exist only once the timer has searched since the last edit.
    worst_slack -max
    set times {}
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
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

  proc register_arrivals {clock {scene ss_func}} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set name [get_full_name $pin]
      set time [arrival $name $scene]
      if {$time ne ""} {
        dict set arrivals $name $time
      }
    }
    return $arrivals
  }

  # Nets of one tree, from its root through its buffers, leaving out the
  # taps' own buffers
  proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [regexp {^clk(macro|skew|repeat)} [$inst getName]]} continue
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
  set core_mean_ff [mean [dict values [register_arrivals clk_core ff_func]]]
  puts [format "clk_core after the tree: %d flops, mean %.1f ps at SS and %.1f ps at FF, spread %.1f ps at SS" \
    [dict size $core_arrivals] $core_mean $core_mean_ff \
    [expr {[tcl::mathfunc::max {*}[dict values $core_arrivals]] - [tcl::mathfunc::min {*}[dict values $core_arrivals]]}]]

  # Taps
  # A tap starts with a buffer beside the tree net's driver, so that the
  # tree net carries one 2.3 fF input and no wire. On post-6 the taps' wires
  # on the trunk slowed every flop by 10 ps after the targets were set, and
  # by 19 ps in a trial of this stage without the buffer. Further buffers
  # follow every 90 um or less, which keeps the edge under 40 ps at SS. The
  # cells and nets are made in the database directly and the parasitics
  # estimated once for each trial, because an estimate and the timing
  # update after it take 15 s at this size.
  set tap_serial 0
  proc new_name {prefix} {
    global block tap_serial
    while {[$block findInst $prefix[incr tap_serial]] ne "NULL"} {}
    return $prefix$tap_serial
  }

  proc add_buffer {prefix master_name location input output_net} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [new_name $prefix]]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output_net
    return $buffer
  }

  proc repeater_count {length} {
    return [expr {max(1, int(ceil($length / 90.0)))}]
  }

  proc connect_tap {pin net} {
    global block
    lassign [center [[driver_pin $net] getInst]] driver_x driver_y
    lassign [center [$pin getInst]] load_x load_y
    set count [repeater_count [um [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]]]
    set feed $net
    set repeaters {}
    for {set index 0} {$index < $count} {incr index} {
      set fraction [expr {$index / double($count)}]
      set location [list [expr {round($driver_x + ($load_x - $driver_x) * $fraction)}] \
        [expr {round($driver_y + ($load_y - $driver_y) * $fraction)}]]
      set output_net [clock_net [new_name clktap_net]]
      lappend repeaters [add_buffer clkrepeat $::env(CTS_MACRO_BUF) $location $feed $output_net]
      set feed $output_net
    }
    $pin connect $feed
    estimate_parasitics -placement
    return $repeaters
  }

  # The next trial's estimate covers the removal.
  proc disconnect_tap {pin repeaters} {
    $pin disconnect
    foreach buffer $repeaters {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }

  proc macro_arrival {macros {scene ss_func}} {
    return [mean [lmap macro $macros {arrival [iterm_name $macro] $scene}]]
  }

  # Errors at both corners
  # The FF target scales the offset by the flops' FF to SS ratio, as the
  # targets script does. A tap is mostly cells, which speed up at FF more
  # than the flops' mix of cells and wire, so the two corners are weighed
  # together. The errors aim at 0 ps at both corners: the taps' nets are
  # clock nets from the start, so this estimate times them as the router
  # will build them, and the late aims that post-7 took to make up for the
  # plain nets' resistance are gone.
  # Shift mode reads the same taps about 4 ps earlier at FF against its own
  # flops, because clk_scan's FF to SS ratio is lower (0.646 against 0.714
  # for clk_core in post-6 and 0.649 against 0.714 in post-7, times the
  # 60 ps offset), so the FF error is also judged 4 ps earlier.
  set ::aim_ss 0.0
  set ::aim_ff 0.0
  set ::shift_ff_lead 4.0
  proc tap_cost {ss ff} {
    return [expr {max(abs($ss - $::aim_ss), abs($ff - $::aim_ff), abs($ff - $::shift_ff_lead - $::aim_ff))}]
  }

  proc tap_errors {macros target_ss target_ff} {
    set ss [expr {[macro_arrival $macros ss_func] - $target_ss}]
    set ff [expr {[macro_arrival $macros ff_func] - $target_ff}]
    return [list [tap_cost $ss $ff] $ss $ff]
  }

  # Buffers ahead of the gate, while the tap is off by more than 4 ps, is
  # not late at SS, and the error falls
  proc tune_tap {pin macros target target_ff errors} {
    global block
    set count 0
    while {$count < 4 && [lindex $errors 0] > 4.0 && [lindex $errors 1] < $::aim_ss + 4.0} {
      set before [$pin getNet]
      set between [clock_net [new_name clkskew_net]]
      $pin disconnect
      $pin connect $between
      set buffer [add_buffer clkskew $::env(CTS_TUNE_BUF) [[$pin getInst] getLocation] $before $between]
      estimate_parasitics -placement
      set after [tap_errors $macros $target $target_ff]
      if {[lindex $after 0] > [lindex $errors 0] - 0.5} {
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $between
        $pin connect $before
        estimate_parasitics -placement
        break
      }
      set errors $after
      incr count
    }
    return [list $errors $count]
  }

  # Tree nets to hang on
  # Every net of the clk_core register tree from the root mux down, with the
  # arrival at its driver at both corners. The root mux drives the whole
  # trunk, and on post-4 two taps with their wires on its net slowed it from
  # 28 to 54 ps and every flop by about 40 ps. In post-7 one tap behind its
  # first buffer on that net still raised the flops' mean by 7 ps more than
  # without it, so the root net takes no tap.
  set core_root [[lindex [lmap iterm [[dict get $root_muxes clk_core] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0] getNet]
  set candidates {}
  foreach net [lrange [tree_nets $core_root] 1 end] {
    set driver [driver_pin $net]
    if {$driver eq ""} continue
    set time_ss [arrival [iterm_name $driver]]
    set time_ff [arrival [iterm_name $driver] ff_func]
    if {$time_ss eq "" || $time_ff eq ""} continue
    lappend candidates [list $net $driver $time_ss $time_ff]
  }
  puts "tap candidates: [llength $candidates] tree nets"

  # Delay of a tap's buffers at SS and FF, for a prediction. Each is about
  # 20 ps and 13 ps, and its wire about 0.25 ps a micron at both corners.
  proc chain_delay {length} {
    set count [repeater_count $length]
    set segment [expr {$length / $count}]
    return [list [expr {$count * (20.0 + 0.25 * $segment)}] [expr {$count * (13.0 + 0.25 * $segment)}]]
  }

  # Error at the worse corner once buffers ahead of the gate, about 22 ps at
  # SS and 13 ps at FF each, have taken up an early tap
  proc tuned_cost {ss ff} {
    set best [tap_cost $ss $ff]
    for {set count 1} {$count <= 4 && $ss + 22.0 * ($count - 1) < $::aim_ss + 4.0} {incr count} {
      set best [expr {min($best, [tap_cost [expr {$ss + 22.0 * $count}] [expr {$ff + 13.0 * $count}]])}]
    }
    return $best
  }

  # Hang the macros
  # Each tap's latency is predicted for every tree net from the net's own
  # arrival, its buffers and the delay of the gate and its wires, which the
  # previous trial measured. The best nets are tried in turn, up to four,
  # until one is within 6 ps once tuned, and the best of them is kept.
  # Buffers ahead of the gate then take up the rest while the error falls.
  set branch [list 50.0 27.0]
  set results {}
  set hung {}
  foreach tap $taps {
    set hang [dict get $tap gate]
    set pin [$hang findITerm [expr {[string match ICG* [[$hang getMaster] getName]] ? "CLK" : "A"}]]
    set macros [lmap member [dict get $tap members] {lindex $member 0}]
    set offset [dict get $tap offset]
    set target [expr {$core_mean + $offset}]
    set target_ff [expr {$core_mean_ff + $offset * $core_mean_ff / $core_mean}]

    set trials {}
    while {[llength $trials] < 4} {
      set ranked [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate net driver time_ss time_ff
        if {[lsearch -exact -index 0 $trials $net] >= 0} continue
        lassign [chain_delay [distance $driver $pin]] chain_ss chain_ff
        set ss [expr {$time_ss + [lindex $branch 0] + $chain_ss - $target}]
        set ff [expr {$time_ff + [lindex $branch 1] + $chain_ff - $target_ff}]
        list [tuned_cost $ss $ff] $net $time_ss $time_ff $chain_ss $chain_ff
      }]]
      lassign [lindex $ranked 0] predicted net time_ss time_ff chain_ss chain_ff
      set repeaters [connect_tap $pin $net]
      set errors [tap_errors $macros $target $target_ff]
      set cost [tuned_cost [lindex $errors 1] [lindex $errors 2]]
      lappend trials [list $net $cost {*}$errors]
      set branch [list [expr {[lindex $errors 1] + $target - $time_ss - $chain_ss}] \
        [expr {[lindex $errors 2] + $target_ff - $time_ff - $chain_ff}]]
      puts [format "  tap %s on %s: predicted %.1f, SS %+.1f ps, FF %+.1f ps, %.1f once tuned" \
        [iterm_name $pin] [$net getName] $predicted [lindex $errors 1] [lindex $errors 2] $cost]
      if {$cost <= 6.0} break
      disconnect_tap $pin $repeaters
      set repeaters {}
    }
    set choice [lindex [lsort -real -index 1 $trials] 0]
    if {![llength $repeaters]} {
      connect_tap $pin [lindex $choice 0]
    }
    set errors [lrange $choice 2 4]

    lassign [tune_tap $pin $macros $target $target_ff $errors] errors count
    lappend hung [list $pin $macros $offset $count]
    puts [format "hang %-60s %d nets tried, SS %+.1f ps, FF %+.1f ps against the targets, %d buffers" \
      [iterm_name $pin] [llength $trials] [lindex $errors 1] [lindex $errors 2] $count]
  }

  # Second pass
  # The taps' first buffers still load the tree a little, so the flops are
  # measured again, and a tap that is now early gets more buffers.
  set core_mean [mean [dict values [register_arrivals clk_core]]]
  set core_mean_ff [mean [dict values [register_arrivals clk_core ff_func]]]
  puts [format "clk_core after the taps: mean %.1f ps at SS and %.1f ps at FF" $core_mean $core_mean_ff]
  foreach entry $hung {
    lassign $entry pin macros offset count
    set target [expr {$core_mean + $offset}]
    set target_ff [expr {$core_mean_ff + $offset * $core_mean_ff / $core_mean}]
    lassign [tune_tap $pin $macros $target $target_ff [tap_errors $macros $target $target_ff]] errors added
    incr count $added
    foreach macro $macros {
      lappend results [list [iterm_name $macro] $offset $target [arrival [iterm_name $macro]] \
        $target_ff [arrival [iterm_name $macro] ff_func] $count]
    }
    puts [format "tap %-60s SS %+.1f ps, FF %+.1f ps against the targets, %d buffers" \
      [iterm_name $pin] [lindex $errors 1] [lindex $errors 2] $count]
  }

  # The taps load the tree nets that they hang on, so the flops are measured
  # again before clk_cfg is balanced to them.
  set core_arrivals [register_arrivals clk_core]
  set core_mean [mean [dict values $core_arrivals]]
  puts [format "clk_core after the taps: mean %.1f ps" $core_mean]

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

  # The taps' errors and the insertion delay as the stage leaves them, once
  # legal, against the flops' mean then
  set core_arrivals [register_arrivals clk_core]
  set core_mean [mean [dict values $core_arrivals]]
  set core_mean_ff [mean [dict values [register_arrivals clk_core ff_func]]]
  set results [lmap row $results {
    lassign $row pin offset target time target_ff time_ff count
    list $pin $offset [expr {$core_mean + $offset}] [arrival $pin] \
      [expr {$core_mean_ff + $offset * $core_mean_ff / $core_mean}] [arrival $pin ff_func] $count
  }]
  # post-6 and post-7 read their latest flop 11.4 and 10.5 ps earlier once
  # routed and extracted than here (354.3 to 342.9 ps, 360.7 to 350.2 ps),
  # so the latest flop here is held to 355 ps for the 350 ps target.
  set core_max [tcl::mathfunc::max {*}[dict values $core_arrivals]]
  set insertion [format "clk_core after the taps: mean %.1f ps, latest %.1f ps, spread %.1f ps at SS; mean %.1f ps at FF" \
    $core_mean $core_max [expr {$core_max - [tcl::mathfunc::min {*}[dict values $core_arrivals]]}] $core_mean_ff]
  puts $insertion
  if {$core_max > 355.0} {
    error "the latest clk_core flop arrives at [format %.1f $core_max] ps at SS, over 355 ps, so the 350 ps insertion target would fail once routed"
  }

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
  # clk_scan is a plain signal in functional mode, where repair_design
  # buffered its port net and trunk, so those nets become clock nets here,
  # before this session's first estimate.
  set marked [plain_clock_nets]
  foreach net $marked {
    $net setSigType CLOCK
  }
  puts "shift mode: [llength $marked] nets of the clk_scan network marked as clock nets"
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
check_clock_nets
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
if {[info exists insertion]} {
  puts $channel $insertion
}
foreach result $results {
  lassign $result pin offset target time target_ff time_ff count
  puts $channel [format "schedule %-60s offset %4d SS target %6.1f ps tree %6.1f ps (%+5.1f), FF target %6.1f ps tree %6.1f ps (%+5.1f), %d tuning buffers" \
    $pin $offset $target $time [expr {$time - $target}] $target_ff $time_ff [expr {$time_ff - $target_ff}] $count]
}
puts $channel "run time [expr {[clock seconds] - $block_start}] s"
close $channel

tee -file $report_dir/cts_${mode}_skew.txt -quiet {report_clock_skew -setup}
tee -file $report_dir/cts_${mode}_latency.txt -quiet {report_clock_latency}
tee -file $report_dir/cts_${mode}_paths.txt -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report_dir/cts_${mode}_paths.txt -append -quiet {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
report_design_area

write_db $::env(CTS_OUTPUT)
