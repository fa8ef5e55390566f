====
Runs
====

One row for each run that decided something. Slack is at SS (0.63 V, 100 C)
in func mode unless the row says otherwise. Figures before the clock tree use
ideal clocks and wires estimated from the placement, and every figure rests on
the typical-only SRAM views, so all of them are estimates.

=========== ======= ================ ========= =========== ========= ========== ===== ================ ============================
run         commit  stage reached    WNS       TNS         hold WNS  overflow   DRC   std-cell area    record
=========== ======= ================ ========= =========== ========= ========== ===== ================ ============================
synth-1     e670e77 synthesis                                                         9,049.1 um2      synth.rst
place-1     e670e77 detailed place   -109.3 ps -42,375 ps  -7.4 ps   0 (trial)        9,049.1 um2      pnr.rst, timing_place.rst
place-2     2676197 detailed place   -40.9 ps  -4,703.5 ps -7.4 ps                    9,125.1 um2      timing_place.rst
post-1      e670e77 global route     -6.2 ps   -13.7 ps    +5.0 ps   0          none  10,189.9 um2     post.rst
post-2      26365fc global route     -4.7 ps   -52.3 ps    +5.0 ps   0          none  10,296.3 um2     post.rst
route-1     26365fc sign-off         -2.5 ps   -11.2 ps    -9.8 ps   0          0     10,358.9 um2     route-1.rst
clock-1     3175bc9 clock tree only                                                                    clock-1.rst
post-3      9cd70ba sign-off         -10.5 ps  -89.8 ps    +0.6 ps   0          0     10,535.2 um2     post-3.rst
clock-2     9cd70ba clock tree only                                                                    clock-2.rst
eco-1       9cd70ba ECO on route     -10.5 ps  -41.8 ps    +0.6 ps              0     10,631.5 um2     eco-1.rst
post-4      92efb81 sign-off, no ECO +1.0 ps   0.0 ps      +8.4 ps   0          0     10,569.5 um2     post-4.rst
post-5      0b2ec27 sign-off         +8.8 ps   0.0 ps      -2.4 ps   0          0     10,472.6 um2     post-5.rst
eco-2       d7e069e ECO on post-5                          +7.4 ps              0                      post-6.rst
post-6      d7e069e sign-off         +8.8 ps   0.0 ps      +7.1 ps   0          0     10,475.1 um2     post-6.rst
clock-3     9d5cfd7 clock tree only                                                                    clock-3.rst
post-7      9d5cfd7 sign-off         +9.0 ps   0.0 ps      +7.2 ps   0          0     10,471.9 um2     post-7.rst
clock-4     8a76d24 clock tree, one                                                                    clock-4.rst
                    trial routed
post-8      8a76d24 ECO route,       +9.2 ps   0.0 ps      -3.6 ps   0          129   10,472.8 um2     post-8.rst
                    stopped
post-9      daf474a sign-off         +5.3 ps   0.0 ps      +6.4 ps   0          0     10,489.1 um2     post-9.rst
=========== ======= ================ ========= =========== ========= ========== ===== ================ ============================

place-1 has the accumulator's shared update datapath, and place-2 one for each
bank. place-2 was repeated by CI from a clean clone of 5e37802 with the same
figures (shift mode +824.7 ps setup). Hold before the tree only shows the
ports that will need hold buffers. The overflow of place-1 comes from a trial
global route of its placed database. post-1 took the placed database of
place-1 through the clock tree and global route; its hold figure is the worst
at FF after repair, and detailed routing stopped on the south macros' pins
(DRT-0255), which the floorplan of b35f7f5 puts back on the M4 tracks. post-2 is the
whole chain from synthesis on a clean clone of 26365fc, with that
floorplan: after the tree and repair at placement func setup is +0.3 ps and
hold +4.9 ps at FF, with 2,879 hold cells (2.04% of the standard-cell area),
and after global route (no overflow) and repair -4.7 ps and +5.0 ps. Its
detailed route reached every macro pin and fell from 18,017 violations after
iteration 0 to 1,462 after iteration 2, and was still running when the
record was written (post.rst). route-1 carried post-2's global-routed
database to GDS: detailed routing ended with no violation after six
iterations, and the first whole sign-off run found the faults that
3175bc9, 2ed8fea and 9cd70ba fix. Its hold figure is the worst of both
modes at FF with extracted parasitics, and its DRC count is the kit deck's.
clock-1 ran the tree stage alone to place the clock insertion delay.
post-3 is the first whole ``make signoff`` from a clean clone, to GDS and
the views, with every check of the sign-off and the project's own scripts.
Its sign-off failed rtl, structure, slack and electrical, and its figures are
in ``runs/signoff.csv``. Run again on the same build at 127aad7, with the
interface's constant and unread AXI bits allowed and the misses pending, it
gave SIGNOFF OPEN with 26 checks passed and rtl, slack and electrical open.
clock-2 ran the tree stage alone on post-3's placement to try SLVT clock
cells and the tree's shape. eco-1 is the first version of the ECO stage on
post-3's routed database, filled and extracted: the repair on the global
routes left the worst path as it was, which led to the sizing on extracted
wires that the flow now uses. post-4 is
the whole chain from a clean clone of 92efb81 with every fix since post-3.
Its ECO route stopped on DRT-1231, so its sign-off ran on the routed
database without the ECO (post-4.rst).
post-5 is the whole chain from a clean clone of 0b2ec27, taken to ffd97a6
(ECO and document changes only) before its ECO stage ran. Its hold figure is
shift mode at FF, on one AXI input path. Func hold is +5.5 ps at FF. Its sign-off
failed slack on that path and electrical only on a stale pending row, and
the skew schedule target missed by 3.4 ps at SS and 6.3 ps at FF
(post-5.rst).
eco-2 ran the ECO with its new shift-mode session on post-5's routed
database, outside a whole run, and its hold figure is the worst in shift
mode at FF on the flow's own extraction. post-6 is the whole chain from a
clean clone of d7e069e, and its hold figure is sign-off's worst of both
modes at FF. Its build, signed off again at 0c34f96, is release 1.0.
clock-3 ran the tree stage alone on post-6's placed database, in five
versions, to choose each SRAM tap at SS and FF together. The first four were
not committed, and the fifth is 9d5cfd7's. post-7 is the whole chain from a clean clone of
9d5cfd7. Its hold figure is sign-off's worst of both modes at FF, and its
sign-off passed, but its targets missed the skew schedule at SS (+25.2 ps)
and the clk_core insertion delay (350.2 ps at the latest flop), so its tree
stage was taken out again and release 1.0 stands (post-7.rst).
clock-4 ran the tree stage alone on post-6's placed database in four
trials, with every net of the clock network made as a clock net, and
took trial h through global route and, on a copy with only its clock nets,
through detailed route and extraction; trial h's tree stage is 53fd406's.
post-8 is the whole chain from a clean clone of 8a76d24. It stopped in
the ECO's detailed route with 129 violations; its figures come from the
ECO's unfinished database with the targets script's own extraction, and
its hold figure is shift mode at FF at input ports (post-8.rst).
post-9 is the whole chain from a clean clone of 3247adf, with the RTL
repairs of fd1b303, taken on in the same build to 4f35d98 and daf474a, which
add and mend a setup stage by Vt after the ECO. Its hold figure is
sign-off's worst of both modes at FF, and its build is release 1.1
(post-9.rst).
