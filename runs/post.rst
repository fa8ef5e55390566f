=====================================
Clock tree, global route and routing
=====================================

``make cts grt`` ran ``flow/cts.tcl`` and ``flow/route.tcl`` on the placed
database ``build/nlc/place.odb`` (md5 544a627b). Both
stages time functional mode and shift mode at SS and FF, each mode in a
session of its own. Wires are estimated from the placement in the clock tree
stage and from the global routes after it. The SRAM views are typical-only,
so every figure below is an estimate. Detailed routing stopped on the south
macros' pins (see the last section), so no routed or extracted figure exists
yet.

Clock tree
==========

The tree builder gave a clk_core insertion delay of 573 ps at SS on the
first try. Three causes accounted for most of it, and each was fixed in
``flow/cts.tcl``:

- The placer put both clock muxes at the east edge beside clk_scan, so
  clk_core crossed the block twice. We now place the muxes and their select
  inverters beside the west clock pins, keep them FIRM, and drop the wire
  buffers that placement had put ahead of them.
- Every clock gate was an ICGx1, and the FFT's gate sits ahead of 4,939
  flops. All eight are swapped to ICGx4 (LVT).
- The 25 fF SRAM clock pins sat on the tree builder's macro trees and were
  balanced against the flops. We take them off before the tree, give each
  macro an LVT buffer of its own, and hang it back afterwards.

===================================================== ============ ===========
tree                                                  clk_core     clk_cfg
===================================================== ============ ===========
stock, muxes at the east edge                         573 ps       360 ps
muxes at the west pins                                466 ps       277 ps
plus ICGx4 gates, SRAM pins off the tree              385 ps       278 ps
plus clk_cfg balanced (6 BUFx12 at its root)          385 ps       383 ps
===================================================== ============ ===========

Latencies are the mean of early and late arrival over the flops at SS with
the placement estimate (M5 clock wires), as sign-off takes them. The flop
spread is 54 ps. The block is 256 um wide and both clock pins are on the west
edge, so about 110 ps of the 385 ps goes into the trunk that reaches the
middle of the core. The 350 ps target is missed by 35 ps here and by more
once the wires are routed (below).

SRAM clock schedule
===================

Each row of ``flow/skew_schedule.csv`` gives an offset and its reason. The
hang points are a gate that drives only macros (capture buffers, window,
accumulator banks), a gate whose own tree is too shallow to hold an early
tap (spectrum banks, whose 96 flops then get a delay buffer back), or each
FFT macro's own buffer on the FFT tree. Each hang point tries the tree nets
from the nearest one toward the root until the macro pins arrive ahead of
the target, and BUFx4 cells beside the pin take up the rest.

================================== ========= ============== ==============
macro pins                         intended  after the tree at global route
================================== ========= ============== ==============
capture buffers                    -60 ps    -71, -70 ps    -111 ps
window                             -60 ps    -57 ps
FFT delay lines                    -60 ps    -73 to -59 ps  -101 ps (stage 3)
spectrum banks                     -60 ps    -58 to -49 ps  -84 ps (bank 1)
accumulator banks                  -60 ps    -63 to -61 ps  -54 ps (bank 0)
================================== ========= ============== ==============

After the tree every pin is within 15 ps of its intended latency and none is
late. With the global routes the flops moved to 434 ps and the long branches
to the macros did not move with them, so most macros came out 25 to 50 ps
earlier than intended. The schedule has to be tuned again on the routed
wires before it can meet the 15 ps rule.

Timing
======

============================ ========== ========== ========== ========== ======== ========
step                         setup SS   setup SS   hold SS    hold FF    hold     overflow
                             WNS        TNS        WNS        WNS        buffers
============================ ========== ========== ========== ========== ======== ========
func, after the tree         -144.2 ps  -54,653 ps -111.1 ps  -84.3 ps
func, repaired               +0.0 ps    0          +23.0 ps   +4.8 ps    2,409
shift, repaired              +640 ps    0          +9.0 ps    +4.9 ps    385
func, global route           -48.9 ps   -4,215 ps  +18.4 ps   -8.5 ps
func, global route repaired  -6.2 ps    -13.7 ps   +23.9 ps   +5.0 ps    +360     0
shift, global route repaired +477 ps    0          +12.2 ps   +5.0 ps    +45      0
============================ ========== ========== ========== ========== ======== ========

Setup at FF is above +216 ps throughout. After the global route repair the
hold buffers are 3,199 cells of 233 um2, 2.3% of the 10,255 um2 of standard
cells. SLVT cells are 543 of 71,263 (0.8%). The clock tree stage takes 27
minutes, most of it in the hang point search, which times the design once
for each tree net that it tries. The global route stage takes 10 minutes.

Failures on the way
===================

- ``EST-0104 inconsistent parasitics state``: an odb connect followed by
  ``insert_buffer`` without a new estimate. The script now estimates after
  every edit.
- An assertion in the estimator (``ParasiticsCapacitance``) when a scene was
  defined after ``setRC.tcl``. Both scenes now exist before wire RC is set.
- ``shift.sdc, 43 adc_data[0] already has an input delay with a reference
  pin``: the SDC helper keeps one record of reference pins per session, so
  the two modes can't both be read after the tree. Each mode is now repaired
  in a session of its own, functional mode first.
- Port delays came without a reference pin when the SDC was read before the
  scenes were defined, which showed as -640 ps of hold at the sample
  registers. The scenes now come first.
- ``DRT-0509 -bottom_routing_layer is deprecated``: removed, the layers come
  from ``set_routing_layers``.
- ``DPL-0050 No fillers found for RVTN``: every Vt in use needs its own
  fillers.

Detailed routing
================

Detailed routing stopped after 5.5 minutes (21.7 GB) in the first pass::

  [ERROR DRT-0255] Maze Route cannot find path of net
  u_fft.u_stage3.g_large.u_line.rdata\[0\] in worker of routeBox ( 95760 0 ) ( 99750 3990 ).

The nets that fail all end on pins of south macros (FFT stage 3 and
accumulator bank 1, word 0), and the router warns for the pins of the south
macros that no track passes through their centres (DRT-0419). The M4 tracks lie
at y = 0.012 + 0.048 k um and the pins' centres at 0.060 um above the macro
origin. The north macros (origin y = 75.264 um and so on) put their pins on
the tracks, but the south macros sit at y = 0.540 um, flush with the core
edge, which leaves every pin 12 nm off its track. The floorplan has to
place the south row at y = 0.576 um (a multiple of 0.048 um) before
routing can finish.

Second run from a clean clone
=============================

post-2 ran ``make route`` from synthesis on a clean clone of 26365fc, with
the south macros on the M4 tracks (b35f7f5). The tree and repair gave
func setup +0.3 ps at SS and hold +4.9 ps at FF after placement, with 2,879
hold cells (209.9 um2, 2.04% of the standard-cell area). clk_core reached
the flops at 383.1 ps mean with a 46.4 ps spread on the placement estimate.
Global route had no overflow, and its repair left func setup at -4.7 ps
(TNS -52.3 ps) at SS and hold at +5.0 ps at FF.

Detailed routing now finds access to every macro pin. It needs many
iterations, so the route was still running when these figures were taken:

========== ==============
iteration  violations
========== ==============
0          18,017
1          2,180
2          1,462
========== ==============

Iteration 0 took 14 minutes on 8 threads at 25.6 GB peak, and each later one
about 7 minutes. The count falls slowly after the first pass, which points
at crowded corners rather than pin access. The congestion map and the
places of the remaining markers are the next thing to read, together with a
higher M2 adjustment before the route.

Not run
=======

Detailed route to the end (post-2 was still routing), fill, the final database, extraction, timing at
the routed corners, the routed skew schedule, clock slew at TT, the views
and a GDS of the routed layout. The fill, netlist, GDS and view scripts ran
on the global-routed database only, to test them.
