=====================
Timing at placement
=====================

``make ci-flow`` placed the netlist of commit e670e77 and ``flow/timing.tcl``
timed ``build/nlc/place.odb`` in both modes at SS, with wires estimated from
the placement and ideal clocks. No timing repair has run yet, so these are
the figures of the mapped netlist with placement buffering only. The SRAM
views are typical-only, and every figure that rests on them is an estimate.

===== ========== ============ ========== ========== ============= =========
mode  setup WNS  setup TNS    hold WNS   hold TNS   unconstrained unmatched
===== ========== ============ ========== ========== ============= =========
func  -109.3 ps  -42,375 ps   -7.4 ps    -556 ps    0             0
shift +834.2 ps  0            -7.4 ps    -570 ps    0             0
===== ========== ============ ========== ========== ============= =========

Hold is judged against ideal clocks and the 0 ps minimum port delays, so it
only shows the ports that will need hold buffers after the tree.

Failing endpoints in func by unit:

============ ======== ==========
unit         failing  worst
============ ======== ==========
u_accum      544      -109.3 ps
top level    1        -49.5 ps
u_basis      3        -5.4 ps
============ ======== ==========

Accumulator update
==================

Every failing accumulator endpoint is a register file write data pin, on the
one-cycle update loop. The worst path reads bank 0 on the north edge and
writes bank 1 on the south edge::

  239.8  239.8 v u_accum.g_bank[0].g_word[0].u_regfile.u_macro/rdata_out[9]
   45.1  314.7 ^ _081266_/Y (OA222x2_ASAP7_75t_L)
   ...
   45.7  718.2 v _081441_/Y (XNOR2x2_ASAP7_75t_L)
   57.8  775.9 v _081446_/Y (AND2x2_ASAP7_75t_L)      fanout 20
   ...
   57.4  941.4 v place3251/Y (BUFx6f_ASAP7_75t_L)
  -109.3   slack (VIOLATED)

=============================== =========== ===============
part of the path                measured    plan's budget
=============================== =========== ===============
register file clock to output   240 ps      240 ps
operand select, 8 to 1          146 ps      40 ps
33-bit add                      333 ps      265 ps
saturation select               115 ps
buffers to the other bank row   110 ps
setup                           50 ps       55 ps
=============================== =========== ===============

The operand select and the saturation take 221 ps more than the plan
allows, and the write data crosses the die because both banks share one
adder. Only the update bank is read and written in a cycle, but the timer
sees every bank's read reach every bank's write.

``rec_saturated_reg`` (the accumulator's record flag, named after its net at
the top level) fails by 49.5 ps on the same read and add, with the
saturation test and the sticky OR behind it.

Per-bank update datapath
========================

Each accumulator bank then got its own operand select, adder pair, forward
register and saturation flag, so the update stays beside its row. The same
flow placed and timed the full design again (``make timing`` with the build
folder moved aside, at the RTL of the commit that follows e729f6d).

============================ ============== ==============
figure                       shared adder   per-bank adder
============================ ============== ==============
standard cells               69,342         70,035
standard-cell area           9,049.1 um2    9,125.1 um2
func setup WNS               -109.3 ps      -40.9 ps
func setup TNS               -42,375 ps     -4,703.5 ps
failing endpoints, u_accum   544            223
============================ ============== ==============

The worst path now reads and writes bank 1 (``g_word[3]`` rdata_out[6] to
wdata_in[8]): clock to output 240 ps, operand select about 120 ps, the add
about 380 ps and the saturation fanout with the write data buffering about
135 ps. ABC maps against one 600 ps target and does not see the register
files' 240 ps clock to output, so this adder comes out deeper than it needs
to be. 27 endpoints inside ``u_solver`` (-19.3 ps) are new, and a unit trial
moved between -21.3 and +5.2 ps across netlists that differ only in statement
order, so the last 40 ps are mapping noise as much as structure. Repair and
the early SRAM clocks of the skew schedule come next, in the clock tree stage.

Not checked
===========

No clock tree, repair or routing has run, so setup will move by the tree's
skew and the repair, and hold was not judged in earnest.
