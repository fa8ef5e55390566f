======================================
Clock and cell targets at global route
======================================

``make targets`` measures the targets that sign-off does not: clk_core
insertion delay, skew, the skew schedule and clock-path slew
(``scripts/clock_targets.tcl``, one OpenROAD session for each mode and
corner), and the hold buffer area, the SLVT share and the starting
utilization (``scripts/cell_targets.py``). No database had been detail-routed
yet, so the first run measured the global-routed ``build/nlc/grt.odb`` with
the commands of ``flow/targets.mk``, and parasitics estimated from the global
routes. Every figure rests on the typical-only SRAM views, so all of them are
estimates. The four sessions ran side by side in 32 s, with 1.5 GB each, and
the cell targets took 2 s.

Results
=======

============================== ================= ================= ==============
target                         SS                FF                limit
============================== ================= ================= ==============
clk_core insertion, mean       434.1 ps          284.2 ps
clk_core insertion, max        473.1 ps          318.0 ps          350 ps
flops over 350 ps              8,846 of 8,846    0 of 8,846        0
clk_core skew                  87.3 ps           83.9 ps           80 ps
clk_cfg skew                   25.5 ps           24.7 ps           80 ps
clk_cfg against clk_core       81.4 ps           68.4 ps           80 ps
clk_scan skew (shift)          87.3 ps           83.9 ps           80 ps
worst schedule difference      -51.1 ps          -53.5 ps          15 ps
============================== ================= ================= ==============

===================== ============================================== ==========
target                figure                                         limit
===================== ============================================== ==========
hold buffers          3,199 cells (BUFx2, RVT), 233.2 um2, 2.27%     10%
SLVT share            543 of 71,265 cells (LVT 66,939, RVT 3,783)    25%
starting utilization  (9,125.1 + 12,449.7) / 40,499.0 um2, 53.27%    53% +- 1%
===================== ============================================== ==========

Taps and fill are left out of both cell counts, and tie cells, clock buffers
and repair buffers are in. The area report came from a later synthesis than
the database, whose own netlist (9,097.9 um2) gives 53.21%.

The clk_cfg against clk_core line is taken over the registers that exchange
data: 359 clk_cfg and 990 clk_core flops, whose means are 397.0 and 442.3 ps at
SS. The skew schedule table is ``build/targets/skew_schedule.csv``.

Skew schedule
=============

The tree was built and scheduled against wires estimated from the placement,
where the clk_core flops had a mean of about 385 ps. The global routes add
about 50 ps at the flops, while the macros, which hang higher in the tree,
move much less. Only the accumulator clocks stay within the schedule.

==================== ====== ================ ================ ================
macros               pins   routed at SS     difference, SS   difference, FF
==================== ====== ================ ================ ================
accumulator rclk     8      370.5 to 381.1   -3.7 to +7.0     +5.6 to +16.4
accumulator wclk     8      370.4 to 381.2   -3.7 to +7.0     +5.5 to +16.5
capture buffers      2      323.0 to 323.3   -51.1 to -50.8   -40.3 to -40.1
window               1      342.3            -31.9            -53.5
FFT delay lines      5      333.1 to 339.7   -41.1 to -34.4   -30.6 to -24.4
spectrum banks       6      341.2 to 351.7   -33.0 to -22.4   -31.7 to -29.2
==================== ====== ================ ================ ================

The intended latency at SS is the flop mean less 60 ps, 374.1 ps. At FF the
offset is scaled by the ratio of the FF and SS flop means (0.655), because it
is made of tree stages that speed up with the rest of the tree, which gives
-39.3 ps and an intent of 244.9 ps. The window's clock comes from the root
mux through one wire buffer, eight BUFx4 tuning buffers and its gate, with
almost no wire, so it speeds up more than the tree does and is the one macro
that is worse at FF.

Clock slew
==========

Neither SDC sets a clock-path slew limit. The bad-input case, with a limit of
10 ps on clk_core, reads the slew at all 9,748 pins of the tree. The worst is
289.5 ps at SS (285.3 ps at FF) on the clock pin of the accumulator bank 0
gate, and 120 pins are over 60 ps at SS. The cause is one tree net,
``delaynet_7_clk_core``, which runs unbuffered over 208 x 124 um from its
driver at (108.7, 82.1) um to both accumulator gates in the east and to the
two capture buffers' tuning buffers in the west.

Not run
=======

The extraction branch of ``clock_targets.tcl`` (OpenRCX on a detail-routed
database without a SPEF) has not run, because no database was detail-routed.
