# Madrona-NLC

Madrona-NLC is the background nonlinearity coefficient estimator of one
RF-sampling ADC channel. It captures records of 2,048 corrected 14-bit samples,
forms each sample's square and cube, transforms the residual and both basis
streams with one 512-point FFT, correlates them in the empty bands that a bin
map selects, and once a record moves the corrector's second- and third-order
coefficients by a fraction of the error it measures. It is one flat block,
`nlc`, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Placed nlc](runs/nlc_place.png)

The design is **not signed off**. It is placed at full size with scan and
taken through the clock tree and global routing. Detailed routing reaches every
pin but had not converged (1,462 violations after three iterations of
post-2), so the GDS and the whole sign-off run are the next work, and the
clock tree misses its insertion, skew and schedule targets.

## Targets and measured results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput | a record every 10,752 cycles | 10,752 (bench `workload`) | `make bench`, e160f18 | met |
| setup at SS, func | WNS >= 0 at 909 ps | -40.9 ps at placement, ideal clocks; -6.2 ps after the tree and global route | place-2, 2676197; post-1, e670e77 netlist | open |
| setup at SS, shift | WNS >= 0 at 10 ns | +824.7 ps at placement | place-2, 2676197 | met before the tree |
| hold at SS and FF, both modes | WNS >= 0 | +5.0 ps at FF in func, +5.0 ps in shift, after global route and repair | post-1, e670e77 netlist | met at global route, not routed |
| clk_core insertion delay | <= 350 ps at flops without an offset | 434 ps mean, 473 ps max at SS with global-route parasitics | post-1, `make targets` | missed |
| clock skew | <= 80 ps apart from scheduled offsets | clk_core 87.3 ps at SS, 83.9 ps at FF; clk_cfg 25.5 ps | post-1, `make targets` | missed |
| skew schedule | routed latency within 15 ps of intended | up to 51 ps early at SS, 54 ps at FF | post-1, `make targets` | missed |
| hold buffers | < 10% of standard-cell area | 2.27% (3,199 cells) | post-1, `make targets` | met at global route |
| SLVT share | <= 25% of cells | 0.76% | post-1, `make targets` | met at global route |
| outline | 1.6:1 at 53% starting utilization | 1.6000, 53.00% | place-2, 2676197 | met |
| keep-out | 30 x 24 um through M7, north centre | empty of cells and M1 to M7 shapes | place-2, 2676197 | met |
| signal layers | M1 to M7, M8 and M9 power | set in the flow; not routed yet | | open |
| static IR drop | <= 2.5% per rail | not run | | open |
| cells | <= 100,000 (limits file) | 70,035 synthesized | place-2, 2676197 | met |

The figures come from `runs/` (table in `runs/index.rst`). Every timing
figure rests on the typical-only SRAM views and is an estimate.

## Verification

| check | result | where |
|---|---|---|
| reference model tests | 31 passed | `model/test_model.py` |
| top-level testbench, 12 runs | all pass, 5.7 s of simulation | `tb/nlc_tb.sv`, `signoff --only bench` |
| gate-level simulation of the synthesized netlist | all 12 runs pass from random and all-ones starts | sign-off `gatesim` (routed netlist not yet) |
| coverage | passes (90% of lines and branches) | sign-off `coverage` |
| mutants | 29 of 30, and 17 of 20 in control logic | sign-off `mutants` |
| four-state reset simulation | no control output unknown after reset | `make fourstate` |
| scan shift through all 16 chains | pass on the placed netlist | `make scan-shift` |
| floorplan and scan targets | pass | `make check_floorplan` |
| early sign-off on the placed database | lock, placement, constrained, exceptions and sdc pass | `make early` |
| clock, schedule, hold-buffer, Vt and utilization targets | see the table above | `make targets` |

Mutant survivors that no test can reach, because they change nothing at any
output: the imaginary half of FFT stage 1's second delay-line word, which the
real input keeps at zero (written and never read back); bit 4 of the solver's
conditioning shift count, which COND_M <= 15 never reaches; and two extra
register-file read enables in accumulator bank 1 whose data is never selected.

## Building

The project needs the tools installed on the build machine: `signoff` (the
sign-off command, in `/opt/signoff`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make and Python 3 with numpy and
pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off's lock, design, bench, coverage and mutants checks, the four-state simulation, and the flow through placement with its timing, floorplan and early sign-off checks (about 30 minutes) |
| `make synth`, `make place`, `make timing` | the flow up to a stage |
| `make signoff` | the whole flow to GDS, the project's own scripts and a full `signoff run` (hours) |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification), the interface, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and the scenario generator |
| `tb/` | the top-level testbench and the macro models |
| `tests/` | vectors (`tests/cases`), four-state and scan-shift benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and view stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | run records, the run table and the layout picture |
