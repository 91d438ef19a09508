# Epinal-ABD

Epinal-ABD is the extended-range access-burst detector of a GSM base-station
baseband. It takes the samples of three sectors with two diversity branches
each, finds access bursts at timing advances of 0 to 219 symbols, and reports
each one with its delay, peak-to-floor ratio, decoded data and parity check.
It is hardened as one flat IHP SG13G2 macro, `epinal_abd`, at 115 MHz at the
slow corner, with six 512x64 single-port SRAMs.

![routed layout of release 2.3](runs/layout_release_2_3.png)

The picture shows the routed design of release 2.3 as run signoff-25 signed
it off: the three SRAM pairs on the west edge with their channels, the
correlator accumulators and the equalizer metrics in their bit-sliced
columns, and the north-east notch left free for the uplink channel filter.
The 33 groups of spare cells and the unit clock gates are drawn in red.

## Release 2.3

Release 2.3 repairs one defect of release 2.2 and is laid out anew from its
RTL in the frozen outline, with release 2.2's pins and spare cells. A
complete pair that was not accepted is dropped when its path ends the first
slot of a newer pair, so such a pair between windows costs its path no
window. `ID` reads `0x41424405`. The specification, interface description
and design review (row D3) state the rule, and `doc/release.rst` lists the
differences from earlier releases. The place stage keeps the buffer between
each port and its logic.

Release 2.3 is signed off by run signoff-25, `make signoff
SIGNOFF_ARGS=--record` on the working tree of commit `f94372c`: SIGNOFF PASS
with every goal met, and every own check that `make signoff` runs passed on
the final layout. `make handoff` then wrote the views and every hand-off
check passed (run handoff-25). `runs/release_2_3.rst` is the record of the
runs. The release commit `c97e797` holds the record in `runs/signoff.csv`,
and `git checkout c97e797 && make signoff && make handoff` rebuilds the
release. On a clean clone of that commit it did so with SIGNOFF PASS, the
record check holding all 17 figures, every own and hand-off check passing,
and the routed DEF and netlist byte for byte signoff-25's (run
rebuild-23).

Since the release commit the bench has one more run, `window_count`, in the
eleventh simulation after `stall`. It closes 33,109 windows and reads
`WINDOWS` at and above 32,768, the first count with bit 15 set, which no
run reached before. `make bench_faults` shows it failing on a `WINDOWS`
read that loses bit 15 (`tests/faults/windows_top_bit.patch`), and CI runs
it. The RTL and layout are release 2.3's: `make signoff` with the new bench,
on the tree of commit `035211b`, gave SIGNOFF PASS with the record check
holding all 17 figures of release 2.3, and every own check passed (run
signoff-26).

| target | specification | release 2.3 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable | signoff-25 |
| power, sustained workload, typical corner | at most 4.5 mW | 2.69 mW, 1.27 mW of it in the clock network (release 2.2: 2.73 and 1.26 mW) | signoff-25 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.796 ns setup, +0.390 ns hold | signoff-25 |
| setup margin for later changes | at least 0.2 ns at the slow corner | +0.796 ns | signoff-25 |
| hold, fast corner | 50 ps uncertainty | +0.136 ns | signoff-25 |
| port skew, slow corner | at most 0.5 ns (`clk`) | 0.081 ns | signoff-25 |
| flow against sign-off | within about 50 ps at each corner | 2 ps at slow setup, 0 ps at slow hold, 5 ps at fast hold and 42 ps at fast setup, the flow the tighter | signoff-25 |
| window deadline | at most 14,375 cycles | 7,558 cycles, worst window | bench run `test=workload` in signoff-25 |
| a pair that is not accepted between windows | costs its path no window | `MISSING` 0x00 and every sector's burst reported in all 144 cases, the short pair on each path with that path 1 to 24 samples late; all 144 fail on release 2.2's RTL | bench run `test=short_pair` in signoff-25 |
| one path's stray `s_axis_tlast` | costs that path that window only | `MISSING` 0x01 and both healthy sectors' bursts reported, stray on samples 3, 14 and 30 of the first slot and 14 of the second | bench run `test=stray_last` in signoff-25 |
| function against release 2.2 | changed only where the repair applies, and in `ID` | every port equal in every cycle of both clocks in all twelve simulations up to the first window of `short_pair`, with release 2.2's `ID` set to the new value | lockstep-22 |
| held words through resets | never change from the request's rise to the other side's copy | no change in the twelve simulations | `make held_words` in signoff-25 |
| unit clock gates | change no port | every output equal to the open-gate copy in every cycle of both clocks, twelve simulations | `make lockstep` in signoff-25 |
| inferred clock gates | within 100 um of the centre of their registers | worst 71.5 um | floorplan check in signoff-25 |
| outline | release 1.0's | 2,382.72 x 1,701.00 um, notch 714.72 x 597.24 um; the frozen netlist fills 53.05% of the notched core, the placed cells 53.9% | signoff-25 |
| size | about 32,000 placed cells first estimated; about 68,000 at LANES = 10 by the trial synthesis | 57,993 placed, 462 of them spare and tie cells; 46,432 synthesized | signoff-25 |
| hand-off views | by mode and corner, each read back; LEF size and pins as release 1.1's | 4 SDCs read back clean; 4 models within 1% or 5 ps of flat timing at every port (largest +11.8 ps of 26.1 allowed); LEF size and every pin shape equal to release 1.1's | handoff-25 |
| CI | aim of 20 min | 9 min 38 s on a clean clone alone, 13 min 30 s beside a whole sign-off | ci-16, ci-15 |

Open items stand in `tb/pending` with their figures and causes: capture mode
is not timed as a mode of its own; a lost reset of three lock registers is
seen by no run; and the seven surviving mutants of the sign-off's draw, each
equivalent by the reason in `doc/verification.rst`. The flow's fast-corner
setup, listed open in earlier releases, now reads 42 ps tighter than the
sign-off's, within the aim, and its row is closed; on earlier layouts the
cause was the latency of the port budgets' reference pin, which the layout
tool leaves out at that corner, and it was not traced again. Known
weaknesses, not open items: the twelve simulations take 122 s in the
sign-off's bench check (run signoff-26; 67 s in signoff-25, before
`window_count`), above the 40 s that the sign-off advises. Timed one by one
on the same machine, the simulation with `short_pair` takes about 52 s and
`window_count`, which must close 32,768 windows within the sample stream's
limits, about 22 s (run bench-26); so the gate-level and mutant checks,
which repeat them, take longer (signoff-26 reports them at 1,933 s and
2,279 s, signoff-25 at 1,380 s and 1,410 s); the bench's `stray_last` test
sends one sample per cycle on six paths, above the specification's limit of
64 samples of a path in any 700 cycles, as the defect's own case did; the
held words are watched by a harness around the bench (`make held_words`),
since the sign-off's bench may not reach inside the design; and the split
of the inferred gates never cuts a group of fewer than six bits, so a gate
whose group holds a far register stands off the rest of its registers (the
worst is 71.5 um from their centre).

## Release 2.2

Release 2.2's layout is pictured in `runs/layout_release_2_2.png`.

Release 2.2 repairs two defects of release 2.1 and is laid out anew from its
RTL in the frozen outline, with the pins and spare cells of release 2.0.

* A window's late close now counts only from a complete, accepted pair. Before,
  one path's stray `s_axis_tlast` made a short pair that closed the window
  32 samples later, while the other paths were still in their second slots,
  so every path was missing and the bursts of the healthy sectors were lost.
  Now only that path is missing.
* The configuration transfer register and the status word load only while
  their own side's reset is released. Before, both reloaded throughout their
  side's reset while the other side could still copy them, so the core could
  take a set that was never committed and a `STATUS` read could show a value
  that no snapshot held.

`LOCKED` (`STATUS` bits 6:4), which release 2.1 added in the metal layers, is
part of the RTL, and `ID` reads `0x41424404`. The specification, interface
description and design review (rows D1 and D2) state the repaired rules, and
`doc/release.rst` lists the differences from earlier releases.

Release 2.2 is signed off by run signoff-23, `make signoff
SIGNOFF_ARGS=--record` on the working tree of commit `ec04131`: SIGNOFF PASS
with every goal met, and every own check that `make signoff` runs passed on
the final layout. `make handoff` then wrote the views and every hand-off
check passed (run handoff-23). The first whole run of the new layout
(signoff-22) passed the sign-off but failed the floorplan check on one
inferred clock gate, which the tree builder had moved 174 um from its
registers; `runs/release_2_2.rst` is the record of the runs. A clean clone
rebuilt the layout to the same routed DEF and netlist, byte for byte, and to
the same GDS apart from its dates (run rebuild-22); the sign-off was not run
again on it. The release commit `b068323` holds the record in
`runs/signoff.csv`, and `git checkout b068323 && make signoff && make
handoff` rebuilds the release.

| target | specification | release 2.2 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable | signoff-23 |
| power, sustained workload, typical corner | at most 4.5 mW | 2.73 mW, 1.26 mW of it in the clock network (release 2.1: 2.74 and 1.38 mW) | signoff-23 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.837 ns setup, +0.358 ns hold | signoff-23 |
| setup margin for later changes | at least 0.2 ns at the slow corner | +0.837 ns | signoff-23 |
| hold, fast corner | 50 ps uncertainty | +0.136 ns | signoff-23 |
| port skew, slow corner | at most 0.5 ns (`clk`) | 0.131 ns | signoff-23 |
| flow against sign-off | within about 50 ps at each corner | 0 ps at slow setup and hold, 3 ps at fast hold; 88 ps at fast setup, the flow the tighter (listed open) | signoff-23 |
| window deadline | at most 14,375 cycles | 7,558 cycles, worst window | bench run `test=workload` in signoff-23 |
| one path's stray `s_axis_tlast` | costs that path that window only | `MISSING` 0x01 and both healthy sectors' bursts reported, stray on samples 3, 14 and 30 of the first slot and 14 of the second; fails on the old close rule | bench run `test=stray_last` in signoff-23 |
| held words through resets | never change from the request's rise to the other side's copy | no change in the twelve runs, reset of the sending side in each cycle of a transfer (`test=crossing_resets`); a change in 5 of 12 runs with the old load terms | `make held_words`, `make held_words_broken` in ci-13 |
| unit clock gates | change no port | every output equal to the open-gate copy in every cycle of both clocks, twelve runs | `make lockstep` in signoff-23 |
| inferred clock gates | within 100 um of the centre of their registers | worst 50.5 um | floorplan check in signoff-23 |
| outline | release 1.0's | 2,382.72 x 1,701.00 um, notch 714.72 x 597.24 um; the frozen netlist fills 53.05% of the notched core, the placed cells 54.1% | signoff-23 |
| size | about 32,000 placed cells first estimated; about 68,000 at LANES = 10 by the trial synthesis | 58,548 placed, 462 of them spare and tie cells; 46,374 synthesized | signoff-23 |
| hand-off views | by mode and corner, each read back; LEF size and pins as release 1.1's | 4 SDCs read back clean; 4 models within 1% or 5 ps of flat timing at every port (worst +7.4 ps of 25.7 allowed); LEF size and every pin shape equal to release 1.1's | handoff-23 |
| CI | aim of 20 min | 9 min 26 s on a clean clone beside a whole sign-off, 7 min 33 s alone | ci-13, ci-14 |

Open items stand in `tb/pending` with their figures and causes: capture mode
is not timed as a mode of its own; the flow's fast-corner setup
reads tighter than the sign-off's; a lost reset of three lock registers is
seen by no run; and the seven surviving mutants of the sign-off's draw, each
equivalent by the reason in `doc/verification.rst`. Known weaknesses, not
open items: the bench's `stray_last` test sends one sample per cycle on six
paths, above the specification's limit of 64 samples of a path in any 700
cycles, as the defect's own case did; the held words are watched by a
harness around the bench (`make held_words`), since the sign-off's bench may
not reach inside the design, so the sign-off's own runs of the bench cannot
see a held word change; and the split of the inferred gates never cuts a
group of fewer than six bits, so a gate whose group holds a far register
stands off the rest of its registers (the worst is 50.5 um from their
centre).

## Release 2.1

Release 2.1's layout is pictured in `runs/layout_release_2_1.png`, with the
32 spare cells that its ECO took in red. Its ECO stage stays in `eco/`, with
its lockstep harness and broken patch in `tests/` and its sign-off
configuration `signoff/epinal_abd_eco.toml`, and runs at its release commit
`8b6f63a`; it is not part of the build or CI of release 2.2.

Release 2.1 makes the sector lock in effect readable: `STATUS` bits 6:4 are
`LOCKED`, the lock of the window that the core last started to process, and
`ID` reads `0x41424403`. It is made as the next respin of a released block
would be, in the metal layers of release 2.0's routed database with its
spare cells (`make eco`), and release 2.0 is rebuilt unchanged beside it.
The change is `eco/rtl.patch` with `eco/model.patch` and `eco/tb.patch`,
applied by make to copies of `rtl/`, `model/` and `tb/`. In `func` every
other output bit equals release 2.0's in every cycle; in `shift` chains 6
and 7 are three flops longer.

Release 2.1 is signed off by run rebuild-21: on a clean checkout, `make
signoff` built and signed off release 2.0 (SIGNOFF PASS, record 17 of 17
against signoff-20-3) and its own checks passed, and after the checkout was
brought to the ECO's commit, which changes no file of release 2.0, `make
eco_signoff ECO_SIGNOFF_ARGS=--record` built release 2.1 by the ECO and
gave SIGNOFF PASS with the frozen checks and goals, and every own check on
the ECO's layout passed. `make eco_handoff` wrote release 2.1's views, and
every hand-off check passed (run handoff-21). Its release commit `8b6f63a`
holds the record in `runs/signoff.csv`. `runs/eco_release_2_1.rst` is the
ECO's record with every round, and `doc/release.rst` the release note.

| target | specification | release 2.1 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | rebuild-21 |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | rebuild-21 |
| nets rerouted | the 81 whose pins changed and the 4 neighbours measured (85) | 85 | rebuild-21 |
| base layers, placement, pins, outline, clock tree | release 2.0's | unchanged, the 6 taken flops and 1 leaf buffer of the clock tree excepted; TopMetal1 and its vias unchanged | rebuild-21 |
| spare cells | taken from release 2.0's 330 | 32 taken (6 flops, 19 gates of the patch, 7 buffers for splits and a leaf), 298 left | rebuild-21 |
| power, sustained workload, typical corner | at most 4.5 mW | 2.74 mW, 1.38 mW of it in the clock network (release 2.0: 2.73 and 1.37 mW) | rebuild-21 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.906 ns setup, +0.307 ns hold | rebuild-21 |
| hold, fast corner | 50 ps uncertainty | +0.099 ns | rebuild-21 |
| port skew, slow corner | at most 0.5 ns (`clk`) | 0.089 ns | rebuild-21 |
| `LOCKED` and `ID` | as the specification's Sector lock and Clocks and resets | every `STATUS` read of the twelve runs checked against the model, four runs added | release 2.1's bench in rebuild-21 |
| function against release 2.0 | every other output bit in every cycle in `func` | equal in every cycle of both clocks in all twelve runs; only `apb_prdata` 6:4 after a `STATUS` setup phase and bit 0 after an `ID` one differ | `make eco_lockstep` in rebuild-21 |
| hand-off views | release 2.0's size and pins | 4 SDCs read back clean; 4 models within 1.2 ps of flat timing at every port; LEF size and every pin shape equal to the pin table | handoff-21 |
| CI | aim of 20 min | 42 min 30 s and 44 min 25 s, set by the two benches' builds side by side; listed open (`ci_time`) | ci-10, ci-11 |

Open items stand in `tb/pending`. Known weaknesses: a copy of the RTL that
reads `LOCKED` from the core's lock directly, past the snapshot, passes every
run of release 2.1's bench, since it differs for at most a `pclk` cycle
within the model's allowance; the lockstep check allows any value in the
changed bits, whose values the patched bench checks; the router moved four
nets beside the changed ones, which the ECO does not hold; the ECO stage has
no hold repair of its own, so a hold miss would stop at the sign-off; and
release 2.1's sign-off plants no fault (its `faults` check is not
applicable), since release 2.0's planted fault patches `rtl/`, which the
patched copy does not read.

## Release 2.0

Release 2.0 is the next base of the block, a new layout in release 1.0's
outline. It takes release 1.1's sector lock into the RTL, cuts the power of
the sustained workload from 7.57 to 2.73 mW with unit clock gates at the
root of each unit's part of the clock tree and SRAM read registers that load
only after a read, and carries 330 spare cells for later ECOs. Its function,
register map and `ID` (`0x41424402`) are release 1.1's, and every port in
every cycle equals release 1.1's.

Release 2.0 is signed off by run signoff-20-3: `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit `441cd80` gave SIGNOFF
PASS with every goal met, and every own check that `make signoff` runs
passed on the final layout; `make handoff` on it then wrote the views, and
every hand-off check passed (run handoff-20-3). A clean checkout of the
release commit then rebuilt it with `make signoff` and `make handoff`: SIGNOFF
PASS with the record check holding every figure to signoff-20-3's, and every
own and hand-off check passed again (run rebuild-20). The first two whole runs
failed (signoff-20-1 on the pin places, signoff-20-2 on port skew);
`runs/signoff_release_2_0.rst` is the sign-off record with every round,
`runs/power.rst` the power record and `doc/release.rst` the release note.

| target | specification | release 2.0 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; lock, frozen, rebuilt, levels and record not applicable; rebuilt from the release commit with the record compared, 30 passed | signoff-20-3, rebuild-20 |
| power, sustained workload, typical corner | at most 4.5 mW | 2.73 mW, 1.37 mW of it in the clock network (release 1.1: 7.57 and 4.45 mW) | signoff-20-3 |
| core clock, slow corner | 8.695 ns (115 MHz) | +0.906 ns setup, +0.307 ns hold | signoff-20-3 |
| setup margin for later changes | at least 0.2 ns at the slow corner | +0.906 ns | signoff-20-3 |
| hold, fast corner | 50 ps uncertainty | +0.130 ns | signoff-20-3 |
| port skew, slow corner | at most 0.5 ns (`clk`) and 0.6 ns (`pclk`) | 0.088 ns and 0.017 ns | signoff-20-3 |
| unit gate enables | timed in both modes at both corners | least setup slack 2.33 ns (capture gate, slow corner); every gate met | `make unit_gate_timing` in signoff-20-3 |
| flow against sign-off | within about 50 ps at each corner | 0 ps at slow setup and hold and at fast hold; 60 ps at fast setup, the flow the tighter, at an output (listed open) | signoff-20-3 |
| window deadline | at most 14,375 cycles | 7,558 cycles, worst window | bench run `test=workload` |
| function against release 1.1 | every port in every cycle | equal in every cycle of both clocks in all twelve runs | `make lockstep` in signoff-20-3 |
| outline | release 1.0's | 2,382.72 x 1,701.00 um, notch 714.72 x 597.24 um; the frozen netlist fills 53.05% of the notched core, release 2.0's netlist 50.5%, its placed cells 53.9% | signoff-20-3 |
| size | about 32,000 placed cells first estimated; about 68,000 at LANES = 10 by the trial synthesis | 57,982 placed: 57,520 of the function and 462 spare and tie cells; 46,447 synthesized | signoff-20-3 |
| spare cells | about 300, spread over the register-heavy units | 330 in 33 groups with 132 tie cells, six groups each at the APB registers and the sequencer | signoff-20-3 |
| slice registers in place | every one | 1,696 of 1,696 after routing | signoff-20-3 |
| hand-off views | by mode and corner, each read back; LEF size and pins as release 1.1's | 4 SDCs read back clean, the spare flops' tied clock pins counted apart; 4 models within 1% or 5 ps of flat timing at every port; LEF size and every pin shape equal to release 1.1's | handoff-20-3 |
| CI | aim of 20 min | 33 min 37 s, 36 min 36 s and 34 min 59 s, set by the locked bench's build of about 31 min; listed open (`ci_time`) | ci-5, ci-8, ci-9 |

On signoff-20-3's layout the project's own checks passed: the floorplan,
layout and clock gate checks (each inferred gate within 35.7 um of the
centre of its registers), unit gate timing, the scan flush through the
routed netlist, the four-state reset checks of the RTL and the routed
netlist, a four-state run of the sustained workload on the routed netlist,
the lockstep check against release 1.1 and the proof of the routed netlist
against the RTL. Open items stand in `tb/pending` with their figures and
causes: the CI time, which the locked bench's build sets (about 31 min for
one compiled function, measured again with the sign-off's version 1.6d in
run bench-time-21); the flow's fast-corner setup at the outputs, which reads
60 ps tighter than the sign-off's; and the seven surviving mutants of the
sign-off's draw, each equivalent by the reason in `doc/verification.rst`.
Two weaknesses are known and not open items: the split of the inferred
gates never cuts a group of fewer than six bits, so that a later layout can
put such a gate over 100 um from its registers, as run signoff-20-2 did
(120.9 um); and the tree builder's result moves with small changes of the
placement, which took the mean register clock arrival at the slow corner
from 1.80 ns (signoff-20-2) to 2.37 ns and the clock network from 1.14 to
1.37 mW between two layouts of the same netlist.

Release 2.2's, 2.1's, 2.0's, 1.0's and 1.1's figures stay as they were
signed off. Each release is rebuilt from its release commit: `git checkout
c97e797 && make signoff && make handoff` for release 2.3; `git checkout
b068323 && make signoff && make handoff` for release 2.2; `git checkout 8b6f63a && make
signoff && make handoff eco_handoff` for release 2.1, which builds and signs
off release 2.0 and then the ECO; `git checkout 4aa0851 && make signoff &&
make handoff` for release 2.0; `git checkout 010429b && make signoff` for
release 1.0; and `git checkout b5dee27 && make signoff` for release 1.1,
which builds release 1.0 and then its ECO.

## Release 1.1

Release 1.1 adds a lock for each sector: a base station can take one sector
out of service while the other two keep running (`LOCK`, bits 18:16 of
`CONTROL`; `ID` reads `0x41424402`). It is made the way a change is made
after the layout is released, as a scripted ECO on the routed database of
release 1.0 (`make eco`), and release 1.0 is rebuilt unchanged beside it.
At its release commit the change was the patches in `eco/`, applied to a
copy of the frozen RTL, model and testbench. Its figures come from run rebuild-2,
`make signoff` on a clean checkout of commit `2b40b2d`, which built release
1.0 to the figures of signoff-4 and then release 1.1; later commits change
the order of the CI steps, documents and records only. `runs/eco.rst` is the
ECO's record and `doc/release.rst` the release note. Its release commit is
`b5dee27`: `git checkout b5dee27 && make signoff` builds release 1.0 and then
the ECO.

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
rebuild-2 built it again to the same figures. Its release commit is
`010429b`, rebuilt by `git checkout 010429b && make signoff`.
`doc/release.rst` lists the contents and how to rebuild them. The table below
is release 1.0's.

| target | specification | release 1.0 | run |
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
| size | about 32,000 placed cells first estimated; corrected to about 68,000 at LANES = 10 by the trial synthesis | 58,012 placed, 46,056 synthesized; no spare cells | signoff-4 |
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

Open at release 1.0, and listed in its `signoff/pending`: the flow's routed setup at the fast
corner reads 57 ps under the sign-off's, because the layout tool leaves out
the reference pin's latency of the port budgets at that corner; and capture
(`test_mode` high, `scan_en` low) is not timed as a mode of its own, since the
tester changes the test inputs and resets with the clocks stopped. The seven
surviving mutants of the sign-off's draw are equivalent by the reasons in
`doc/verification.rst`, which are argued and simulated, not proved.

The records of the closure are `runs/clock_gating.rst` and
`runs/timing_closure.rst`, of release 2.0's power `runs/power.rst`; the run
table is `runs/runs.csv`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, design review, integration notes, release note |
| `rtl/` | SystemVerilog, one module per file; top `epinal_abd` |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench, twelve simulations |
| `tests/` | reset, scan, held word and lockstep checks of the project's own, their fixed inputs (`tests/cases/`), the sign-off's planted fault, the checks' broken patches and the faults that the bench must catch |
| `eco/` | release 2.1's ECO stage, which took its patches into release 2.0's layout in spare cells; it runs at commit `8b6f63a` and is not part of the build |
| `constraints/` | SDC for the flow and the sign-off modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and their settings |
| `scripts/` | floorplan, layout and clock gate checks, extraction, hand-off checks, GDS merge, layout picture |
| `signoff/` | sign-off configuration and locked limits (open items stand in `tb/pending`) |
| `tools/` | everything that names a particular tool: see `tools/README.rst` |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command is `make ci` (the CI entry `.ci/run` calls it). It runs the
sign-off's lock, design, bench, coverage and mutant checks; beside them the
lockstep check against the RTL with every unit clock gate open, the held word
check and its failing variant, the check that the bench catches the faults
of `tests/faults/` made for it (`make bench_faults`), the flow through
detailed placement, the floorplan and clock gate checks, the proof of the
placed netlist against the RTL, and the sign-off's early check on the placed
layout. It took 14 min 2 s
on a clean clone alone (run ci-20), with the mutant check reported at 840 s.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
whole sign-off, writes the power breakdown by clock tree level and unit, then
runs the project's own checks on the final layout: floorplan, layout, clock
gate and unit gate timing checks, the scan flush, reset and gate x checks on
the routed netlist, the held word check, the lockstep check and the proof of
the routed netlist. `SIGNOFF_ARGS=--record` renews the rows of
`runs/signoff.csv`. `make picture` draws the layout. `make handoff` writes the
hand-off views under `build/epinal_abd/handoff/` (LEF, GDS, netlist, SPEF at
the slow and fast corners, and an SDC and a timing model for each mode at
each of them), reads each SDC back, compares each model with flat timing,
checks the LEF's pins against the GDS, the netlist and release 1.1's pin
table, and measures the clock insertion delay; `doc/integration.rst`
describes them.

Stages are made with `make synth`, `make floorplan`, `make global_place`,
`make place`, `make cts`, `make route` and `make finish`; each stage saves its
database under `build/epinal_abd/` and is redone only when the content of its
inputs changes.

Required tools: the sign-off command `signoff`, and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD, Yosys, Verilator and KLayout. The kit is IHP SG13G2, read from the
OpenROAD flow's platform folder (`FLOW_HOME`).
