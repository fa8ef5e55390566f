=================================================
post-4: SLVT clock tree, ECO stage and flop names
=================================================

post-4 is one ``make signoff HANDOFF_RUN=post-4`` from a clean clone, started
at 92efb81 and continued in the same build after each change to the ECO
stage (48adeb4, 9685cf0, 777d2d3, 5e51cac, f9ccd07). Those commits touch only
the ECO stage, so every stage before it was built from the same content as
at f9ccd07. It carries every change since post-3:
flop names kept through synthesis, port buffers on scan_en, test_mode and
scan_out, repeaters on clk_scan and test_mode, SLVT clock cells, the SRAM tap
walk up to twelve tree nets, scan flops that repair may upsize, and the ECO
stage on the routed database.

Stages
======

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,318 cells, 9,141.4 um2, 9,540 flops                 2 min
placement         55% utilization, -68.6 ps at SS before the tree        21 min
clock tree        clk_core mean 320.0 ps, spread 44.3 ps at the tree;    64 min
                  +4.8 ps setup and +10.9 ps hold at FF after repair,
                  4,798 hold cells (3.34%)
global route      overflow 0; +0.5 ps setup, +12.8 ps hold at FF         15 min
detailed route    18,047 violations after iteration 0, 0 after six       43 min
ECO               see below
================= ===================================================== ========

The first ECO stopped
=====================

The ECO's measurement read the routed wires::

  extracted    ss_func   setup WNS      1.0 TNS         0.0  hold WNS     31.3
  extracted    ff_func   setup WNS    214.0 TNS         0.0  hold WNS      8.4
  clk_core flop mean 361.3 ps at SS, 247.1 ps at FF
  late clock leaves: 193

The clk_core flops came out 41 ps later than at the tree stage. The latest
flop's path on the routed database shows where::

                                  tree stage   routed, estimated   extracted
  u_core_clock_mux.u_mux/Y        28.1         53.9                45.9
  wire7088/Y (BUFx12f)            87.3         142.7               123.9
  clkbuf_leaf_... /Y              338.3        387.6               353.1

The root mux now drives two SRAM tap repeaters (``clkrepeat7139`` and
``clkrepeat7218``, BUFx16f_SL, 35 and 40 um away) besides the trunk. The
tap walk, which may now climb twelve tree nets instead of seven, hung the
far accumulator and FFT taps on the mux's own net, and the extra load slowed
the mux and its trunk for every flop in the block. The walk judges a tap by
the macro's arrival alone and never looks at the flops again, so it did not
see this.

The twins that the ECO then gave 193 late leaves, and the hold buffers that
followed, left the incremental global route congested (GRT-0116), and the
stage stopped. The twins could not have met the target with a mean of
361 ps, so 9685cf0 takes them out and lets the detailed router settle the
congestion, and the run went on from the ECO.

The ECO route stopped on one pin
================================

Without the twins the measurement sized 62 cells (the tap drivers and 16
cells of the worst setup paths), and the edit session read::

  extracted setup at SS after sizing: WNS 8.4 ps, TNS 0.0 ps, 163 evaluations
  eco          ss_func   setup WNS      5.2 TNS         0.0  hold WNS     37.1
  eco          ff_func   setup WNS    173.0 TNS         0.0  hold WNS     15.0
  eco: 79 cells added or resized, 163 nets to route again

Ten minutes into its first iteration the detailed router stopped::

  [ERROR DRT-1231] Pin _104062_/A does not have access point

``_104062_`` (XNOR2x1) is neither edited nor on an edited net. Taking the
wires of the edited cells' row neighbours off as well (777d2d3, 425 nets)
and keeping a free site beside each edited cell (5e51cac) gave the same
error on the same pin. The Tcl error carries only the message number, so a
retry that takes that net's wires off can't find the pin. The access points
come from the routed database, where the route stage computed them before
the edits, so f9ccd07 computes them again before the ECO's route. With
them computed again (f9ccd07) and with the setup repair on global routes
taken out (9809192, 76 cells and 391 nets), the router stopped a fourth and
fifth time on the same pin. The cause is not found.

Sign-off without the ECO
========================

The routed database was copied as the ECO's output by hand
(``make post -o build/nlc/eco.odb``), so fill, extraction, GDS, views and the
hand-off set come from the route stage. Then ``make fourstate``,
``make scan-shift SCAN_ODB=build/nlc/final.odb``, ``make targets``,
``make handoff`` and ``signoff run --record`` ran side by side::

  final ss_func   setup WNS      1.0 TNS         0.0  hold WNS     31.3
  final ff_func   setup WNS    200.0 TNS         0.0  hold WNS      8.4
  final ss_shift  setup WNS    840.4 TNS         0.0  hold WNS     31.3
  FAIL insertion:func:SS: clk_core mean 361.3 ps, max 408.1 ps, 4960 of 8863 flops over (350 ps)
  FAIL skew:func:SS:clk_core: 129.8 ps over 8863 flops, 278.2 to 408.1 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference -80.9 ps at u_spectrum.g_bank[0].g_stream[2].u_sram.u_macro/clk (15 ps)
  PASS hold_buffers: 6036 cells (BUFx2_ASAP7_75t_R), 440.0 um2, 4.16% of 10569.5 um2
  PASS slvt_share: 911 of 75315 standard cells, 1.21%
  PASS utilization: (9141.4 + 12449.7) / 40705.6 um2 = 53.04% (53% +- 1%)
  FOURSTATE PASS
  SCAN PASS
  model check: 22 of 22 figures within tolerance
  SIGNOFF FAIL nlc (not signed off): 25 passed; failed: rtl, slack, electrical

rtl and slack failed only on their pending rows, which still named post-3's
misses ("nothing fails under the pending row"), and so did electrical's
port buffers. Electrical now fails on 50 data pins at 0.353 ns at SS
(``_091808_/A1``), against 0.32 ns, which the route stage's repair with a 20%
margin left and which has not been diagnosed. The figures are in
``runs/signoff.csv``. With the pending rows corrected, ``signoff run
--only slack,electrical,rtl`` on the same build passed rtl and slack and left
electrical open under its row (SIGNOFF PARTIAL).

Figures so far
==============

================================== ===================== ===================
figure                             post-3 (final)        post-4 (routed,
                                                         extracted in the
                                                         ECO's measurement)
================================== ===================== ===================
setup at SS, func                  -10.5 ps              +1.0 ps, +8.4 ps
                                                         after sizing
hold at FF, func                   +0.6 ps               +8.4 ps
clk_core mean at SS                384.7 ps              361.3 ps
worst SRAM tap against intended    -35.5 ps at SS        -80.9 ps at SS,
                                                         -47.3 ps after
                                                         sizing
global route overflow              0                     0
detailed route violations          0                     0 (before the ECO)
================================== ===================== ===================

Not run on post-4: the ECO stage to its end, and a whole sign-off with the
pending rows corrected (only slack, electrical and rtl were run again).
