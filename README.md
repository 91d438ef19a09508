# Epinal-ABD

Epinal-ABD is the extended-range access-burst detector of a GSM base-station
baseband. It takes the samples of three sectors with two diversity branches
each, finds access bursts at timing advances of 0 to 219 symbols, and reports
each one with its delay, peak-to-floor ratio, decoded data and parity check.
It is hardened as one flat IHP SG13G2 macro, `epinal_abd`, at 115 MHz at the
slow corner, with six 512x64 single-port SRAMs.

![routed layout](runs/layout.png)

The picture shows the routed design of run signoff-2: the three SRAM pairs on
the west edge with their channels, the correlator accumulators and the
equalizer metrics in their bit-sliced columns, and the north-east notch left
free for the uplink channel filter.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, modes func and shift, three corners | signoff-2 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.086 ns setup, +0.352 ns hold | signoff-2 |
| hold, fast corner | 50 ps uncertainty | +0.124 ns | signoff-2 |
| placed timing, slow corner | within 5% of the period (-0.43 ns) | +0.32 ns setup, ideal clocks, scan flops and 5% derates in | place stage of signoff-2 |
| APB clock | 20 ns, asynchronous | met in both modes | signoff-2 |
| port budgets | 3.5, 4.3 and 9 ns | met; port skew 0.054 ns | signoff-2 |
| window deadline | at most 14,375 cycles | 7,558 cycles, worst window | bench run `test=workload` |
| static IR drop | at most 3% per rail | 0.03% (0.37 mV) | signoff-2 |
| utilization of the notched core | 53% at RTL freeze | 53.05% frozen netlist; 55.4% placed | signoff-2 |
| outline | 1.4:1, notch 30% x 35% | 2,382.72 x 1,701.00 um, notch 714.72 x 597.24 um | signoff-2 |
| size | about 32,000 placed cells | 68,088 placed, 59,190 synthesized at LANES = 10 | signoff-2 |
| slice registers in place | every one | 1,696 of 1,696 after routing | signoff-2 |
| power, sustained workload | | 16.5 mW at the typical corner | signoff-2 |

The block is signed off by the sign-off command, and the project's own checks
(floorplan and layout, scan flush through the routed netlist, four-state reset
simulation, proof of the routed netlist against the RTL) pass on the same
layout. One target of the plan is missed: the design has about twice the
planned cell count at every value of `LANES`, because every unit came out
larger than the plan's estimate (`runs/trial_synthesis.rst`); `LANES` is set
to 10, the nearest, and no function was added or removed to move the count.
Global routing leaves 20 to 32 tracks over the adjusted capacity at the
memory corners, and detailed routing was run on that and finished clean
(`runs/signoff_pass.rst`).

The RTL is frozen at commit `dedeaae`; the outline follows from its measured
area (see the specification's RTL freeze section).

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
sign-off's lock, design, bench, coverage and mutant checks, the flow through
detailed placement, the floorplan check, the proof of the placed netlist
against the RTL, and the sign-off's early check on the placed layout.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
whole sign-off, then the project's own checks on the final layout. `make
handoff` writes the hand-off views (LEF, slow and fast Liberty, SPEF, netlist,
SDC, GDS) under `build/epinal_abd/handoff/`.

Stages are made with `make synth`, `make floorplan`, `make global_place`,
`make place`, `make cts`, `make route` and `make finish`; each stage saves its
database under `build/epinal_abd/` and is redone only when the content of its
inputs changes.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD, Yosys, Verilator and KLayout. The kit is IHP SG13G2, read from the
OpenROAD flow's platform folder (`FLOW_HOME`).
