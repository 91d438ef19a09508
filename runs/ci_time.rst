CI time and the locked bench
============================

Release 1.1's CI took 32 min on an idle machine (run ci-4), 1,932 s of it in
the bench check of the patched testbench, which is now the locked bench. The
bench check was timed on its own (``signoff run --only bench``), once with
release 1.0's RTL (commit ``b5dee27``) and once with release 2.0's, one after
the other on an otherwise idle machine.

=============================================  =============  =============
step                                           release 1.0    release 2.0
                                               RTL            RTL
=============================================  =============  =============
Verilator to C++                               4.9 s          4.8 s
C++ compile, 40 objects side by side           15.3 s         14.5 s
C++ compile of ``Vbench_epinal_abd_tb__0.o``   about 1,833 s  about 1,881 s
link                                           0.4 s          0.3 s
twelve runs, side by side                      1.3 s          1.5 s
whole check                                    1,841 s        1,889 s
=============================================  =============  =============

Runs bench-time-10 and bench-time-20. On release 1.0's RTL every run fails
on the ``ID`` read, as it must; only the build time was wanted. The slow file
is the same byte for byte with either RTL, so the RTL does not set the time.

Cause
-----

The file holds the testbench's main initial process as one coroutine
function of 14.2 MB (189,526 lines, 5,774 inlined copies of its tasks and
3,325 suspension points), which Verilator's function splitting cannot cut.
The C++ compiler at ``-O1`` spends about 31 minutes on it, 86% of that in
its interprocedural passes, while the other objects finish in 15 s; the same
file at ``-O0`` compiles in 119 s. Release 1.0's testbench held a smaller
process (10 MB) in the same form, and the compile time grew far faster than
the size (8.4 MB took about 500 s, 13.8 MB about 1,970 s). The sign-off
compiles long processes without optimization on its own, but it looks for
them only in the files of Verilator's root class, and the testbench's
process lands in the file of its own class. The coverage and mutant checks
build the same bench beside the bench check, so running more CI parts side
by side does not shorten the longest part.

Remedies tried
--------------

The sign-off clears ``MAKEFLAGS`` and the object cache setting and names the
compiler itself, so none of these reach the build. A ``c++`` early in
``PATH`` that compiles that one file at ``-O0`` cut the bench check to 132 s
(run bench-time-shim, all runs passing), and ``CXXFLAGS=-O0`` for every file
to 142 s, with the runs about eight times slower. Neither is used: the first
replaces the compiler that the sign-off calls for its own checks, and the
second changes how its simulations run. CI therefore keeps the floor that
the locked bench sets, and the open item ``ci_time`` gives the figure and this
cause.

Retried
-------

The sign-off's version 1.6d was run again on the bench alone (``signoff run
--only design,bench`` on commit ``441cd80``, run bench-time-21, beside the
whole sign-off run signoff-20-3): the bench check took 2,015 s and passed,
nearly all of it again in the build of the same file. The open item
``ci_time`` keeps the floor and its cause.

Release 2.1
-----------

Release 2.1's patched bench is the locked bench with its patch, so its build
has the same floor. CI builds the two side by side with the other checks
(``make ci`` in three parts). On a clean clone of commit ``a404a70``, beside
the whole sign-off of release 2.1 (run rebuild-21), ``.ci/run`` passed in
42 min 30 s (run ci-10). The locked bench's check took 2,090 s and the
patched bench's 2,508 s; the lockstep check of release 2.0 against release
2.1 and its failing variant took under two minutes after the patched
bench's check. A second clean clone, of commit ``391511a``, passed alone
in 44 min 25 s (run ci-11), with 2,115 s and 2,621 s for the two bench
checks.

Release 2.2
-----------

The lock no longer holds the bench, so its build could be changed. The
sign-off's simulator copies every task into the process that calls it, and
the bench's main process called every run, so it was built as one function
of 14.7 MB. With each run in a process of its own the largest function is
2 MB, and the build with the sign-off's options takes 192.85 s on four jobs
(run bench-time-22). Under the load of a whole sign-off the old build had
passed the sign-off's time-out of 60 minutes (run trial-22).

=================================  ==============  ==============
run                                commit          CI time
=================================  ==============  ==============
ci-12, beside signoff-22           ``d5ddf23``     8 min 36 s
ci-13, beside signoff-23           ``ec04131``     9 min 26 s
ci-14, alone                       ``7b8f696``     7 min 33 s
=================================  ==============  ==============

The open item ``ci_time`` is closed.

Release 2.3
-----------

The bench's new run ``short_pair`` takes about 29 s of the 67 s that the
twelve simulations now take in the sign-off's bench check (34 s before).

=================================  ==============  ==============
run                                commit          CI time
=================================  ==============  ==============
ci-15, beside signoff-24           ``5a7650a``     13 min 30 s
ci-16, alone                       ``f94372c``     9 min 38 s
=================================  ==============  ==============
