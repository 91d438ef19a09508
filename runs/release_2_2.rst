Release 2.2 runs
================

Release 2.2 repairs two defects of release 2.1 in the RTL and is laid out
anew in the frozen outline with the flow of release 2.0. The late close of a
window counted a complete pair that was not accepted, so one path's stray
``s_axis_tlast`` closed the window while the other paths were still in their
second slots (review row D1). The transfer register and the status word
reloaded at every edge of their own clock throughout their side's reset,
while the other side could still copy them (review row D2). The layout of
release 2.1 is not reused: the ECO that made it needs release 2.0's layout
rebuilt first, and both repairs together with ``LOCKED`` fit a new run of
the flow, which takes a few minutes.

Bench build
-----------

The first whole sign-off of the new RTL (run trial-22, ``make signoff`` on the
working tree of commit ``9ccc643`` while the new tests were being written into
the bench) stopped every check
that builds the bench at its time-out of 60 minutes: bench, coverage,
mutants, gate-level simulation and the activity for power. Every layout,
timing, DRC and LVS check passed. The sign-off's simulator copies each task
into the process that calls it, and the bench's main process, which called
every run, was built as one function of 14.7 MB::

    ERROR bench        0 of 1 items passed, 3615 s
            error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Each run is now made by a process of its own. The largest function is 2 MB
and the bench builds in about 3 minutes (192 s with the sign-off's options on
4 jobs, run bench-time-22), so the CI time item is closed.

Run signoff-22
--------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
``4becac4``. The sign-off passed::

    PASS  bench        16 of 16 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 3050 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS epinal_abd: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's floorplan check then failed, and ``make signoff`` stopped
before the other own checks::

    FAIL clock gate u_sequencer.clockgate$_12_copy1 stands 174.1 um from the centre of its registers, above 100.0 um

Synthesis gave one enable to seven bits of ``u_sequencer.base[5]`` and to
``u_sequencer.threshold[0]``, 800 um away. The split after global placement
cut the eight registers into two halves of four, one of them with the far
register, and placed each copy at its group's centre (12 um off after
legalization). The clock tree stage then moved that copy 145 um towards the
far register. The inferred gates are now fixed where the split puts them. On
the same netlist the worst gate stands 50.5 um from the centre of its
registers, and the flow's routed slack moved from +1.042 to +0.837 ns setup
at the slow corner and from +0.125 to +0.133 ns hold at the fast corner.

Run signoff-23
--------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
``ec04131``, the same netlist with the inferred gates fixed after placement.
Its routed DEF is byte for byte that of a build of the same commit in a folder
of its own. The sign-off passed with every goal met, and every own check of
``make signoff`` passed, in 66 min 25 s::

    PASS  bench        16 of 16 items passed, 501 s
    PASS  slack        39 of 39 items passed, 533 s
    PASS  power        4 of 4 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 2951 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 370 s
    SIGNOFF PASS epinal_abd: 30 passed; not applicable: frozen, rebuilt, levels, record
    ok   1219 clock gates drive 6838 registers, each within 100.0 um of their centre (worst 50.5 um)
    scan shift check: PASS
    held words: PASS (12 runs)
    lockstep: PASS (12 runs)
    Verdict: EQUIVALENT (exit 0)

=====================================  ================  ================
figure                                 signoff-22        signoff-23
=====================================  ================  ================
setup, slow corner, ``func``           +1.043 ns         +0.837 ns
hold, fast corner, ``func``            +0.126 ns         +0.136 ns
power, sustained workload, typical     2.646 mW          2.734 mW
clock network                          1.168 mW          1.259 mW
cell area                              1,030,600 um2     1,027,083 um2
worst inferred gate to its registers   174.1 um          50.5 um
=====================================  ================  ================

The record in ``runs/signoff.csv`` is this run's. The mutant draw left the
seven survivors of releases 2.0 and 2.1 (4, 6, 17, 91, 95, 99 and 100), each
listed in ``tb/pending``. The flow and the sign-off agree at the slow corner
to the picosecond and within 3 ps at fast hold; at fast setup the flow reads
88 ps tighter (3.250 against 3.338 ns), listed open.

Run handoff-23
--------------

``make handoff`` on signoff-23's layout, in 8 min 13 s. Every check passed:
the four SDCs read back clean, the four timing models lie within 1% or 5 ps
of flat timing at every port (the largest difference +7.4 ps at
``apb_paddr[0]`` in ``func`` at the slow corner, against 25.7 ps allowed),
and the LEF matches the GDS and the netlist, with release 1.1's size and
every pin shape::

    model check passed: 0 misses
    pin check passed: size and every pin shape equal those of tests/cases/abstract_pins_release_1_1.tsv

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 8 min 36 s (run
ci-12, commit ``d5ddf23``, beside signoff-22) and in 9 min 26 s (run ci-13,
commit ``ec04131``, beside signoff-23), against 42 to 44 minutes for release
2.1. The bench check took 196 s and the mutant check 564 s in ci-13.

Rebuild
-------

A clean clone of commit ``ec04131`` rebuilt every stage to GDS in 3 min 0 s
(run rebuild-22). The routed DEF, the routed netlist and the feed points of
the drop analysis are byte for byte signoff-23's, and the GDS differs only in
the dates of its 216 library and cell records. The sign-off itself was not
run again on that clone.

Not run: a comparison in lockstep with release 2.1, since release 2.2
changes its outputs in the two repaired cases and in ``ID``; a whole ``make
signoff`` from a clean checkout of the release commit (the flow's rebuild
above stands in for it).
