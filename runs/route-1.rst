====================================================
route-1: post-2 routed, finished and signed off once
====================================================

route-1 took post-2's global-routed database (a clean clone of 26365fc)
through detailed routing, fill, extraction, GDS and the views, and ran the
project's target scripts and a whole ``signoff run`` on it. It was the first
look at every sign-off check on a routed layout, and its failures set the
fixes of 3175bc9, 2ed8fea and 9cd70ba.

Detailed route
==============

Eight threads, 3,337 s, 27.3 GB at the peak::

  iteration   0       1      2     3    4    5    6
  violations  18,017  2,180  1,462  38   1    1    0

Timing and targets
==================

The flow's own extracted timing (``final_func.txt``)::

  final ss_func   setup WNS     -2.5 TNS       -11.2  hold WNS     13.0 TNS        0.0
  final ff_func   setup WNS    258.7 TNS         0.0  hold WNS     -4.3 TNS      -36.1
  cells 72380, 10358.8 um2, SLVT 256 (0.4%), hold buffers 3647, 265.9 um2 (2.57% of cell area)

The target scripts (``make targets``)::

  FAIL insertion:func:SS: clk_core mean 379.3 ps, max 415.3 ps, 8856 of 8913 flops over (350 ps)
  PASS skew:func:SS:clk_core: 73.0 ps over 8913 flops, 342.3 to 415.3 ps (80 ps)
  PASS skew:func:SS:clk_cfg-clk_core: 57.6 ps over 359 clk_cfg and 990 clk_core flops, means 360.6 and 383.6 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference -51.3 ps at u_capture.g_buffer[1].u_ram.u_macro/clk (15 ps)
  PASS hold_buffers: 3647 cells (BUFx2_ASAP7_75t_R), 265.9 um2, 2.57% of 10358.9 um2 of standard cells (10%)
  PASS slvt_share: 256 of 72382 standard cells, 0.35%, LVT 67911, RVT 4215, SLVT 256, taps, fill and decaps left out (25%)

Extraction lowered the clock insertion from about 434 ps (global-route
estimate) to 379 ps, and skew now meets its target. The SRAM clocks stay
about 50 ps earlier than intended, because the schedule was tuned on
placement estimates.

Sign-off
========

The whole run took about 13 minutes::

  SIGNOFF FAIL nlc (not signed off): 18 passed; failed: gatesim, equiv, rtl,
  structure, crossings, power, ir, parasitics, slack, electrical, record

DRC (0 violations), LVS, routing (0 router violations, no net above M7),
placement, grid, macros, clocks (clock-pin slew 45.6 ps at most, port skew
within limits), sdc, constrained and exceptions passed.

================================ ===================================== ====================================
failure                          cause                                 fix
================================ ===================================== ====================================
gatesim, equiv, rtl, structure,  26 inserted clock buffers had their   nets named apart (3175bc9)
crossings, power, ir             nets' names, and Yosys stopped on the
                                 final netlist ("Cannot add cell
                                 \clkdelay6763")
parasitics                       the same 26 nets had no parasitics    the same
electrical, slew                 one tie cell drove 19 loads (5.0 ns   one tie cell per load, repair with
                                 edge); clk_scan at the muxes 0.38 ns  20% slew margin (9cd70ba)
electrical, port buffers         38 ports met logic directly           ``buffer_ports`` in placement
                                                                       (9cd70ba)
slack                            setup -2.5 ps at SS (9 endpoints),    repair margins 5 ps setup, 15 ps
                                 hold -4.3 ps func FF, -9.8 ps shift   hold (9cd70ba)
                                 FF (adc_valid)
record                           no ``runs/signoff.csv`` yet           ``make signoff --record``
================================ ===================================== ====================================

The GDS step itself had failed once (``Cannot determine format from filename``
on ``final.gds.tmp``), fixed in 2ed8fea. The run's database carries the
tree of post-2, before the SRAM tap repeaters of clock-1.
