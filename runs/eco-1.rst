======================================
eco-1: the ECO stage on post-3's route
======================================

post-3 left three classes that only the routed wires show: setup at SS in
func mode (-10.5 ps), the SRAM taps (up to 35.5 ps early at SS against the
15 ps tolerance) and the insertion delay. ``flow/eco.tcl`` was built on
post-3's routed database (``route.odb`` of 9cd70ba, 4 threads, 8 for the
router) before it went into the flow after ``make route``.

First version: buffers at the taps, repair on the global routes
===============================================================

The first version inserted BUFx4 cells beside each early macro and repaired
setup and hold on the global-route estimate, then routed the edited nets
again. One buffer moved a spectrum tap by 70 ps (-35.5 to +35.3 ps at SS),
so the loop took it out again on every macro but one. The repair read::

  estimated    ss_func   setup WNS    -10.6 TNS       -77.3  hold WNS     21.8
  setup        ss_func   setup WNS      5.2 TNS         0.0  hold WNS    -54.9
  hold         ff_func   setup WNS    234.4 TNS         0.0  hold WNS     15.0
  eco: 1555 cells added or resized, 2497 nets to route again
  eco detailed route violations 0, run time 1936 s

The router went from 1,804 violations to 0 in four iterations. Filled and
extracted, the database still had -10.5 ps at SS (TNS -41.8 ps, from
-89.8 ps) and +0.6 ps of hold at FF. The worst path was untouched::

  u_xspec.b_im[11]_reg/QN (SDFHx1)       93.5   481.1
  place5793/Y (BUFx10, 88 loads, 69 fF)  49.9   530.9
  _068207_/Y (NOR2x1_SL)                139.1   669.9
  ...
  u_xspec.re_im_high[20]_reg/D                 1250.2   slack -10.5

The estimate put this path above the repair's 5 ps margin, so the repair
never saw it. Launch is also 45.7 ps later than capture on this pair, less
37.6 ps of common path.

Second version: sizes on the extracted wires
============================================

A change of size leaves every extracted wire valid, so the second version
sizes cells in a session that reads the extracted parasitics and writes only
the sizes. A second session applies them to the routed database, repairs
hold on the global routes and routes the edited nets again. Extraction drops
the router's patches from the database in memory, which is why the two
sessions are separate.

The tap driver and the cells ahead of it that serve the taps alone (macro
drivers, repeaters, tuning buffers, gates that clock no flop) are tried in
each size of their family, in two passes because taps share repeaters. On
post-3 this left all taps but the window's within 15 ps:

================================== ========= ========= ========= =========
tap                                SS before FF before SS after  FF after
================================== ========= ========= ========= =========
accumulator bank 1, word 0         -22.6     -18.1     +5.1      -5.0
window                             -4.5      -27.6     +16.0     -17.8
capture buffer A                   -34.4     -29.7     +11.3     -9.8
FFT stage 2                        -23.9     -24.4     +5.8      -9.5
spectrum bank 0, stream 2          -42.2     -31.6     +7.1      -12.3
spectrum bank 1, stream 0          -35.5     -29.9     +14.6     -9.7
================================== ========= ========= ========= =========

(One pass of the tap sizing; ps against the intended latency.) The window
tap is mostly its gate, which speeds up at FF more than the flops do, so no
size meets both corners.

The cells of the worst setup paths are tried in every larger size of their
function, in LVT and SLVT, and a size is kept where the endpoint's slack
rises and the worst slack does not fall. On post-3 16 cells in 167 trials
took the extracted worst slack from -10.5 ps to +5.8 ps (``place5793`` to
BUFx16f_SL, ``_068207_`` to NOR2x2_SL, and the rest of that cone).

Twins for late leaves
=====================

A clk_core leaf whose flops arrive after the limit gets a twin on the same
input for the far half of its flops. Tried on post-3 with the limit at
410 ps (58 leaves), the estimate read +74.5 ps of setup and -54.2 ps of hold
before the repair, and -4.7 ps of hold at FF after it, so the twins move
their flops by tens of picoseconds. The flow's limit is 344 ps, which on an
SLVT tree touches only the latest leaves.

Not checked here
================

The second version was run through the sizes and the repair on post-3, not
through its route; its route and extraction are in the next whole run.
