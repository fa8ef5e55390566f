# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Floorplan of the routed nlc: macros by function, the fuse keep-out and the pin sides](runs/nlc_layout.png)

Release 1.0 is commit 0c34f96, built by the run post-6 (`runs/post-6.rst`):
one `make signoff` from a clean clone of d7e069e with an empty build folder,
then `make signoff` again in that clone at 0c34f96, which differs only in
`signoff/pending` and the picture and found every stage up to date. It
reached GDS with the ECO routed to 0 violations, the views, the hand-off set
and the whole sign-off. At 0c34f96 `signoff run --release` gives
**SIGNOFF PASS** for nlc (29 checks pass, none fails), and so does the
`signoff run --record` of `make signoff` (28 pass).

The design is **not signed off**, because one target of the project's own
scripts is missed: the skew schedule, up to 18.3 ps late at SS and 25.9 ps
early at FF (shift mode; 21.3 ps in func mode) against 15 ps, after five
attempts. It stands in `signoff/pending` with its figure and cause. Every
other target and every check of the sign-off passes.

The fourth attempt, post-7 (`runs/post-7.rst`), rebuilt the SRAM taps at
the clock tree stage and brought every pin within 11.3 ps at FF in both
modes, but left them up to 25.2 ps late at SS and put five flops 0.2 ps over
the 350 ps insertion target. Because that is worse than post-6 on a target
that post-6 meets, release 1.0 stands, and the flow on main is release
1.0's again (the attempt's tree stage and ECO are at 9d5cfd7).

The fifth attempt, post-8 (`runs/post-8.rst`, trials in `runs/clock-4.rst`),
made every net of the SRAM taps a clock net at the tree stage, so that the
tree stage's estimate and global route agree exactly, and on its ECO
database the schedule passed in both modes at both corners (worst +10.3 ps
at SS, -12.0 ps at FF in shift mode) with the insertion target met (341.9 ps
at the latest flop). But the ECO's detailed route stopped once on DRT-1231
and ended its second try with 129 violations, so the run stopped before
fill, the views, the hand-off set and sign-off. On that database, timed
with the targets script's own extraction, hold in shift mode at FF read
-3.6 ps at 15 input-port endpoints. No release was made from it, release
1.0 stands, and the flow on main is release 1.0's again (the attempt's
tree stage, its clock-net check and ECO are at 8a76d24).

The RTL is frozen at 2676197 (`rtl/` has not changed since). The outline,
256.608 x 160.380 um, was computed from the frozen netlist at 53% and 1.6:1
and is fixed in `flow/pnr.mk`.

## Targets and measured results

Every figure comes from post-6, built from d7e069e and signed off at 0c34f96.

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | sign-off `bench` | met |
| setup at SS, func | WNS >= 0 at 909 ps | +8.8 ps, extracted | sign-off `slack` | met |
| setup at SS, shift | WNS >= 0 at 10 ns | +846.1 ps, extracted | sign-off `slack` | met |
| hold at SS, TT and FF, func | WNS >= 0 | +7.4 ps at FF, +17.1 ps at TT, +30.8 ps at SS, extracted | sign-off `slack` | met |
| hold at SS, TT and FF, shift | WNS >= 0 | +7.1 ps at FF, +17.1 ps at TT, +30.4 ps at SS (post-5: -2.4 ps at FF) | sign-off `slack` | met |
| clk_core insertion delay | <= 350 ps at flops without an offset | 310.8 ps mean, 342.9 ps max at SS; 222.9 ps mean at FF | `make targets` | met |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 53.7 ps at SS, 54.1 ps at FF; clk_cfg 14.5 ps; clk_cfg against clk_core 36.4 ps | `make targets` | met |
| skew schedule | routed latency within 15 ps of intended, both modes | up to 18.3 ps late at SS (accumulator banks) and 25.9 ps early at FF in shift mode, 21.3 ps in func mode (FFT stage 1) | `make targets` | missed |
| hold buffers | < 10% of standard-cell area | 3.34% (4,799 cells) | `make targets` | met |
| SLVT share | <= 25% of cells | 1.12% | `make targets` | met |
| outline | 1.6:1 at 53% starting utilization | 256.608 x 160.380 um, 53.04% | `make targets` | met, frozen |
| keep-out | 30 x 24 um through M7, north centre | open on M1 to M7 in the abstract | `make handoff` | met |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | sign-off `routing` | met |
| static IR drop | <= 2.5% per rail | 2.02% on VDD, 2.28% on VSS | sign-off `ir` | met |
| slew, capacitance, fanout | Liberty limits | all pass | sign-off `electrical` | met |
| cells | <= 100,000 (the specification's ceiling) | 70,318 synthesized, 74,072 final | `make targets` | met |

The run table is in `runs/index.rst`, and the sign-off figures are in
`runs/signoff.csv`. Every timing figure rests on the typical-only SRAM views
and is an estimate.

## Sign-off of release 1.0

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, drc, lvs | pass; 0 router violations |
| power, ir | pass; 101.1 mW at TT in the sustained workload |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| slack | pass in both modes at SS, TT and FF |
| electrical | pass |

The release run's last line reads
`SIGNOFF PASS nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
Those five do not apply to this block: it freezes nothing, ASAP7 has no
antenna rules, and it has no rebuilt views, hardened levels or listed faults.

## What is closed and what is open

Closed by post-6: hold in shift mode. The ECO now times shift mode on its
own extraction in a session of its own and buffers the 34 endpoints under
10 ps, which took the worst hold in shift mode at FF from -2.4 to +7.1 ps.

Closed by earlier runs: the clk_core insertion delay and skew (post-5), the
data-pin slew and the ECO route (post-5), setup at SS in func mode, the rtl
comparison, port buffers on scan_en, test_mode and scan_out, the clk_scan
and test_mode edges, the hand-off set with its manifest and model check,
and the reset tests of the specification.

Open, listed in `signoff/pending`: the skew schedule, after five attempts
(tree-stage tuning in post-3, ECO sizing in post-4, gate copies with ECO
sizing in post-5 and post-6, a gate beside each group of macros with taps
chosen at both corners in post-7, the same with the taps' nets made as
clock nets in post-8). The SRAM taps' own branches are cells on
short wires, whose delay falls to 0.63 to 0.65 of its SS value at FF, while
the flops' latency, with more wire in it, falls to 0.72, so sizing trades one
corner against the other (`runs/post-6.rst`). post-7 chose each tap's tree
net at both corners and balanced them, but the tree stage times the taps'
own nets as plain signal wires, with 1.7 times a clock wire's resistance,
so the taps came out 1 to 40 ps earlier once routed, and the ECO's
downsizing that made up for it drifted by up to 12 ps more when rerouted
(`runs/post-7.rst`, `runs/clock-3.rst`). post-8 made those nets clock nets
at the tree stage and met the schedule on its ECO database, but the run
stopped on the ECO's route (129 violations after a DRT-1231 stop, on 26
clock trunk nets and 18 plain nets, only one of which carries a cell that
the ECO resized). Destroying those 44 nets' wires and routing again
cleared them in 21 minutes when tried by hand on post-8's ECO database, so
the next step is that retry in the ECO stage, a shift-mode hold fix at the
input ports, then a whole run of 8a76d24's tree stage. Every SRAM clock is still 42 to 54 ps ahead of the
flops at SS, so the miss stays inside the block.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass | `tb/nlc_tb.sv`, sign-off `bench` |
| gate-level simulation, synthesized and final netlist | all 12 runs pass from three random starts and all ones | sign-off `gatesim`, post-6 |
| coverage | 99.2% of lines, 96.9% of branches | sign-off `coverage`, post-6 |
| mutants | 29 of 30, and 17 of 20 in control logic | sign-off `mutants`, post-6 |
| four-state reset simulation | no control output unknown after reset | `make fourstate`, post-6 |
| scan shift through all 16 chains | pass on the final netlist | `make scan-shift`, post-6 |
| floorplan and scan targets | pass | `make check_floorplan`, CI |
| early sign-off on the placed database | lock, placement, constrained, exceptions and sdc pass | `make early`, CI |
| clock, schedule, hold-buffer, Vt and utilization targets | see the targets table | `make targets`, post-6 |

Mutant survivors that no test can reach, because they change nothing at any
output: the imaginary half of FFT stage 1's second delay-line word, which the
real input keeps at zero (written and never read back); bit 4 of the solver's
conditioning shift count, which COND_M <= 15 never reaches; and two extra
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
| `make signoff` | the whole flow to GDS and the views, the project's own scripts and a full `signoff run --record` (about three and a quarter hours on 15 cores) |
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
chip team. Release 1.0's set comes from post-6's final database, with the
ECO, and is not signed off, because the skew schedule is missed.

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
