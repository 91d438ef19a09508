Rebuilds of the releases
========================

Release 1.0
-----------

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

Releases 1.0 and 1.1
--------------------

Run rebuild-2 was ``make signoff ECO_SIGNOFF_ARGS=--record``, then ``make
handoff`` and ``make eco_handoff``, on a clean checkout of commit
``2b40b2d`` with an empty build folder. Release 1.0 came out with the
figures of run signoff-4 again (setup +0.889 ns at the slow corner, hold
+0.126 ns at the fast corner, 7.54 mW, 58,012 placed cells)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epinal_abd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and every own check passed on its routed layout, the proof against the RTL
included. The ECO then made release 1.1 on that layout, and its sign-off
recorded release 1.1's figures in ``runs/signoff.csv``:

::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epinal_abd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The slack of release 1.1 equals release 1.0's at every corner in ``func``
(setup +0.889 ns at the slow corner, hold +0.126 ns at the fast corner), with
112 cells added, 24 removed and none moved (``runs/eco.rst``). The lock check
was not applicable in the clean checkout, which has no locked files beside
it, and the record check only wrote release 1.1's figures, since they were
recorded by this run. Every own check of release 1.1 then passed: the frozen
exceptions against the ECO's list (and its broken copy failed), the lockstep
check of the twelve runs (its broken copy failed in all twelve), the reset,
scan, gate x and layout checks on the ECO's netlist and layout, and both
steps of the proof. ``make handoff`` and ``make eco_handoff`` then passed
every read-back, model and pin check, and release 1.1's abstract equalled
release 1.0's pin for pin::

    pin check passed: size and every pin shape equal those of build/epinal_abd/handoff/epinal_abd.lef

The whole run took 2 h 9 min, from 13:48 to 15:57, with CI runs ci-2 and
ci-3 beside it; ``make signoff`` alone took 2 h 1 min.
