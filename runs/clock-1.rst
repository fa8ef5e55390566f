========================================
clock-1: clock trunk and SRAM tap trials
========================================

The clock tree of post-2 misses the 350 ps insertion target by about 85 ps
after global route, and one SRAM tap left both accumulator gates on a
290 ps edge. These trials ran the tree stage of ``flow/cts.tcl`` alone on
post-2's placed database (4 threads, placement parasitics, SS) to find
where the delay goes before the next full run.

Where the delay goes
====================

The latest flop on post-2's tree (``u_solver.multiplicand[48]_reg``) is ten
stages from the pin, about 38 ps each::

  u_core_clock_mux.u_mux/Y   (AO22x2)     34.6
  wire6727/Y                 (BUFx12f)    61.6
  wire6726/Y                 (BUFx12)    109.3
  delaybuf_8_clk_core/Y      (BUFx24)    152.3
  clkbuf_regs_0_clk_core/Y   (BUFx24)    217.6
  clkbuf_0 ... clkbuf_leaf   (5 levels)  411.4
  u_solver.multiplicand[47]_reg/CLK      412.1

The two wire buffers come from the tree builder's own repair of the long
wire between the west mux and the root at the middle of the core, and the
delay buffer balances the free registers against the FFT's clock gate.

Trials
======

================================== ========================= ======================
trial                              clk_core after the tree   outcome
================================== ========================= ======================
stock tree (post-2)                mean 383.1 ps, spread     reference
                                   46.4 ps
own trunk before the tree          mean 540.5 ps, spread     rejected
(``-clk_nets``)                    621.0 ps
trunk of 2 BUFx24 after the tree,  mean 399.5 ps, spread     rejected
no wire repair                     47.5 ps
same, BUFx12 tree                  mean 400.7 ps, spread     rejected
                                   42.7 ps
================================== ========================= ======================

Without a net list the tree builder skipped the free registers behind our
trunk (``CTS-0041 Net "clk_core" has 1 sinks. Skipping...``). With the list
it made the clock gates sinks of the trunk's tree, so the gated registers came
a whole tree late. A trunk laid after the stock tree was 16 ps slower than the
builder's repair, so the stock tree stays.

SRAM taps
=========

The walk that hangs each SRAM clock had taken a delay net at the middle of the
core for accumulator bank 0, 160 um from its gate, with no buffer on the
wire. Capping the walk at 60 um left the gate 123 ps behind its target
(462.6 ps against 339.5 ps). Buffers every 60 um on a long tap, timed during
the walk, give 348.1 ps against 323.1 ps for bank 0 (25 ps late, still 35 ps
ahead of the flops) and 330.7 ps for bank 1, and are in cd12f83.

The routed netlist of post-2 failed to compile in the scan-shift bench:
26 inserted buffers had the same names as their nets (``clkmacro6745`` and
so on), which Verilog does not allow. The nets now have their own names
(3175bc9). With the names changed on a copy, all 16 chains of post-2's
global-routed netlist shift correctly.

Clock pins at the middle of the west edge
=========================================

With clk_core and clk_cfg moved from y = 41 um to y = 80 um on a copy of
the floorplan (the ADC bus split around them), placed again from the same
netlist of 9cd70ba, the tree stage gave a mean of 395.2 ps and a spread of
37.0 ps, against 383.1 ps and 46.4 ps with the pins where they are. The
trunk is not what sets the insertion delay, so the pins stay.

Open
====

The insertion delay stays open. The tree's depth sets it: the free registers
wait for the FFT's gated branch, and five H-tree levels follow a root at the
middle. The candidates for the next pass are a top tree with fewer levels
and the FFT gate's branch balanced by hand, and SLVT clock cells, which the
plan rules out for leakage and would have to change.
