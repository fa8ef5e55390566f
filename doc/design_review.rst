=============
Design review
=============

The plan was reviewed twice before the RTL, by reading it against the
requirements and working concrete cases through it. Each fault below was shown
with a failing case. The fix is now part of the plan, and the last column names
the bench run (``+test=NAME``), model test or flow run that covers it.

First review
============

==== ================================================ ======== ===================================================== ===========================
id   failing case                                     severity fix                                                   covered by
==== ================================================ ======== ===================================================== ===========================
R1   Record R+1 reaches the basis unit while frames   serious  Each frame carries its record's sequence number and   bench map_counts
     5 and 6 of R are still in the FFT, so a map or            frame number. The banks swap after frame 6, and the
     bank swap at the basis gives R's last frames the          entry count goes with the bank. The map changes only
     wrong map, and a solver that reads a fixed count          by COMMIT, which rejects the records in flight.
     adds stale entries (counts 100, 20, 20, 100).
R2   The samples are already corrected, so the solve  serious  The solver keeps c and sends c + e / 2^k.             bench closed_loop
     gives k - c. Sending it as the coefficient
     switches the correction on and off.
R3   With one entry every update of a frame goes to   serious  Forward only when entry, word and half all match.     bench one_entry
     address 0, and forwarding on the address leaks
     one pass's sum into the next word.
R4   Round-half-up at nine stages on 14-bit-scale     serious  Align every stream to 16 bits before the FFT and use  model test_model.py noise
     input leaves 0.55 LSB rms in every bin and a              convergent rounding. The plan states the FFT's own    test; bench workload
     bias, above the converter's noise.                        floor against the converter's.                        (bit-exact)
R5   At 256 points a record takes 11,520 cycles; at   serious  FFT_POINTS is 512.                                    bench workload
     1,024 the delay lines need 1,440 words.                                                                         (record_cycles); runs/synth.rst
R6   A gate's enable resets to closed, so the         serious  Every clock gate is held open during its domain's     bench resets; sign-off gatesim
     registers behind it never see the reset.                  synchronised reset.                                   from random starts
R7   Case analysis on scan_en leaves every gated      serious  Shift mode holds test_mode only. scan_en is timed     flow timing in shift mode
     register untimed in shift mode.                           against clk_scan.
R8   A folded entry of 1,792 products of up to 2^31   serious  The add saturates and a sticky flag rejects the       bench saturation
     wraps a 32-bit sum.                                       record.
R9   A nearly singular system passes a sign test and  serious  Update only if det x 2^m >= A x C and each numerator  bench ill
     gives coefficients no 18-bit format holds.                lies within det.
R10  A one-cycle gap in adc_valid shifts every later  serious  A record is 256 consecutive beats. A gap aborts the   bench gaps
     sample and splices two stretches of time.                 fill, which is counted.
R11  The east region cannot hold both banks side by   serious  The east region starts at x = 140 um, and each bank   flow/floorplan.py; placement
     side.                                                     is one row on its edge.                               record in runs/
R12  Hold buffers pass the 10% budget when the SRAM   serious  Every SRAM clock pin is scheduled about 60 ps early,  flow/cts.tcl and
     clocks are level with their launch flops.                 never late.                                           scripts/clock_targets.tcl
R13  A rounded 250 x 156 um outline starts at 52.4%.  minor    The outline is computed from the measured area at     scripts/check_floorplan.py
                                                               53%.
==== ================================================ ======== ===================================================== ===========================

Second review
=============

==== ================================================ ======== ===================================================== ===========================
id   failing case                                     severity fix                                                   covered by
==== ================================================ ======== ===================================================== ===========================
S1   Worst-case scaling for 1,792 folded products     serious  The product shift is the register XSHIFT, common to   bench saturation (second
     rounds the residual cross-spectra of a -12 dBFS           the five products. Overflow is caught by the          part)
     input to zero, so D = E = 0 and c never moves.            saturation flag.
S2   A quiet input gives A = B = C = D = E = 0,       serious  The conditioning test also needs det > 0.             bench ill (quiet input)
     which passes det x 2^m >= A x C, and the
     solver divides 0 by 0.
S3   A new map applies to a record captured under the serious  COMMIT copies the map, FOLD and XSHIFT together and   bench commit
     old band plan, and a copy between the eight map           rejects every record that began before it.
     writes mixes two maps.
S4   While coef_ready is low, dropped results still   serious  A dropped result leaves c2 and c3 unchanged.          bench stall
     move c, which reaches 100,000 after a long
     stall.
S5   With both buffers full, a low adc_ready makes    serious  adc_ready is high whenever the core is out of reset,  bench resets and axi
     the source hold a stale beat, which starts the            and beats are discarded while no buffer is free.      (adc_ready level); bench
     next record without a gap.                                                                                      workload
S6   Queued records delay an update by three records, serious  STEP_K holds at least 2 (largest root 0.77), and the  bench closed_loop; bench axi
     so the loop err[n] = err[n-1] - err[n-3] / 2^k            plan states the delay.                                (clamp); model test_model.py
     diverges at k = 0.
==== ================================================ ======== ===================================================== ===========================

Reset tests
===========

The requirements ask for each reset alone and both together at the minimum
length of the plan's reset table, in mid-traffic, from a random start state
and in every cycle of a transfer between the clocks, and for an access in the
first cycle after each reset. We checked these cases against the testbench
one by one. All of them run in ``+test=resets``, apart from both resets at
power-up, which every other run does. The bench holds a reset pin low for
exactly eight clk_core edges, which are four clk_cfg edges, so every reset
below is at the minimum unless the table gives another length.

A transfer between the clocks is one of the exchanges of the plan (section
Stream timing, Registers and core): a window access (win_req and win_ack), a
COMMIT (commit_toggle), and a core event on its way into IRQ_STATUS. The bench
uses ABORT as the event, because a single beat raises it. Each sweep starts
the reset in every clk_core cycle from eight cycles before the access to two
cycles after the twelve of a window write, so the start and the end of the
reset each fall in every cycle of the transfer.

============================================== =========================================== =========
case                                           where it runs (step of ``resets``)          outcome
============================================== =========================================== =========
rst_core_n alone during a fill and a transform core alone, mid-fill and mid-transform      pass
rst_cfg_n alone, cutting a read while a record cfg alone while a record is in flight       pass
is in flight and beats go on
both during a transform                        both together while a record is in flight   pass
rst_core_n alone from the power-up state, the  power-up of ``resets``                      pass, new
cfg domain running from its own start
rst_cfg_n alone from the power-up state        power-up of ``resets``                      pass, new
both from the power-up state                   power-up of every other run                 pass, new
each alone and both from a random state of     ``random_state_reset``                      pass, new
traffic (beats with gaps and splices, register
and window accesses, cut in a random cycle)
window write and read, every cycle, core alone ``window_sweep``                            pass
window write and read, every cycle, cfg alone  ``window_sweep``                            pass
window write and read, every cycle, both       ``window_sweep``                            pass, new
COMMIT, every cycle, each alone and both       ``commit_sweep``                            pass, new
ABORT event, every cycle, each alone and both  ``event_sweep``                             pass, new
beat in the first cycle after rst_core_n       core alone step, ``random_state_reset``     pass
window write in the first cycle after          core alone step                             pass
rst_core_n
read in the first cycle after rst_cfg_n        long cfg reset of 40 cycles, and            pass
                                               ``random_state_reset`` at the minimum (new)
beat and read in the first cycle after both    both together step, ``random_state_reset``  pass
============================================== =========================================== =========

Rows marked new had no run before this check. Both resets at power-up were
held for 17 clk_core cycles, above the minimum, and the window sweeps started
the reset only at or after the access, so its end never fell in the first
cycles of the handshake. The outcomes are those of the sign-off's bench check
on the RTL, in which all 12 runs pass. The ``resets`` run simulates 187 us in
about a second.

On the RTL the simulator starts every register at 0, so the power-up rows see
a known start there. Random starts come from the sign-off's gate simulation,
which repeats every run on the synthesized and the final netlist from three
random starts and from all ones, and which has not yet run with these rows.
With the simulator's random initialisation of every register, the RTL passes
``resets`` for 24 seeds, and every run for four seeds and from all ones.

Each new row was seen to fail on a broken copy of the RTL: a COMMIT dropped
while the core is in reset, an ABORT event held for one cycle, ABORT_COUNT
without its reset, DROP_COUNT without its reset (from a random start only),
and bvalid kept through a cfg reset.
