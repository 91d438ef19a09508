Release 2.3 runs
================

Release 2.3 repairs one defect of release 2.2 in the RTL and is laid out
anew in the frozen outline with release 2.2's flow. A pair that was complete
and not accepted still counted as a complete pair for the close of every
later window, also after its path had begun a newer pair. Since such a pair
starts no late close, it could wait into the next window, close that window
as soon as the other paths had their pairs, and leave its own path missing
(review row D3). Sample capture now drops such a pair when its path ends the
first slot of a newer pair, and the model does the same. ``ID`` reads
0x41424405. The change is one term of the pairing, so a new run of the flow
was preferred to a change in the metal layers of release 2.2.

Bench
-----

The bench's new run ``short_pair`` sends the defect's case in 144 variants:
the short pair on each path in turn and, on each path, the lag of that path
from 1 to 24 samples. On release 2.2's RTL and model every variant fails,
with ``MISSING`` showing the short pair's path and that sector's burst lost;
on release 2.3's every variant passes. The same holds with ``LANES`` set to
16 by a ``defparam`` beside the bench, in the four-state simulator (run
probe-lanes-16). The sign-off takes at most twelve simulations::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

so the run follows ``malformed`` and ``stray_last`` in the seventh. The
twelve simulations now take 63 s in the sign-off's bench check, against
34 s before, which the sign-off notes::

    note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

A lockstep of release 2.3's RTL against release 2.2's, with release 2.2's
``ID`` set to 0x41424405 in a copy, found every port equal in every cycle of
both clocks in eleven simulations and in the seventh up to ``short_pair``,
whose first window differs (run lockstep-22).

Run signoff-24
--------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
``5a7650a``, the first layout of the repaired RTL. Every check that ended
passed but the electrical one, gate-level simulation and mutants included,
and the run was stopped during DRC::

    FAIL  electrical   18 of 19 items passed, 574 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The global placement's repair had put a buffer on ``rst_n``, so the port
buffering of the place stage left that port alone, and the setup repair of
the same stage then removed the buffer. Earlier layouts kept theirs by
chance. The nets between the ports and their single buffers are now
dont-touch from the port buffering on. The clock tree of that layout drove
most leaves by inverters, after the tree builder had left the single family
of buffers; the next layout keeps to it again.

Run signoff-25
--------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
``f94372c``, the layout with every port buffer kept. The sign-off passed
with every goal met, and every own check of ``make signoff`` passed, in
63 min 8 s::

    PASS  bench        16 of 16 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 1380 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 2813 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 408 s
    SIGNOFF PASS epinal_abd: 30 passed; not applicable: frozen, rebuilt, levels, record
    ok   1181 clock gates drive 6838 registers, each within 100.0 um of their centre (worst 71.5 um)
    scan shift check: PASS
    held words: PASS (12 runs)
    lockstep: PASS (12 runs)
    Verdict: EQUIVALENT (exit 0)

=====================================  ================  ================
figure                                 signoff-23        signoff-25
                                       (release 2.2)     (release 2.3)
=====================================  ================  ================
setup, slow corner, ``func``           +0.837 ns         +0.796 ns
hold, slow corner, ``func``            +0.358 ns         +0.390 ns
hold, fast corner, ``func``            +0.136 ns         +0.136 ns
setup, fast corner, ``func``           +3.338 ns         +3.252 ns
port skew of ``clk``, slow corner      0.131 ns          0.081 ns
power, sustained workload, typical     2.734 mW          2.693 mW
clock network                          1.259 mW          1.269 mW
cell area                              1,027,083 um2     1,020,952 um2
placed cells                           58,548            57,993
synthesized cells                      46,374            46,432
worst inferred gate to its registers   50.5 um           71.5 um
bench simulations together             34 s              67 s
=====================================  ================  ================

The record in ``runs/signoff.csv`` is this run's. The mutant draw left the
seven survivors of releases 2.0 to 2.2 (4, 6, 17, 91, 95, 99 and 100), each
listed in ``tb/pending``. The flow's routed slack agrees with the sign-off's
within 2 ps at slow setup, to the picosecond at slow hold and within 5 ps at
fast hold; at fast setup it reads 42 ps tighter (3.210 against 3.252 ns),
within the aim of about 50 ps, so the open item of earlier releases is
closed. The proof of the final netlist against the RTL left 107 of 25,627
compare points to 64 random runs, which found no difference.

Run handoff-25
--------------

``make handoff`` on signoff-25's layout, in 7 min 9 s. Every check passed:
the four SDCs read back clean, the four timing models lie within 1% or 5 ps
of flat timing at every port (the largest difference +11.8 ps at
``apb_paddr[1]`` in ``func`` at the slow corner, against 26.1 ps allowed),
and the LEF matches the GDS and the netlist, with release 1.1's size and
every pin shape::

    model check passed: 0 misses
    pin check passed: size and every pin shape equal those of tests/cases/abstract_pins_release_1_1.tsv

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 13 min 30 s (run
ci-15, commit ``5a7650a``, beside signoff-24) and in 9 min 38 s alone (run
ci-16, commit ``f94372c``), against 9 min 26 s beside a sign-off and 7 min
33 s alone for release 2.2 (ci-13, ci-14). In ci-16 the bench check took
218 s and the mutant check 576 s, against 202 s and 452 s in ci-14.

Rebuild
-------

A clean clone of the release commit ``c97e797`` ran ``make signoff`` and
``make handoff`` in 62 min 57 s (run rebuild-23). The sign-off passed with
the record check holding every figure to signoff-25's, every own check and
every hand-off check passed, and the routed DEF and the routed netlist are
byte for byte signoff-25's::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epinal_abd: 30 passed; not applicable: lock, frozen, rebuilt, levels

The clone has no locked limits beside it, so its lock check does not apply;
signoff-25 compared the lock and passed it.
