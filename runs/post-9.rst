=======================================================
post-9: the block laid out again after four RTL repairs
=======================================================

post-9 is the layout of the repaired RTL (fd1b303): one
``make signoff HANDOFF_RUN=post-9 NUM_THREADS=8`` from a clean clone of
3247adf with an empty build folder, stopped once the ECO database was
written, then ``make signoff`` again in the same clone at 4f35d98, which adds
the setup stage by Vt, and a third time at daf474a, which mends that stage.
Each later ``make signoff`` found every stage before the setup stage up to
date.

What changed
============

The RTL repairs are those of fd1b303. The capture unit keeps the beat of a
commit's cycle as word 0 of the restarted fill and moves ``first_valid`` on
once a record completes eight numbers past it, the solver reads COND_M and
STEP_K once per record, and every handshake output of the AXI and
coefficient ports is low in the first cycle of its domain's reset. The cell
count hardly moved (70,265 cells and 9,135.1 um2 at synthesis against
70,318 and 9,141.4 um2 for post-6). The outline, the floorplan and every
flow setting are release 1.0's, apart from two stages:

* the ECO route takes the nets left in violation off and routes them again,
  at most twice (3247adf). It was not needed here, because the first route
  ended clean.
* a setup stage by Vt between the ECO and fill (4f35d98, mended at
  daf474a), added when the ECO's edit session read setup below zero on its
  estimate.

Stages
======

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,265 cells, 9,135.1 um2, 9,548 flops                 2 min
floorplan, scan,  55% utilization, -80.2 ps setup on ideal clocks        17 min
placement
clock tree        clk_core mean 316.9 ps at the tree, 327.6 ps after     51 min
                  the taps; +4.8 ps setup, +13.9 ps hold at FF
global route      overflow 0; +5.1 ps setup, +14.7 ps hold at FF in      18 min
                  func and +15.0 ps in shift after repair
detailed route    17,980 violations after iteration 0, 0 at the end      58 min
ECO               three sessions, 77 cells, 388 nets routed again        48 min
setup by Vt       23 cells to SLVT                                       3 min
fill, GDS, views  one corner a session for the timing models             10 min
================= ===================================================== ========

ECO and setup
=============

The measure session read the routed database at -0.2 ps setup at SS, sized
the SRAM taps and read +5.6 ps after the sizes. The shift session found 24
endpoints under 10 ps of hold (0.5 ps at FF at the worst), and the edit
session ended clean::

  shift hold on extracted wires: SS 7.7 ps, FF 0.5 ps, 24 endpoints under 10 ps
  shift hold: 24 pins, 28 buffers
  eco          ss_func   setup WNS     -3.0 TNS        -3.0  hold WNS     37.9
  eco: 77 cells added or resized, 388 nets to route again
  eco detailed route round 1: violations 0, run time 2662 s

The edit session's setup figure rests on global-route estimates, and post-6
came out 5.7 ps better than that estimate once extracted. Here the routed
ECO database read -1.2 ps at SS when extracted, so release 1.0's flow would
have missed setup. The new stage extracts the ECO database, times func mode
at both corners, and gives each combinational LVT cell on a path under the
5 ps setup margin its SLVT twin. The twins have the same footprint and pins,
so no wire changes. One round was enough::

  before   setup WNS at SS   -1.2 ps, hold WNS at FF    6.7 ps
  round 1  setup WNS at SS    5.3 ps, hold WNS at FF    6.7 ps
  round 1: 10 paths under 5 ps, 23 cells to SLVT

The stage was tried first on post-9's routed database before the ECO, where
26 cells took it from -0.2 to +5.6 ps.

At 4f35d98 the stage wrote its database in the session that had extracted
it, and sign-off's lvs failed::

  FAIL  lvs          6 of 7 items passed, 505 s
          fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 135.654 42.615 um, ...

extract_parasitics rewrites every routed wire in memory. A DEF written from
that database against one written from the ECO database showed every net's
wires in another order and the router's patches gone (``RECT ( -23 -9 0 9 )``
on M2, for example), which the final stage's fill session then carried into
the GDS. The final stage had met this before and writes its own database
ahead of extraction. At daf474a the measure session only writes the list of
cells, and an apply session that never extracts swaps them on the ECO
database. The DEF of the new database then matched the ECO database's in
every net, and only the 23 cells' masters differed. The sign-off of 4f35d98
was stopped after lvs, and the figures below come from the run at daf474a.

Final timing
============

After fill and extraction the flow's own report read::

  final ss_func   setup WNS      5.3 TNS         0.0  hold WNS     31.8
  final ff_func   setup WNS    249.6 TNS         0.0  hold WNS      6.7
  final ss_shift  setup WNS    826.8 TNS         0.0  hold WNS     21.3
  final ff_shift  setup WNS    862.9 TNS         0.0  hold WNS      6.3
  cells 73936, 10476.8 um2, SLVT 925 (1.3%), hold buffers 4730, 344.8 um2 (3.29% of cell area)

Sign-off and targets
====================

At daf474a ``make signoff`` ran the four-state simulation (pass), the scan
shift through all 16 chains of the final netlist (pass), the targets, the
hand-off set (its manifest names daf474a with a clean checkout) and
``signoff run --record``::

  PASS  slack        36 of 36 items passed, 466 s
  PASS  lvs          7 of 7 items passed, 500 s
  PASS  ir           2 of 2 items passed, 1189 s
  SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's worst slacks, from its own extraction:

====== ============= ============ ============ ============
mode   setup at SS   hold at SS   hold at TT   hold at FF
====== ============= ============ ============ ============
func   +5.3 ps       +31.8 ps     +18.8 ps     +6.7 ps
shift  +826.8 ps     +19.5 ps     +12.9 ps     +6.4 ps
====== ============= ============ ============ ============

The targets passed but the skew schedule, so ``make signoff`` itself ends
in failure::

  PASS insertion:func:SS: clk_core mean 314.1 ps, max 339.4 ps, 0 of 8871 flops over (350 ps)
  PASS skew:func:SS:clk_core: 49.6 ps over 8871 flops, 289.8 to 339.4 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference +15.5 ps at u_accum.g_bank[0].g_word[1].u_regfile.u_macro/wclk (15 ps)
  FAIL schedule:func:FF: 30 pins, worst difference -22.2 ps at u_fft.u_stage4.g_small.u_line.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.721 for clk_core (15 ps)
  PASS schedule:shift:SS: 30 pins, worst difference +14.9 ps at u_accum.g_bank[0].g_word[1].u_regfile.u_macro/wclk (15 ps)
  FAIL schedule:shift:FF: 30 pins, worst difference -26.3 ps at u_fft.u_stage4.g_small.u_line.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.651 for clk_scan (15 ps)
  PASS hold_buffers: 4730 cells (BUFx2_ASAP7_75t_R), 344.8 um2, 3.29% of 10489.1 um2 of standard cells (10%)
  PASS slvt_share: 925 of 74216 standard cells, 1.25%, LVT 67979, RVT 5312, SLVT 925, taps, fill and decaps left out (25%)

The schedule misses as post-6's did, with the same tree and ECO, and for
the same cause (post-6.rst): the taps' cells scale to about 0.65 at FF and
the flops to 0.72.

Before and after
================

================================== ===================== =====================
figure                             post-6 (release 1.0)  post-9 (release 1.1)
================================== ===================== =====================
setup at SS, func                  +8.8 ps               +5.3 ps
hold at FF, func                   +7.4 ps               +6.7 ps
hold at FF, shift                  +7.1 ps               +6.4 ps
clk_core mean, latest flop at SS   310.8, 342.9 ps       314.1, 339.4 ps
clk_core skew at SS, FF            53.7, 54.1 ps         49.6, 41.3 ps
worst SRAM tap against intended    +18.3 ps SS,          +15.5 ps SS,
                                   -25.9 ps FF (shift)   -26.3 ps FF (shift)
hold buffers                       3.34%                 3.29%
SLVT share                         1.12%                 1.25%
standard cells, area               74,072, 10,475.1 um2  74,216, 10,489.1 um2
static IR drop, VDD and VSS        2.02%, 2.28%          2.11%, 1.69%
power at TT, workload              101.1 mW              100.8 mW
sign-off                           SIGNOFF PASS, 28      SIGNOFF PASS, 28
================================== ===================== =====================

Not run on post-9: ``signoff run --release``, and a whole run from a clean
clone of daf474a itself, which would rebuild the same stages in one pass.
The first ``make signoff`` of this build used NUM_THREADS=8 for every
OpenROAD session, where post-6 used the default of 4 outside the routes.
