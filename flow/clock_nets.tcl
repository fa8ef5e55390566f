# Clock nets of nlc: every net of the clock network in the loaded mode must
# be a clock net, because the placement estimate gives a plain net the
# signal wire's resistance and the global-route stage later marks the net as
# a clock net. A tap tuned on a plain net is tuned to the wrong wire.

# Nets of the clock network in the loaded mode, from the clocks' source
# ports through every cell whose output carries the clock, down to the
# sinks
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        error "clock [get_name $clock] has a source that is not a port: [get_full_name $source]"
      }
      if {[$bterm getNet] ne "NULL"} {
        dict set nets [[$bterm getNet] getName] [$bterm getNet]
      }
    }
  }
  set queue [dict values $nets]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $nets [$next getName]]} continue
        set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        dict set nets [$next getName] $next
        lappend queue $next
      }
    }
  }
  return [dict values $nets]
}

proc plain_clock_nets {} {
  return [lmap net [clock_network_nets] {
    if {[$net getSigType] eq "CLOCK"} continue
    set net
  }]
}

# Stops with an error if any net of the clock network is a plain net
proc check_clock_nets {} {
  set network [clock_network_nets]
  set plain [lmap net $network {
    if {[$net getSigType] eq "CLOCK"} continue
    $net getName
  }]
  if {[llength $plain]} {
    error "[llength $plain] of [llength $network] nets of the clock network are not clock nets: [lrange [lsort $plain] 0 9]"
  }
  puts "clock nets: all [llength $network] nets of the clock network are clock nets"
}
