# Clock tree targets of nlc on the routed database

set step $::env(TARGET_STEP)
set target_dir $::env(TARGET_DIR)
file mkdir $target_dir

if {$step eq "measure"} {
  set start [clock seconds]
  set mode $::env(TARGET_MODE)
  set corner $::env(TARGET_CORNER)
  set platform $::env(PLATFORM_DIR)

  # One corner a session, so that every figure is exact at its corner
  foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(TARGET_ODB)
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  read_sdc $::env(SDC_$mode)
  set_propagated_clock [all_clocks]

  # Parasitics
  # The flow's SPEF where it exists, else the routed wires extracted here,
  # else the global routes of a database that has no detailed routing yet.
  set spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : ""}]
  set wired 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      set wired 1
      break
    }
    if {!$guided && [llength [$net getGuides]]} {
      set guided 1
    }
  }
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
  } elseif {$wired} {
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $target_dir/nlc_${mode}_${corner}.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted by OpenRCX in this session"
  } elseif {$guided} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    error "$::env(TARGET_ODB) has neither wires nor global routes"
  }

  # Rising-edge arrival of one clock at a pin, midway between early and late
  proc arrival {pin clock} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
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

  set output [open $target_dir/clock_${mode}_${corner}.txt w]
  puts $output [list database $::env(TARGET_ODB) [file mtime $::env(TARGET_ODB)]]
  puts $output [list parasitics $parasitics]

  # Register clock pins
  # Paths exist only once the timer has searched.
  worst_slack -max
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set registers {}
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set time [arrival $pin $clock]
      if {$time eq ""} continue
      set name [get_full_name $pin]
      puts $output [list flop $clock $name $time]
      dict set registers $clock [get_full_name [$pin instance]] $name
    }
  }

  # Macro clock pins
  # The register file's write clock has no clock-to-output arc, so it is no
  # register clock pin to the timer, and every macro pin is looked at here.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      foreach clock $clocks {
        set time [arrival $pin $clock]
        if {$time ne ""} {
          puts $output [list macro $clock [get_full_name $pin] $time]
        }
      }
    }
  }

  # Registers that exchange data between clk_cfg and clk_core
  # Each side is the capturing registers of the paths that cross, and the
  # launching registers that reach those paths' endpoints.
  if {"clk_cfg" in $clocks && "clk_core" in $clocks} {
    foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1]
      set end_pins {}
      foreach end $ends {
        set pin [get_property $end endpoint]
        lappend end_pins $pin
        set instance [get_full_name [$pin instance]]
        if {[dict exists $registers $to $instance]} {
          puts $output [list exchange $to [dict get $registers $to $instance]]
        }
      }
      if {![llength $end_pins]} continue
      foreach pin [get_fanin -to $end_pins -startpoints_only -flat] {
        if {[$pin instance] eq "NULL"} continue
        set instance [get_full_name [$pin instance]]
        if {[dict exists $registers $from $instance]} {
          puts $output [list exchange $from [dict get $registers $from $instance]]
        }
      }
    }
  }

  # Clock-path slew limits
  # The SDC is written back, so that limits set through variables or
  # sourced files are read in one plain form.
  write_sdc $target_dir/constraints_${mode}_${corner}.sdc
  set channel [open $target_dir/constraints_${mode}_${corner}.sdc]
  set limits {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_max_transition -clock_path (-rise |-fall )?(\S+) \[get_clocks \{(.*)\}\]} $line -> edge value names]} {
      set edges [expr {$edge eq "" ? {rise fall} : [string range [string trim $edge] 1 end]}]
      foreach clock $names {
        foreach edge $edges {
          dict set limits $clock $edge $value
          puts $output [list limit $clock $edge $value]
        }
      }
    }
  }
  close $channel

  # Slew at every pin of each limited tree, from the clock's source through
  # buffers, gates and muxes to the register and macro clock pins
  foreach clock [dict keys $limits] {
    set nets {}
    set pins {}
    foreach source [get_property [get_clocks $clock] sources] {
      lappend pins $source
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    set seen {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        lappend pins $pin
        if {[[$inst getMaster] isBlock]} continue
        foreach output_iterm [$inst getITerms] {
          if {![$output_iterm isOutputSignal] || [$output_iterm getNet] eq "NULL"} continue
          set output_pin [sta::find_pin "[$inst getName]/[[$output_iterm getMTerm] getName]"]
          if {$output_pin ne "NULL" && [sta::is_clock $output_pin]} {
            lappend pins $output_pin
            lappend nets [$output_iterm getNet]
          }
        }
      }
    }
    foreach pin $pins {
      puts $output [list slew $clock [get_full_name $pin] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
  }
  close $output
  puts "clock targets, $mode at $corner, parasitics $parasitics: [expr {[clock seconds] - $start}] s"
  exit
}

# Report
# Every figure below comes from the measurements of both modes at both
# corners, and a measurement that is missing fails.
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set schedule_limit 15.0
set modes {func shift}
set corners {SS FF}

set failures 0
proc result {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Skew schedule rows
set rows {}
set channel [open $::env(SKEW_SCHEDULE)]
gets $channel
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^([^,]*),([^,]*),(.*)$} $line -> pattern offset reason]} {
    set pattern $line
    set offset ""
    set reason ""
  }
  lappend rows [list $pattern [string trim $offset] [string trim [string trim $reason] \"]]
}
close $channel

# Measurements
# All four must come from one database.
set data {}
set databases {}
foreach mode $modes {
  foreach corner $corners {
    set file $target_dir/clock_${mode}_${corner}.txt
    if {![file exists $file]} {
      result "measure:$mode:$corner" 0 "no measurement in $file (one a mode and corner)"
      continue
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      switch [lindex $line 0] {
        database {
          dict set databases [lrange $line 1 2] 1
        }
        parasitics {
          puts "parasitics $mode $corner: [lindex $line 1]"
        }
        flop {
          lassign $line kind clock pin time
          dict set data $mode $corner flops $clock $pin $time
        }
        macro {
          lassign $line kind clock pin time
          dict set data $mode $corner macros $pin [list $clock $time]
        }
        exchange {
          lassign $line kind clock pin
          dict set data $mode $corner exchange $clock $pin 1
        }
        limit {
          lassign $line kind clock edge value
          dict set data $mode $corner limits $clock $edge $value
        }
        slew {
          lassign $line kind clock pin rise fall
          dict set data $mode $corner slews $clock $pin [list $rise $fall]
        }
      }
    }
    close $channel
  }
}

if {[dict size $databases] != 1} {
  result "measure:database" 0 "[dict size $databases] databases: [join [lmap entry [dict keys $databases] {lindex $entry 0}] {, }] (one)"
} else {
  puts "database: [lindex [dict keys $databases] 0 0]"
}

# Flops without an offset are every register clock pin that no schedule row
# names. Macro pins carry the offsets.
proc scheduled {pin} {
  global rows
  foreach row $rows {
    if {[string match [lindex $row 0] $pin]} {
      return $row
    }
  }
  return ""
}

set unscheduled {}
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $data $mode $corner flops]} continue
    dict for {clock pins} [dict get $data $mode $corner flops] {
      dict set unscheduled $mode $corner $clock [lmap {pin time} $pins {
        if {[scheduled $pin] ne ""} continue
        set time
      }]
    }
  }
}

proc flop_times {mode corner clock} {
  global unscheduled
  if {![dict exists $unscheduled $mode $corner $clock]} {
    return {}
  }
  return [dict get $unscheduled $mode $corner $clock]
}

# clk_core insertion delay
foreach corner $corners {
  if {![dict exists $data func $corner]} continue
  set times [flop_times func $corner clk_core]
  if {![llength $times]} {
    result "insertion:func:$corner" 0 "no clk_core flop has a propagated arrival"
    continue
  }
  set over [llength [lmap time $times {if {$time <= $insertion_limit} continue; set time}]]
  result "insertion:func:$corner" [expr {$over == 0}] [format "clk_core mean %.1f ps, max %.1f ps, %d of %d flops over (%.0f ps)" \
    [mean $times] [tcl::mathfunc::max {*}$times] $over [llength $times] $insertion_limit]
}

# Skew at flops without an offset
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $data $mode $corner flops]} continue
    foreach clock [dict keys [dict get $data $mode $corner flops]] {
      set times [flop_times $mode $corner $clock]
      if {![llength $times]} continue
      result "skew:$mode:$corner:$clock" [expr {[spread $times] <= $skew_limit}] \
        [format "%.1f ps over %d flops, %.1f to %.1f ps (%.0f ps)" [spread $times] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew_limit]
    }

    # clk_cfg against clk_core, at the registers that exchange data
    if {$mode ne "func"} continue
    set sides {}
    foreach clock {clk_cfg clk_core} {
      set times {}
      if {[dict exists $data $mode $corner exchange $clock]} {
        foreach pin [dict keys [dict get $data $mode $corner exchange $clock]] {
          if {[scheduled $pin] eq "" && [dict exists $data $mode $corner flops $clock $pin]} {
            lappend times [dict get $data $mode $corner flops $clock $pin]
          }
        }
      }
      dict set sides $clock $times
    }
    if {![llength [dict get $sides clk_cfg]] || ![llength [dict get $sides clk_core]]} {
      result "skew:$mode:$corner:clk_cfg-clk_core" 0 "no registers found that exchange data"
      continue
    }
    set all [concat [dict get $sides clk_cfg] [dict get $sides clk_core]]
    result "skew:$mode:$corner:clk_cfg-clk_core" [expr {[spread $all] <= $skew_limit}] \
      [format "%.1f ps over %d clk_cfg and %d clk_core flops, means %.1f and %.1f ps (%.0f ps)" [spread $all] \
      [llength [dict get $sides clk_cfg]] [llength [dict get $sides clk_core]] \
      [mean [dict get $sides clk_cfg]] [mean [dict get $sides clk_core]] $skew_limit]
  }
}

# Skew schedule
# Every row needs a reason, an offset within the limit and at least one
# macro clock pin, and every macro clock pin needs a row.
set problems {}
set offsets {}
set macro_pins {}
foreach mode $modes {
  foreach corner $corners {
    if {[dict exists $data $mode $corner macros]} {
      foreach pin [dict keys [dict get $data $mode $corner macros]] {
        dict set macro_pins $pin 1
      }
    }
  }
}
foreach row $rows {
  lassign $row pattern offset reason
  if {![string is integer -strict $offset] || abs($offset) > $offset_limit} {
    lappend problems "$pattern has offset '$offset'"
  } else {
    lappend offsets $offset
  }
  if {[string length $reason] < 10} {
    lappend problems "$pattern has no written reason"
  }
  if {![llength [lmap pin [dict keys $macro_pins] {if {![string match $pattern $pin]} continue; set pin}]]} {
    lappend problems "$pattern matches no macro clock pin"
  }
}
foreach pin [dict keys $macro_pins] {
  if {[scheduled $pin] eq ""} {
    lappend problems "$pin has no row"
  }
}
set detail [format "%d rows, %d macro clock pins" [llength $rows] [dict size $macro_pins]]
if {[llength $offsets]} {
  append detail [format ", offsets %d to %d ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
if {[llength $problems]} {
  append detail ", [join [lrange $problems 0 4] {; }]"
}
result "schedule:rows" [expr {![llength $problems] && [llength $rows]}] [format "%s (offsets within %.0f ps, each with a reason)" $detail $offset_limit]

# Intended and routed latency
# The intent is the mean of the clock's flops without an offset plus the
# offset. An offset is made of tree stages, which speed up at FF as the
# whole tree does, so we scale the FF offset by the ratio of the FF and SS
# flop means of the same clock and mode.
set table {}
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $data $mode $corner macros]} continue
    set worst 0.0
    set worst_pin ""
    set count 0
    set scales {}
    dict for {pin entry} [dict get $data $mode $corner macros] {
      lassign $entry clock time
      set row [scheduled $pin]
      if {$row eq "" || ![string is integer -strict [lindex $row 1]]} continue
      set times [flop_times $mode $corner $clock]
      set ss_times [flop_times $mode SS $clock]
      if {![llength $times] || ![llength $ss_times]} continue
      set scale [expr {[mean $times] / [mean $ss_times]}]
      dict set scales $clock $scale
      set offset [expr {[lindex $row 1] * $scale}]
      set intended [expr {[mean $times] + $offset}]
      set difference [expr {$time - $intended}]
      dict set table $pin $mode $corner [list $offset $intended $time $difference]
      dict set table $pin reason [lindex $row 2]
      incr count
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_pin $pin
      }
    }
    set detail [format "%d pins, worst difference %+.1f ps at %s" $count $worst $worst_pin]
    if {$corner ne "SS"} {
      append detail ", offset scaled by the $corner to SS ratio of flop means, [join [lmap {clock scale} $scales {format "%.3f for %s" $scale $clock}] {, }]"
    }
    result "schedule:$mode:$corner" [expr {$count > 0 && abs($worst) <= $schedule_limit}] \
      [format "%s (%.0f ps)" $detail $schedule_limit]
  }
}

# Hand-off table of the schedule
proc field {text} {
  if {[regexp {[,"]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}
set output [open $target_dir/skew_schedule.csv w]
set header {pin mode}
foreach corner $corners {
  set suffix [string tolower $corner]
  lappend header offset_${suffix}_ps intended_${suffix}_ps routed_${suffix}_ps difference_${suffix}_ps
}
lappend header reason
puts $output [join $header ,]
foreach pin [lsort [dict keys $table]] {
  foreach mode $modes {
    if {![dict exists $table $pin $mode]} continue
    set fields [list [field $pin] $mode]
    foreach corner $corners {
      if {[dict exists $table $pin $mode $corner]} {
        lappend fields {*}[lmap value [dict get $table $pin $mode $corner] {format %.1f $value}]
      } else {
        lappend fields {} {} {} {}
      }
    }
    lappend fields [field [dict get $table $pin reason]]
    puts $output [join $fields ,]
  }
}
close $output
puts "skew schedule table: $target_dir/skew_schedule.csv"

# Clock-path slew
set limited 0
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $data $mode $corner limits]} continue
    set limited 1
    dict for {clock edges} [dict get $data $mode $corner limits] {
      set over {}
      set worst 0.0
      set worst_pin ""
      set count 0
      if {[dict exists $data $mode $corner slews $clock]} {
        dict for {pin slews} [dict get $data $mode $corner slews $clock] {
          incr count
          foreach edge {rise fall} slew $slews {
            if {![dict exists $edges $edge]} continue
            set margin [expr {$slew - [dict get $edges $edge]}]
            if {$margin > 0} {
              lappend over $pin
            }
            if {$worst_pin eq "" || $slew > $worst} {
              set worst $slew
              set worst_pin $pin
            }
          }
        }
      }
      set limit [join [lmap {edge value} $edges {format "%s %.0f ps" $edge $value}] {, }]
      set over [lsort -unique $over]
      result "clock_slew:$mode:$corner:$clock" [expr {$count > 0 && ![llength $over]}] \
        [format "%d tree pins, worst %.1f ps at %s, %d over (%s)" $count $worst $worst_pin [llength $over] $limit]
    }
  }
}
if {!$limited} {
  puts "PASS clock_slew: the constraints of [join $modes { and }] set no clock-path slew limit (none)"
}

exit [expr {$failures > 0}]
