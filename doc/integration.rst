==============================
Madrona-NLC: integration notes
==============================

``nlc`` is the background nonlinearity estimator of one ADC channel. The
chip has eight channels, so it places eight copies of this hard macro, each
with its west edge against its channel's ADC back end and its east edge
towards the AXI4-Lite fabric and the test controller. Inside, the block is
one flat level in ASAP7 with 22 SRAM macros, built for 1.1 GHz at SS
(0.63 V, 100 C).

This is release 1.1 (commit daf474a, built by the run post-9). The figures
below come from post-9's final database and its hand-off set. Every check
of the sign-off passes, but the block is not signed off, because the skew
schedule misses its 15 ps tolerance. That miss is described at the end,
with what it means for the chip.

Hand-off set
============

``make handoff`` collects the set into ``build/nlc/handoff`` from one final
database and one checkout, and ``make signoff`` runs it after the clock
targets. Name the run on the command line (``make handoff HANDOFF_RUN=post-9``)
so that the manifest carries it.

====================== ================================================================
file                   contents
====================== ================================================================
``nlc.gds``            layout, standard cells merged, the SRAM macros as empty cells
                       (the kit has no layout for them)
``nlc.lef``            abstract: outline, pins, supply straps and obstructions
``nlc_SS.lib``,        timing models of functional mode at SS, TT and FF, each written
``nlc_TT.lib``,        in a session with its corner alone
``nlc_FF.lib``
``nlc.v``              final netlist, without taps, end caps, fill or supply pins
``nlc.spef``           extracted parasitics of the final database
``nlc_func.sdc``,      constraints of each mode as the block was timed, with the
``nlc_shift.sdc``      reference pins of the port delays
``port_budgets.txt``   port budgets in ps, derived from the two SDC files
``pin_order.txt``      every signal pin with its edge, layer and centre in um
``scan_chains.txt``    every scan chain in shift order, with the inversion of each flop
``skew_schedule.csv``  each SRAM clock offset with its reason, intended and routed
                       latency at SS and FF
``model_check.txt``    the SS model against the block's own timing, port by port
``manifest.txt``       commit, run, database and a sha256 of every file
====================== ================================================================

The platform's OpenRCX rules hold a single extraction corner, so there is one
``nlc.spef`` and it serves SS, TT and FF alike. The manifest records the
sha256 of the final database, which is the one that the sign-off record
lists among its inputs, so the set can be matched to its sign-off run.

Outline and keep-out
====================

The outline is a rectangle of 256.608 x 160.380 um with its origin at the
lower left corner (``FOREIGN nlc 0 0`` and no ``ORIGIN`` offset in the
abstract). The rows sit 0.54 um inside the outline on every side. The block
is meant to be placed R0, which puts the pins and the keep-out on the edges
named here.

The ADC trim fuse bank of the channel sits in a keep-out of 30 x 24 um,
centred on the north edge, which the chip floorplan fixes there. It spans
x = 113.304 to 143.304 um and y = 136.380 to 160.380 um. The block has no
cells and no M1 to M7 shapes in it, and its M8 and M9 supply straps cross it.

The abstract obstructs M1 to M7 and the implant layers everywhere except in
the keep-out, and M8 and M9 over the whole outline. The outline itself stays
a rectangle, because the ASAP7 technology LEF has no overlap layer, so the
chip floorplan must allow the fuse bank to overlap the block's outline in
that box.

Pins
====

Every signal pin is on M4, on the west or the east edge, 0.096 um deep and
0.024 um wide. The order is from north to south. ``pin_order.txt`` gives the
exact centre of each pin.

==== =========================================================== ==================
edge pins, north to south                                        y of centres (um)
==== =========================================================== ==================
west adc_valid, adc_ready, adc_data[0] to adc_data[111]          158.844 to 42.636
west clk_core, clk_cfg                                           41.628, 40.572
west coef_ready, coef_valid, coef_data[0] to coef_data[35]       39.564 to 1.500
east s_axi_awvalid, s_axi_awready, s_axi_awaddr[0] to [11],      124.908 to 93.036
     s_axi_wvalid, s_axi_wready, s_axi_wstrb[0] to [3],
     s_axi_wdata[0] to [31]
east s_axi_bvalid, s_axi_bready, s_axi_bresp[0] to [1],          92.412 to 59.244
     s_axi_arvalid, s_axi_arready, s_axi_araddr[0] to [11],
     s_axi_rvalid, s_axi_rready, s_axi_rresp[0] to [1],
     s_axi_rdata[0] to [31]
east irq, rst_cfg_n, rst_core_n, test_mode, clk_scan, scan_en    58.620 to 55.500
east scan_in[i] and scan_out[i] in pairs, i = 0 to 15            54.876 to 35.484
==== =========================================================== ==================

Bus bits run in ascending order from north to south. West pins are about
1 um apart and east pins 0.624 um apart.

Power
=====

The block has one supply pair, VDD and VSS, with 12 vertical M9 straps each,
1.6 um wide and running from y = 0.531 to 159.849 um. VSS straps start at
x = 5.14 um and VDD straps at x = 8.34 um, both on a 21.6 um pitch. The chip
grid connects to these straps. The block's own M8 and M9 carry only power,
so the chip must not route over the block on those layers.

The specification allows 2.5% static drop on each rail. That limit covers
the block from its M9 pins to its cells, and the chip's drop from the pads
to those pins adds to it, so the chip must keep its own share within its
total budget less 2.5%. On post-9 the block uses 2.11% on VDD (14.8 mV of
0.7 V at TT) and 1.69% on VSS (11.8 mV), with 100.8 mW in the sustained
workload and the SRAM powers of the specification.

Clocks
======

============ ========= ================================= =========================
clock        period    source                            mean arrival at flops,
                                                         SS / FF (post-9)
============ ========= ================================= =========================
clk_core     909 ps    ADC clock divider                 314.1 / 226.5 ps
clk_cfg      1,818 ps  same divider, divided by two,     322.3 / 223.5 ps
                       edge-aligned with clk_core
clk_scan     10 ns     test controller, shift mode only  549.0 / 357.2 ps
============ ========= ================================= =========================

clk_cfg is divided by two from the source of clk_core and its rising edges
coincide with every other rising edge of clk_core. The block times the paths
between the two as synchronous, with both pins at the same time. Any skew
that the chip adds between the two pins comes straight off those paths. On
post-9, clk_cfg may arrive up to 12.7 ps after clk_core (hold from clk_core
to clk_cfg at FF) and up to 21.0 ps before it (hold from clk_cfg to
clk_core at FF). We measured these with the functional SDC on the final
database and the flow's own extraction, with the pins edge-aligned, so they
can differ from sign-off's by a few ps.

The eight channels must have their clk_core flops aligned. Every copy of the
block has the same internal tree, so the chip balances the eight clk_core
pins to one arrival, and the eight clk_cfg pins to the same. A clock tree
tool that balances to the flops can take the block's insertion from the
timing model (``min_clock_tree_path`` and ``max_clock_tree_path`` on
clk_core, 241.1 and 344.5 ps at SS in post-9's model, which include the SRAM
pins scheduled early). The specification budgets at most 350 ps from the pin
to the flops without an offset. On post-9 the latest flop sees 339.4 ps at
SS, with 49.6 ps of skew and the means given above, so the chip may plan on
the budget.

clk_scan is asynchronous to both functional clocks and is used for shifting
only. It reaches every flop through the clock muxes at the two functional
roots when test_mode is high.

Port budgets
============

The port delays of both modes count from the clock's mean arrival at the
block's own flops, not from the clock pin. post-9's written SDC files name a
reference register for each clock (``stamp1[11]_reg/CLK`` for clk_core,
``u_regs.map_word[4][0]_reg/CLK`` for clk_cfg and
``u_fft.u_twiddle8.sum_partial[43]_reg/CLK`` for clk_scan), whose arrival is
nearest that mean. For example, an adc_data word that the back end launches
on one clk_core edge must reach the pins no later than 320 ps after that
edge reaches the block's flops, which is about 634 ps after the edge at the
clk_core pin at SS on post-9 (320 ps plus the clk_core mean under Clocks).
It must also not reach them before that edge does.

===== =================================== ======== ============= ========= ========= =======
mode  ports                               clock    external max  external  internal  load
                                                   (ps)          min (ps)  max (ps)  (fF)
===== =================================== ======== ============= ========= ========= =======
func  adc_data, adc_valid, coef_ready     clk_core 320           0         564
func  adc_ready, coef_data, coef_valid    clk_core 365           0         519       5
func  AXI4-Lite inputs                    clk_cfg  1,000         0         793
func  AXI4-Lite outputs, irq              clk_cfg  910           0         883       10
func  rst_core_n, rst_cfg_n, scan_in      none     909 to the    no hold
                                                   first flop
shift every data input, scan_en           clk_scan 4,000         0         5,975
shift every output                        clk_scan 4,000         0         5,975     5 or 10
shift rst_core_n, rst_cfg_n               none     909 to the    no hold
                                                   first flop
===== =================================== ======== ============= ========= ========= =======

External is the delay outside the block that the chip must meet, and internal
is what the block keeps for itself, the period less the external delay and
the 25 ps setup uncertainty. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R``. West outputs see 5 fF, because the back end abuts,
and every other output 10 fF. ``port_budgets.txt`` lists every port.

The timing models cover functional mode, and shift mode is given by its SDC
and the netlist. The models leave the SDC's drivers and loads out, so the
chip's own drivers and loads apply. They also carry no on-chip variation. With the
block's 5% derate at SS, setup at the ports grows by 21 to 36 ps, hold by 21
to 25 ps and clock to output by 27 to 36 ps (post-9, ``model_check.txt``).
The model's setup and hold values are timing checks, which a cell-delay
derate leaves alone, so the chip must add that margin at the ports.

Resets
======

rst_core_n and rst_cfg_n are active low and asynchronous at the pin. Each
passes a two-stage synchroniser in its own domain, so the block's logic sees
a synchronous reset that asserts within three cycles of the pin falling and
releases within three cycles of it rising. The pins are timed with at most
909 ps to the first synchroniser stage and no hold check.

=========== =================== ===================================================
reset       minimum low time    clears
=========== =================== ===================================================
rst_core_n  8 clk_core cycles   the datapath control, the coefficient port and the
                                core counters (SRAM contents are never reset)
rst_cfg_n   4 clk_cfg cycles    every register, the AXI4-Lite port and irq
=========== =================== ===================================================

The two resets are independent. What a reset of one domain alone does is
given in the plan (Madrona-NLC nonlinearity estimator: plan, section
Resets). Reset the corrector together with rst_core_n, because c2 and c3
restart at 0. In test mode the synchronisers run on clk_scan, so a reset takes
effect only on clk_scan edges and its low time counts in clk_scan cycles.

Modes and scan
==============

=========== =========== ==================== =========================================
mode        test_mode   scan_en              clocks
=========== =========== ==================== =========================================
functional  0           0                    clk_core and clk_cfg
shift       1           1 shifts, 0 captures clk_scan on both functional roots
=========== =========== ==================== =========================================

Both pins are static in functional mode. In shift mode scan_en is timed as a
data input against clk_scan. The chains are muxed-D and each stays inside one
functional clock tree. scan_out[i] is the last flop of chain i gated with
scan_en, so it is low in functional mode.

=============================== =========== ==========
chains                          clock tree  flops
=============================== =========== ==========
0, 1, 4, 6, 7, 9, 11, 12, 14    clk_core    591 each
3, 5, 8, 10, 13, 15             clk_core    592 each
2                               clk_cfg     677
=============================== =========== ==========

On post-9 the 16 chains hold all 9,548 flops, so a full load takes 677
shifts. The scan flop of ASAP7 (``SDFH``) has only an inverted output, so
every flop stores the complement of what the flop before it holds. The flop
at position p of a chain (0 at scan_in) holds the bit shifted in when p is
even and its complement when p is odd, and a chain of odd length (every
chain but 3, 5, 8, 10, 13 and 15) delivers the complement of the shifted bits
at scan_out.
``scan_chains.txt`` lists every flop with its position and this inversion.
On post-9 a shift simulation passed through all 16 chains of the final
netlist. The chains differ from run to run, so ``scan_chains.txt`` must come
from the same hand-off set as the netlist.

Skew schedule
=============

Every SRAM clock pin is scheduled 60 ps early at SS, which covers the
macros' 50 ps input hold and gives their reads more of the cycle. The offset
is scaled with the tree to 43.3 ps at FF. No flop has an offset. The
intended latency is the mean of the clk_core flops plus the offset, 254.1 ps
at SS and 183.3 ps at FF on post-9.

=============================== ===== ================ ================
SRAM clock pins                 pins  routed SS (ps)   routed FF (ps)
=============================== ===== ================ ================
capture buffers A and B         2     259.1 to 259.2   177.8 to 177.9
window                          1     266.1            166.8
FFT stage 1 delay line          2     260.8 to 261.0   163.1 to 163.4
FFT stages 2 to 4 delay lines   3     249.0 to 264.0   161.0 to 165.9
spectrum bank 0                 3     261.1 to 266.1   172.5 to 177.6
spectrum bank 1                 3     260.0 to 262.7   174.3 to 176.8
accumulator bank 0, rclk, wclk  8     267.1 to 269.6   186.6 to 188.9
accumulator bank 1, rclk, wclk  8     258.0 to 266.4   181.0 to 184.2
=============================== ===== ================ ================

``skew_schedule.csv`` gives every pin in both modes with its written reason.
The specification allows 15 ps between intended and routed latency. post-9
misses that by up to 15.5 ps late at SS (accumulator bank 0) and 22.2 ps
early at FF (FFT stage 4). In shift mode the same pins read up to 14.9 ps
late at SS, inside the tolerance, and up to 26.3 ps early at FF, because
clk_scan's flops scale by 0.651 from SS to FF against clk_core's 0.721.
Every SRAM clock is still 44 to 65 ps ahead of the flops at SS and 38 to
66 ps at FF. An early SRAM clock eases hold at the macros and costs setup on
the paths that they capture, which is inside the block and already counted
in its slack, so the misses do not reach the chip.

SRAM timing views
=================

The SRAM macros have typical timing views only. The block times them at
every corner with those views and a 10% derate in place of 5%. Every slack
on a path that starts or ends at an SRAM is therefore an estimate, and so is
every figure of the timing models that such a path sets.

Not signed off
==============

One item stands open after post-9, and every check of the sign-off passes.

===================== ================================ ======================
item                  post-9                           required
===================== ================================ ======================
skew schedule         3 of 30 pins late at SS in       within 15 ps
                      functional mode, 6 early at FF
                      in each mode
===================== ================================ ======================

The miss stays inside the block, as described under Skew schedule. Hold in
shift mode passes at every corner on post-9 (+6.4 ps at FF in the sign-off's
timing).
