===============================================================
post-8: SRAM taps made as clock nets, fifth try at the schedule
===============================================================

post-8 is one ``make signoff HANDOFF_RUN=post-8`` from a clean clone of
8a76d24 with an empty build folder, and nothing was changed or paused while
it ran. It stopped in the ECO stage, whose detailed route ended with 129
violations, so it reached no GDS, views, hand-off set or sign-off. It is the fifth attempt at the skew schedule, with clock-4's trial h
as the tree stage (``clock-4.rst``): every net that the tree stage makes in
the clock network is a clock net from the start, no tap hangs on the root
mux's net, and the errors aim at 0 ps at both corners. The ECO never sizes
a tap below the tree stage's drive.

Stages
======

Synthesis, floorplan, scan and placement gave post-6's figures, because no
input of those stages changed. The tree stage's database is trial h's.

================= ===================================================== ========
stage             result                                                time
================= ===================================================== ========
synthesis         70,318 cells, 9,141.4 um2, as post-6                   1 min
floorplan, scan,  as post-6                                              14 min
placement
clock tree        clk_core mean 320.0 ps at the tree, 325.3 ps after     29 min
                  the taps, latest 351.0 ps; func hold repair 3,776
                  cells (2.65%); every clock net a clock net (472 in
                  func mode, 476 in shift mode)
global route      overflow 0; +3.9 ps setup at SS and +12.6 ps hold at   16 min
                  FF in func mode after repair
detailed route    0 violations at the end                                45 min
ECO               tap sizes, 31 shift-hold pins with 32 buffers; its     64 min
                  route stopped once on DRT-1231 (pin D of
                  stamp3[17]_reg), and the second try stayed at 129
                  violations for its last eight iterations: the stage
                  stopped with an error and the run with it
fill, GDS, views  not run
scripts, hand-off not run
sign-off          not run
================= ===================================================== ========

Taps at the tree stage and after global route
=============================================

The tree stage's own table, now taken after its last legalisation,
against the flops' mean then (``cts_summary.txt``), equals trial h's:
accumulator bank 0 +10.4 to +13.8 ps at SS and +1.4 to +5.2 ps at FF, every
other tap -2.9 to +8.9 ps at SS and -8.1 to +1.2 ps at FF. Timed with the
same estimate, the tree-stage and global-route databases agree within
0.0 ps on every tap (``clock-4.rst``).

Routed, before the ECO
======================

The ECO's measure session on the extracted wires (``eco_taps.txt``), against
the flops without an offset, before and after its sizing:

========================== ================= ================= ================= =================
taps                       routed SS (ps)    routed FF (ps)    sized SS (ps)     sized FF (ps)
========================== ================= ================= ================= =================
accumulator bank 0         -7.7 to -3.2      -13.8 to -8.9     +2.4 to +5.6      -4.5 to -1.5
accumulator bank 1         +2.4 to +3.1      -4.8 to -4.1      unchanged         unchanged
window                     +2.3              -6.0              unchanged         unchanged
capture buffers            -6.0, -0.1        -14.5, -6.9       +3.0, +4.8        -5.9, -3.2
FFT stage 1                -8.2, -7.5        -11.1, -10.5      -0.4, +0.0        -4.3, -3.9
FFT stages 2 to 4          +1.2 to +6.2      -8.8 to -4.7      +1.2 to +6.2      -6.2 to -4.7
spectrum bank 0            -8.0 to -1.8      -15.9 to -10.7    +0.9 to +6.8      -7.3 to -1.3
spectrum bank 1            +3.1 to +12.7     -5.9 to -0.3      +3.1 to +9.6      -5.9 to -1.3
worst                      +12.7, -8.2       -15.9             +9.6              -7.3
========================== ================= ================= ================= =================

Against the tree stage the taps moved -18 to +4 ps at SS once routed and
extracted, against -40 to +1 ps in post-7, and the flops' mean fell from
325.3 ps to 304.9 ps at SS (before the ECO; post-7: 334.1 to 314.1 ps). So the
clock type took the largest part of the error away, and what is left (up to 18 ps on accumulator bank 0, whose chain is
the longest) is the extraction against the estimate. The ECO sized 17
cells up (``BUFx24``, ``ICGx5``, one ``BUFx12``) and none below the tree
stage's drive; sizing up slows the stage ahead through the larger input,
which is how early taps came later.

The ECO route
=============

The ECO added or resized 67 cells and routed 454 nets again. Its first
route stopped in the third iteration on DRT-1231 (no access point for pin D
of ``stamp3[17]_reg``), which the stage handles by taking the wires of that
cell's nets off and routing again. The second route went from 1,377
violations to 129 and stayed at 129 for its last eight iterations, and the
stage stopped with its error and wrote the database as
``eco.odb_drc.odb``::

  Error: eco.tcl, 720 the ECO route ends with 129 violations, see build/nlc/reports/eco_drc.rpt

The violations are 97 metal spacing, 20 recheck, 9 end-of-line keep-out,
2 shorts and 1 end-of-line spacing, on M1 (44), M2 (71) and M3 (14), in 44
nets: 26 clock nets (the root muxes' nets ``core_clk`` and ``cfg_clk``, the
clk_cfg balance buffers' nets at the west edge, the trees' first nets
``clknet_0_*``, the delay buffers' nets ``delaynet_4`` to ``_7`` and four tree
nets that taps hang on) and 18 plain nets of 2 to 59 pins. Only one of the
44 nets carries a cell that the ECO resized. Why the router left them was
not traced; post-7's ECO route, without the DRT-1231 stop, ended at 0.

A cure was tried by hand after the run, outside the flow: on
``eco.odb_drc.odb`` the wires of those 44 nets were destroyed, their guides
kept, and the detailed router run again on the whole database (12
threads). It went from 198 violations to 31, 11, 3, 3 and 0 in 21 minutes.
That database was not taken further (no fill, GDS or sign-off), and the
step is not in the flow.

After the ECO, on its unfinished database
=========================================

The targets script was run by hand on ``eco.odb_drc.odb``, which has the
ECO's cells and wires but no fill, with its own extraction (OpenRCX in each
session), in both modes at SS and FF. Those 129 violations sit in the
wires it extracted. Every target passes::

  PASS insertion:func:SS: clk_core mean 305.6 ps, max 341.9 ps, 0 of 8863 flops over (350 ps)
  PASS skew:func:SS:clk_core: 58.9 ps over 8863 flops, 283.1 to 341.9 ps (80 ps)
  PASS skew:func:SS:clk_cfg-clk_core: 27.8 ps over 359 clk_cfg and 990 clk_core flops, means 308.5 and 302.7 ps (80 ps)
  PASS schedule:func:SS: 30 pins, worst difference +10.3 ps at u_fft.u_stage4.g_small.u_line.u_macro/clk (15 ps)
  PASS schedule:func:FF: 30 pins, worst difference -8.2 ps at u_capture.g_buffer[0].u_ram.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.714 for clk_core (15 ps)
  PASS schedule:shift:SS: 30 pins, worst difference +10.0 ps at u_fft.u_stage4.g_small.u_line.u_macro/clk (15 ps)
  PASS schedule:shift:FF: 30 pins, worst difference -12.0 ps at u_capture.g_buffer[0].u_ram.u_macro/clk, offset scaled by the FF to SS ratio of flop means, 0.648 for clk_scan (15 ps)
  PASS hold_buffers: 4669 cells (BUFx2_ASAP7_75t_R), 340.4 um2, 3.25% of 10472.8 um2 of standard cells (10%)
  PASS slvt_share: 828 of 73943 standard cells, 1.12%, LVT 67879, RVT 5236, SLVT 828, taps, fill and decaps left out (25%)

Routed schedule against post-6 and post-7, worst of each group (ps):

==================== ====================== ====================== ====================== ======================
taps                 func SS                func FF                shift SS               shift FF
                     post-6 / -7 / -8       post-6 / -7 / -8       post-6 / -7 / -8       post-6 / -7 / -8
==================== ====================== ====================== ====================== ======================
accumulator bank 0   +18.3 / +12.5 / +8.6   +8.9 / -3.2 / -1.2     +17.1 / +11.4 / +8.4   +4.2 / -7.4 / -5.0
accumulator bank 1   +17.7 / +14.3 / +2.5   -6.3 / -7.1 / -6.0     +16.5 / +13.2 / +2.3   -10.9 / -11.3 / -9.8
window               +10.0 / +14.3 / +1.5   -15.4 / -0.6 / -6.7    +8.8 / +13.2 / +1.3    -20.0 / -4.8 / -10.5
capture buffers      +6.5 / +14.7 / +9.4    -4.5 / -5.2 / -8.2     +5.3 / +13.6 / +9.2    -9.2 / -9.4 / -12.0
FFT stage 1          +6.9 / +7.9 / +0.8     -21.3 / -2.9 / -3.8    +5.7 / +6.8 / +0.5     -25.9 / -7.2 / -7.6
FFT stages 2 to 4    +13.9 / +11.8 / +10.3  -18.7 / -3.5 / -5.6    +12.7 / +10.7 / +10.0  -23.3 / -7.8 / -9.4
spectrum bank 0      +15.7 / +25.2 / +8.8   -6.5 / -3.1 / -7.0     +14.5 / +24.1 / +8.5   -11.1 / -7.3 / -10.8
spectrum bank 1      +15.9 / +14.9 / +10.1  -8.2 / +4.6 / -6.1     +14.7 / +13.8 / +9.9   -12.8 / +0.4 / -9.8
worst                18.3 / 25.2 / 10.3     21.3 / 7.1 / 8.2       17.1 / 24.1 / 10.0     25.9 / 11.3 / 12.0
==================== ====================== ====================== ====================== ======================

The taps after the ECO against the ECO's own forecast on the pre-ECO
extraction (``eco_taps.txt``), with each tap's driver as routed: no tap moved
by more than 5 ps at either corner. The largest moves were capture buffer 1
(+4.6 ps at SS, +3.8 ps at FF, its gate ``ICGx4``, one repeater sized to
``BUFx24``), accumulator bank 0's word 3 (+4.2, +3.7, ``BUFx24``) and FFT
stage 4 (+4.1, +3.6, its gate copy ``ICGx4`` behind two tuning buffers
sized to ``BUFx24``). The ECO's own extraction and the targets session's are
of different databases (before and after the ECO's edits and route), so
these moves include the rerouting.

Re-measured
===========

On the same unfinished database, with the targets session's extraction:

================================== ===================== ===================== =====================
figure                             post-6 (final)        post-7 (final)        post-8 (ECO, 129
                                                                               violations, no fill)
================================== ===================== ===================== =====================
clk_core insertion at SS, mean /   310.8 / 342.9 ps      312.3 / 350.2 ps      305.6 / 341.9 ps
latest
clk_core skew at SS                53.7 ps               61.9 ps               58.9 ps
hold buffers                       3.34%                 3.24%                 3.25%
SLVT share                         1.12%                 1.19%                 1.12%
setup at SS, func                  +8.8 ps (sign-off)    +9.0 ps (sign-off)    +9.2 ps
setup at SS on SRAM reads and      +8.8 ps               +9.0 ps               +9.2 ps
writes
hold at FF, func                   +7.4 ps (sign-off)    +9.5 ps (sign-off)    +9.5 ps
hold at FF, shift                  +7.1 ps (sign-off)    +7.2 ps (sign-off)    -3.6 ps, 15 endpoints
                                                                               below 0, all from
                                                                               input ports
================================== ===================== ===================== =====================

None of these is a sign-off figure: post-8 has no final database, and
sign-off did not run. The timing rows come from one OpenSTA session per
mode and corner on the targets session's extraction, run by hand. Hold in
shift mode at FF fails there: -3.6 ps at ``u_regs.addr[4]_reg/D`` from
``s_axi_araddr[4]``, with 15 endpoints below 0 (AXI write data, strobes and
addresses, ``s_axi_arvalid``, two ``scan_in`` ports and one ``adc_data``
port). The ECO's shift session buffered 31 pins that were under 10 ps on
its own extraction before the edits; why these ports then lost 10 ps or
more was not traced, and whether sign-off's extraction agrees is not
known. It would have to be closed before a release, as post-5's -2.4 ps was
by post-6.

What it shows
=============

With the taps' nets made as clock nets, the tree stage's estimate and global
route agree exactly, the routed taps moved -18 to +4 ps from the tree stage
against post-7's -40 to +1 ps, the ECO sized only up, and the schedule
passed on the ECO's database in both modes at both corners, with the
insertion target met and the latest flop 1.0 ps earlier than post-6's. The
run still failed: the ECO's route left 129 violations after a DRT-1231
stop, and nothing after the ECO ran. On the same database hold in shift
mode at FF reads -3.6 ps at input ports. Release 1.0 stays the release, and
the flow on main is release 1.0's again; the attempt's flow is at 8a76d24.
