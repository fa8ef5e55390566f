======================================================
post-5: SRAM taps off the root mux, and the ECO routed
======================================================

post-5 is one ``make signoff HANDOFF_RUN=post-5`` from a clean clone of
0b2ec27. Before its ECO stage began, the clone was brought to beb79c8, which
changes only ``flow/eco.tcl``, so every stage before the ECO was built from
0b2ec27's content. Synthesis and placement gave the same files as post-4's,
byte for byte. The make process was held for 26 minutes between the two
global routes, while a trial ECO route used the memory, so the times below
leave that out.

Changes since post-4
====================

Clock tree (0b2ec27):

- No SRAM tap hangs on a root mux's own net. On post-4 two taps there
  slowed the mux from 28 to 54 ps and every flop by about 40 ps.
- A gate that clocks flops as well as SRAMs (the FFT gate and both spectrum
  bank gates) gets a copy for its macros, with the same enable and test
  enable. The copy is hung early like the gates of macros alone. On post-4
  the FFT gate's own output came at 283 ps, against a 260 ps target for the
  taps below it, and the spectrum gates were hung early as a whole with
  delay buffers back to their 96 flops.
- The flops are measured again after the taps, and clk_cfg is balanced to
  that mean.

ECO (beb79c8):

- Slew is read on the extracted wires. The driver of each pin over 0.30 ns
  is tried in its larger sizes, and where none brings the net under, the
  edit session splits the loads among buffers of 32 loads at most.
- The tap sizing may go six tap-only stages up instead of four.
- When the router stops on a pin without an access point (DRT-1231), the
  wires of every net on that pin's cell are taken off and the route runs
  again, up to three times.

Stages
======

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,318 cells, 9,141.4 um2, 9,540 flops (as post-4)     2 min
placement         55% utilization (as post-4)                            12 min
clock tree        clk_core mean 320.0 ps, spread 44.3 ps at the tree;    39 min
                  330.5 ps and 38.4 ps after the taps; +5.1 ps setup
                  and +10.8 ps hold at FF after repair, 3,793 hold
                  cells (2.66%)
global route      overflow 0; +5.0 ps setup, +4.6 ps hold at FF          15 min
detailed route    18,009 violations after iteration 0, 0 at the end      46 min
ECO               see below
================= ===================================================== ========

The SRAM taps at the tree stage, against a target of 260 ps (the flop mean
of 320 ps less 60 ps), with placement parasitics:

============================== ============= ===============================
taps                           arrival (ps)  hung on
============================== ============= ===============================
accumulator bank 0             281.8 - 282.6 the trunk, four repeaters
accumulator bank 1             254.7 - 255.7 a tree net
window                         251.9         a tree net, seven tuning buffers
capture buffers A and B        264.6, 265.1  a tree net, one tuning buffer
FFT delay lines (gate copy)    257.0 - 265.8 a tree net
spectrum banks (gate copies)   254.6 - 264.4 a tree net, two tuning buffers
============================== ============= ===============================

The FFT and spectrum taps now reach their target. Accumulator bank 0, at
the north-east corner, does not: its best net is the trunk, two wire
buffers below the root mux, at 94.8 ps, and from there four BUFx16f repeaters (28 to 44 ps each),
the gate (46 ps) and the macro driver (42 ps) bring it to 318.7 ps at the
early edge. The walk climbed seven tree nets and none was earlier.

The taps load the nets that they hang on, and the flop mean rose from 320.0
to 330.5 ps at the tree stage. Every target was set before that, so the
taps were about 10 ps early against the new mean. The ECO's measurement
tunes them against the extracted mean.

ECO
===

The measurement read the routed wires::

  extracted    ss_func   setup WNS     -0.1 TNS        -0.1  hold WNS     28.6
  extracted    ff_func   setup WNS    243.6 TNS         0.0  hold WNS      5.5
  clk_core flop mean 310.2 ps at SS, 222.4 ps at FF
  place5640                BUFx10_ASAP7_75t_L       split,   381.6 ps with BUFx24_ASAP7_75t_SL
  extracted setup at SS after sizing: WNS 7.6 ps, TNS 0.0 ps, 82 evaluations

Extraction takes 20 ps off the tree stage's estimate of the flop mean, so
the clk_core flops meet the 350 ps budget with room. The 124-pin net of
``place5640`` stays over the slew limit with any size of its driver, so it
is split. The tap sizing left these errors against the intended latency
(the flop mean plus the offset, scaled by 0.717 at FF):

============================== =================== ===================
taps                           before sizing,      after sizing,
                               SS / FF (ps)        SS / FF (ps)
============================== =================== ===================
accumulator bank 0             +9.9 to +14.4 /     +11.0 to +14.2 /
                               +0.7 to +5.6        +2.9 to +5.9
accumulator bank 1             -18.9 to -18.1 /    +10.5 to +11.3 /
                               -22.1 to -21.4      -9.8 to -8.9
window                         -1.2 / -24.7        +7.9 / -17.2
capture buffers A and B        -7.2, -6.9 /        +3.2, +3.6 /
                               -14.1, -13.8        -7.0, -6.6
FFT delay lines                -31.7 to -25.1 /    +6.9 to +13.7 /
                               -34.4 to -27.5      -21.4 to -15.1
spectrum banks                 -20.1 to -3.7 /     +6.3 to +11.4 /
                               -20.9 to -14.1      -10.4 to -5.4
============================== =================== ===================

The FFT taps and the window sit about 28 and 25 ps earlier at FF than at
SS, relative to the flops. An FFT tap's latency falls to 0.62 of its SS
value at FF (257 to 158 ps), and the flop mean only to 0.72. With the macro
drivers already at BUFx2, the smallest size, sizing can only trade one
corner against the other, and the FFT taps stay up to 21.4 ps early at FF.
A buffer that adds d ps at SS adds about 0.6 d at FF, so added cells would
balance stage 1's tap at about 16 ps early at FF and late at SS. The taps' difference in scale
was not found before this run, and its cause is not measured.

The first edit session routed the 210 edited nets. The router stopped once
on a pin without an access point, on a cell that the ECO did not edit::

  [ERROR DRT-1231] Pin u_solver.det\[58\]_reg/SE does not have access point
  eco route attempt 1: no access point at u_solver.det\[58\]_reg/SE, its cell's nets taken off

With that cell's nets taken off, the second attempt went from 736
violations after iteration 0 to 104 and to 0 after iteration 3, and then
stopped on writing its marker file::

  [ERROR ODB-0269] Unable to open $report_dir/eco_drc.rpt to write markers

``tee`` runs its command as a list of words without substitution, so the
path was never filled in. ffd97a6 passes the command as a list, and
``make signoff`` was started again in the same build, from the ECO.

The second ECO pass made the same edits from the same measurement (49 cells
added or resized, 210 nets routed again, the same pin without an access
point) and ended clean::

  eco          ss_func   setup WNS      3.1 TNS         0.0  hold WNS     35.8
  eco          ff_func   setup WNS    210.8 TNS         0.0  hold WNS     11.7
  eco route attempt 1: no access point at u_solver.det\[58\]_reg/SE, its cell's nets taken off
  eco detailed route violations 0, run time 2589 s
  net5639: 124 loads on 4 buffers

Sign-off
========

After fill and extraction the flow's own report read::

  final ss_func   setup WNS      8.8 TNS         0.0  hold WNS     30.1
  final ff_func   setup WNS    245.3 TNS         0.0  hold WNS      5.5
  final ss_shift  setup WNS    846.1 TNS         0.0  hold WNS      7.4
  final ff_shift  setup WNS    874.1 TNS         0.0  hold WNS     -3.3 TNS   -4.7

``make signoff`` then ran the four-state simulation (pass), the scan shift
through all 16 chains of the final netlist (pass), the targets, the hand-off
set (model check 22 of 22, LEF checks pass) and ``signoff run --record``.
``signoff run --release --out build/signoff/release`` ran beside it on the
same files::

  PASS insertion:func:SS: clk_core mean 310.8 ps, max 342.8 ps, 0 of 8863 flops over (350 ps)
  PASS skew:func:SS:clk_core: 53.7 ps over 8863 flops, 289.1 to 342.8 ps (80 ps)
  PASS skew:func:FF:clk_core: 54.0 ps over 8863 flops, 202.8 to 256.8 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference +18.4 ps at u_accum.g_bank[0].g_word[1].u_regfile.u_macro/wclk (15 ps)
  FAIL schedule:func:FF: 30 pins, worst difference -21.3 ps at u_fft.u_stage1.g_split.u_line_high.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.717 for clk_core (15 ps)
  PASS hold_buffers: 4764 cells (BUFx2_ASAP7_75t_R), 347.3 um2, 3.32% of 10472.6 um2 of standard cells (10%)
  PASS slvt_share: 831 of 74037 standard cells, 1.12%
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row nlc:electrical:slew/*: remove the row
  FAIL  slack        34 of 36 items passed
          fail hold/shift/TT: -8e-05 ns (at least 0), s_axi_wdata[1] to u_regs.wdata[1]_reg/D
          fail hold/shift/FF: -0.00241 ns (at least 0), s_axi_wdata[1] to u_regs.wdata[1]_reg/D; 2 of 30660 endpoints miss
  SIGNOFF FAIL nlc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run passed the same checks and record too (27), and failed on
the same two. With the pending rows corrected (the slew row removed, a row
for the shift hold added), ``signoff run --only slack,electrical`` on the
same build passed electrical and left slack open under its row (SIGNOFF
PARTIAL).

Slew now passes everywhere (worst 0.293 ns at FF), so the pending row is
removed. The hold miss is new. In shift mode the AXI inputs count from the
clk_scan reference flop, ``u_xspec.a_re[3]_reg`` on the clk_core tree at
340.5 ps at FF, and ``u_regs.wdata[1]_reg`` is on the clk_cfg tree at
388.0 ps, behind the seven buffers that balance clk_cfg to clk_core at SS.
The shift repair at global route left +10.6 ps at FF, and the ECO repairs
hold in func mode only, because the SDC helper keeps one set of reference
pins for a session. A shift-mode hold session in the ECO is the fix, and it
was not run.

The skew schedule at the end, against the intended latency (250.8 ps at SS
and 179.9 ps at FF in func mode):

============================== ===== ================== ==================
taps                           pins  SS (ps)            FF (ps)
============================== ===== ================== ==================
accumulator bank 0             8     +15.8 to +18.4     +6.6 to +8.9
accumulator bank 1             8     +16.0 to +17.7     -6.3 to -4.7
window                         1     +9.9               -15.5
capture buffers A and B        2     +6.2 to +6.5       -4.5 to -4.4
FFT stage 1                    2     +6.7 to +6.9       -21.3 to -20.9
FFT stages 2 to 4              3     +9.6 to +13.9      -18.7 to -14.5
spectrum bank 0                3     +10.9 to +15.8     -6.5 to -1.5
spectrum bank 1                3     +12.9 to +15.9     -8.1 to -5.3
============================== ===== ================== ==================

The final extraction put the accumulator taps 4 to 6 ps later at SS than
the ECO's measurement had them after sizing, and the other taps within
about 5 ps of it. What the later edits (hold cells, the split net and the
new routes) each added was not measured.

Before and after
================

================================== ===================== =====================
figure                             post-4 (routed, no    post-5 (final)
                                   ECO)
================================== ===================== =====================
setup at SS, func                  +1.0 ps               +8.8 ps
hold at FF, func                   +8.4 ps               +5.5 ps
hold at FF, shift                  +8.4 ps               -2.4 ps
clk_core mean, latest flop at SS   361.3, 408.1 ps       310.8, 342.8 ps
clk_core skew at SS, FF            129.8, 106.5 ps       53.7, 54.0 ps
worst SRAM tap against intended    -80.9 ps SS,          +18.4 ps SS,
                                   -59.2 ps FF           -21.3 ps FF
worst data-pin slew                0.353 ns SS,          0.281 ns SS,
                                   0.371 ns FF           0.293 ns FF
hold buffers                       4.16%                 3.32%
standard cells, area               75,035, 10,569.5 um2  74,037, 10,472.6 um2
static IR drop, VDD and VSS        pass                  2.02%, 2.28%
power at TT, workload              101.2 mW              101.1 mW
================================== ===================== =====================

Not run on post-5: a shift-mode hold repair after routing, and a release,
since the release run fails.
