# Epinal-ABD

Epinal-ABD is the extended-range access-burst detector of a GSM base-station
baseband. It takes the samples of three sectors with two diversity branches
each, finds access bursts at timing advances of 0 to 219 symbols, and reports
each one with its delay, peak-to-floor ratio, decoded data and parity check.
It is hardened as one flat IHP SG13G2 macro, `epinal_abd`, at 115 MHz at the
slow corner, with six 512x64 single-port SRAMs.

![routed layout](runs/layout.png)

The picture shows the routed design of run signoff-4: the three SRAM pairs on
the west edge with their channels, the correlator accumulators and the
equalizer metrics in their bit-sliced columns, and the north-east notch left
free for the uplink channel filter.

## Release 1.1

Release 1.1 adds a lock for each sector: a base station can take one sector
out of service while the other two keep running (`LOCK`, bits 18:16 of
`CONTROL`; `ID` reads `0x41424402`). It is made the way a change is made
after the layout is released, as a scripted ECO on the routed database of
release 1.0 (`make eco`), and release 1.0 is rebuilt unchanged beside it.
The frozen RTL, model and testbench stay as they are; the change is the
patches in `eco/`, applied to a copy. Its figures come from run rebuild-2,
`make signoff` on a clean checkout of commit `2b40b2d`, which built release
1.0 to the figures of signoff-4 and then release 1.1; later commits change
the order of the CI steps, documents and records only. `runs/eco.rst` is the
ECO's record and `doc/release.rst` the release note.

| target | specification | release 1.1 | run |
|---|---|---|---|
| sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded | rebuild-2 |
| cells added | at most twice the patch's 92 synthesized cells (184) | 112 added (19 registers, 73 logic, 15 fanout buffers, 5 clock leaf drivers), 24 removed | rebuild-2 |
| cells of release 1.0 moved | none | none; pins, pin order, outline, placement and clock tree frozen against release 1.0 | rebuild-2 |
| core clock, slow corner | 8.695 ns | +0.889 ns setup, +0.339 ns hold | rebuild-2 |
| hold, fast corner | 50 ps uncertainty | +0.126 ns | rebuild-2 |
| lock at 0 | bit-identical to release 1.0 at every port, apart from `ID` | every output equal in every cycle of the twelve release 1.0 runs | lockstep check |
| hand-off views | as release 1.0's, same pins | views read back and checked; LEF size and pin shapes equal to release 1.0's | rebuild-2 |

## Release 1.0

Release 1.0's figures come from run signoff-4 on the layout built from
commit `3d48f6d` (RTL frozen at `dedeaae`), and the hand-off views from run
handoff-1 on that layout. Run rebuild-1, `make signoff` and `make handoff` on
a clean checkout of commit `010429b`, whose constraints differ only in
comments, reproduced every figure (`runs/release_rebuild.rst`). Release 1.1
leaves its layout scripts, RTL and constraints as they were, and run
rebuild-2 built it again to the same figures. `doc/release.rst` lists the
contents and how to rebuild them. The table below is release 1.0's.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, modes func and shift, three corners | signoff-4 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.889 ns setup, +0.339 ns hold | signoff-4 |
| setup margin for later changes | at least 0.2 ns at the slow corner | +0.889 ns | signoff-4 |
| hold, fast corner | 50 ps uncertainty | +0.126 ns | signoff-4 |
| flow against sign-off | within about 50 ps at each corner | within 1 ps at slow setup and hold and fast hold; 57 ps at fast setup (listed open) | signoff-4 |
| APB clock | 20 ns, asynchronous | met in both modes | signoff-4 |
| port budgets | 3.5, 4.3 and 9 ns | met; port skew 0.141 ns | signoff-4 |
| window deadline | at most 14,375 cycles | 7,558 cycles, worst window | bench run `test=workload` |
| static IR drop | at most 3% per rail | 0.03% (0.38 mV) | signoff-4 |
| clock gating | throughout | 1,119 gates; 7,402 of 7,925 flops behind a gate | signoff-4 |
| power, sustained workload | | 7.54 mW at the typical corner, 4.44 mW of it in the clock network (16.5 and 5.5 mW before gating) | signoff-4 |
| utilization of the notched core | 53% at RTL freeze | outline 53.05% with the frozen netlist; gated netlist 50.4%; 53.4% placed | signoff-4 |
| outline | 1.4:1, notch 30% x 35% | 2,382.72 x 1,701.00 um, notch 714.72 x 597.24 um, bounding box 4,053,007 um2 | signoff-4 |
| size | about 32,000 placed cells first estimated; corrected to about 68,000 at LANES = 10 by the trial synthesis | 58,012 placed, 46,056 synthesized | signoff-4 |
| slice registers in place | every one | 1,696 of 1,696 after routing | signoff-4 |
| hand-off views | by mode and corner, each read back | 4 SDCs read back clean; 4 models within 1% or 5 ps of flat timing at every port; LEF pins match GDS and netlist | handoff-1 |

The block is signed off by the sign-off command, and the project's own checks
(floorplan, layout and clock gate checks, scan flush through the routed
netlist, four-state reset checks of the RTL and the routed netlist, a
four-state run of the sustained workload on the routed netlist, proof of the
routed netlist against the RTL) pass on the same layout. The first size
estimate of about 32,000 placed cells was corrected to the trial synthesis,
since every unit came out about twice its estimate in a kit without a
full-adder cell (`runs/trial_synthesis.rst`); `LANES` is 10, the nearest
setting, and no function was added or removed to move the count.

Open, and listed in `signoff/pending`: the flow's routed setup at the fast
corner reads 57 ps under the sign-off's, because the layout tool leaves out
the reference pin's latency of the port budgets at that corner; and capture
(`test_mode` high, `scan_en` low) is not timed as a mode of its own, since the
tester changes the test inputs and resets with the clocks stopped. The seven
surviving mutants of the sign-off's draw are equivalent by the reasons in
`doc/verification.rst`, which are argued and simulated, not proved.

The records of the closure are `runs/clock_gating.rst` and
`runs/timing_closure.rst`; the run table is `runs/runs.csv`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, design review, integration notes, release note |
| `rtl/` | SystemVerilog, one module per file; top `epinal_abd` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | reset, scan and lockstep checks of the project's own |
| `eco/` | release 1.1: the patches of the RTL, model and testbench, the ECO's plan and layout scripts |
| `constraints/` | SDC for the flow and the sign-off modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and their settings |
| `scripts/` | floorplan, layout and clock gate checks, extraction, hand-off checks, GDS merge, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | everything that names a particular tool: see `tools/README.rst` |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command is `make ci` (the CI entry `.ci/run` calls it). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through
detailed placement, the floorplan and clock gate checks, the proof of the
placed netlist against the RTL, and the sign-off's early check on the placed
layout, then release 1.1's lock, design and bench checks on the patched copy.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
whole sign-off, then the project's own checks on the final layout; it then
makes release 1.1 by the ECO (`make eco`), runs its sign-off
(`signoff/epinal_abd_eco.toml`) and its own checks: the frozen exceptions
against the ECO's changes, the lockstep check of release 1.0 against the
patched RTL, the reset, scan and clock gate checks on the ECO's netlist and
layout, and the proof of the ECO netlist against the patched RTL. `make
eco_handoff` writes release 1.1's views under `build/epinal_abd_eco/handoff/`.
`make handoff` writes the hand-off views under `build/epinal_abd/handoff/` (LEF,
GDS, netlist, SPEF at the slow and fast corners, and an SDC and a timing
model for each mode at each of them), reads each SDC back, compares each
model with flat timing, checks the LEF's pins against the GDS and the
netlist, and measures the clock insertion delay; `doc/integration.rst`
describes them.

Stages are made with `make synth`, `make floorplan`, `make global_place`,
`make place`, `make cts`, `make route` and `make finish`; each stage saves its
database under `build/epinal_abd/` and is redone only when the content of its
inputs changes.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD, Yosys, Verilator and KLayout. The kit is IHP SG13G2, read from the
OpenROAD flow's platform folder (`FLOW_HOME`).
