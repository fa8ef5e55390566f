==============================================
clock-2: SLVT clock cells and the tree's shape
==============================================

post-3 missed the 350 ps clk_core insertion target by 34.7 ps on average and
69.4 ps at the latest flop (384.7 and 419.4 ps at SS, extracted). clock-1 had
shown that the tree's depth sets it and that neither an own trunk nor clock
pins at the middle of the west edge helped. These trials ran the tree stage of
``flow/cts.tcl`` alone on post-3's placed database (9cd70ba, 4 threads,
placement parasitics with clock wires as M5, SS) and stopped once the register
trees were built, before the SRAM taps and the repair.

Trials
======

========================================= ======= ======= ======= =========
trial                                     mean    latest  first   clk_cfg
                                                                  mean
========================================= ======= ======= ======= =========
LVT tree as in post-3                     383.1   409.5   363.2   262.1
SLVT buffers, gates and root muxes        319.6   343.5   302.2   215.0
SLVT, clusters of 40 within 60 um         313.1   340.7   286.0   207.0
SLVT, clusters of 20 within 40 um         329.8   354.6   300.8   215.5
SLVT, a buffer every 100 um               326.9   348.6   305.2   215.0
SLVT, ``-delay_buffer_derate`` 0.5 and 0  319.6   343.5   302.2   215.0
SLVT, ``-balance_levels``                 319.6   343.5   302.2   215.0
SLVT, ICGx8DC gates                       317.8   343.7   299.5   215.0
========================================= ======= ======= ======= =========

All figures are in ps at the clk_core flops. SLVT cells took 63.5 ps off
the mean and 66 ps off the latest flop. Every stage got faster, not only the
buffers. The latest flop with SLVT is still ten stages from the pin::

  u_core_clock_mux.u_mux/Y        AO22x2_SL      28.1
  wire7288/Y                      BUFx12f_SL     50.4
  wire7287/Y                      BUFx12f_SL     87.3
  delaybuf_8_clk_core/Y           BUFx24_SL     123.0
  clkbuf_regs_0_clk_core/Y        BUFx24_SL     148.4
  clkbuf_0 ... clkbuf_leaf_122    (5 levels)    338.3
  u_solver.multiplicand[48]_reg/CLK             343.5

Larger clusters gave the lowest mean but widened the spread from 41 to 55 ps,
which the 80 ps skew limit can't afford (75.0 ps on post-3). Smaller clusters
and longer buffer spacing were slower. The tree builder ignored the delay
buffer derate and the level balancing, and a larger clock gate made no
difference, because the delay buffer that holds the free registers back to
the FFT gate's branch matches a whole gate stage.

Decision
========

The flow now builds every clock cell in SLVT (``CTS_VT = SL`` in
``flow/post.mk``) with clusters of 30 within 50 um as before. On post-3 the
latest flop came out 9.9 ps later after routing and extraction than after the
tree, so about 353 ps is expected at the latest flop and about 321 ps on
average. The remaining cut would have to come out of the FFT gate's stage,
for example by cloning the gate at the leaves. That was not tried.

The SRAM taps are now tuned again after routing (``flow/eco.tcl``), and the
walk that hangs each SRAM gate may climb twelve tree nets instead of seven,
since with the faster tree the accumulator banks at the far east found no
tap early enough within seven (285.4 ps against a 258.2 ps target).
