Rebuild of release 1.0
======================

Run rebuild-1 was ``make signoff`` and then ``make handoff`` on a clean
checkout of commit ``010429b``, with an empty build folder. It rebuilt every
stage from the RTL, and took 46 min 37 s. It ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epinal_abd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures were those of run signoff-4 (setup +0.889 ns at the slow corner,
hold +0.126 ns at the fast corner, 7.54 mW, 58,012 placed cells), since the
constraints changed only in their comments after it and every stage is
deterministic. Every own check then passed on the routed layout (floorplan,
layout and clock gate checks, both reset checks, the scan flush, the gate x
check and the proof of the routed netlist against the RTL), and ``make
handoff`` passed its read-backs, model check and pin check with the same
model comparison and insertion delays as run handoff-1.

The lock check was not applicable in the clean checkout, which has no locked
files beside it; it passed in run signoff-4. A CI run (``.ci/run``, empty
HOME) on a clean checkout of the same commit passed in 13 min 28 s while the
rebuild ran beside it.
