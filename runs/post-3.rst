============================================
post-3: the first whole make signoff, to GDS
============================================

post-3 is one ``make signoff`` from a clean clone of 9cd70ba with an empty
home folder: synthesis, floorplan at the frozen outline, placement with port
buffers and split tie cells, scan, clock trees, global and detailed routing,
fill, extraction, GDS, the hand-off views, the four-state and scan-shift
simulations, the target scripts and a whole ``signoff run --record``. It ran
from 13:05 to 16:09 on four threads (eight in detailed routing).

Stages
======

============== ========= ============ ========== ========== ================================
stage          run time  setup SS     hold FF    overflow   notes
============== ========= ============ ========== ========== ================================
placement      12 min    -40.7 ps     (ideal)               193 input and 78 output buffers,
                                                            280 tie cells
clock tree     2,867 s   +5.3 ps      +13.0 ps              4,355 hold cells in func, 430 in
                                                            shift
global route   1,101 s   -10.6 ps     +14.5 ps   0
detailed route 3,639 s                           0          18,171, 2,316, 1,392, 31, 4, 4, 0
                                                            violations
final          extracted -10.5 ps     +0.6 ps               74,473 cells, 10,523.0 um2
============== ========= ============ ========== ========== ================================

The flow's extracted timing (``final_func.txt`` and ``final_shift.txt``)::

  final ss_func   setup WNS    -10.5 TNS       -89.8  hold WNS     20.9 TNS        0.0
  final ff_func   setup WNS    252.4 TNS         0.0  hold WNS      0.6 TNS        0.0
  final ss_shift  setup WNS    817.8 TNS         0.0  hold WNS     11.8 TNS        0.0
  final ff_shift  setup WNS    857.5 TNS         0.0  hold WNS      0.6 TNS        0.0

The hold margin of 15 ps cleared the hold misses of route-1 at every
corner, and the 20% slew margin cleared every data pin. The tree builder
took 48 minutes, most of it in the SRAM tap trials with repeaters.

Own scripts
===========

``make fourstate`` passed, and the scan shift passed on all 16 chains of the
final netlist (594 to 679 flops, 1,390 shift cycles). The targets::

  FAIL insertion:func:SS: clk_core mean 384.7 ps, max 419.4 ps, 8884 of 8913 flops over (350 ps)
  PASS insertion:func:FF: clk_core mean 247.3 ps, max 274.8 ps, 0 of 8913 flops over (350 ps)
  PASS skew:func:SS:clk_core: 75.0 ps over 8913 flops, 344.4 to 419.4 ps (80 ps)
  PASS skew:func:SS:clk_cfg-clk_core: 42.5 ps over 359 clk_cfg and 990 clk_core flops, means 362.3 and 367.7 ps (80 ps)
  PASS skew:func:FF:clk_core: 62.9 ps over 8913 flops, 212.0 to 274.8 ps (80 ps)
  FAIL schedule:func:SS: 30 pins, worst difference -35.5 ps at u_spectrum.g_bank[1].g_stream[0].u_sram.u_macro/clk (15 ps)
  FAIL schedule:func:FF: 30 pins, worst difference -30.2 ps at u_capture.g_buffer[1].u_ram.u_macro/clk, ... (15 ps)
  PASS hold_buffers: 5435 cells (BUFx2_ASAP7_75t_R), 396.2 um2, 3.76% of 10535.2 um2 of standard cells (10%)
  PASS slvt_share: 236 of 74753 standard cells, 0.32%, LVT 68510, RVT 6007, SLVT 236, ... (25%)
  PASS utilization: (9125.1 + 12449.7) / 40705.6 um2 = 53.00% (53% +- 1%)

Shift mode gives the same skew as func (75.0 ps at SS, 62.9 ps at FF).

Sign-off
========

::

  SIGNOFF FAIL nlc (not signed off): 24 passed; failed: rtl, structure, slack, electrical

========================== ============================================================
check                      post-3
========================== ============================================================
lock, design, bench        pass; a record every 10,752 cycles
coverage                   pass; 99.2% of lines, 96.9% of branches
mutants                    pass; 29 of 30, 17 of 20 in control logic
gatesim                    pass on the synthesized and the final netlist, 24 of 24
size, equiv, crossings     pass; 70,035 synthesized cells
rtl                        fail; s_axi_wready unmatched, 2,123 of 7,960 next states
                           differ with 1,684 registers unmatched
structure                  fail; bresp[0] and rresp[0] constant, address bits 1:0
                           unread, both by design and now under [[allow]]
placement, macros, grid    pass; 74,753 placed cells, 56.97% with taps and macros
routing                    pass; 0 router violations, 424,837 um of signal wire, none
                           above M7
drc, lvs                   pass; 0 violations
power, ir                  pass; 98.7 mW at TT, drop 2.25% (15.8 mV)
corners, parasitics        pass
slack                      fail; setup -10.5 ps func SS, 19 of 21,212 endpoints; hold
                           +0.6 ps at FF
clocks                     pass; clock-pin slew 41.4 ps at most, port skew 38.7 ps
electrical                 fail; clk_scan and test_mode 0.51 ns at the west muxes;
                           scan_en and 16 scan_out ports without a buffer
sdc, constrained,          pass
exceptions
goals                      pass
record                     written (16 figures)
========================== ============================================================

The rtl check's failure stands beside a passing gate simulation of the final
netlist and a passing proof that it equals the synthesized one, and points to
register names that synthesis does not keep (three clk_cfg flops with no name,
``u_basis.sample`` unmatched), not to a fault of the function. That is a
suspicion, not a finding: it is open, and the next work. The port-buffer
failure comes from ports that the placement step could not buffer: scan_en
is under case analysis, which buffer_ports skips, and the scan_out gates
were not buffered.

Not checked
===========

The SRAM timing views are typical only, so every slack on an SRAM path is an
estimate. Setup at -10.5 ps, the two clock-mux slews, the 17 ports and the
rtl comparison are listed in ``signoff/pending``.

The sign-off was run once more on the same build at 127aad7, with the
[[allow]] entries for the interface's constant and unread AXI bits and with
the pending list, and compared its figures with ``runs/signoff.csv``::

  SIGNOFF OPEN nlc (not signed off): 26 passed; open: rtl, slack, electrical
