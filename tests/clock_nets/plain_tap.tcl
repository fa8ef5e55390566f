# The tree stage's clock-net check must pass on the tree stage's database
# and fail once one SRAM tap net on it is made a plain net again.
foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(CTS_ODB)
source flow/clock_nets.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_func)
set_propagated_clock [all_clocks]

if {[catch check_clock_nets message]} {
  puts "CLOCK-NETS FAIL: the check fails on the database as built: $message"
  exit 1
}

set tap ""
foreach net [[ord::get_db_block] getNets] {
  if {[string match clkmacro_* [$net getName]] && [$net getSigType] eq "CLOCK"} {
    set tap $net
    break
  }
}
if {$tap eq ""} {
  puts "CLOCK-NETS FAIL: no SRAM tap net (clkmacro_*) in $::env(CTS_ODB)"
  exit 1
}
$tap setSigType SIGNAL
if {![catch check_clock_nets message]} {
  puts "CLOCK-NETS FAIL: the check passes with [$tap getName] a plain net"
  exit 1
}
if {[string first [$tap getName] $message] < 0} {
  puts "CLOCK-NETS FAIL: the check failed without naming [$tap getName]: $message"
  exit 1
}
puts "check with [$tap getName] a plain net: $message"
puts "CLOCK-NETS PASS: the check passes as built and fails with one tap net plain"
