# Flat synthesis of nlc for ASAP7 LVT at SS
yosys -import

set top $::env(DESIGN)
set output_dir [file dirname $::env(SYNTH_NETLIST)]
file mkdir $output_dir

# Kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# RTL
read_slang --top $top --ignore-assertions --threads $::env(NUM_THREADS) {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# Register arrays
# The memory passes of synth would widen the FFT delay lines and
# u_basis.sample into a few wide words, and pull the twiddle index and
# map_word address registers into their read ports. Every array becomes one
# flop per word here instead, as the RTL writes it.
yosys proc
memory_collect
memory_map

# Hold every flop until it is named, so that opt_merge keeps equal RTL
# registers (awready_q and wready_q, say) apart.
setattr -set keep 1 {t:$*dff*}

# Coarse synthesis with Booth multipliers and Kogge-Stone carry lookahead
# The generic ABC run of synth is left out, because its area mapping turns
# the prefix adders back into ripple chains.
synth -top $top -flatten -booth -run :fine
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Register names
# Each flop is named after the register bit it drives with a _reg suffix, and
# its output net keeps the RTL name, so the equivalence check and the scan
# step find registers by their RTL names. The suffix keeps a flop that drives
# a port from taking the port's name. Flops that nothing reads were only
# held by the keep above, and go here.
setattr -unset keep {t:$_*DFF*}
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# Gates, mapped for delay
# ABC applies one required time to every cone and would relax the short ones
# to the depth of the longest, so we restructure for delay before mapping and
# give it a target well inside the period, since it sees no flop or wire delay.
setundef -zero
set constraint_file $output_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set abc_script "+strash;&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&put;buffer,-c;upsize,{D};dnsize,{D}"
abc {*}$lib_args {*}$dont_use -D $::env(ABC_DELAY_PS) -constr $constraint_file -script $abc_script
opt_clean -purge

# Ties and feedthrough buffers
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
tee -o $output_dir/synth_check.txt check -mapped
check -assert -mapped
set macro_args {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_args -liberty $lib
}
tee -o $output_dir/synth_stat.txt stat {*}$lib_args {*}$macro_args

# Area summary
# Counts come from stat, unit areas from the Liberty attributes of each
# black box, because stat rounds large areas to three digits.
set counts {}
set channel [open $output_dir/synth_stat.txt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count type]} {
    dict set counts $type $count
  }
}
close $channel

set cell_count 0
set cell_area 0.0
set flop_count 0
set gate_count 0
set macro_count 0
set macro_area 0.0
set vt_counts [dict create L 0 SL 0 R 0]
set histogram {}
dict for {type count} $counts {
  set area [expr {$count * [rtlil::get_attr -string -mod $type area]}]
  if {[string match fake* $type]} {
    incr macro_count $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *DFF* $type]} {
    incr flop_count $count
  }
  if {[string match ICG* $type]} {
    incr gate_count $count
  }
  regexp {_ASAP7_75t_(\w+)$} $type -> vt
  dict incr vt_counts $vt $count
  lappend histogram [list $type $count $area]
}

set channel [open $::env(SYNTH_AREA) w]
puts $channel [format "%-24s %s" design $top]
puts $channel [format "%-24s %.1f um2" "standard-cell area" $cell_area]
puts $channel [format "%-24s %d" "standard cells" $cell_count]
puts $channel [format "%-24s %d" flops $flop_count]
puts $channel [format "%-24s %d" "clock gates" $gate_count]
puts $channel [format "%-24s %d" macros $macro_count]
puts $channel [format "%-24s %.1f um2" "macro area" $macro_area]
puts $channel [format "%-24s LVT %d, SLVT %d, RVT %d" "cells by Vt" {*}[dict values $vt_counts]]
puts $channel ""
puts $channel [format "%-28s %8s %10s" "cell type" count "area um2"]
foreach row [lsort -integer -decreasing -index 1 $histogram] {
  puts $channel [format "%-28s %8d %10.1f" {*}$row]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
