# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Floorplan of the routed nlc: macros by function, the fuse keep-out and the pin sides](runs/nlc_layout.png)

Release 1.1 is commit daf474a, built by the run post-9 (`runs/post-9.rst`):
the layout of the RTL as repaired at fd1b303, from a clean clone of 3247adf
with an empty build folder, carried on in the same build to daf474a, with
release 1.0's floorplan, tree and ECO and a setup stage by Vt after the ECO.
It reached GDS with the ECO routed to 0 violations, the views, the hand-off
set, whose manifest names daf474a with a clean checkout, and the whole
sign-off. The `signoff run --record` of `make signoff` gives
**SIGNOFF PASS** for nlc (28 checks pass, none fails). Later commits change
only documents, records and the text of the pending row.

The design is **not signed off**, because one target of the project's own
scripts is missed: the skew schedule, up to 15.5 ps late at SS (func mode)
and 26.3 ps early at FF (shift mode; 22.2 ps in func mode) against 15 ps,
after five attempts. It stands in `signoff/pending` with its figure and
cause. Every other target and every check of the sign-off passes.

The RTL was frozen at 2676197, and changed once after layout, at fd1b303,
for four repairs: the STALE test after many records, the beat of a commit's
cycle, COND_M and STEP_K read once per record, and the handshake outputs in
the first cycle of a reset. The outline, 256.608 x 160.380 um, was computed
from the frozen netlist at 53% and 1.6:1, is fixed in `flow/pnr.mk`, and
gives 53.03% with the repaired netlist.

## Targets and measured results

Every figure comes from post-9, built from daf474a.

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | sign-off `bench` | met |
| setup at SS, func | WNS >= 0 at 909 ps | +5.3 ps, extracted | sign-off `slack` | met |
| setup at SS, shift | WNS >= 0 at 10 ns | +826.8 ps, extracted | sign-off `slack` | met |
| hold at SS, TT and FF, func | WNS >= 0 | +6.7 ps at FF, +18.8 ps at TT, +31.8 ps at SS, extracted | sign-off `slack` | met |
| hold at SS, TT and FF, shift | WNS >= 0 | +6.4 ps at FF, +12.9 ps at TT, +19.5 ps at SS, extracted | sign-off `slack` | met |
| clk_core insertion delay | <= 350 ps at flops without an offset | 314.1 ps mean, 339.4 ps max at SS; 226.5 ps mean at FF | `make targets` | met |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 49.6 ps at SS, 41.3 ps at FF; clk_cfg 18.2 ps; clk_cfg against clk_core 40.4 ps | `make targets` | met |
| skew schedule | routed latency within 15 ps of intended, both modes | up to 15.5 ps late at SS (accumulator bank 0, func mode) and 26.3 ps early at FF in shift mode, 22.2 ps in func mode (FFT stage 4) | `make targets` | missed |
| hold buffers | < 10% of standard-cell area | 3.29% (4,730 cells) | `make targets` | met |
| SLVT share | <= 25% of cells | 1.25% | `make targets` | met |
| outline | 1.6:1 at 53% starting utilization | 256.608 x 160.380 um, 53.03% | `make targets` | met, frozen |
| keep-out | 30 x 24 um through M7, north centre | open on M1 to M7 in the abstract | `make handoff` | met |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | sign-off `routing` | met |
| static IR drop | <= 2.5% per rail | 2.11% on VDD, 1.69% on VSS | sign-off `ir` | met |
| slew, capacitance, fanout | Liberty limits | all pass | sign-off `electrical` | met |
| cells | <= 100,000 (the specification's ceiling) | 70,265 synthesized, 74,216 final | `make targets` | met |

The run table is in `runs/index.rst`, and the sign-off figures are in
`runs/signoff.csv`. Every timing figure rests on the typical-only SRAM views
and is an estimate.

## Sign-off of release 1.1

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, drc, lvs | pass; 0 router violations |
| power, ir | pass; 100.8 mW at TT in the sustained workload |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| slack | pass in both modes at SS, TT and FF |
| electrical | pass |

The record run's last line reads
`SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
The first five do not apply to this block: it freezes nothing, ASAP7 has no
antenna rules, and it has no rebuilt views, hardened levels or listed faults.
The record run writes its figures to `runs/signoff.csv` and compares none.

## What is closed and what is open

Closed by post-9: the four RTL repairs of fd1b303, each with a bench check
that failed on the earlier RTL (the `workload`, `commit`, `ill`, `resets`
and `stall` runs), laid out and signed off. The ECO route now takes the nets
left in violation off and routes them again (it was not needed on post-9),
and a setup stage after the ECO gives the combinational cells on paths under
the 5 ps margin their SLVT twins, which took extracted setup at SS from
-1.2 to +5.3 ps with 23 cells and no new wire.

Closed by earlier runs: hold in shift mode (post-6), the clk_core insertion
delay and skew (post-5), the data-pin slew and the ECO route (post-5), setup
at SS in func mode, the rtl comparison, port buffers on scan_en, test_mode
and scan_out, the clk_scan and test_mode edges, the hand-off set with its
manifest and model check, and the reset tests of the specification.

Open, listed in `signoff/pending`: the skew schedule, after five attempts
(tree-stage tuning in post-3, ECO sizing in post-4, gate copies with ECO
sizing in post-5, post-6 and post-9, a gate beside each group of macros with
taps chosen at both corners in post-7, the same with the taps' nets made as
clock nets in post-8). The SRAM taps' own branches are cells on short wires,
whose delay falls to 0.63 to 0.65 of its SS value at FF, while the flops'
latency, with more wire in it, falls to 0.72, so sizing trades one corner
against the other (`runs/post-6.rst`). post-8's tree stage, at 8a76d24, met
the schedule on its ECO database, but that run stopped in the ECO route
before sign-off, and on that database hold in shift mode at FF read -3.6 ps
at 15 input ports, a cause not traced (`runs/post-8.rst`). The route retry
that post-8 lacked is now in the ECO stage, so a whole run of that tree
stage, with a fix of that hold, is the next step. Every SRAM clock is still
ahead of the flops at SS, so the miss stays inside the block.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass | `tb/nlc_tb.sv`, sign-off `bench` |
| gate-level simulation, synthesized and final netlist | all 12 runs pass from three random starts and all ones | sign-off `gatesim`, post-9 |
| coverage | 99.2% of lines, 96.9% of branches | sign-off `coverage`, post-9 |
| mutants | 29 of 30, and 18 of 20 in control logic | sign-off `mutants`, post-9 |
| four-state reset simulation | no control output unknown after reset | `make fourstate`, post-9 |
| scan shift through all 16 chains | pass on the final netlist | `make scan-shift`, post-9 |
| floorplan and scan targets | pass | `make check_floorplan`, CI |
| early sign-off on the placed database | lock, placement, constrained, exceptions and sdc pass | `make early`, CI |
| clock, schedule, hold-buffer, Vt and utilization targets | see the targets table | `make targets`, post-9 |

The four repairs of fd1b303 have checks of their own in the bench, each seen
to fail on the RTL before the repair: 17 records after one commit in
`workload`, a commit swept over the last beats of a fill in `commit`,
COND_M and STEP_K written during solves in `ill`, and the ready and response
outputs checked in every cycle of an internal reset (with accesses offered
at the first edges of a cfg reset in `resets`, and a core reset while the
coefficient port holds a result in `stall`).

Mutant survivors that no test can reach, because they change nothing at any
output: the imaginary half of FFT stage 1's second delay-line word, which the
real input keeps at zero (written and never read back), and two extra
register-file read enables in accumulator bank 1 whose data is never selected.

## Building

The project needs the tools installed on the build machine: `signoff` (the
sign-off command, in `/opt/signoff`), Yosys with read_slang, OpenROAD and its
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make and Python 3 with numpy and
pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, coverage and mutants checks, the four-state simulation, and the flow through placement with its timing, floorplan and early sign-off checks, the bench checks and the flow side by side (about 20 minutes) |
| `make synth`, `make place`, `make timing` | the flow up to a stage |
| `make signoff` | the whole flow to GDS and the views, the project's own scripts and a full `signoff run --record` (about four and a half hours on 15 cores with NUM_THREADS=8, post-9) |
| `make handoff` | the hand-off set of the final database in `build/nlc/handoff`, with its abstract and timing model checked (about a minute and a half once the views are built) |
| `make layout_image` | the picture above, from the final database |

`build/` holds every output and is never committed. `make handoff`, which
`make signoff` runs after the targets, collects the hand-off set of one final
database into `build/nlc/handoff`: the GDS, the LEF abstract, a Liberty
timing model for each of SS, TT and FF, the final netlist, the SPEF, the SDC
of each mode, the port budgets, the pin order, the scan chains, the skew
schedule with its intended and routed latencies, a comparison of the SS
model with the block's own timing, and a manifest with the commit, the run
and a sha256 for every file. The integration notes describe the set for the
chip team. Release 1.1's set comes from post-9's final database, with the
ECO and the setup stage, and is not signed off, because the skew schedule is
missed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification), the interface, the design review, the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and the scenario generator |
| `tb/` | the top-level testbench and the macro models |
| `tests/` | vectors (`tests/cases`), four-state and scan-shift benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and view stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | run records, the run table and the layout picture |
