Bench run window_count
======================

A ``WINDOWS`` read value narrowed to bits 14:0 in the register read mux
passed every test in CI, since no run closed 32,768 windows, the first count
with bit 15 set. The bench's run ``window_count`` closes 33,109 windows of
one-sample slots on the six paths in turn, one transfer every other cycle
(59 samples of a path in any 700 cycles), and reads ``WINDOWS`` and
``STATUS`` at 32,767, 32,768 and 33,109 windows. It follows ``stall`` in the
eleventh simulation, since the sign-off takes at most twelve. The RTL and
the layout are release 2.3's.

Run faults-1
------------

``make bench_faults`` with ``tests/faults/windows_top_bit.patch`` passed::

    run window_count on the RTL: 23 s, exit 0, BENCH PASS
    run window_count with windows_top_bit.patch (rtl/apb_registers.sv): 20 s, exit 0, 3 error lines, 1 of them with 'register 014 reads 00000000, expected 00008000'
      ERROR at 6850414.3 ns, cycle 787766: register 014 reads 00000000, expected 00008000 (mask ffffffff)
    bench fault: PASS (run window_count passes on the RTL and catches windows_top_bit.patch)

The same check failed, as it must, on a patch that changes only a comment::

    bench fault: FAIL (the run with the fault did not fail)

and with the fault but a wrong expected line (``expected 00007fff``)::

    bench fault: FAIL (the run with the fault failed, but no error line holds 'register 014 reads 00000000, expected 00007fff')

Run bench-26
------------

``signoff run signoff/epinal_abd.toml --only design,bench`` alone on the
machine, on the bench of commit ``035211b``: 286 s in all, with the
sign-off's note::

    PASS  bench        16 of 16 items passed, 286 s
            note: the runs took 127 s in all; over 40 s makes gatesim and mutants slow

Each simulation, run one by one from the same build:

===============================================================  =======
simulation                                                       seconds
===============================================================  =======
``workload``                                                     7.4
``backpressure,lock_backpressure``                               2.7
``hold,lock_in_process,locked_in_process``                       8.1
``delays``                                                       1.5
``ranking,lock_sectors``                                         5.8
``threshold``                                                    2.1
``malformed,stray_last,short_pair``                              52.5
``resets,lock_resets,locked_resets``                             5.8
``reset_lengths,locked_transfer_resets,crossing_resets``         5.5
``config,lock_close,locked_close``                               7.2
``stall,window_count``                                           25.7
``random`` (``+seed=1``)                                         2.5
===============================================================  =======

``stall`` alone took 1.4 s and ``window_count`` alone 22.3 s.

Run signoff-26
--------------

``make signoff`` on the tree of commit ``035211b``, from an empty build
folder, with run ci-19 beside it for its first 20 minutes; 106 min 0 s in
all. The sign-off passed with the record check holding all 17 figures of
release 2.3, and every own check of ``make signoff`` passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 935 s
    PASS  coverage     3 of 3 items passed, 1004 s
    PASS  gatesim      24 of 24 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 4811 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 278 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epinal_abd: 31 passed; not applicable: frozen, rebuilt, levels
    ok   1181 clock gates drive 6838 registers, each within 100.0 um of their centre (worst 71.5 um)
    scan shift check: PASS
    gate x check: PASS
    held words: PASS (12 runs)
    lockstep: PASS (12 runs)
    Verdict: EQUIVALENT (exit 0)

The bench's note read ``the runs took 122 s in all``. Its figures are
signoff-25's: setup +0.796 ns and hold +0.390 ns at the slow corner, hold
+0.136 ns at the fast corner, 2.693 mW, 57,993 placed and 46,432
synthesized cells, coverage 99.86% of lines and 98.85% of branches, and 27
of 30 and 16 of 20 mutants caught, with the same seven survivors. The
routed DEF was not compared byte for byte with signoff-25's, whose copy was
not kept on this machine.

Run ci-19
---------

``.ci/run`` on a clean clone of ``035211b`` with an empty HOME, beside run
signoff-26: passed in 20 min 29 s. The bench check noted 124 s of runs, and
the mutant check reported 1,225 s::

    lockstep: PASS (12 runs)
    held words: PASS (12 runs)
    held words on the broken RTL: a word changed in 5 of 12 runs, as it must
    bench fault: PASS (run window_count passes on the RTL and catches windows_top_bit.patch)
    PASS  mutants      2 of 2 items passed, 1225 s

Run ci-20
---------

``.ci/run`` on a clean clone of ``0a9eee0`` with an empty HOME, alone:
passed in 14 min 2 s::

    PASS  bench        16 of 16 items passed, 312 s
            note: the runs took 120 s in all; over 40 s makes gatesim and mutants slow
    bench fault: PASS (run window_count passes on the RTL and catches windows_top_bit.patch)
    PASS  mutants      2 of 2 items passed, 840 s
