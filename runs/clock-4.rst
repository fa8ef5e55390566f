=====================================================
clock-4: SRAM taps made as clock nets, fifth attempt
=====================================================

post-7 found why every earlier attempt at the skew schedule missed
(``post-7.rst``, "Why the estimate was off"): the tree stage made the SRAM
taps' nets as plain nets, so the placement estimate gave them the signal
wire's 32.3 ohm/um, and the global-route stage then marked them as clock
nets with the clock wire's 19.3 ohm/um. These trials ran the tree stage of
``flow/cts.tcl`` with that fixed, alone on post-6's placed database (4
threads, each trial in a build folder of its own), and checked the trial
that went on at global route and on routed, extracted clock wires before
the whole run, post-8.

The cause, confirmed on one database
====================================

post-7's tree-stage database was timed twice in one session with the tree
stage's estimate (placement, clock wires as M5): as built, and again after
its 55 tap nets were set to the clock type and nothing else changed::

  as made          flops 334.2/235.7 ps  taps SS -4.4..+21.4  FF -5.9..+23.7
  tap nets CLOCK   flops 334.2/235.7 ps  taps SS -30.5..+13.5 FF -29.6..-0.5
  change at SS: -36.0 to -4.9 ps

That is the whole of the 5 to 36 ps by which the taps moved between
post-7's tree-stage and global-route databases.

Changes to the tree stage
=========================

- Every net that the stage makes in the clock network (gate copies, macro
  drivers, repeaters, tuning buffers, the clk_scan trunk's repeaters) is made
  with the clock type, before any estimate is taken.
- ``flow/clock_nets.tcl`` walks the clock network of the loaded mode from
  the clocks' ports through every cell whose output carries the clock, and
  the stage stops with an error, before it reports its timing, if any of
  those nets is a plain net. In shift mode the nets of clk_scan that
  functional-mode repair buffered as plain signals are set to the clock
  type before the session's first estimate (2 nets).
- The structure is trial d's of ``clock-3.rst``: a gate for each group of
  macros of one gate within 40 um (12 gates for 22 macros), each tap
  starting with a buffer beside its tree net's driver, and a second pass
  once the flops are measured again. The root mux's net takes no tap.
- The errors aim at 0 ps at SS and FF. The 5 and 7 ps late aims of trial e
  made up for the plain nets and are gone.
- The insertion delay and the taps' errors are reported after the stage's
  last legalisation, and the stage stops if the latest flop is over 355 ps
  (post-6 and post-7 read their latest flop 11.4 and 10.5 ps earlier once
  routed than there).

The check, shown failing
========================

``make clock-nets-bad`` reads the tree stage's database, runs the check
(which must pass), sets one SRAM tap net back to the plain type and runs it
again, which must fail and name that net. On trial f's database::

  check with clkmacro_u_spectrum_g_bank_1_g_stream_0_u_sram_u_macro_clk a plain net: 1 of 472 nets
  of the clock network are not clock nets: clkmacro_u_spectrum_g_bank_1_g_stream_0_u_sram_u_macro_clk
  CLOCK-NETS PASS: the check passes as built and fails with one tap net plain

At 8a76d24 ``make signoff`` runs it on every build.

Trials
======

All four trials have the clock-typed nets, no tap on the root mux's net
and the errors aimed at 0 ps. The errors below are per macro clock pin on
the database as each trial's tree stage left it (after the hold repair of
both modes), timed with the tree stage's own estimate, against the flops'
mean then and the schedule's -60 ps offset (FF: scaled by the flops' FF to
SS ratio, 0.708).

======================================= ================= ================= =================
trial                                   flop mean, latest SS error (ps)     FF error (ps)
                                        at SS (ps)
======================================= ================= ================= =================
f: trial d's structure as above         325.7, 350.2      -5.6 to +13.5     -11.7 to +4.9
g: as f, repeaters every 120 um         not measured      -9.4 to +13.5     -12.0 to +1.1
h: as f, the FF error also judged 4 ps  325.3, 351.0      -2.9 to +13.8     -8.1 to +5.2
   earlier for shift mode, and a tap
   tuned while off by more than 4 ps
i: as h, repeaters every 120 um         325.2, 350.1      -3.3 to +12.1     -9.1 to +7.1
======================================= ================= ================= =================

Trial g was stopped after its second pass, and its figures are the stage's
own, per tap and before the last legalisation.

Shift mode reads the same taps about 4 ps earlier at FF against its own
flops, because clk_scan's FF to SS ratio is lower than clk_core's (0.646
and 0.649 against 0.714 in post-6 and post-7), so trial h weighs the FF
error at both values. Trial f's worst FF pin, -11.7 ps, would have been
near -16 ps in shift mode.

By group, on each trial's tree-stage database (SS / FF, ps):

==================== ================== ================== ==================
taps                 f                  h                  i
==================== ================== ================== ==================
accumulator bank 0   +10.0..+13.5 /     +10.4..+13.8 /     +6.6..+10.0 /
                     +1.1..+4.9         +1.4..+5.2         +3.3..+7.1
accumulator bank 1   +6.7..+7.7 /       +7.0..+8.1 /       +2.6..+3.6 /
                     -1.3..-0.2         -1.0..+0.0         -8.3..-7.3
window               +2.2 / -4.9        +3.6 / -3.8        +2.8 / -4.4
capture buffers      -1.2..+1.7 /       +1.2..+8.9 /       +1.3..+9.9 /
                     -10.2..-7.8        -8.1..+1.2         -8.0..+1.9
FFT stage 1          -1.9..-1.4 /       -2.9..-2.4 /       +11.6..+12.1 /
                     -6.1..-5.5         -6.2..-5.7         +3.8..+4.3
FFT stages 2 to 4    -1.1..+8.6 /       -0.8..+7.2 /       +1.9..+8.2 /
                     -5.7..-5.1         -6.8..-4.8         -6.1..-1.7
spectrum bank 0      +0.6..+6.6 /       -0.9..+6.9 /       +0.3..+9.2 /
                     -7.6..-3.9         -7.4..-3.6         -6.4..+5.5
spectrum bank 1      -5.6..-0.3 /       +1.4..+8.7 /       -3.3..+1.8 /
                     -11.7..-6.9        -5.7..-2.4         -9.1..-5.4
==================== ================== ================== ==================

Every tap is now later at SS than at FF against the flops by 7 to 14 ps.
The taps are mostly cells on clock wires, which speed up more at FF than
the flops' tree with its long leaf wires, and a tuning buffer adds about
22 ps at SS and 13 ps at FF, so it cannot close that gap. Accumulator bank
0, in the far corner, is the latest tap in every trial: none of the four
tree nets tried for it gave less than +9.6 ps at SS.

The stage's own table (``cts_summary.txt``) is taken before the last
legalisation, and reads some taps up to 5 ps earlier than the database that
the stage writes (trial f's accumulator bank 0: +8.4 ps against +10.0 to
+13.5 ps per pin). The stage places the taps' cells where it computes
them and the legaliser moves them afterwards; how far each moved was not
traced. From post-8 on the table is taken after the legalisation.

Estimate against global route
=============================

Each trial's tree-stage database and its global-route database were timed
with the same estimate. The flops' mean and latest are the same on both,
and every tap agrees within 0.0 ps (trials f and h) and 0.1 ps (trial i),
against the 5 to 36 ps of post-7.

Routed clock wires
==================

Trial h went on. A copy of its global-route database kept only the clock
and supply nets (every other net destroyed), and its 478 clock nets were
routed in detail (two iterations, 921 violations left, in 20 minutes on 6
threads) and extracted with the kit's rules. The targets script then timed
it in both modes at SS and FF. The wires of the signal nets are missing, so
the clock wires have no coupling to them: the flops' mean fell from
325.3 ps at the tree stage to 285.5 ps here, where post-6 and post-7 fell
by about 20 ps once fully routed. The figures below are therefore a bound
on how much the tree stage's estimate and the routed clock wires disagree,
not a forecast of post-8.

Errors against the schedule on the routed clock wires (ps):

==================== ============= ============= ============= =============
taps                 func SS       func FF       shift SS      shift FF
==================== ============= ============= ============= =============
accumulator bank 0   +0.4..+4.9    -7.9..-2.9    +0.0..+4.6    -11.2..-6.3
accumulator bank 1   +4.7..+6.1    -3.3..-2.0    +4.4..+5.7    -6.7..-5.3
window               +5.5          -4.0          +5.1          -7.4
capture buffers      +2.8..+9.7    -8.0..+0.1    +2.5..+9.4    -11.4..-3.2
FFT stage 1          +2.8..+3.5    -3.1..-2.5    +2.5..+3.1    -6.4..-5.8
FFT stages 2 to 4    +5.9..+16.9   -1.7..-0.9    +5.5..+16.5   -5.0..-4.2
spectrum bank 0      -1.7..+2.4    -10.1..-6.3   -2.0..+2.0    -13.4..-9.7
spectrum bank 1      +6.7..+17.6   -2.1..+3.1    +6.3..+17.2   -5.4..-0.2
worst                +17.6         -10.1         +17.2         -13.4
==================== ============= ============= ============= =============

Against the tree stage, the taps moved by -9 to +10 ps at SS, accumulator
bank 0 (the longest chain) earliest and FFT stage 4 and spectrum bank 1's
second gate latest. The trial does not meet the bound that was set for a
whole run (inside about 8 ps at both corners in both modes): two taps are
17 ps late at SS.

Decision
========

Trial h's tree stage is the flow's at 53fd406, with the ECO's fix of
8a76d24. post-8, the whole run from a clean clone of 8a76d24, was started
while the routed clock-wire check above was still running, and it was let
run when the check came out over the bound: a further trial and its check
would have taken about an hour, and with it the whole run would not have
ended within the session. post-8 is therefore the fifth attempt, run with
a tree stage that its own check did not clear, and the ECO's sizing on the
fully extracted wires takes up what is left (``post-8.rst``).

Fully routed and extracted in post-8, the taps came out -8.2 to +12.7 ps
at SS and -15.9 to -0.3 ps at FF against the flops before the ECO, which
sized them to -0.4 to +9.6 ps and -7.3 to -1.3 ps. The bound above had
read the routed taps up to 11 ps later than that, since without the signal
wires the flops' latency fell twice as much as routed.

post-8 stopped in the ECO's route with 129 violations, so release 1.0
stays the release and the flow on main is release 1.0's again. The tree
stage of this record, its check and ``make clock-nets-bad`` are at 8a76d24.
