=========
Synthesis
=========

``make synth`` runs Yosys 0.69 on every ``rtl/*.sv`` with ``flow/synth.tcl``.
The design is flattened and mapped to the ASAP7 LVT cells at SS (0.63 V,
100 C). Multipliers are Booth encoded, carry chains are Kogge-Stone prefix
trees, and ABC restructures for delay before it maps against a 600 ps target.
Flops are DFFHQNx1, which has a scan twin. The 22 macros and the kit cells
that the wrappers instantiate are black boxes read from their Liberty.

First synthesis of the full RTL
===============================

The RTL is that of commit e670e77, the first with every unit. The run takes
under a minute.

======================== ==================== ===================
figure                   synthesis            plan estimate
======================== ==================== ===================
standard cells           69,342               50,000
standard-cell area       9,049.1 um2          8,000 um2
flops                    9,525
clock gates              8                    8
macros                   22, 12,177.1 um2     22, 12,450 um2
cells by Vt              LVT 69,342, SLVT 0
======================== ==================== ===================

The count is 39% over the plan's estimate and within the 100,000 cells of
the limits. The area is 13% over, and the floorplan takes it from the area
report. The FFT holds 4,886 of the flops, the solver 839, the basis unit 720
and the cross-spectrum unit 512. A further 1,301 flops drive nets between
units and carry the net's name at the top level (see below).

================================ ======== ==========
cell type                        count    area um2
================================ ======== ==========
DFFHQNx1_ASAP7_75t_L             9,525    2,777.5
XNOR2x2_ASAP7_75t_L              8,326    1,335.3
INVx1_ASAP7_75t_L                8,075    353.2
BUFx2_ASAP7_75t_L                5,502    401.1
NAND2x1_ASAP7_75t_L              5,103    446.4
AO21x1_ASAP7_75t_L               3,909    342.0
MAJx2_ASAP7_75t_L                3,398    445.9
OA211x2_ASAP7_75t_L              3,072    358.3
XOR2x2_ASAP7_75t_L               2,795    448.3
AND2x2_ASAP7_75t_L               2,706    236.7
================================ ======== ==========

ABC script
==========

With ABC's stock script and the clock period as its target, the prefix
adders came back as carry chains. The solver's 40-bit total
(``u_solver.total_d[38]``) was 27 gates deep, mostly OA21 and OA211, and
missed by 127 ps with ideal wires. ABC gives all cones one required time, so
once the deepest cone sets it, the area recovery relaxes every shorter cone
to that depth. We now restructure for delay (``&syn2``, ``&if -g``,
``&synch2``) ahead of ``&nf`` and give ABC a 600 ps target, because it sees
no clock to output, setup, uncertainty, derate or wire.

Both scripts ran on commit e670e77 and were timed with
``constraints/func.sdc`` at SS with ideal wires and clocks. The table lists
the failing endpoints by unit.

================ ============================ ============================
unit             stock script, -D 909         restructured, -D 600
================ ============================ ============================
area, cells      8,218.6 um2, 60,846 cells    9,049.1 um2, 69,342 cells
top level        77 endpoints, -267.9 ps      none
u_solver         144, -126.5 ps               none
u_basis          43, -138.8 ps                none
u_xspec          36, -55.7 ps                 none
u_fft            76, -48.3 ps                 none
u_accum          1,089                        935
================ ============================ ============================

The accumulator endpoints fail in both netlists on nets that ABC leaves
unbuffered. The write mask drives 256 register file pins from one flop, for
example. They need the buffering of placement, and their slack was not
judged here.

Not checked
===========

Equivalence of the netlist with the RTL and gate-level simulation were not
run. Each flop is named after its register bit with a ``_reg`` suffix. The
flops that drive a net between units take the name of that net at the top
level (``sum_ie[9]_reg`` rather than ``u_solver.sum_ie[9]_reg``), because
flattening keeps the shorter name of the net.
