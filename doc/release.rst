Epinal-ABD releases
===================

Release 2.3
-----------

Release 2.3 repairs one defect of release 2.2 and is laid out anew from its
RTL in the frozen outline of release 1.0, with release 2.2's pins and spare
cells, and with release 2.2's flow but for its place stage, which keeps the
buffer between each port and its logic (Epinal-ABD floorplan notes, Pins).
Its function differs from release 2.2's in two points:

* A complete pair that was not accepted is dropped when its path ends the
  first slot of a newer pair (Epinal-ABD specification, Windows). In release
  2.2 such a pair between windows still counted for the next window's close,
  which then came as soon as the other paths had their pairs, with that path
  missing and its sector's burst lost.
* ``ID`` reads 0x41424405.

A lockstep with release 2.2's RTL, whose ``ID`` was set to the new value in a
copy, found every port equal in every cycle of both clocks in all twelve
simulations up to the first window of ``short_pair`` (run lockstep-22). The
abstract has release 1.1's size, pins and pin shapes, as have releases 2.0
to 2.2, so a chip takes release 2.3 in their place with no change of its
floorplan or routing. The layout is new: scan chains and clock arrivals
differ from release 2.2's, and test patterns must be made again (Epinal-ABD
integration notes, Scan chains). Release 2.1's ECO stage stays outside the
build and CI and runs at release 2.1's commit ``8b6f63a``.

It was built and signed off in run signoff-25, ``make signoff
SIGNOFF_ARGS=--record`` on the working tree of commit ``f94372c``: SIGNOFF
PASS with every goal met, the record renewed, and every own check of ``make
signoff`` passing on the final layout. ``make handoff`` then wrote the views
and passed every hand-off check (run handoff-25); ``runs/release_2_3.rst``
is the record of the runs. Its release commit is ``c97e797``, which holds
the record in ``runs/signoff.csv``. To rebuild it::

    git checkout c97e797 && make signoff && make handoff

On a clean clone of that commit this gave SIGNOFF PASS with the record check
holding all 17 figures, every own and hand-off check passed, and the routed
DEF and netlist were byte for byte signoff-25's (run rebuild-23).

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/``
model and testbench   ``model/`` and ``tb/``, twelve simulations; ``tests/held_words_tb.sv``
                      watches the held words through them
layout                ``flow/``, every stage from synthesis to GDS, spare cells at
                      the place stage
sign-off              ``signoff/epinal_abd.toml`` with the locked limits
views                 ``make handoff``, under ``build/epinal_abd/handoff/``
records               ``runs/release_2_3.rst``, ``runs/signoff.csv``
====================  ==============================================================

==================================  =============================================  =============
figure                              value                                          run
==================================  =============================================  =============
sign-off                            SIGNOFF PASS, 30 checks                        signoff-25
power, sustained workload, typical  2.69 mW (clock network 1.27 mW)                signoff-25
setup, slow corner, ``func``        +0.796 ns                                      signoff-25
hold, slow corner, ``func``         +0.390 ns                                      signoff-25
hold, fast corner, ``func``         +0.136 ns                                      signoff-25
port skew of ``clk``, slow corner   0.081 ns (at most 0.5 ns)                      signoff-25
placed cells                        57,993, of them 462 spare and tie cells        signoff-25
pair not accepted between windows   ``MISSING`` 0x00 in all 144 cases              ``test=short_pair``
one path's stray ``s_axis_tlast``   ``MISSING`` 0x01, healthy sectors reported     ``test=stray_last``
held words through resets           unchanged in every simulation                  ``make held_words``
unit clock gates                    every output equal to the open-gate copy       lockstep check
abstract against release 1.1        size and every pin shape equal                 handoff-25
CI                                  9 min 38 s on a clean clone                    ci-16
==================================  =============================================  =============

Open in release 2.3 (``tb/pending``): capture mode untimed as a mode of its
own, a lost reset of three lock registers seen by no run, and the seven
equivalent survivors of the sign-off's mutant draw. The flow's fast-corner
setup reads 42 ps tighter than the sign-off's, within the aim of about
50 ps, and that item is closed.

Release 2.2
-----------

Release 2.2 repairs two defects of release 2.1 and is laid out anew from its
RTL in the frozen outline of release 1.0, with release 2.0's flow, pins and
spare cells. Its function differs from release 2.1's in three points:

* The late close of a window counts only from a complete, accepted pair
  (Epinal-ABD specification, Windows). In release 2.1 a short pair that was
  not accepted also started the count, so a stray ``s_axis_tlast`` on one
  path closed the window while the other paths were in their second slots,
  and every path was missing.
* The transfer register and the status word load only while their own side's
  reset is released (Epinal-ABD specification, Crossings). In release 2.1
  they reloaded throughout the reset while the other side could still copy
  them.
* ``ID`` reads 0x41424404.

``LOCKED`` behaves as in release 2.1 and is now part of the RTL. No
comparison with release 2.1 in lockstep was run; the bench checks release 2.2
against the model of the repaired rules. The abstract has
release 1.1's size, pins and pin shapes, as have releases 2.0 and 2.1, so a
chip takes release 2.2 in their place with no change of its floorplan or
routing. The layout is new: scan chains and clock arrivals differ from release
2.1's, and test patterns must be made again (Epinal-ABD integration notes,
Scan chains). Release 2.1's ECO stage (``eco/``, ``tests/eco_lockstep.mk``,
``tests/eco_lockstep_tb.sv``, ``tests/faults/status_field_shift.patch`` and
``signoff/epinal_abd_eco.toml``) is not part of the build or CI of release
2.2; it runs at release 2.1's commit ``8b6f63a``.

It was built and signed off in run signoff-23, ``make signoff
SIGNOFF_ARGS=--record`` on the working tree of commit ``ec04131``: SIGNOFF
PASS with every goal met, the record renewed, and every own check of ``make
signoff`` passing on the final layout. ``make handoff`` then wrote the views
and passed every hand-off check (run handoff-23). The run before it,
signoff-22, passed the sign-off and failed the floorplan check on one clock
gate, which the tree builder had moved; the inferred gates are now fixed after
placement (``runs/release_2_2.rst``). A clean clone rebuilt the layout to
signoff-23's routed DEF and netlist byte for byte (run rebuild-22). Its
release commit is
``b068323``. To rebuild it::

    git checkout b068323 && make signoff && make handoff

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/``
model and testbench   ``model/`` and ``tb/``, twelve runs; ``tests/held_words_tb.sv``
                      watches the held words through them
layout                ``flow/``, every stage from synthesis to GDS, spare cells at
                      the place stage
sign-off              ``signoff/epinal_abd.toml`` with the locked limits
views                 ``make handoff``, under ``build/epinal_abd/handoff/``
records               ``runs/release_2_2.rst``, ``runs/signoff.csv``
====================  ==============================================================

==================================  =============================================  =============
figure                              value                                          run
==================================  =============================================  =============
sign-off                            SIGNOFF PASS, 30 checks                        signoff-23
power, sustained workload, typical  2.73 mW (clock network 1.26 mW)                signoff-23
setup, slow corner, ``func``        +0.837 ns                                      signoff-23
hold, slow corner, ``func``         +0.358 ns                                      signoff-23
hold, fast corner, ``func``         +0.136 ns                                      signoff-23
port skew of ``clk``, slow corner   0.131 ns (at most 0.5 ns)                      signoff-23
placed cells                        58,548, of them 462 spare and tie cells        signoff-23
one path's stray ``s_axis_tlast``   ``MISSING`` 0x01, healthy sectors reported     ``test=stray_last``
held words through resets           unchanged in every run                         ``make held_words``
unit clock gates                    every output equal to the open-gate copy       lockstep check
abstract against release 1.1        size and every pin shape equal                 handoff-23
CI                                  9 min 26 s on a clean clone                    ci-13
==================================  =============================================  =============

Open in release 2.2 (``tb/pending``): capture mode untimed as a mode of its
own, the flow's fast-corner setup, a lost reset of three lock
registers seen by no run, and the seven equivalent survivors of the
sign-off's mutant draw. The CI time item of releases 2.0 and 2.1 is closed,
since the bench builds in about 3 minutes.

Release 2.1
-----------

Release 2.1 is release 2.0 with the sector lock in effect readable in
``STATUS`` bits 6:4 (``LOCKED``) and ``ID`` 0x41424403 (Epinal-ABD
specification, Sector lock). It is made in the metal layers of release 2.0's
routed database with its spare cells, and no cell of release 2.0 is added,
removed, moved or resized. In ``func`` every other output bit equals release
2.0's in every cycle; in ``shift`` chains 6 and 7 are three flops longer
(Epinal-ABD integration notes, Scan chains). Its abstract has release 2.0's
size, pins and pin shapes.

It was signed off in run rebuild-21. A clean checkout of commit ``ad235e3``
built and signed off release 2.0 with ``make signoff`` (SIGNOFF PASS, the
record check 17 of 17 against signoff-20-3, every own check passed, the
routed layout equal to signoff-20-3's). The checkout was then brought to
commit ``91e3e23``, which changes no file that release 2.0 is built from,
and ``make eco_signoff ECO_SIGNOFF_ARGS=--record`` made release 2.1 by the
ECO and gave SIGNOFF PASS with the frozen checks and goals; every own check
of ``make eco_signoff`` passed. ``make eco_handoff`` wrote and checked the
views (run handoff-21). Its release commit ``8b6f63a`` holds that run's
record in ``runs/signoff.csv``. To rebuild it::

    git checkout 8b6f63a && make signoff && make handoff eco_handoff

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/`` (release 2.0) with ``eco/rtl.patch``
model and testbench   ``model/`` and ``tb/`` (locked) with ``eco/model.patch`` and
                      ``eco/tb.patch``; ``eco/design.json`` names the copies
layout                ``make eco``: ``eco/eco_cones.py`` plans the patch in spare
                      kinds from the two synthesized netlists, and
                      ``eco/eco_layout.tcl`` takes it into spares of release 2.0's
                      ``finish.odb``
sign-off              ``signoff/epinal_abd_eco.toml``: the locked limits, the frozen
                      layout of release 2.0, and goals of no cell added, removed,
                      moved or resized and at most 85 rerouted nets
views                 ``make eco_handoff``, under ``build/epinal_abd_eco/handoff/``
record                ``runs/eco_release_2_1.rst``
====================  ==============================================================

==================================  =============================================  =============
figure                              value                                          run
==================================  =============================================  =============
sign-off                            SIGNOFF PASS, 29 checks passed                 rebuild-21
cells added, removed, moved         0, 0, 0, and none resized                      rebuild-21
nets rerouted                       85 (81 changed, 4 beside them)                 rebuild-21
spares taken                        32 of 330                                      rebuild-21
power, sustained workload, typical  2.74 mW (clock network 1.38 mW)                rebuild-21
setup, slow corner, ``func``        +0.906 ns                                      rebuild-21
hold, fast corner, ``func``         +0.099 ns                                      rebuild-21
against release 2.0                 every other output bit equal in every cycle    lockstep check
abstract against release 2.0        size and every pin shape equal                 handoff-21
CI                                  44 min 25 s, two benches side by side          ci-11
==================================  =============================================  =============

Open in release 2.1 (``tb/pending``): the CI time; release 2.0's and earlier
items as they were. Release 1.1's open item on the lock in effect closes
with ``LOCKED``.

Release 2.0
-----------

Release 2.0 is the next base of ``epinal_abd``: a new layout in release 1.0's
outline, with release 1.1's sector lock in the RTL, unit clock gates and
gated SRAM read registers that cut the power of the sustained workload from
7.57 to 2.73 mW, and 330 spare cells for later ECOs. Its function, register
map and ``ID`` (0x41424402) are release 1.1's, every port equals release
1.1's in every cycle, and its abstract has release 1.1's size, pins and pin
shapes.

It was built and signed off in run signoff-20-3, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit ``441cd80``: SIGNOFF
PASS with every goal met, the record renewed, and every own check of ``make
signoff`` passing on the final layout. ``make handoff`` then wrote the views
and passed every hand-off check (run handoff-20-3). Its release commit
``4aa0851`` holds that run's record in ``runs/signoff.csv``; it and later
commits change documents and records only. A clean checkout of commit
``16f2ffd`` (the release commit and a document change) rebuilt it with
``make signoff`` and ``make handoff``: SIGNOFF PASS, the record check holding
all 17 figures to signoff-20-3's, and every own and hand-off check passed
(run rebuild-20). The two whole runs before it failed, the first
on the pin places of the abstract and the second on port skew; the sign-off
record (``runs/signoff_release_2_0.rst``) gives every round. To rebuild it::

    git checkout 4aa0851 && make signoff && make handoff

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/``, frozen for release 2.0 (Epinal-ABD specification,
                      RTL freeze)
model and testbench   ``model/`` and ``tb/``, release 1.1's, locked
layout                ``flow/``, every stage from synthesis to GDS, spare cells at
                      the place stage
sign-off              ``signoff/epinal_abd.toml`` with the locked limits, among them
                      the goal of at most 4.5 mW
views                 ``make handoff``, under ``build/epinal_abd/handoff/``
records               ``runs/power.rst``, ``runs/signoff_release_2_0.rst``,
                      ``runs/signoff.csv``
====================  ==============================================================

==================================  =============================================  =============
figure                              value                                          run
==================================  =============================================  =============
sign-off                            SIGNOFF PASS, 29 checks                        signoff-20-3
rebuild from the release commit     SIGNOFF PASS, record 17 of 17                  rebuild-20
power, sustained workload, typical  2.73 mW (clock network 1.37 mW)                signoff-20-3
setup, slow corner, ``func``        +0.906 ns                                      signoff-20-3
hold, slow corner, ``func``         +0.307 ns                                      signoff-20-3
hold, fast corner, ``func``         +0.130 ns                                      signoff-20-3
port skew of ``clk``, slow corner   0.088 ns (at most 0.5 ns)                      signoff-20-3
placed cells                        57,982, of them 462 spare and tie cells        signoff-20-3
against release 1.1                 every output equal in every cycle, 12 runs     lockstep check
abstract against release 1.1        size and every pin shape equal                 handoff-20-3
CI                                  34 min 59 s, set by the locked bench's build   ci-9
==================================  =============================================  =============

Open in release 2.0 (``tb/pending``): the CI time, which the locked bench's
build sets; the flow's fast-corner setup at the outputs, 60 ps tighter than
the sign-off's; the seven equivalent survivors of the sign-off's mutant
draw; and release 1.1's and release 1.0's items that the new base leaves as
they were.

Release 1.1
-----------

Release 1.1 is release 1.0 with a lock for each sector (``LOCK`` in
``CONTROL``, Epinal-ABD specification, Sector lock), made by a scripted ECO
on release 1.0's routed database. With ``LOCK`` at 0 it behaves as release
1.0 at every port in every cycle, apart from ``ID``, which reads
0x41424402. Its abstract has release 1.0's size, pins and pin shapes. It
was built and signed off in run rebuild-2, ``make signoff`` on a clean
checkout of commit ``2b40b2d``; later commits up to its release commit
``b5dee27`` change the order of the CI steps, documents and records only. The
sources below are those of ``b5dee27``. Later commits take the change into
``rtl/``, ``model/`` and ``tb/`` and no longer hold the patches.

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/`` (release 1.0, frozen) with ``eco/rtl.patch``
model and testbench   ``model/`` and ``tb/`` with ``eco/model.patch`` and
                      ``eco/tb.patch``
layout                ``make eco``: ``eco/eco_cones.py`` plans the patch from the
                      two synthesized netlists, and ``eco/eco_layout.tcl`` takes
                      it into release 1.0's ``finish.odb``
sign-off              ``signoff/epinal_abd_eco.toml``: the locked limits, the
                      frozen layout of release 1.0, and goals of at most 184
                      added cells and no moved cell
views                 ``make eco_handoff``, under ``build/epinal_abd_eco/handoff/``
record                ``runs/eco.rst``
====================  ==============================================================

==================================  =========================================  ==============
figure                              value                                      run
==================================  =========================================  ==============
sign-off                            SIGNOFF PASS, 29 checks, figures recorded  rebuild-2
setup, slow corner, ``func``        +0.889 ns                                  rebuild-2
hold, slow corner, ``func``         +0.339 ns                                  rebuild-2
hold, fast corner, ``func``         +0.126 ns                                  rebuild-2
cells added, removed, moved         112, 24, 0                                 rebuild-2
nets routed again                   274                                        rebuild-2
power, sustained workload, typical  7.57 mW (clock network 4.45 mW)            rebuild-2
lock at 0 against release 1.0       every output equal in every cycle          lockstep check
CI, both releases side by side      32 min 12 s, on an idle machine            ci-4
==================================  =========================================  ==============

Open in release 1.1, beside release 1.0's items below: the lock in effect
can be read nowhere (design review K8), and a lost reset of a core-side copy
of the lock is seen by no run, nor at any port (Epinal-ABD verification,
Release 1.1). CI took 32 min against an aim of 20 on an idle machine, since
release 1.1's bench takes long to build. The project's proof of the ECO netlist is made in two steps through
the patch's synthesized netlist, since one step against the RTL found no
answer within an hour.

Release 1.0
-----------

Release 1.0 is the clock-gated ``epinal_abd`` macro at ``LANES = 10``,
signed off in run signoff-4 (SIGNOFF PASS, 29 checks) at 115 MHz at the slow
corner.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

====================  ==============================================================
item                  source
====================  ==============================================================
RTL                   ``rtl/``, frozen at commit ``dedeaae``
layout                built by ``make signoff`` from commit ``3d48f6d`` (run
                      signoff-4) and again from a clean checkout of ``010429b``,
                      whose constraints differ only in comments (run rebuild-1,
                      the same figures); release 1.1 leaves its RTL,
                      constraints and layout scripts as they were, and run
                      rebuild-2 built it again
views                 ``make handoff``: GDS, LEF, netlist, SPEF at the slow (maximum
                      RC) and fast (minimum RC) corners, and an SDC and a timing
                      model for ``func`` and ``shift`` at each corner
integration notes     Epinal-ABD integration notes
specification         Epinal-ABD specification and interface description
records               ``runs/``, the run table ``runs/runs.csv`` and the sign-off
                      figures ``runs/signoff.csv``
====================  ==============================================================

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====================================  ===========
figure                                   value                                  run
=======================================  =====================================  ===========
setup, slow corner, ``func``             +0.889 ns                              signoff-4
hold, fast corner, ``func``              +0.126 ns                              signoff-4
power, sustained workload, typical       7.54 mW (clock network 4.44 mW)        signoff-4
static IR drop                           0.38 mV (0.03%)                        signoff-4
placed cells                             58,012 (46,056 synthesized)            signoff-4
clock gates                              1,119, with 7,402 of 7,925 flops       signoff-4
                                         behind a gate
outline                                  2,382.72 x 1,701.00 um, notch          signoff-4
                                         714.72 x 597.24 um
worst window                             7,558 of 14,375 cycles                 workload
timing models against flat timing        within 1% or 5 ps at every port,       handoff-1
                                         worst +7.6 ps of 49.7 ps
=======================================  =====================================  ===========

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The items below are open and stand in ``signoff/pending``:

* The flow's routed setup at the fast corner reads 57 ps under the
  sign-off's (+3.061 against +3.118 ns), because the layout tool leaves out
  the latency of the reference pin of the port budgets at that corner. The
  slow corner and the fast corner's hold agree within 1 ps.
* Capture (``test_mode`` high, ``scan_en`` low) is not timed as a mode of its
  own. The tester changes the test inputs and the resets with both clocks
  stopped; ``scan_en`` settles in 3.09 ns at the slow corner.

The seven survivors of the sign-off's mutant draw are argued equivalent and
checked by simulation, not proved (Epinal-ABD verification, Mutation
results). A timing model cannot carry the resets' bound, which leaves out
the clock latency, so the chip bounds the reset nets itself (Epinal-ABD
integration notes, Hand-off views).

Rebuilding a release
--------------------

Each release is rebuilt from a clean checkout of its release commit, with the
tools that the README names:

=======  =====================  ==========================================
release  commit                 command
=======  =====================  ==========================================
1.0      ``010429b``            ``git checkout 010429b && make signoff``
1.1      ``b5dee27``            ``git checkout b5dee27 && make signoff``
2.0      ``4aa0851``            ``git checkout 4aa0851 && make signoff``,
                                then ``make handoff``
2.1      ``8b6f63a``            ``git checkout 8b6f63a && make signoff``,
                                then ``make handoff eco_handoff``
=======  =====================  ==========================================

``make signoff`` builds every stage from the RTL to GDS, runs the whole
sign-off, whose record check holds the figures to ``runs/signoff.csv`` within
2%, and then the project's own checks on the final layout. At release 1.1's
commit it builds and signs off release 1.0 first and then makes release 1.1
by the ECO on release 1.0's routed database, with its own sign-off and
checks, and at release 2.1's commit likewise release 2.0 and then release
2.1. ``make handoff``, and at release 1.1's and 2.1's commits also ``make
eco_handoff``, then write and check the views. Every stage is redone only
when the content of its inputs changes, so the views reuse the layout of the
sign-off.

ECO stage
---------

A functional change after the layout is released is made, as release 2.1
was, in the metal layers of the routed database of the current build. The
change is ``eco/rtl.patch``, with ``eco/model.patch`` and ``eco/tb.patch``
for the model and testbench, which ``make eco_sources`` applies to copies
under ``build/epinal_abd_eco/src/``. ``make eco`` synthesizes the patched RTL
with the flow's settings, ``eco/eco_cones.py`` finds the register inputs that
differ from the current synthesized netlist and maps the terms that the
layout lacks onto the spare kinds, and ``eco/eco_layout.tcl`` takes them into
the nearest spares of the groups in reach, joins new flops to the clock tree
and the scan chains, splits nets that would pass the fanout limit with spare
buffers, and reroutes the nets whose pins changed. It stops if any cell was
added, removed, moved or resized. The results are written to
``build/epinal_abd_eco/``: the layout's views, ``eco_changes.txt`` (spares
taken and their roles), ``eco_map.txt`` (the registers that spare flops
became), ``eco_nets.txt`` and ``eco_frozen.txt``. ``eco/mask_changes.py``
counts the shapes that each mask gained and lost against the released DEF.

The change is signed off with a configuration of its own
(``signoff/epinal_abd_eco.toml``), which reads ``eco/design.json`` and the
ECO's layout, keeps the released layout frozen and names the taken spare
flops in the crossing entries. ``make eco_signoff`` runs that sign-off, the
check of its names against the ECO's map, the lockstep check against the
released RTL, the project's own checks on the ECO's netlist and layout, and
the proof of the ECO netlist in two steps. ``make eco_handoff`` writes the
views. ``make signoff`` runs the stage after the current build's sign-off.
