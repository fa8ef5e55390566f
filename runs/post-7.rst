=====================================================
post-7: SRAM taps chosen at both corners, fourth try
=====================================================

post-7 is one ``make signoff HANDOFF_RUN=post-7`` from a clean clone of
9d5cfd7 with an empty build folder, and nothing was changed or paused while
it ran. It is the fourth attempt at the skew schedule, with the tree stage
of clock-3's trial e (``clock-3.rst``).

Change since post-6
===================

post-6 tuned each SRAM tap at SS alone on the tree stage's estimate, and
once routed every tap but accumulator bank 0's came out 1 to 32 ps early at
SS, and about as early at FF. The ECO then
sized their drivers down to ``BUFx2``, which added delay at SS and half as
much at FF, and the schedule missed by 18.3 ps late at SS and 21.3 ps early
at FF (25.9 ps in shift mode, where the FF target is 4 ps earlier against
the same taps).

The tree stage of 9d5cfd7 gives each group of macros of one gate within
40 um a gate of its own beside them (12 gates for 22 macros), starts every
tap with a buffer beside its tree net's driver, and chooses the tree net
from a prediction at SS and FF together, then times it. The errors aim 5 ps
late at SS and 7 ps late at FF, because post-6's taps came out 8 to 14 ps
early against the flops after routing. The ECO's sizing weighs both
corners as before and no longer takes a size that moves a corner over
15 ps.

Stages
======

Synthesis, floorplan, scan and placement gave post-6's figures, because no
input of those stages changed.

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,318 cells, 9,141.4 um2, as post-6                   1 min
floorplan, scan,  as post-6                                              14 min
placement
clock tree        clk_core mean 320.0 ps at the tree, 334.1 ps after     26 min
                  the taps; func hold repair 3,746 cells (2.63%)
global route      overflow 0; -3.4 ps setup at SS and +12.8 ps hold at   19 min
                  FF in func mode after repair
detailed route    18,007 violations after iteration 0, 0 at the end      47 min
ECO               tap sizes, 47 shift-hold pins with 51 buffers, route   37 min
                  to 0 violations
fill, GDS, views  one corner a session for the timing models             10 min
scripts, hand-off four-state, scan shift, targets, hand-off set          8 min
sign-off          ``signoff run --record``, see below                    19 min
================= ===================================================== ========

Tree stage
==========

The tree stage's own table, against the flops' mean after the taps, with
the tree's estimate (``cts_summary.txt``)::

  clk_core after the tree: 8863 flops, mean 320.0 ps at SS and 226.8 ps at FF
  clk_core after the taps: mean 334.1 ps at SS and 235.5 ps at FF

========================== =============== ===============
taps                       SS (ps)         FF (ps)
========================== =============== ===============
accumulator bank 0         +14.3 to +15.0  +16.5 to +17.3
accumulator bank 1         +3.1 to +4.1    -4.4 to -3.3
window                     -2.6            -3.3
capture buffers            +4.7, +15.5     +3.3, +5.3
FFT stage 1                +8.8 to +8.9    +1.8 to +2.0
FFT stages 2 to 4          +1.3 to +19.4   -5.5 to +4.8
spectrum bank 0            -3.5 to -1.7    -3.0 to -2.2
spectrum bank 1            +1.0 to +4.3    -5.5 to -5.0
========================== =============== ===============

Accumulator bank 0 took the root mux's net, through four buffers across the
core, and is the only tap whose FF error exceeds its SS error: its 345 um of
wire scales like the flops' wire. The flop mean rose 14.1 ps with the taps
on, against 7.0 ps in trial d without the tap on the root net, so the
buffer on the root mux's output costs the whole tree about 7 ps.

Routed, before the ECO
======================

The ECO's measure session on the extracted wires (``eco_taps.txt``) found
every tap earlier against the flops than the tree stage had, by about the
same amount at both corners:

========================== ================ ================ ===============
taps                       routed SS (ps)   routed FF (ps)   change from the
                                                             tree, SS
========================== ================ ================ ===============
accumulator bank 0         -24.8 to -20.3   -20.7 to -15.8   -35 to -40
accumulator bank 1         -9.6 to -9.0     -16.5 to -15.9   -13
window                     -14.3            -16.4            -12
capture buffers            -18.5, -6.3      -19.2, -15.0     -23, -22
FFT stage 1                -7.7 to -7.1     -12.6 to -12.0   -16
FFT stages 2 to 4          -6.4 to +13.0    -12.9 to -2.2    -8 to -6
spectrum bank 0            -35.7 to -19.9   -34.5 to -21.6   -18 to -32
spectrum bank 1            -1.8 to +4.8     -10.0 to -7.3    +1 to -3
========================== ================ ================ ===============

The flops themselves moved as in post-6, from 334.1 ps at the tree to
314.1 ps extracted (post-6: 330.5 to 310.2 ps). The taps moved by 1 to
40 ps, and the longer a tap's chain of buffers from the trunk, the more:
accumulator bank 0's chain is the longest, and spectrum bank 1's two gates,
which hang on nets beside them, moved least. The change was nearly the
same at SS and FF for every tap, so the ratio that post-6 missed is now
right, and the miss is in the tree stage's estimate of the taps.

Why the estimate was off
========================

We timed the same databases with the same estimate (placement, clock wires
as M5, both corners) in one script. The tree stage's database and the
global-route stage's give the flops the same mean, 334.2 ps at SS, and not
one tap cell was resized or moved between them, yet the taps read 5 to
36 ps earlier on the second (accumulator bank 0 -36.1 ps, spectrum bank 0
-25 to -28 ps, spectrum bank 1 -5 ps). The difference is the nets' type.
The tree stage makes the taps' nets as plain nets, and the estimate gives a
plain net the signal wire's 32.3 ohm/um, against 19.3 ohm/um for a clock
net on M5. The global-route stage marks every net of the clock network as
a clock net, so from there on the taps are estimated, and routed, as clock
wires. On the final database the same estimate reads the taps against the
flops within -5.0 to +11.0 ps of the extraction. In post-6 the resizer's
repeaters and tuning buffers had clock nets, but the gate copies' nets and
the macro drivers' nets behind them were plain nets, among them the FFT
copy's 80 um wire that the estimate put at 32 ps and extraction at 10 ps.
Why post-6's other taps moved 8 to 14 ps was not traced.

Two other readings were ruled out. The router laid the chains mostly on M4
and M5 (46% and 40% of their 2.0 mm), the layers that the estimate assumes,
with 17 to 24 ohm/um. Their extracted capacitance, 0.11 to 0.14 fF/um
against the estimate's 0.172, moves the flops as much as the taps: with
0.125 fF/um the estimate of the final database put the flops at
310.1 ps (extracted 312.3 ps) and the taps no nearer the extraction.

The cure is to mark each tap net as a clock net when the tree stage makes
it, so that its trials are timed as the router will build them. It was
found after post-7 and is not in the flow.

ECO and after
=============

The ECO sized the taps on the extracted wires to +3.0 to +13.0 ps at SS and
-11.9 to -2.4 ps at FF. Because every tap was early, it did so by sizing
down: 12 macro drivers went to ``BUFx4`` to ``BUFx8`` and several gate
copies to ``ICGx2`` and ``ICGx3``. After the ECO's own route, fill and
extraction, the targets script read every tap 2.2 to 12.2 ps later at SS
and 1.0 to 8.8 ps later at FF than the measure session had (the flops' mean
fell 1.8 ps of that)::

  FAIL schedule:func:SS: 30 pins, worst difference +25.2 ps at u_spectrum.g_bank[0].g_stream[2].u_sram.u_macro/clk (15 ps)
  PASS schedule:func:FF: 30 pins, worst difference -7.1 ps at u_accum.g_bank[1].g_word[2].u_regfile.u_macro/rclk, offset scaled by the FF to SS ratio of flop means, 0.714 for clk_core (15 ps)
  FAIL schedule:shift:SS: 30 pins, worst difference +24.1 ps at u_spectrum.g_bank[0].g_stream[2].u_sram.u_macro/clk (15 ps)
  PASS schedule:shift:FF: 30 pins, worst difference -11.3 ps at u_accum.g_bank[1].g_word[2].u_regfile.u_macro/rclk, offset scaled by the FF to SS ratio of flop means, 0.649 for clk_scan (15 ps)

The largest drift is on the weakest drivers (spectrum bank 0's second gate,
``ICGx2``, from +13.0 to +25.2 ps), whose delay follows the rerouted wire
most. The insertion target, met since post-5, failed::

  FAIL insertion:func:SS: clk_core mean 312.3 ps, max 350.2 ps, 5 of 8863 flops over (350 ps)
  PASS skew:func:SS:clk_core: 61.9 ps over 8863 flops, 288.3 to 350.2 ps (80 ps)

The latest flops are 7.3 ps later than in post-6 and the mean 1.5 ps. The
taps' first buffers on the trunk, and the one on the root mux's output,
would account for it: at the tree stage they raised the mean by 14.1 ps,
against post-6's 10.5 ps.

Routed schedule against post-6, worst of each group (ps):

==================== =============== =============== =============== ===============
taps                 func SS         func FF         shift SS        shift FF
                     post-6 / post-7 post-6 / post-7 post-6 / post-7 post-6 / post-7
==================== =============== =============== =============== ===============
accumulator bank 0   +18.3 / +12.5   +8.9 / -3.2     +17.1 / +11.4   +4.2 / -7.4
accumulator bank 1   +17.7 / +14.3   -6.3 / -7.1     +16.5 / +13.2   -10.9 / -11.3
window               +10.0 / +14.3   -15.4 / -0.6    +8.8 / +13.2    -20.0 / -4.8
capture buffers      +6.5 / +14.7    -4.5 / -5.2     +5.3 / +13.6    -9.2 / -9.4
FFT stage 1          +6.9 / +7.9     -21.3 / -2.9    +5.7 / +6.8     -25.9 / -7.2
FFT stages 2 to 4    +13.9 / +11.8   -18.7 / -3.5    +12.7 / +10.7   -23.3 / -7.8
spectrum bank 0      +15.7 / +25.2   -6.5 / -3.1     +14.5 / +24.1   -11.1 / -7.3
spectrum bank 1      +15.9 / +14.9   -8.2 / +4.6     +14.7 / +13.8   -12.8 / +0.4
worst                18.3 / 25.2     21.3 / 7.1      17.1 / 24.1     25.9 / 11.3
==================== =============== =============== =============== ===============

Re-measured
===========

Everything that the taps touch, on post-7's final database:

================================== ===================== =====================
figure                             post-6                post-7
================================== ===================== =====================
setup at SS, func (sign-off)       +8.8 ps               +9.0 ps
setup at SS on SRAM reads and      +8.8 ps               +9.0 ps
writes (flow's extraction)
hold at FF, func                   +7.4 ps               +9.5 ps
hold at FF, shift                  +7.1 ps               +7.2 ps
hold at TT, func and shift         +17.1 ps              +17.5 ps
clk_core mean, latest flop at SS   310.8, 342.9 ps       312.3, 350.2 ps
clk_core mean at FF                222.9 ps              222.9 ps
clk_core skew at SS, FF            53.7, 54.1 ps         61.9, 60.2 ps
worst SRAM tap against intended,   +18.3 ps SS,          +25.2 ps SS,
both modes                         -25.9 ps FF           -11.3 ps FF
hold buffers                       3.34% (4,799 cells)   3.24% (4,649 cells)
SLVT share                         1.12%                 1.19%
standard cells                     74,072                73,943
static IR drop, VDD and VSS        2.02%, 2.28%          2.17%, 2.25%
power at TT, workload              101.1 mW              101.3 mW
================================== ===================== =====================

The SRAM read and write figures come from a short timer session on the final
database with the flow's extraction at SS, the worst path from any macro and
to any macro input, and both are the block's worst path, the accumulator's
read, add and masked write. Hold at SS on those paths is +64.1 ps from the
macros and +59.5 ps into them (post-6: +67.5 and +56.3 ps).

Sign-off and the scripts
========================

The four-state simulation passed, the scan shift passed through all 16
chains of the final netlist, the hand-off set was written with the model
check at 22 of 22, and ``signoff run --record`` passed::

  PASS  slack        36 of 36 items passed, 382 s
  SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The targets script failed on three items, the two schedule items at SS and
the insertion delay, so ``make signoff`` exits with an error::

  FAIL insertion:func:SS: clk_core mean 312.3 ps, max 350.2 ps, 5 of 8863 flops over (350 ps)
  FAIL schedule:func:SS: 30 pins, worst difference +25.2 ps at u_spectrum.g_bank[0].g_stream[2].u_sram.u_macro/clk (15 ps)
  FAIL schedule:shift:SS: 30 pins, worst difference +24.1 ps at u_spectrum.g_bank[0].g_stream[2].u_sram.u_macro/clk (15 ps)

Decision
========

post-7 brought the schedule at FF within 11.3 ps in both modes, from 25.9,
and left SS at 25.2 ps, from 18.3, so the worst pin is about as far off as
in post-6. It also missed the insertion target, which post-6 meets. So
release 1.1 was not made, release 1.0 stands, and the tree stage and ECO of
9d5cfd7 were taken back out of the flow, which is release 1.0's again. The
hand-off set and ``runs/signoff.csv`` are release 1.0's. The skew schedule
stays in ``signoff/pending`` with post-6's figures and post-7's cause.

What the next attempt needs, from these figures: the taps' nets marked as
clock nets at the tree stage, so that the tree stage's errors are the routed
ones and the ECO need not weaken drivers (weak drivers drifted by up to
12 ps when the ECO rerouted them), and no tap on the root mux's net, which
cost the tree about 7 ps.

Not run on post-7: a tree stage with the taps' nets marked as clock nets,
and ``signoff run --release`` on post-7's build, since no release was made
from it.
