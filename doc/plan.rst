==========================================
Madrona-NLC nonlinearity estimator: plan
==========================================

The block estimates, in the background, the second- and third-order
nonlinearity left in one ADC channel after its corrector. It captures a
record of 2,048 corrected samples, forms the square and cube of every
sample, windows the residual and both basis streams, transforms them with one
512-point FFT, and correlates them in the empty bands that a bin map selects.
Once a record it solves a 2x2 least-squares system and moves the two 18-bit
coefficients that it sends to the corrector by a fraction of the error it
measured.

The block is one flat level, ``nlc`` (top module ``nlc``), built in ASAP7 and
closed at 1.1 GHz at SS (0.63 V, 100 C). Ports and registers are specified in
the interface document. This document fixes the arithmetic, the record flow,
clocks, resets, modes, the floorplan and the timing budget.

Record flow
===========

Samples arrive on the west edge, eight per beat, 14 bits each. A record is
256 consecutive beats (2,048 samples) written into one of two record buffers.
The basis unit reads a full buffer as seven frames of 512 samples that start
at samples 0, 256, ..., 1,536, so frames overlap by half. For every sample it
emits three values in turn, the residual r, the square b2 and the cube b3,
each multiplied by the window. The FFT takes one value a cycle, so a frame
set takes 3 x 512 = 1,536 cycles and a record 7 x 1,536 = 10,752 cycles.

The FFT writes bins 0 to 255 of the three spectra of a frame into one
spectrum bank while the bin sequencer reads the previous frame from the
other. For each selected bin the sequencer has the cross-spectrum unit form
five products, and the accumulator adds them into the record's entry sums.
After frame 6 the accumulator banks swap and the solver turns the sums into a
coefficient update while the next record accumulates.

Sustained throughput is one record every 10,752 cycles of clk_core. With
records queued, the FFT runs without a gap and the coefficient port receives
one result every 10,752 cycles.

Capture
-------

A beat is accepted in every cycle in which adc_valid and adc_ready are both
high. adc_ready is high whenever the core domain is out of reset, so the ADC
back end never holds a stale beat. While no buffer is free, or while
CTRL.ENABLE is clear, accepted beats are discarded.

A record starts at the first beat accepted while a buffer is free and
CTRL.ENABLE is set. ENABLE is checked only when a record starts, so a fill in
progress when ENABLE clears is completed, and an aborted fill restarts only
while ENABLE is set. If adc_valid is low in any cycle before the record's
256th beat, the record is aborted, ABORT_COUNT is incremented, IRQ_STATUS.ABORT
is set, and the record starts again at the next valid beat into the same
buffer. A record with a gap would splice two stretches of time.

Each record gets a 4-bit sequence number when its 256th beat is accepted,
counted from 0 after reset, so aborted fills use no number. The capture unit
also counts every accepted beat, including those discarded while no buffer is
free or CTRL.ENABLE is clear (24 bits, from 0 after reset, wrapping), and keeps
the count at each record's first beat as the record's start stamp, which the
solver reports in REC_START. A fill in progress when a COMMIT takes effect is
restarted at the next beat while ENABLE is set, without counting an abort,
so every record began
either wholly before or wholly after a commit. Buffer words
hold one beat, sample i of the beat in bits 16i+15 to 16i, sign-extended to
16 bits. Sample n of the record is in word n/8, lane n mod 8. Buffer A is
filled first after reset, then the buffers alternate.

Basis
-----

For sample x (14-bit signed) at position n (0 to 511) of a frame, the unit
emits r, b2 and b3 in that order. rne(v / 2^s) is v divided by 2^s and
rounded to the nearest integer, ties to even. sat16 clamps to -32,768 ...
32,767.

===== ===================================== ==================================
value before the window                     note
===== ===================================== ==================================
r0    4 x                                   exact, the sample at 16-bit scale
b2_0  sat16(rne(x^2 / 2^11))                only x = -8,192 saturates
b3_0  sat16(rne(x^3 / 2^24))                never saturates
===== ===================================== ==================================

The window coefficient w[n] is unsigned, 16 bits, with weight 2^-16. It is
stored in window word n/2, with even n in bits 15 to 0 and odd n in bits 31
to 16. Each value v0 above leaves the unit as rne(v0 x w[n] / 2^16), which
always fits 16 bits. The same w[n] is used for the three values of a sample.

FFT
---

The FFT is a 512-point radix-2^2 single-path delay feedback pipeline,
decimation in frequency, 16-bit I/Q. The three streams are interleaved value
by value, so every delay is three times that of a single transform and the
control counts samples as cycles divided by three. The result equals three
independent transforms computed by the array algorithm below, bit for bit.

The input X[0..511] is the stream's 512 windowed values with zero imaginary
part. Four stage pairs follow, then one last stage. For pair t = 0 to 3 the
block size is Q = 512 / 4^t and M = Q/4. Within every block of Q elements
starting at base:

1. Odd stage (2t+1). For j in 0 to 2M-1, with a = X[base+j] and
   c = X[base+j+2M]: X[base+j] = half(a + c), X[base+j+2M] = half(a - c).
2. Trivial rotation. For j in 3M to 4M-1: X[base+j] = minus_j(X[base+j]).
3. Even stage (2t+2). Within each half of the block, starting at h, for j in
   0 to M-1: X[h+j] = half(a + c), X[h+j+M] = half(a - c), with a = X[h+j],
   c = X[h+j+M].
4. Twiddle. The element at base + q M + n3 (quarter q, 0 <= n3 < M) is
   multiplied by W_Q^e with e = n3 x f(q), where f(0) = 0, f(1) = 2,
   f(2) = 1 and f(3) = 3. The non-trivial rotations therefore follow stages
   2, 4, 6 and 8.

Stage 9 forms half(a + c) and half(a - c) of each pair X[2i], X[2i+1]. The
output at position p is bin bitrev9(p), the nine bits of p reversed.

==================== ===========================================================
operation            definition
==================== ===========================================================
half(s)              sat16(rne(s / 2)) on each part of the 17-bit sum
minus_j(a)           (a.im, sat16(-a.re)), multiplication by -j
twiddle, e = 0       the value passes unchanged
twiddle, e > 0       re = sat16(rne((a.re C + a.im S) / 2^15)),
                     im = sat16(rne((a.im C - a.re S) / 2^15))
C, S                 round(32,767 cos(2 pi e / Q)), round(32,767 sin(2 pi e / Q)),
                     ties away from zero
==================== ===========================================================

Quarter turns (C = 0, S = 32,767) are not an exact -j, so a part above 16,384
in magnitude moves one step toward zero there. Every C and S is an entry of
one quarter-wave table, cos(2 pi i / 512) for
i = 0 to 128, because W_128, W_32 and W_8 are powers of W_512 and the
rounding is symmetric. Each stage halves the signal, so the transform scales
by 1/512 and its output stays at 16 bits.

The delay lines of stages 1 to 4 (768, 384, 192 and 96 values) are in
single-port SRAM. Each 64-bit word holds two 32-bit values and each macro
alternates a read cycle with a write cycle. Five registers sit in each SRAM
loop, so the lines of stages 1 to 4 use 382, 190, 94 and 46 words. Stage 1
puts words 0 to 255 in the fakeram_256x64 and the rest in the
fakeram7_128x64. Stage 1 uses a fakeram_256x64 followed by a fakeram7_128x64, stages 2
and 3 one fakeram_256x64 each, and stage 4 a fakeram7_128x64. Stages 5 to 9
(48, 24, 12, 6 and 3 values) are flip-flops. Registers inside a feedback loop
are taken out of the SRAM depth, so each loop keeps its exact delay.

Noise floor. Each stage rounds its results, so the transform adds a small
noise to every bin. ``test_fft_noise_floor`` in ``model/test_model.py``
measures it on 256 frames of uniform random values over the whole 16-bit range,
fed to the transform without a window (w[n] = 65535 passes every value
unchanged). The error against the exact transform, scaled by 1/512, is squared
and averaged over bins 0 to 255 and over both parts, and the test fails if it
exceeds 0.245. The same test repeats the measurement with the input divided by
10 and prints both figures. For comparison, a 14-bit converter with 63 dB SNR
has 269 LSB^2 of noise at 16-bit scale against 2^29 for a full-scale sine. The
transform spreads it evenly over the 512 bins, which gives 0.53 LSB^2 in a
bin, half of it in each part.

=========================================== ==========================
quantity                                    LSB^2 per part of a bin
=========================================== ==========================
FFT rounding error, full-scale input        0.239
FFT rounding error, input at -20 dB         0.234
converter noise, 14 bits at 63 dB SNR       0.263
=========================================== ==========================

The rounding error hardly depends on the input level, because it comes from
rounding the stage results and not from the quantised twiddle factors. Added
to the converter's noise, it raises the noise floor of the r spectrum by about
2.8 dB.

Spectrum banks
--------------

Bank b (0 or 1) has three fakeram_256x64 macros, one for each of r, b2 and
b3. The word at address k holds bin k as {32'b0, re[15:0], im[15:0]}. Frames
are written alternately into bank 0 and bank 1, starting with bank 0 after
reset. Each frame carries its record's sequence number and its frame number
(0 to 6) through the FFT into the bank.

Bin sequencer and cross-spectrum
--------------------------------

The bin map has one bit for each of bins 0 to 255. With FOLD clear, each
selected bin is one entry. With FOLD set, a selected bin k starts a new entry
when k = 0 or bin k-1 is not selected, and otherwise belongs to the entry of
bin k-1. Entries are numbered from 0 in ascending bin order. At most 128
entries exist. Selected bins of entry 128 and beyond are skipped, and the
record gets the ENTRY_OVERFLOW flag. With FOLD set a map has at most 128 runs,
so ENTRY_OVERFLOW arises only with FOLD clear.

The sequencer copies the active map, FOLD and XSHIFT into shadow registers
when it starts frame 0 of a record, and every frame of that record uses the
copies. XSHIFT travels with the update bundle. Frames 1 to 6 that arrive with
no open record (only after a reset) are skipped, and frame 0 always starts a
new record.

For each frame of a record the sequencer makes five passes, and in each pass
it scans bins 0 to 255 in ascending order, one a cycle, and issues one
product for every selected bin that belongs to an entry below 128. A frame
therefore takes 1,280 cycles, which fits in the 1,536 cycles of the next
frame set.

===== =============== ============= =================== ==============
pass  product         a, b          stored in           part kept
===== =============== ============= =================== ==============
0     abs(b2)^2       b2, b2        word 0, bits 63:32  real
1     abs(b3)^2       b3, b3        word 0, bits 31:0   real
2     b3 conj(b2)     b3, b2        word 1              real and imag
3     r conj(b2)      r, b2         word 2              real and imag
4     r conj(b3)      r, b3         word 3              real and imag
===== =============== ============= =================== ==============

The exact product a conj(b) has re = a.re b.re + a.im b.im and
im = a.im b.re - a.re b.im. Each part is scaled to
P = sat32(rne(part / 2^s)), where s is the committed CTRL.XSHIFT (0 to 15).
s is common to the five products and is set for the levels in the empty
bands. A record whose sums saturate is rejected, so s need not cover the
worst case.

Accumulator
-----------

An accumulator bank is four fakeregfile_128x64 macros, one for each word of
an entry, at address = entry. Words 1 to 3 hold {re[31:0], im[31:0]}. Each
32-bit part of a word is a running sum. Its first update in a record (frame
0, first bin of the entry) writes P, and every later update writes
sat32(sum + P). The additions follow the order of the sequencer (frame, pass,
bin), which matters only when a sum saturates. A saturation sets the record's
SATURATED flag. Only the accumulator's additions set it. The sat32 of a
product (only at s = 0, with both parts at -32,768) does not. Entries that a record never writes keep old contents and are
never read.

The update of a part is a read at one edge, a 32-bit add and a masked write at
the next edge. Consecutive updates of one word (the bins of a folded entry)
would read the old sum, so the sum being written is forwarded to the next
update when entry, word and half all match. Matching on the address alone
would leak the last sum of one pass into the first update of the next when a
record has one entry. Each bank has its own operand select, adder pair and
forward register, so an update never leaves its row of macros. The
saturation flag is registered beside each bank and counted one cycle after
its update, which is still inside its record because the record end comes
with no product.

The banks swap after the last update of frame 6. The solver gets the
finished bank with its entry count, its sequence number and its flags.

Solver
------

The solver reads words 0 to 3 of entries 0 to count-1 and forms exact 40-bit
totals.

===== ================================= =====================
total  sum over the entries              source
===== ================================= =====================
A      abs(b2)^2                         word 0 bits 63:32
C      abs(b3)^2                         word 0 bits 31:0
B      Re b3 conj(b2)                    word 1 re
D      Re r conj(b2)                     word 2 re
E      Re r conj(b3)                     word 3 re
IB     Im b3 conj(b2)                    word 1 im
ID     Im r conj(b2)                     word 2 im
IE     Im r conj(b3)                     word 3 im
===== ================================= =====================

The residual is modelled as r = e2 b2 + e3 b3. The normal equations
A e2 + B e3 = D and B e2 + C e3 = E are solved by Cramer's rule with
det = A C - B^2, N2 = D C - B E and N3 = A E - B D, all exact. The imaginary
totals are diagnostics only.

A record gives no update, and its flags say why, in any of these cases:

============== ==========================================================
flag           condition
============== ==========================================================
ZERO           entry count is 0
SATURATED      an entry sum saturated
STALE          a COMMIT took effect after the record's first beat
ILL            det <= 0, or det x 2^m < A x C, or abs(N2) >= det, or
               abs(N3) >= det
============== ==========================================================

Every flag is evaluated on its own, so a record with no entries also has ILL
set (det = 0). A STALE record still reports the entry count, totals and other
flags of the map that the sequencer used. m is CTRL.COND_M (0 to 15). det can be negative, because each product is rounded before it is summed
(one bin with b2 = 3 and b3 = 5 at XSHIFT 2 gives A = 2, C = 6, B = 4 and
det = -4), so the solver keeps det as a signed value. A quiet input gives
A = B = C = D = E = 0 and det = 0, which would pass det x 2^m >= A x C and
divide 0 by 0. The abs(N2) >= det test rejects both cases, and det <= 0 is
listed as well to make the rule plain. The last two conditions keep the
quotients inside the 18-bit coefficient format. ENTRY_OVERFLOW is reported
but does not reject a record.

Otherwise the errors are e2 = trunc(N2 x 2^17 / det) and
e3 = trunc(N3 x 2^17 / det), rounded toward zero, each within -131,071 to
131,071. The new coefficients are c_new = sat18(c + rne(e / 2^k)), with k the
value of CTRL.STEP_K (2 to 15).

The coefficient port takes a result only when it is free. If coef_valid is
low, c2 and c3 take the new values, coef_data = {c3, c2} and coef_valid rises
until coef_ready is seen high. If coef_valid is still high, the result is
dropped, DROP_COUNT is incremented and c2 and c3 keep their values, so a
stalled port never integrates updates that the corrector has not received.
c2 and c3 are 0 after a core reset.

Coefficient loop
----------------

The samples are already corrected, so e2 and e3 are the errors left by the
corrector's present coefficients. With 14-bit samples x, the corrector
applies x_out = x_in - rne((c2 b2_0(x_in) + c3 b3_0(x_in)) / 2^19), with
b2_0 and b3_0 as in the basis table. The error of a coefficient then appears
in the residual as r = (k - c) b / 2^17 at 16-bit scale, so e = k - c in the
coefficient's units, and the loop moves c toward k by a fraction 2^-k each
step. This holds to first order only. The converter's second-order error also
enters the basis, so the estimate carries a bias of order k^2 / 2^17 and the
loop settles near k rather than at it. In the reference model, with noise at
-12 dBFS, k2 = 4,000 and k3 = -3,000, k - c settles at -580 and +300.
Clipping near full scale adds a third-order bias.

An update reaches the corrector three records after its own record began.
While record N is read, record N+1 waits in the other buffer, and record N+2
is captured when N's buffer frees, before N's last frame has been
accumulated. Record N+3 is the first to see N's update, so the remaining
error follows err[n] = err[n-1] - err[n-3] / 2^k. The largest root of
z^3 - z^2 + 2^-k is 1.15 for k = 0, 0.94 for k = 1, 0.77 for k = 2 and 0.81
for k = 3, so k = 0 diverges and k = 1 rings. CTRL.STEP_K therefore holds at
least 2. A write of 0 or 1 stores 2.

Bin map commit
--------------

The map (eight 32-bit registers), FOLD and XSHIFT are written into staging
registers. A write of 1 to COMMIT copies all of them at once into the active
set that the sequencer and the multiplier use, so a record never sees half of
a map. Every record whose first beat was accepted before the commit took
effect, and whose result is not yet on the coefficient port, is rejected with
the STALE flag. A record that was captured under the old band plan is
therefore never judged by the new map. The window is not staged. It is
written directly, and a change takes effect for the records captured after
the next COMMIT, because the records in flight are rejected. A commit takes effect within four clk_core cycles of the AXI write
response, and a fill in progress then restarts, so a record whose first beat
is accepted in those cycles may go either way. A reset of the clk_cfg domain clears the active
set and acts as a commit.

Reference model
===============

``model/nlc_model.py`` computes every value above from samples to
coefficients, bit for bit, and writes the bench's vectors into
``tests/cases/``. The bench compares the RTL with it at the coefficient port
and at the registers.

Clocks
======

========== ========== ====================== ====================================
clock      period     source                 what it clocks
========== ========== ====================== ====================================
clk_core   909 ps     ADC clock divider      the datapath and all 22 macros
clk_cfg    1,818 ps   same divider, / 2      ``nlc_regs``
clk_scan   10 ns      test controller        every flip-flop, shift mode only
========== ========== ====================== ====================================

clk_cfg is edge-aligned with clk_core and the two are timed as synchronous,
with no synchroniser between them. A clk_cfg register holds for two clk_core
cycles, so core logic that acts on a clk_cfg pulse detects its edge. A
clk_core event that clk_cfg must see is held for two clk_core cycles, so
exactly one clk_cfg edge samples it. clk_scan is asynchronous to both.

Clock gates (``nlc_clock_gate`` on an ICG cell, test enable on scan_en) sit on
capture buffers A and B, the window, spectrum banks 0 and 1, accumulator banks
0 and 1, and the whole FFT. Every gate is held open while its domain's
synchronised reset is asserted, so the registers behind it see the reset.

The SRAM clock pins are scheduled early, and the FFT's gate sits deep in its
own tree of about 4,900 flops, so no tap below it can be early enough. The
clock tree stage therefore gives the macros behind a gate that also clocks
flops (the FFT and both spectrum banks) a copy of that gate, with the same
enable and test enable, and hangs the copy early on the register tree. The
gates of macros alone (capture buffers, window, accumulator banks) are hung
early as they are.

Resets
======

rst_core_n and rst_cfg_n are active low and asynchronous at the pin. Each
passes a two-stage ``nlc_sync`` in its domain and is then a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. The internal
reset asserts within three cycles of the pin falling and releases within
three cycles of the pin rising.

======================= ================================ ==============================
reset                   minimum low time                 clears
======================= ================================ ==============================
rst_core_n              8 clk_core cycles                capture, FFT control, banks'
                                                         control, sequencer, accumulator
                                                         control, solver, c2, c3,
                                                         coefficient port, core counters
rst_cfg_n               4 clk_cfg cycles                 every register of the interface
                                                         document, the AXI port, irq
======================= ================================ ==============================

Eight clk_core cycles cover the two synchroniser stages, the cycle in which a
clock gate opens, and the register behind it. SRAM contents are never reset.

A reset of the core domain alone abandons every record in flight and leaves
the clk_cfg registers as they are. adc_ready and coef_valid are low while the
core is in reset. AXI accesses to the window during a core reset complete with
SLVERR and have no effect. Core counters and diagnostics read as their reset
values.

A reset of the cfg domain alone returns the registers to their reset values,
which clears CTRL.ENABLE and the active map and counts as a commit. Records in
flight are then rejected as STALE, and capture stops. The AXI port accepts
nothing while the cfg domain is in reset.

Modes and test
==============

========= ===================== ============================ =======================
mode      SDC                   held by case analysis        clocks
========= ===================== ============================ =======================
func      constraints/func.sdc  test_mode = 0, scan_en = 0   clk_core, clk_cfg
shift     constraints/shift.sdc test_mode = 1                clk_scan through both
                                                             clock muxes
========= ===================== ============================ =======================

``nlc_clock_mux`` at each functional clock root selects clk_scan when
test_mode is high. With test_mode high and scan_en low, both domains run their
functional logic on clk_scan, and the reset synchronisers are clocked by it as
well, so a reset pin takes effect only on clk_scan edges. scan_en stays free in shift mode, with an input delay
against clk_scan, because OpenSTA passes no rising edge through an ICG whose
test enable is held at 1. Scan is muxed-D with 16 chains, stitched by
placement after global placement. A chain stays inside one functional clock
tree and never ends on a synchroniser's first stage. scan_out is gated with
scan_en, so it is low in func mode. The RTL has the scan ports, with scan_out
tied low until the chains are stitched.

Size and FFT length
===================

The requirements estimate the block at about 50,000 cells, over half of them
in the FFT, and accept an FFT length of 256 to 1,024 after trial synthesis.
The first synthesis of the full RTL (run synth-1, commit e670e77, in the run
record Synthesis, section First synthesis of the full RTL) gave 69,342 cells
in 9,049.1 um^2 at FFT_POINTS = 512, and the frozen netlist has 70,035 cells
(runs place-2 and post-3). We therefore plan the block at about 70,000 cells
and keep FFT_POINTS at 512.

========== ================ ================ =================================
FFT_POINTS cycles a record  bins for the map words in the first four delay
                                             lines (the five macros hold 1,024)
========== ================ ================ =================================
256        11,520           128              360
512        10,752           256              720
1,024      9,216            512              1,440
========== ================ ================ =================================

A record of 2,048 samples holds 2,048 / (N/2) - 1 frames that overlap by
half, and a frame set takes 3N cycles. At 256 points that is 15 frames and
11,520 cycles, more than the 10,752 cycles a record may take. At 1,024 points
the record is quicker, but the delay lines need 1,440 words where the macros
hold 1,024 (a line of D values needs D/2 words before its loop registers are
taken out).

The band map settles the rest. A real frame of N samples at 8.8 GS/s has N/2
bins from 0 to 4.4 GHz, spaced 8.8 GHz / N. At 512 points that is 256 bins
of 17.19 MHz, one for each bit of the 256-bit map and one for each word of a
spectrum macro, so bit 58 of the map selects the bin at 997 MHz. At 256
points half of the map would select nothing, and at 1,024 points each bit
would have to stand for two bins and the spectrum banks would need twice the
words.

The count also stays inside the sign-off's ceiling. The size check allows
1.5 times the planned cells, which is 105,000 at 70,000 cells. The check
reads its planned figure from the specification's limits, 100,000 cells, and
so allows 150,000.

Floorplan
=========

The outline is a 1.6:1 rectangle whose area puts the placed standard cells
and the 22 macros at 53% of the core. It was computed from the measured
synthesis area (``flow/floorplan.py``) and fixed at RTL freeze (commit
2676197, the last change to ``rtl/``). The frozen netlist has 70,035 cells
in 9,125.1 um^2, and the macros take 12,449.7 um^2, so the core needs
40,707 um^2. The die is 256.608 x 160.380 um (41,155 um^2), and the core
sits 0.54 um inside it on every side, at 255.528 x 159.300 um and 53.00%,
because the power grid gets no vias on rails that lie on the die edge. The
die is set in ``flow/pnr.mk`` (``PNR_DIE``), and every later floorplan keeps
it. The planning estimate of 8,000 um^2 of cells had given about
248.5 x 155.3 um.

=================== ================================================================
region              contents
=================== ================================================================
west, x 0 to 65     capture buffers A and B in the north-west, facing each other
                    across one pin channel, the input registers between them and the
                    west edge, the window macro, the basis unit
middle, x 65 to 140 the FFT, stage 1 at the west end; two delay-line macros on the
                    north edge west of the keep-out, three on the south edge
north, centred      the fuse-bank keep-out, 30 x 24 um, no cells and no M1 to M7
                    shapes; M8 and M9 straps may cross it
east, x 140 to end  spectrum bank 0 and accumulator bank 0 as one row on the north
                    edge, bank 1 and accumulator bank 1 on the south edge; the
                    sequencer, multiplier and solver between the rows; ``nlc_regs``
                    by the east edge
=================== ================================================================

All fakeram pins lie on one vertical edge on M4, so every macro is placed R0
or MY with its pin edge facing logic. Macros sit flush with the core edge, so
no short rows are left beside them. Signals route on M1 to M7. The grid has
M1 and M2 rails, M5 and M6 straps that also reach the macros' M4 supply pins,
M7 straps that join M6 to M8 because both run east-west, and M8 and M9 straps
fed from the block's M9 pins. The static drop limit is
2.5% per rail, with 1.6 mW for each 256x128 or 256x64 macro, 1.1 mW for each
128x64 of either kind and 0.8 mW for the 256x32.

Pins: adc_*, coef_*, clk_core and clk_cfg on the west edge; s_axi_*, irq,
rst_*, scan_* and clk_scan on the east edge.

Timing budget
=============

================== ===============================================================
path               budget at SS, 909 ps less 25 ps of uncertainty
================== ===============================================================
accumulator update regfile clock to output 240 ps (218 ps typical plus 10% derate),
                   forward mux 40 ps, 32-bit prefix adder about 265 ps, setup 55 ps
FFT delay line     SRAM output registered before the butterfly, butterfly output
                   registered before the write
spectrum to        macro outputs registered beside each bank, then the 3-to-2
multiplier         select, then a pipelined 16 x 16 product
west ports         564 ps from pin to first register, 519 ps from last register to pin
AXI4-Lite          793 ps in, 883 ps out, at 1,818 ps
clk_core tree      at most 350 ps insertion at flops without an offset, at most
                   80 ps skew; SLVT clock buffers, gates and root muxes
================== ===============================================================

The SRAM models are typical-only, so every figure that rests on them is an
estimate. Their 50 ps hold applies at FF as well. Every SRAM clock pin is
scheduled about 60 ps early at SS (about 35 ps at FF), which covers the hold
and gives the SRAM reads time. No SRAM clock pin is scheduled late. Hold
buffers are budgeted at 6% of the standard-cell area, leaving the rest of the
10% limit for scan shift.

Units
=====

Every unit runs on clk_core and resets synchronously (``rst``, active high,
from the synchroniser), apart from ``nlc_regs`` on clk_cfg. Each bank unit
owns its macros and their clock gates. Streams between units are named below
with their timing, so each unit can be read and tested alone.

============== ===================================================================
module         function
============== ===================================================================
nlc            structure only: synchronisers, clock muxes, the FFT's clock gate,
               the units, scan_out
nlc_capture    record buffers A and B (2 x fakeram_256x128, 2 gates), record
               sequence numbers, abort counting, the commit tracker
nlc_basis      frame addressing, x^2 and x^3, the window (fakeram7_256x32, 1 gate)
               and its AXI access slot, the FFT slot counter and the FFT's clock
               enable
nlc_fft        the transform; delay lines in 3 x fakeram_256x64 and
               2 x fakeram7_128x64; the frame tags
nlc_spectrum   banks 0 and 1 (6 x fakeram_256x64, 2 gates), bank swap, frame tags
nlc_bin_seq    the five passes over bins 0 to 255, entries, ENTRY_OVERFLOW
nlc_xspec      the complex multiplier and the product scaling
nlc_accum      banks 0 and 1 (8 x fakeregfile_128x64, 2 gates), read-add-write with
               forwarding, saturation, bank swap
nlc_solver     totals, determinant, conditioning, division, the coefficient loop and
               port, core counters and diagnostics
nlc_regs       AXI4-Lite slave, registers, staging and commit, interrupt
============== ===================================================================

Wrappers: ``nlc_sram_256x128``, ``nlc_sram_256x64``, ``nlc_sram_128x64``
(fakeram7_128x64), ``nlc_sram_256x32`` (fakeram7_256x32) and
``nlc_regfile_128x64`` put each macro behind plain ports (``clk``, ``ce``,
``we``, ``addr``, ``wdata``, ``rdata``; the register file has ``rclk``,
``ren``, ``raddr``, ``rdata``, ``wclk``, ``wen``, ``waddr``, ``wdata``,
``wmask``). Read data appears after the clock edge that takes the read and is
undefined after a cycle without ``ce``. A read and a write of one register
file word at one edge return the old word. ``nlc_clock_gate`` (``clk``,
``enable``, ``test_enable``, ``gclk``), ``nlc_clock_mux`` (``clk_func``,
``clk_test``, ``select``, ``clk``) and ``nlc_sync`` (``clk``, ``d``, ``q``,
two stages) wrap the cells.

Stream timing
-------------

Capture to basis. ``buf_full[1:0]`` is high from a buffer's last beat until
the basis pulses ``buf_release[i]`` after reading its last word, and
``buf_seq0``/``buf_seq1`` hold each buffer's sequence number. The basis reads
with ``buf_rd_en``, ``buf_rd_sel`` and ``buf_rd_addr[7:0]``; ``buf_rd_data``
is valid two cycles later (macro, then a register) and holds until the data
of the next read. The basis takes the
buffers in the order they filled (``buf_next`` names the older full one).

Basis to FFT. The basis keeps the FFT's slot counter (0 to 1,535), which
advances in every cycle in which the FFT's clock runs, that is, after every
cycle in which the registered ``fft_clock_enable`` is high. In slot 0 it
raises ``fft_in_start``. ``fft_in_data[15:0]`` carries r, b2 and b3 of sample
n in slots 3n, 3n+1 and 3n+2, and ``fft_in_tag[7:0]`` = {valid, seq[3:0],
frame[2:0]} is held for the whole slot cycle. A frame set with valid clear
carries zeros. The slot counter is 0 after reset. The basis chooses each frame set ten
slots before its slot 0. ``fft_clock_enable`` is a register, high while a
full buffer waits or a valid frame set is being sent, while ``fft_busy`` (a
valid frame still in the FFT) is high, and during reset.

FFT to spectrum. For every output value of a valid frame whose bin is below
256, ``fft_out_valid`` is high with ``fft_out_stream[1:0]`` (0 r, 1 b2, 2 b3),
``fft_out_bin[7:0]``, ``fft_out_re``, ``fft_out_im`` and ``fft_out_tag[7:0]``.
``fft_out_done`` is high for one cycle, in the cycle after the frame's last
``fft_out_valid``. The first value of a frame leaves 1,551 cycles after its
slot 0. ``fft_busy`` rises in the cycle after a valid slot 0 and falls with
``fft_out_done``.

Spectrum to sequencer. ``frame_ready`` pulses with ``frame_tag[6:0]`` = {seq,
frame} when a bank holds a complete frame. The sequencer reads with
``spec_rd_en`` and ``spec_rd_addr[7:0]``. ``spec_r``, ``spec_b2`` and
``spec_b3`` ({re, im}, 32 bits each) are valid two cycles later.

Sequencer to multiplier to accumulator. An update bundle {``upd_valid``,
``upd_pass[2:0]``, ``upd_entry[6:0]``, ``upd_first``, ``upd_record_end``,
``upd_seq[3:0]``, ``upd_count[7:0]``, ``upd_overflow``} leaves the sequencer
aligned with the spectrum data of its bin. ``upd_first`` marks the first
update of a part in a record. ``upd_record_end`` is raised once, in the cycle
after the last bin of pass 4 of frame 6, with ``upd_valid`` low, and carries
the record's entry count and overflow flag. ``upd_shift[3:0]`` carries the
record's XSHIFT. The multiplier delays the bundle by
its own latency and adds ``prod_re[31:0]`` and ``prod_im[31:0]``.

Accumulator to solver. ``rec_ready`` pulses when a bank is complete, with
``rec_count[7:0]``, ``rec_seq[3:0]``, ``rec_saturated`` and
``rec_overflow``. The solver reads with ``sol_rd_en``, ``sol_rd_entry[6:0]``
and ``sol_rd_word[1:0]``; ``sol_rd_data[63:0]`` is valid two cycles later.
The solver finishes within 2,000 cycles, well before the next swap.

Commit tracker. ``nlc_capture`` keeps ``first_valid[3:0]``. A commit sets it
to the sequence number that the next completed record will get. While no
commit comes, it steps on by one whenever a record completes eight numbers
past it, so it never trails the next sequence number by more than eight. A
record is stale when (first_valid - seq) mod 16 lies in 1 to 7. At most four
completed records are in flight, so a record from before the latest commit
is at most four numbers behind first_valid and one from after it at most
seven ahead, and the comparison is exact however many records follow a
commit. For example, after a commit that sets first_valid to 3, record 11
completes and moves it to 4, record 12 moves it to 5, and so on. The solver
applies the test when a record leaves. The capture unit also
keeps the start stamps of the last four records, indexed by seq[1:0], as
``stamp0`` to ``stamp3`` (24 bits each), and the solver copies the one of its
record into REC_START.

Registers and core. ``nlc_regs`` drives levels (ENABLE, STEP_K, COND_M, the
active map, FOLD and XSHIFT, ``commit_toggle``, ``cfg_in_reset``) that the
core samples directly, because the clocks are synchronous. The core detects
each change of ``commit_toggle`` as a commit. Core events for interrupts
(update, reject, drop, abort) are held for two clk_core cycles, so exactly
one clk_cfg edge sees each. A window access is a four-phase handshake:
``win_req`` with ``win_we``, ``win_addr[7:0]`` and ``win_wdata[31:0]`` from
clk_cfg, ``win_ack`` and ``win_rdata[31:0]`` from clk_core, each held until
the other side answers. ``core_in_reset`` tells the registers to answer a
window access with SLVERR.
