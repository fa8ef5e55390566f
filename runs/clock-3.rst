==================================================
clock-3: SRAM taps chosen at both corners
==================================================

post-6 missed the skew schedule by up to 18.3 ps late at SS and 21.3 ps early
at FF. Its taps had been tuned at SS alone on the tree stage's estimate and
then sized on the extracted wires, where weak drivers trade one corner for
the other (``post-6.rst``). These trials ran the tree stage of
``flow/cts.tcl`` alone on post-6's placed database (4 threads, placement
parasitics with clock wires as M5) in a build folder of their own, and were
judged at the tree stage, where the trial script printed each tap's error at SS
and FF against the schedule. The FF target is the offset scaled by the
flops' FF to SS ratio, as ``make targets`` takes it (0.709 at this stage).

Where post-6 lost its taps
==========================

Before the trials we traced the clock path of one tap of each kind and of a
flop on post-6's tree-stage database and on its final database with the
flow's extraction, stage by stage. Stages that the ECO left alone agree
within 1 to 3 ps, except where a gate drives a long wire::

  stage                               tree SS   extracted SS
  u_fft_gate.u_icg_sram/GCLK, 6 loads    55.7     48.2
  wire to clkmacro7100/A, 80 um          32.3      9.6
  clkrepeat7132, 60 um                   28.5     28.4

The FFT's one gate copy drove five macro drivers across up to 80 um, a wire
that the estimate put at 32 ps and extraction at 10 ps, which is how the FFT
taps came out 30 ps early at both corners before the ECO sized their drivers
down to ``BUFx2``. Repeated 60 um segments are estimated well.

Trials
======

================================================= ===== ================= ==========================
trial                                             taps  flop mean after   result
                                                        the taps
================================================= ===== ================= ==========================
a: a gate per macro, taps by resizer edits        22    not reached       stopped after one tap
                                                                          (+19.0 ps SS, -1.2 ps FF)
b: as a, taps made in the database                22    not reached       accumulator bank 0's four
                                                                          gates +36.5 to +61.1 ps SS
c: a gate per group within 40 um, gates on the    12    +19.4 ps          every tap 19 ps early
   tree nets directly                                                     against the moved mean
d: as c, a buffer beside the tree net's driver    12    +7.0 ps           11 of 12 within 9 ps
e: as d, the root net open to one tap, errors     12    see post-7        see post-7
   aimed 5 ps late
================================================= ===== ================= ==========================

Trial a took 40 s a trial net, because every raw edit needed a parasitic
estimate (5 s at 74,000 cells) and a full timing update (10 s), and the
resizer's own edits needed more. From trial b on, the taps were built in the
database directly and estimated once a trial. Trial b showed that a gate for
every accumulator macro needs four long chains from the trunk, and those
came out 36 to 61 ps late. From trial c on, macros of one gate within 40 um
shared a gate, with a buffer of their own at each macro: the FFT's five
delay lines got three gates, each spectrum bank two, and each accumulator
bank one.

Trial c hung the gates straight on the trunk nets. Against the mean before
the taps, every tap but two was within 9 ps at both corners (accumulator
bank 0 +17.8 ps at SS, one spectrum gate -11.6 ps at FF). But the flop mean
rose from 320.0 to 339.4 ps once the taps were on, so every tap ended about
19 ps early against the moved target, and the latest flop would have broken
the 350 ps insertion target. The wires of post-6's taps had done the same, by 10.5 ps.
In trial d each tap starts with a ``BUFx16f`` beside the tree driver, which
loads the tree net with 2.3 fF and no wire. The mean rose by 7.0 ps, and a
second pass, after the flops are measured again, adds tuning buffers to taps
that are then early. After that pass:

============================================ ========= =========
tap (tree stage, trial d)                    SS (ps)   FF (ps)
============================================ ========= =========
accumulator bank 0                           +31.3     +22.2
accumulator bank 1                           +3.2      -4.0
window                                       -3.0      -3.4
capture buffer 0                             -7.9      -8.2
capture buffer 1                             +4.3      +3.2
FFT, three gates                             -3.7 to   -8.6 to
                                             +5.8      +1.3
spectrum, four gates                         -3.9 to   -5.6 to
                                             +4.7      -2.5
============================================ ========= =========

Accumulator bank 0 lies in the north-east corner, 345 um of wire from the
clock pins, and its chain of buffers from the trunk sets it: no tree net is
early enough. Trial e opens the root mux's net to one tap, behind its first
buffer (2.3 fF on the mux, against post-4's two unbuffered taps that slowed
it from 28 to 54 ps), and bank 0 took it: +28.7 ps at SS and +25.9 ps at FF
before the second pass, against +32.8 and +23.3 from the best trunk net.

In post-6 the taps of this make came out 8 to 14 ps earlier against the
flops after routing than at the tree stage (capture -11.8, spectrum bank 1
-6.7 to -8.9, accumulator bank 1 -13.7 ps at SS), so trial e aims the tree
stage's errors 5 ps late at SS and 7 ps late at FF, the 2 ps being for shift
mode, whose FF target is 4 ps earlier against the same taps. The ECO's
sizing on the extracted wires takes up the rest, and it no longer takes a
size that moves a corner over 15 ps.

Decision
========

Trial e became the flow's tree stage at 9d5cfd7, and post-7 ran it in full.
The trials themselves were not routed. Routed, the taps came out 1 to 40 ps
earlier against the flops than trial e's estimate, because the tree stage
makes the taps' nets as plain nets and the estimate gives them the signal
wire's resistance, 1.7 times the clock wire's, until the global-route stage
marks them as clock nets. Every figure in the tables above carries that
error. post-7 missed the schedule at SS and the insertion target, so the
tree stage was taken back to release 1.0's (``post-7.rst``).
