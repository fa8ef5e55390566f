# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Floorplan of the routed nlc: macros by function, the fuse keep-out and the pin sides](runs/nlc_layout.png)

The design is **not signed off**. The last whole `make signoff` that reached
the sign-off is post-3 (9cd70ba): it built the GDS, the final netlist and the
views, passed 24 checks (DRC, LVS, routing, IR drop and gate simulation of
the final netlist among them) and failed rtl, structure, slack and
electrical. The next run, post-4 (started at 92efb81, now at f9ccd07),
carries the fixes for all four and reached a routed database with no
violation, but its new ECO stage has not yet finished a route, so it has no
final database, hand-off set or sign-off record (`runs/post-4.rst`). Every
miss stands in `signoff/pending` with its figure.

The RTL is frozen at 2676197 (`rtl/` has not changed since). The outline,
256.608 x 160.380 um, was computed from the frozen netlist at 53% and 1.6:1
and is fixed in `flow/pnr.mk`.

## Targets and measured results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | post-3, 9cd70ba | met |
| setup at SS, func | WNS >= 0 at 909 ps | -10.5 ps, 19 of 21,212 endpoints, extracted; +1.0 ps on post-4's routed database before the ECO, extracted | post-3, 9cd70ba; post-4, 92efb81 | missed on post-3, post-4 not final |
| setup at SS, shift | WNS >= 0 at 10 ns | +817.8 ps, extracted | post-3, 9cd70ba | met |
| hold at SS and FF, both modes | WNS >= 0 | +0.6 ps at FF in both modes, extracted | post-3, 9cd70ba | met |
| clk_core insertion delay | <= 350 ps at flops without an offset | 384.7 ps mean, 419.4 ps max at SS; 361.3 ps mean on post-4's routed database (320.0 ps at its tree stage) | post-3, `make targets`; post-4, ECO measurement | missed |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 75.0 ps at SS, 62.9 ps at FF; clk_cfg against clk_core 42.5 ps | post-3, `make targets` | met |
| skew schedule | routed latency within 15 ps of intended | up to 35.5 ps early at SS, 30.2 ps at FF; post-4 routed up to 80.9 ps early at SS, 47.3 ps after the ECO's sizing | post-3, `make targets`; post-4, ECO measurement | missed |
| hold buffers | < 10% of standard-cell area | 3.76% (5,435 cells) | post-3, `make targets` | met |
| SLVT share | <= 25% of cells | 0.32% | post-3, `make targets` | met |
| outline | 1.6:1 at 53% starting utilization | 256.608 x 160.380 um, 53.00% | post-3, 9cd70ba | met, frozen |
| keep-out | 30 x 24 um through M7, north centre | empty of cells and M1 to M7 shapes | CI, `make check_floorplan` | met |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | post-3, sign-off `routing` | met |
| static IR drop | <= 2.5% per rail | 2.25% (15.8 mV) | post-3, sign-off `ir` | met |
| cells | <= 100,000 (the specification's ceiling, twice the 50,000 estimate) | 70,035 synthesized, 74,753 placed; 70,318 synthesized in post-4 | post-3, 9cd70ba; post-4, 92efb81 | met |

The figures come from `runs/` (table in `runs/index.rst`, sign-off figures in
`runs/signoff.csv`). Every timing figure rests on the typical-only SRAM views
and is an estimate.

## Sign-off of post-3

| check | result |
|---|---|
| lock, design, bench, coverage, mutants | pass |
| gatesim (synthesized and final netlist) | pass, 24 of 24 |
| size, equiv, crossings | pass |
| rtl | **fail**: s_axi_wready unmatched, 2,123 of 7,960 next states differ, with 1,684 registers unmatched; the final netlist passes gate simulation and is proved equal to the synthesized one, so register names lost in synthesis are suspected |
| structure | **fail** in post-3: bresp[0] and rresp[0] constant and address bits 1:0 unread, as the interface specifies; pass with them under `[[allow]]` with reasons (127aad7, same build) |
| placement, macros, grid, routing | pass; 0 router violations |
| drc, lvs | pass; 0 violations |
| power, ir | pass; 98.7 mW at TT, 2.25% drop |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| slack | **fail**: setup -10.5 ps at SS in func |
| electrical | **fail**: clk_scan and test_mode reach the west clock muxes with 0.51 ns edges; scan_en and the 16 scan_out ports have no port buffer |

## What is closed and what is open

Closed: the full-size RTL and its bench, coverage (99.2% of lines, 96.9% of
branches) and mutants; the flow from a clean checkout to GDS and views in
one command; detailed routing with no violation; DRC, LVS, IR drop, power,
hold in both modes at every corner, skew, hold-buffer area, Vt mix and the
frozen outline.

Open, each listed in `signoff/pending`:
- setup at SS in func mode: -10.5 ps on post-3; the ECO's sizing on
  extracted wires took post-4's routed database to +8.4 ps, not yet routed;
- clk_core insertion delay: SLVT clock cells took the tree stage from 383 to
  320 ps (`runs/clock-2.rst`), but on post-4 the SRAM tap walk hung two taps
  on the root mux's own net and every flop came out 41 ps later (361.3 ps
  mean, `runs/post-4.rst`);
- the skew schedule: the spectrum and capture taps of post-4 are 40 to 80 ps
  early, more than sizing their drivers can take up;
- electrical and rtl: fixed in the flow (port buffers and repeaters in
  b2d10bb, flop names in 92efb81) and, for rtl, proved on the synthesized
  netlist, but not yet checked on a final database;
- the ECO stage's incremental route, which stopped on post-4 at a pin
  without an access point (DRT-1231); f9ccd07 computes the access points
  again before it, and has not yet been run.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass | `tb/nlc_tb.sv`, sign-off `bench` |
| gate-level simulation, synthesized and final netlist | all 12 runs pass from three random starts and all ones | sign-off `gatesim`, post-3 |
| coverage | 99.2% of lines, 96.9% of branches | sign-off `coverage`, post-3 |
| mutants | 29 of 30, and 17 of 20 in control logic | sign-off `mutants`, post-3 |
| four-state reset simulation | no control output unknown after reset | `make fourstate`, post-3 |
| scan shift through all 16 chains | pass on the final netlist | `make scan-shift`, post-3 |
| floorplan and scan targets | pass | `make check_floorplan`, CI |
| early sign-off on the placed database | lock, placement, constrained, exceptions and sdc pass | `make early`, CI |
| clock, schedule, hold-buffer, Vt and utilization targets | see the targets table | `make targets`, post-3 |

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
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, coverage and mutants checks, the four-state simulation, and the flow through placement with its timing, floorplan and early sign-off checks (about 30 minutes) |
| `make synth`, `make place`, `make timing` | the flow up to a stage |
| `make signoff` | the whole flow to GDS and the views, the project's own scripts and a full `signoff run --record` (about three hours) |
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
chip team. The abstract and the models of post-3 came before two fixes in
`flow/views.tcl` (the keep-out left open in the abstract, and the port loads
counted once in the models), so no hand-off set stands yet.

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
