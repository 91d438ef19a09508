# Epinal-ABD

Epinal-ABD is the extended-range access-burst detector of a GSM base-station
baseband. It takes the samples of three sectors with two diversity branches
each, finds access bursts at timing advances of 0 to 219 symbols, and reports
each one with its delay, peak-to-floor ratio, decoded data and parity check.
It is hardened as one flat IHP SG13G2 macro, `epinal_abd`, at 115 MHz at the
slow corner, with six 512x64 single-port SRAMs.

![placed layout](runs/layout.png)

The picture shows the placed design of run place-3: the SRAM pairs on the west
edge, the correlator accumulators and equalizer metrics in their bit-sliced
columns, and the north-east notch left free for the uplink channel filter.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | +0.53 ns setup slack after placement, ideal clocks | place-3 |
| window deadline | at most 14,375 cycles | 7,163 cycles, worst window | bench run `test=workload` |
| size | about 32,000 placed cells | 63,033 synthesized cells at LANES = 10 | trial-l10 |
| utilization of the notched core | 53% | 54.2% after placement | place-3 |
| outline | 1.4:1, notch 30% x 35% | 2,413.9 x 1,723.7 um, notch 0.300 x 0.351 | place-3 |
| static IR drop | at most 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | not run on a routed layout yet | |

The design is **not signed off**. The cell count is about twice the planned
size at every value of `LANES` (see `runs/trial_synthesis.rst`); `LANES` is set
to 10, the nearest. Open items stand in `signoff/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; top `epinal_abd` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | reset and scan checks of the project's own |
| `constraints/` | SDC for the flow and the sign-off modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and their settings |
| `scripts/` | floorplan and layout checks, GDS merge, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names a particular tool: see `tools/README.rst` |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command is `make ci` (the CI entry `.ci/run` calls it). It runs the
sign-off's lock, design, bench and mutant checks, the flow through detailed
placement, the floorplan check, equivalence of the placed netlist with the RTL,
and the sign-off's early check on the placed layout.

Stages are made with `make synth`, `make floorplan`, `make global_place`,
`make place`, and later stages as their scripts exist; each stage saves its
database under `build/epinal_abd/` and is redone only when the content of its
inputs changes.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD, Yosys, Verilator and KLayout. The kit is IHP SG13G2, read from the
OpenROAD flow's platform folder (`FLOW_HOME`).
