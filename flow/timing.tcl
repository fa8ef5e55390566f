# Setup and hold of one mode on a placed database, at SS with estimated wires
suppress_message STA 1212

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(ODB)
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Constraints
# Every query that matches nothing makes STA warn and carry on, so we catch
# those warnings and fail the mode on them.
tee -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -inline -line {^\[WARNING STA-(?:0349|0351|0354|0361|0363|0366|0471)\].*$} $sdc_log]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Worst endpoints
set channel [open $report_dir/${mode}_worst.txt w]
puts $channel [format "%10s  %-60s  %s" "slack ps" endpoint startpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $channel [format "%10.1f  %-60s  %s" [get_property $path slack] $endpoint $startpoint]
}
close $channel

# Failing endpoints by unit
# Flat names keep the instance path of the RTL, so the text before the first
# dot names the unit. Top-level registers and ports count as nlc.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "nlc"}]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
set channel [open $report_dir/${mode}_units.txt w]
puts $channel [format "%-24s %10s %12s" unit failing "worst ps"]
dict for {unit figures} $units {
  puts $channel [format "%-24s %10d %12.1f" $unit {*}$figures]
}
close $channel

# Full paths
tee -file $report_dir/${mode}_paths.txt -quiet \
  [list report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1]
tee -file $report_dir/${mode}_paths.txt -append -quiet \
  [list report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1]

# Unconstrained endpoints
# Each mode lists its own, and make fails on the endpoints that no mode times.
tee -file $report_dir/${mode}_check.txt -quiet [list check_setup -verbose]
# check_setup also lists endpoints that only a set_max_delay times, such as
# the first synchroniser stages, so an endpoint with any timed path is kept out.
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
    lappend unconstrained $name
  }
}
set unconstrained [lsort -unique $unconstrained]
set channel [open $report_dir/${mode}_unconstrained.txt w]
foreach name $unconstrained {
  puts $channel $name
}
close $channel

set channel [open $report_dir/${mode}_unmatched.txt w]
foreach line $unmatched {
  puts $channel $line
}
close $channel

# Summary
set summary [format "%-6s setup WNS %7.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d unconstrained endpoints, %d unmatched names" \
  $mode $setup_wns $setup_tns $hold_wns $hold_tns [llength $unconstrained] [llength $unmatched]]
puts $summary
set channel [open $report_dir/${mode}_summary.txt w]
puts $channel $summary
close $channel

if {[llength $unmatched]} {
  puts "SDC names that match nothing in $mode:"
  puts [join $unmatched "\n"]
  exit 1
}
