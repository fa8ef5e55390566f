# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Floorplan of the routed nlc: macros by function, the fuse keep-out and the pin sides](runs/nlc_layout.png)

The design is **not signed off**. The last whole run is post-4
(`runs/post-4.rst`): one `make signoff` from a clean clone of 92efb81,
continued at 9809192, whose later changes touch only the ECO stage. It
reached a routed database with no violation, but its ECO route stopped on a
pin without an access point (DRT-1231), so its sign-off ran on the routed
database without the ECO: fill, GDS, views and hand-off set from
`make post`, then the four-state and scan-shift simulations (pass), the clock
and cell targets, `make handoff` (model check 22 of 22) and
`signoff run --record`. The sign-off passed 25 checks, rtl, slack and
structure among them for the first time, and failed electrical on 50 data
pins at 0.353 ns against 0.32 ns. Every miss stands in `signoff/pending` with
its figure and cause.

The RTL is frozen at 2676197 (`rtl/` has not changed since). The outline,
256.608 x 160.380 um, was computed from the frozen netlist at 53% and 1.6:1
and is fixed in `flow/pnr.mk`.

## Targets and measured results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | post-4, 92efb81 | met |
| setup at SS, func | WNS >= 0 at 909 ps | +1.0 ps, extracted (post-3: -10.5 ps) | post-4 without ECO | met |
| setup at SS, shift | WNS >= 0 at 10 ns | +840.4 ps, extracted | post-4 without ECO | met |
| hold at SS and FF, both modes | WNS >= 0 | +8.4 ps at FF in both modes, extracted | post-4 without ECO | met |
| clk_core insertion delay | <= 350 ps at flops without an offset | 361.3 ps mean, 408.1 ps max at SS (4,960 of 8,863 flops over); 247.1 ps mean at FF | post-4, `make targets` | missed |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 129.8 ps at SS, 106.5 ps at FF; clk_cfg 16.0 ps; clk_cfg against clk_core 68.4 ps | post-4, `make targets` | missed (post-3: 75.0 ps, met) |
| skew schedule | routed latency within 15 ps of intended | up to 80.9 ps early at SS, 59.2 ps at FF | post-4, `make targets` | missed |
| hold buffers | < 10% of standard-cell area | 4.16% (6,036 cells) | post-4, `make targets` | met |
| SLVT share | <= 25% of cells | 1.21% | post-4, `make targets` | met |
| outline | 1.6:1 at 53% starting utilization | 256.608 x 160.380 um, 53.04% | post-4, `make targets` | met, frozen |
| keep-out | 30 x 24 um through M7, north centre | open on M1 to M7 in the abstract | post-4, `make handoff` | met |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | post-4, sign-off `routing` | met |
| static IR drop | <= 2.5% per rail | pass | post-4, sign-off `ir` | met |
| slew | <= 0.32 ns | 0.353 ns at SS on 50 data pins (0.371 ns at FF) | post-4, sign-off `electrical` | missed |
| cells | <= 100,000 (the specification's ceiling) | 70,318 synthesized, 75,035 final | post-4 | met |

The figures come from `runs/` (table in `runs/index.rst`, sign-off figures in
`runs/signoff.csv`). Every timing figure rests on the typical-only SRAM views
and is an estimate.

## Sign-off of post-4

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass; rtl proves all 80 outputs, the rest of the next states equal over 64 random runs |
| placement, macros, grid, routing, drc, lvs | pass; 0 router violations |
| power, ir | pass; 101.2 mW at TT |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| slack | pass in both modes at SS and FF (+1.0 ps setup, +8.4 ps hold) |
| electrical | **fail**: 50 data pins over the 0.32 ns slew limit, worst 0.353 ns at SS; port buffers and the clk_scan and test_mode nets pass |

The verdict of the run was SIGNOFF FAIL, because the pending rows of rtl,
slack and port buffers still named post-3's misses. Those rows are removed,
and run again on the same build with `--only slack,electrical,rtl`, rtl and
slack pass and electrical stands open under its row.

## What is closed and what is open

Closed since post-3: setup at SS (+1.0 ps, extracted), the rtl comparison
(synthesis keeps every flop and its name), port buffers on scan_en, test_mode
and scan_out, the clk_scan and test_mode edges, the hand-off set with its
manifest and model check, and the reset tests of the specification.

Open, each listed in `signoff/pending`:
- clk_core insertion delay and skew: SLVT clock cells took the tree stage
  from 383 to 320 ps (`runs/clock-2.rst`), but the SRAM tap walk, allowed to
  climb twelve tree nets, hung two taps on the root mux's own net, which
  slowed every flop and spread the tree (361.3 ps mean, 129.8 ps skew);
- the skew schedule, with the spectrum and capture taps up to 81 ps early;
- slew on 50 data pins at 0.353 ns;
- the ECO stage's route, which stops on DRT-1231 on post-4, so `make signoff`
  stops at the ECO on this database.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass | `tb/nlc_tb.sv`, sign-off `bench` |
| gate-level simulation, synthesized and final netlist | all 12 runs pass from three random starts and all ones | sign-off `gatesim`, post-3 |
| coverage | 99.2% of lines, 96.9% of branches | sign-off `coverage`, post-3 |
| mutants | 29 of 30, and 17 of 20 in control logic | sign-off `mutants`, post-3 |
| four-state reset simulation | no control output unknown after reset | `make fourstate`, post-4 |
| scan shift through all 16 chains | pass on the final netlist | `make scan-shift`, post-4 without ECO |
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
chip team. post-4's set was built from its database without the ECO, and is not signed
off.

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
