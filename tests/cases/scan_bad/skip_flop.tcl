# Chain 3 skips its flop at position 10, so the chain is one flop shorter than its listing

set listing [open $::env(SCAN_CHAINS)]
set members [dict create]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  # split keeps the backslashes of escaped names, which findInst needs
  lassign [split $line] chain position flop
  if {$chain == 3} {
    dict set members $position $flop
  }
}
close $listing

set block [ord::get_db_block]
set skipped [$block findInst [dict get $members 10]]
set next [$block findInst [dict get $members 11]]
set scan_input [$next findITerm SI]
set bypass [[$skipped findITerm SI] getNet]
$scan_input disconnect
$scan_input connect $bypass
puts "skip_flop: [$next getName] now takes its scan input from [$bypass getName]"
