===============================================
post-6: shift-mode hold in the ECO, release 1.0
===============================================

post-6 is one ``make signoff HANDOFF_RUN=post-6`` from a clean clone of
d7e069e with an empty build folder, and nothing was changed or paused while
it ran. It reached GDS, the views, the hand-off set and the whole sign-off
in 3 hours 13 minutes. Its sign-off failed only because the pending row of
the shift-mode hold miss, which post-6 closes, matched nothing. 0c34f96
removes that row and changes nothing else that the flow reads, and
``make signoff`` was run again in the same clone at 0c34f96: every stage was
up to date, and the scripts, the hand-off set and the sign-off ran on the
same final database. That commit and build are release 1.0.

Change since post-5
===================

post-5 missed hold in shift mode at FF by 2.4 ps on
``s_axi_wdata[1]`` to ``u_regs.wdata[1]_reg/D``. Shift mode was repaired at
the tree and global-route stages only, where the estimate read that path at
+11.7 ps, and the ECO repaired hold in func mode alone.

The ECO now has a third session between the measurement and the edits
(c894e11, d7e069e). It reads the measure session's extraction with the tap
sizes applied, times shift mode alone (the SDC helper keeps one set of
reference pins a session), and lists every endpoint under 10 ps with the
number of ``BUFx2_ASAP7_75t_R`` cells, about 12 ps each at FF, that bring it
to the 15 ps hold margin. The 10 ps threshold covers the difference between
the flow's extraction and sign-off's, which read the post-5 path 4.4 ps
apart (+2.0 against -2.4 ps). The edit session puts the buffers ahead of
each pin, named like the other hold buffers so that the hold-buffer target
counts them, unless setup at SS in func mode has less than 30 ps a buffer.

Trial on post-5's routed database
=================================

The new sessions ran first on post-5's routed database, with post-5's tap
sizes, in a build of their own (6 threads). The first edit session stopped
on its first pin::

  Error: eco.tcl, 552 invalid command name "NULL"

The database keeps an instance name with escaped brackets
(``u_regs.wdata\[1\]_reg``), so ``findInst`` missed the timer's name. The
instance now comes from the timer's pin (d7e069e). The same trial left the
extraction on disk after the shift session, and the cause was that c894e11
kept the deletion in the measure session, so in the flow the shift session
would have found no extraction. The shift session now deletes it itself.
The second trial ran through::

  shift hold on extracted wires: SS 12.0 ps, FF 1.0 ps, 34 endpoints under 10 ps
  shift hold: 34 pins, 35 buffers
  eco: 84 cells added or resized, 480 nets to route again
  eco route attempt 1: no access point at u_solver.det\[58\]_reg/SE, its cell's nets taken off
  eco detailed route violations 0, run time 2969 s

Of the 34 pins, 12 are data inputs of the AXI registers, 17 are scan
inputs and 5 are data inputs of FFT and sequencer flops. The flow's
extraction of the result read shift hold at +7.4 ps at FF (``u_fft.u_stage5.line[3][30]_reg/SI``, which
was over 10 ps before the ECO and was not buffered) and +30.8 ps at SS. The
post-5 path went from +1.0 to +25.6 ps at FF.

Why the FFT taps scale unlike the flops
=======================================

post-5 left this cause unmeasured. We traced the clock path of
``u_fft.u_stage1.g_split.u_line_high.u_macro/clk`` and of a typical flop,
``u_xspec.a_re[3]_reg/CLK``, stage by stage on post-5's final database with
the flow's extraction (late arrival of the rising edge, func mode). Both
share the root mux, two wire buffers and the ``BUFx24`` delay buffer, to
127.0 ps at SS and 87.8 ps at FF.

================================ ============ ============ ======
stage                            SS (ps)      FF (ps)      FF/SS
================================ ============ ============ ======
shared trunk to the delay buffer 127.0        87.8         0.69
flop: six BUFx24 stages and      207.8        151.8        0.73
wires to the flop
FFT tap: wire to the gate copy   5.7          5.9
FFT tap: ``ICGx3`` gate copy,    48.2         23.2         0.48
six loads
FFT tap: wire and ``BUFx2``      93.5         52.3         0.56
macro driver
================================ ============ ============ ======

The flop's path is made of strong buffers at moderate loads, and each stage
falls to about 0.70 at FF. The tap spends 142 of its 274 ps at SS in two
weak, heavily loaded stages, the gate copy and the ``BUFx2`` that drives the
macro's clock pin, and those fall to about half at FF. The ECO sized the
macro drivers down to ``BUFx2`` to make the taps late enough at SS, which
deepens the difference. Before that sizing, with the tree stage's
``BUFx16f`` drivers, the FFT taps were 25 to 32 ps early at SS and 28 to 34
ps early at FF, nearly alike (``eco_taps.txt``).

Strong buffers scale better, but not as well as the flops. The window's tap
runs through seven tuning buffers, and on the same database a ``BUFx24``
that drives the next buffer of that chain takes 21 to 23 ps at SS and 14.5
to 14.9 ps at FF (0.65), a ``BUFx4`` 25 ps and 15.7 ps (0.63). The flops
scale by 0.72 because part of their latency is wire, whose delay is the same
at both corners. So a tap whose delay comes from cells alone lands about
0.07 of its latency, some 20 ps, earlier at FF than the schedule, which is
how the window stays 15 to 25 ps early at FF however its cells are sized.

We tried strong buffers ahead of the early taps' drivers in the measure
session, on post-6's routed database, and stopped before routing. The
four FFT taps behind the shared gate copy kept no buffer, because their
cost did not fall when one was added. A buffer inserted on an extracted net
takes a pin off that net's extracted network, which can make the timer drop
wire delays that still exist. That would explain it, but it was not
confirmed, so the trial's figures are not used. Even with a correct
estimate, two such buffers would take FFT stage 1 to about +12 ps at
SS and -5 ps at FF, and the window would stay over. The cure belongs in the
tree stage: a tap should take its latency from a later net of the tree
itself, with the flops' share of wire, and keep only a short tuning chain.
That change was not made.

Stages
======

Every stage before the ECO gave the same figures as post-5's, and the same
synthesized netlist byte for byte, because no input of those stages changed.

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,318 cells, 9,141.4 um2, 9,540 flops                 1 min
floorplan, scan,  55% utilization                                        15 min
placement
clock tree        clk_core mean 320.0 ps at the tree, 330.5 ps after     39 min
                  the taps; shift repair 276 cells
global route      overflow 0; +5.0 ps setup, +4.6 ps hold at FF in       16 min
                  func and +10.6 ps in shift after repair
detailed route    18,009 violations after iteration 0, 0 at the end      42 min
ECO               three sessions, see below                              40 min
fill, GDS, views  one corner a session for the timing models             8 min
scripts, hand-off four-state, scan shift, targets, hand-off set          10 min
sign-off          ``signoff run --record``                               23 min
================= ===================================================== ========

ECO
===

The measurement and the tap sizes were those of post-5. The shift session
listed the same 34 endpoints as the trial, and the edit session ended
clean::

  shift hold on extracted wires: SS 12.0 ps, FF 1.0 ps, 34 endpoints under 10 ps
  shift hold: 34 pins, 35 buffers
  eco          ss_func   setup WNS      3.1 TNS         0.0  hold WNS     35.8
  eco          ff_func   setup WNS    210.8 TNS         0.0  hold WNS     11.7
  eco: 84 cells added or resized, 480 nets to route again
  eco route attempt 1: no access point at u_solver.det\[58\]_reg/SE, its cell's nets taken off
  eco detailed route violations 0, run time 2101 s

Sign-off
========

After fill and extraction the flow's own report read::

  final ss_func   setup WNS      8.8 TNS         0.0  hold WNS     30.8
  final ff_func   setup WNS    245.3 TNS         0.0  hold WNS      7.4
  final ss_shift  setup WNS    846.1 TNS         0.0  hold WNS     30.5
  final ff_shift  setup WNS    874.1 TNS         0.0  hold WNS      6.2

The first ``make signoff`` ran the four-state simulation (pass), the scan
shift through all 16 chains of the final netlist (pass), the targets, the
hand-off set (model check 22 of 22, LEF checks pass) and
``signoff run --record``::

  FAIL  slack        36 of 37 items passed
          fail pending/hold/shift/*: nothing fails under the pending row nlc:slack:hold/shift/*: remove the row
  SIGNOFF FAIL nlc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passed. The report's items for hold in shift mode read::

  hold/shift/SS  0.03037 ns (at least 0), s_axi_wdata[0] to u_regs.wdata[0]_reg/D
  hold/shift/TT  0.017093 ns (at least 0), u_fft.u_stage9.line[1][17]_reg/QN to u_fft.u_stage9.line[1][16]_reg/SI
  hold/shift/FF  0.007128 ns (at least 0), s_axi_wstrb[0] to u_regs.wstrb[0]_reg/D

The targets passed but the skew schedule::

  PASS insertion:func:SS: clk_core mean 310.8 ps, max 342.9 ps, 0 of 8863 flops over (350 ps)
  PASS skew:func:SS:clk_core: 53.7 ps over 8863 flops, 289.2 to 342.9 ps (80 ps)
  PASS skew:func:FF:clk_core: 54.1 ps over 8863 flops, 202.8 to 256.9 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference +18.3 ps at u_accum.g_bank[0].g_word[1].u_regfile.u_macro/wclk (15 ps)
  FAIL schedule:func:FF: 30 pins, worst difference -21.3 ps at u_fft.u_stage1.g_split.u_line_high.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.717 for clk_core (15 ps)
  PASS hold_buffers: 4799 cells (BUFx2_ASAP7_75t_R), 349.8 um2, 3.34% of 10475.1 um2 of standard cells (10%)
  PASS slvt_share: 831 of 74072 standard cells, 1.12%

The skew schedule is post-5's within 0.1 ps, because the ECO's tap sizes
are the same and the shift buffers sit on data pins.

Release 1.0
===========

After 0c34f96 was pulled into the clone, ``make signoff HANDOFF_RUN=post-6``
found every stage of the flow up to date and ran the four-state simulation
(pass), the scan shift (pass), the targets (the skew schedule fails as
above), the hand-off set, whose manifest names 0c34f96 with a clean
checkout, and ``signoff run --record``. ``signoff run --release --out
build/signoff/release-1.0`` ran beside it on the same files::

  PASS  slack        36 of 36 items passed, 659 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run gave ``SIGNOFF PASS nlc: 28 passed`` and wrote
``runs/signoff.csv``. ``make signoff`` itself ends in failure, because the
targets script fails on the skew schedule, so the design is not signed off.
CI passed from a clean clone of 0c34f96 with an empty HOME.

Before and after
================

================================== ===================== =====================
figure                             post-5                post-6
================================== ===================== =====================
setup at SS, func                  +8.8 ps               +8.8 ps
hold at FF, func                   +5.5 ps               +7.4 ps
hold at FF, shift                  -2.4 ps               +7.1 ps
hold at TT, shift                  -0.08 ps              +17.1 ps
clk_core mean, latest flop at SS   310.8, 342.8 ps       310.8, 342.9 ps
clk_core skew at SS, FF            53.7, 54.0 ps         53.7, 54.1 ps
worst SRAM tap against intended    +18.4 ps SS,          +18.3 ps SS,
                                   -21.3 ps FF           -21.3 ps FF
hold buffers                       3.32%                 3.34%
standard cells, area               74,037, 10,472.6 um2  74,072, 10,475.1 um2
static IR drop, VDD and VSS        2.02%, 2.28%          2.02%, 2.28%
power at TT, workload              101.1 mW              101.1 mW
sign-off                           26 pass, slack and    27 pass, slack on the
                                   electrical fail       stale row only
================================== ===================== =====================

Not run on post-6: a change to the tree stage for the skew schedule, and a
whole run from a clean clone of 0c34f96 itself, which would rebuild the same
database because no stage's input differs from d7e069e's.
