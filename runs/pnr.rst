=============================
Floorplan, scan and placement
=============================

``make place`` builds ``build/nlc/floorplan.odb`` (``flow/floorplan.py`` and
``flow/pdn.tcl``), ``build/nlc/place_global.odb`` (``flow/place.tcl`` and
``flow/scan.py``) and ``build/nlc/place.odb``. ``make check_floorplan`` holds
the placed database and ``flow/pnr.mk`` to the floorplan and scan targets.
The figures below come from the first synthesis of the full RTL
(9,049.1 um2 of standard cells, 69,342 cells, 9,525 flops). They rest on the
typical-only SRAM models, so every slack here is an estimate.

Outline
=======

The core area is (cell area + macro area) / 0.53, with the macro area taken
from the LEF outlines (12,449.7 um2, against 12,177.1 um2 in the Liberty).
The die is 1.6 times as wide as it is high, and the core sits 0.54 um inside
it on every side, because pdngen put no vias on the rails that lay on the die
edge in the first trial (PSM-0069 on VSS, row 0). Widths are snapped to
108 nm and heights to a row pair.

==================== ======================================= ===========
figure               value                                   target
==================== ======================================= ===========
die                  256.176 x 159.840 um, aspect 1.6027     1.6
core                 255.096 x 158.760 um, 40,499 um2
utilization          (9,049 + 12,450) / 40,499 = 53.08%      53% +- 1%
after taps and scan  55.41%
taps and end caps    7,013, farthest well 12.5 um            30 um
==================== ======================================= ===========

Macros
======

Each macro stands flush with the north or south core edge. North macros sit
up to 48 nm below the edge, so that their M4 pins meet the tracks.

====================== ============== ================ ====== ==================
macros                 orientations   x um             edge   neighbours
====================== ============== ================ ====== ==================
capture A and B        MY, R0         15.6, 42.3       north  10 um pin channel
window                 MY             15.6             south  basis logic
FFT stage 1            MY, R0         69.7, 96.3       north  keep-out to the east
FFT stages 2, 3, 4     MY, R0, MY     69.7 to 113.5    south
spectrum bank 0        R0, MY, R0     150.2 to 190.8   north
accumulator bank 0     MY, R0, MY, R0 207.6 to 247.3   north  east edge
spectrum bank 1        R0, MY, R0     140.5 to 184.3   south
accumulator bank 1     MY, R0, MY, R0 201.0 to 247.3   south  east edge
====================== ============== ================ ====== ==================

The pin channels are 10.31 um wide on the south edge and 7.13 um north-east
of the keep-out. ``build/nlc/macros.txt`` lists every instance and
``build/nlc/pin_order.txt`` every pin, with its layer and position.

Placement
=========

================================ ==================== ====================
figure                           global placement     detailed placement
================================ ==================== ====================
HPWL                             311,168 um           347,012 um
overflow                         0.099
displacement                                          0.2 um mean, 17.8 max
repair buffers                   911                  402 after scan
setup WNS, func (ideal clocks)   -105.5 ps            -107.1 ps
setup TNS, func                  -40.6 ns             -41.9 ns
design area                      21,617 um2           22,442 um2
================================ ==================== ====================

A global route of ``place.odb`` on M2 to M7, with the platform's 0.25
adjustment, has no overflow. Usage is 29.8% on M2, 26.9% on M3 and under 16%
above, and the wire length is 515,440 um. The picture is
``runs/nlc_place.png`` (``make place_image``): scan flops are blue, clock
gates red, buffers green, other cells grey, and macros dark with their pin
edge in red.

Scan enable
===========

The first stitched database failed shift-mode setup by 37 ns. The swap had
put all 9,549 SE and test-enable pins on the scan_en port:

::

    9549 11513.1 46798.0 38149.9 42149.9 ^ scan_en (in)
                                      -37419.9   slack (VIOLATED)

``flow/scan.py`` now runs the stock repair after stitching, with the shift
constraints, since the func constraints hold scan_en at 0 and the repair
leaves constant nets alone. It inserts 402 buffers in 5 nets (+0.6% area).

============================ ============ ==========
shift mode, ideal clocks     before       after
============================ ============ ==========
setup WNS                    -37,419.9 ps +834.2 ps
scan_en fanout at the port   9,549        buffered
============================ ============ ==========

Accumulator banks
=================

At placement 504 of the 512 failing func endpoints (first netlist) were
accumulator writes. The update adder is shared by both banks, so a path
runs from a regfile of one bank, through the read mux and the adder, to the
write data of the other bank, 90 um away across the middle:

::

    239.8  239.8 v u_accum.g_bank[0].g_word[3].u_regfile.u_macro/rdata_out[35]
     44.1  855.3 v place3303/Y (BUFx3_ASAP7_75t_L)
     70.7  925.9 v place3302/Y (BUFx3_ASAP7_75t_L)
                 v u_accum.g_bank[1].g_word[3].u_regfile.u_macro/wdata_in[62]
                                 -94.1   slack (VIOLATED)

The logic between the regfile and the adder alone takes about 570 ps, where
the plan's budget gives 305 ps (mux 40, adder 265), so the floorplan cannot
close this path by itself. We tried two other east-side arrangements on the
same netlist, with everything else unchanged (scripts in
``build/pnr-work/floorplan_b.py`` and ``floorplan_c.py``):

=================================================== ======= ====== =======
arrangement                                         WNS ps  TNS ns failing
=================================================== ======= ====== =======
plan: bank 0 north, bank 1 south                    -94.1   -25.0  512
B: both accumulator banks in one north-east row     -69.7   -18.6  564
C: accumulator banks stacked 2 x 4 in the corner    -94.0   -14.3  473
=================================================== ======= ====== =======

In both variants the spectrum banks move to the south edge after FFT stage
4. In B, bank 0 and bank 1 of each word face across one pin channel, and in
C bank 1 stands directly below bank 0.
B gains 24 ps of WNS. It departs from the plan's region table, so the
committed flow keeps the plan's arrangement until the plan changes.

Not run
=======

- Clock tree, routing and extraction: the slacks above have ideal clocks and
  placement parasitics.
- IR drop: M8 and M9 still have no set_layer_rc in this stage.
- The variants B and C were run on the synthesis of the same RTL before its
  port names were fixed, with a local copy of the netlist.
- ``signoff run --early build/nlc/place.odb`` passed lock, placement (taps),
  constrained, exceptions and sdc; the rest of the layout group needs the
  routed database.
