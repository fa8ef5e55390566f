# Setup ECO by threshold voltage on the routed database of nlc

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set start [clock seconds]

set ss_libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
foreach library [concat $ss_libs $ff_libs] {
  read_liberty $library
}
read_db $::env(VT_INPUT)
set block [ord::get_db_block]

# Apply
# Extraction rewrites the routed wires and drops the router's patches, so the
# database is written from a session that never extracted. This one reads
# the cells that the measure session chose.
if {$::env(VT_STEP) eq "apply"} {
  set channel [open $report_dir/setup_vt_cells.txt]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name from to to_master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "setup by Vt: $name is not a $from in $::env(VT_INPUT)"
    }
    $inst swapMaster [[ord::get_db] findMaster $to_master]
    incr count
  }
  close $channel
  puts "setup by Vt: $count cells to SLVT"
  write_db $::env(VT_OUTPUT)
  exit
}

set ::clock_tree_built 1
set_mode func
define_scene ss_func -mode func -liberty $ss_libs
define_scene ff_func -mode func -liberty $ff_libs
read_sdc $::env(SDC_func)
set_propagated_clock [all_clocks]

# Extraction of the routed wires
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/setup_vt.spef
foreach scene {ss_func ff_func} {
  read_spef -corner $scene $report_dir/setup_vt.spef
}
file delete $report_dir/setup_vt.spef

set channel [open $report_dir/setup_vt.txt w]
proc summary {channel stage} {
  puts $channel [format "%-8s setup WNS at SS %6.1f ps, hold WNS at FF %6.1f ps" $stage \
    [worst_slack -max -scene ss_func] [worst_slack -min -scene ff_func]]
}
summary $channel before

# Swaps
# A combinational LVT cell on a path under the target takes the SLVT cell of
# the same name. The two share their footprint and pins, so the wires stay as
# routed. Flops and clock cells keep their Vt, because a faster flop would
# shorten its scan path to the next flop's SI pin as well.
set target $::env(SETUP_VT_TARGET)
set swapped {}
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss_func -slack_max $target \
    -group_path_count 500 -endpoint_path_count 5]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *_ASAP7_75t_L $name] && ![$master isSequential] &&
            ![dict exists $swapped [$inst getName]] && [$inst getSourceType] ne "TIMING"} {
          set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
          if {$twin ne "NULL"} {
            $inst swapMaster $twin
            dict set swapped [$inst getName] [list $name [$twin getName]]
            incr count
          }
        }
      }
    }
  }
  summary $channel "round $round"
  puts $channel "round $round: [llength $paths] paths under $target ps, $count cells to SLVT"
  if {!$count} break
}
close $channel

set channel [open $report_dir/setup_vt_cells.txt w]
dict for {name masters} $swapped {
  puts $channel "$name [join $masters { to }]"
}
close $channel
puts "setup by Vt: [dict size $swapped] cells chosen, [expr {[clock seconds] - $start}] s"
