# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Floorplan of the routed nlc: macros by function, the fuse keep-out and the pin sides](runs/nlc_layout.png)

The design is **not signed off**. The last whole run is post-5
(`runs/post-5.rst`): one `make signoff` from a clean clone of 0b2ec27, taken
to ffd97a6 before the ECO pass that made its final database (the commits
between change only the ECO stage and documents). It reached GDS with the ECO routed to 0 violations, the views,
the hand-off set and the whole sign-off. `signoff run --record` passes 26
checks and fails two: slack, on hold in shift mode at FF (-2.4 ps on one AXI input
path), and electrical only because its pending row named post-4's slew miss,
which post-5 no longer has. Of the project's own scripts, every target
passes but the skew schedule (up to 18.4 ps late at SS and 21.3 ps early at
FF against 15 ps). Both misses stand in `signoff/pending` with their figure
and cause. `signoff run --release` on the same build passes 27 checks (record
among them) and gives SIGNOFF FAIL for the same two, so no release is made.
With the pending rows corrected, `signoff run --only slack,electrical` on
the same build passes electrical and leaves slack open under its row.

The RTL is frozen at 2676197 (`rtl/` has not changed since). The outline,
256.608 x 160.380 um, was computed from the frozen netlist at 53% and 1.6:1
and is fixed in `flow/pnr.mk`.

## Targets and measured results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | post-5, ffd97a6 | met |
| setup at SS, func | WNS >= 0 at 909 ps | +8.8 ps, extracted | post-5, sign-off `slack` | met |
| setup at SS, shift | WNS >= 0 at 10 ns | +846.1 ps, extracted | post-5, sign-off `slack` | met |
| hold at SS and FF, func | WNS >= 0 | +5.5 ps at FF, +30.1 ps at SS, extracted | post-5, sign-off `slack` | met |
| hold at SS and FF, shift | WNS >= 0 | -2.4 ps at FF on 2 of 30,660 endpoints (s_axi_wdata[1]), +8.0 ps at SS | post-5, sign-off `slack` | missed |
| clk_core insertion delay | <= 350 ps at flops without an offset | 310.8 ps mean, 342.8 ps max at SS (post-4: 361.3 and 408.1 ps); 222.9 ps mean at FF | post-5, `make targets` | met |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 53.7 ps at SS, 54.0 ps at FF; clk_cfg 14.7 ps; clk_cfg against clk_core 36.6 ps | post-5, `make targets` | met |
| skew schedule | routed latency within 15 ps of intended | up to 18.4 ps late at SS (accumulator banks) and 21.3 ps early at FF (FFT stage 1) | post-5, `make targets` | missed |
| hold buffers | < 10% of standard-cell area | 3.32% (4,764 cells) | post-5, `make targets` | met |
| SLVT share | <= 25% of cells | 1.12% | post-5, `make targets` | met |
| outline | 1.6:1 at 53% starting utilization | 256.608 x 160.380 um, 53.04% | post-5, `make targets` | met, frozen |
| keep-out | 30 x 24 um through M7, north centre | open on M1 to M7 in the abstract | post-5, `make handoff` | met |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | post-5, sign-off `routing` | met |
| static IR drop | <= 2.5% per rail | 2.02% on VDD, 2.28% on VSS | post-5, sign-off `ir` | met |
| slew | <= 0.32 ns | 0.281 ns at SS, 0.293 ns at FF (post-4: 0.353 ns) | post-5, sign-off `electrical` | met |
| cells | <= 100,000 (the specification's ceiling) | 70,318 synthesized, 74,037 final | post-5 | met |

The figures come from `runs/` (table in `runs/index.rst`, sign-off figures in
`runs/signoff.csv`). Every timing figure rests on the typical-only SRAM views
and is an estimate.

## Sign-off of post-5

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass; rtl proves all 80 outputs, the rest of the next states equal over 64 random runs |
| placement, macros, grid, routing, drc, lvs | pass; 0 router violations |
| power, ir | pass; 101.1 mW at TT in the sustained workload |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| slack | **fail**: hold in shift mode, -2.4 ps at FF and -0.08 ps at TT, s_axi_wdata[1] to u_regs.wdata[1]_reg; setup and hold in func mode pass (+8.8 ps, +5.5 ps) |
| electrical | pass on every item (worst slew 0.293 ns at FF); fails only because its pending row from post-4 matched nothing, and the row is removed |

## What is closed and what is open

Closed by post-5:
- the clk_core insertion delay (310.8 ps mean, 342.8 ps at the latest flop)
  and skew (53.7 ps), because no SRAM tap hangs on a root mux's net any more;
- the data-pin slew, because the ECO splits the one net that no size of its
  driver could bring under the limit;
- the ECO route, which now takes off the nets of a cell whose pin has no
  access point and routes again.

Setup at SS in func mode stays met (+8.8 ps). Closed earlier: the rtl
comparison, port buffers on scan_en, test_mode and scan_out, the clk_scan
and test_mode edges, the hand-off set with its manifest and model check, and
the reset tests of the specification.

Open, each listed in `signoff/pending`:
- hold in shift mode at FF: an AXI input's hold path runs from the
  clk_scan reference flop on the clk_core tree to a flop on the clk_cfg
  tree, 47 ps later at FF. The ECO repairs hold in func mode only, and a
  shift-mode session in the ECO is the fix;
- the skew schedule, after three attempts (`runs/post-5.rst`): the FFT
  taps' latency falls further from SS to FF than the flops' does, so sizing
  trades one corner for the other, and the far accumulator bank's tap is
  22 ps late at the tree stage from the best tree net.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass | `tb/nlc_tb.sv`, sign-off `bench` |
| gate-level simulation, synthesized and final netlist | all 12 runs pass from three random starts and all ones | sign-off `gatesim`, post-5 |
| coverage | 99.2% of lines, 96.9% of branches | sign-off `coverage`, post-5 |
| mutants | 29 of 30, and 17 of 20 in control logic | sign-off `mutants`, post-5 |
| four-state reset simulation | no control output unknown after reset | `make fourstate`, post-5 |
| scan shift through all 16 chains | pass on the final netlist | `make scan-shift`, post-5 |
| floorplan and scan targets | pass | `make check_floorplan`, CI |
| early sign-off on the placed database | lock, placement, constrained, exceptions and sdc pass | `make early`, CI |
| clock, schedule, hold-buffer, Vt and utilization targets | see the targets table | `make targets`, post-5 |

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
| `make signoff` | the whole flow to GDS and the views, the project's own scripts and a full `signoff run --record` (about three and a half hours on 15 cores) |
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
chip team. post-5's set comes from its final database, with the ECO, and is
not signed off.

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
