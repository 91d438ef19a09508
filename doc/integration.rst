Epinal-ABD integration notes
============================

``epinal_abd`` is delivered as one hard macro with its GDS, LEF and netlist,
and with SPEF, SDC and timing models for each mode at the slow and fast
corners. This note gives what the chip needs to place, supply, clock and test
it. Ports and registers are
in the Epinal-ABD interface description.

Placement
---------

The macro is an L shape: a 1.4:1 rectangle with its north-east corner
removed (30% of the width, 35% of the height) to make room for the uplink
channel filter. The sample stream pins lie on the two inner edges of that
notch, facing the filter. The result stream, the APB port, both clocks and
both resets are on the south edge, and the scan ports on the west edge. The
macro is placed unrotated (N), so that these edges face the blocks named
above.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``, 4 um wide at a pitch of 75.6 um for each net. TopMetal2 is left to
the chip. The chip's TopMetal2 straps are expected to run horizontally across
the block and to connect to the block's straps through TopVia2 wherever they
cross one of the same net. The drop analysis of the sign-off takes exactly
these crossings as its feed points.

=====  ==================================  =========  ===========
net    chip TopMetal2 straps (y from the   pitch      feed points
       block's lower edge)
=====  ==================================  =========  ===========
VDD    37.5 um, then every 150 um          150 um     336
VSS    112.5 um, then every 150 um         150 um     312
=====  ==================================  =========  ===========

With the supply fed there, the worst static drop inside the block on the
sustained workload is 0.355 mV on ``VDD`` and 0.373 mV on ``VSS`` (0.03% of
1.2 V, run signoff-25), against a limit of 3% per rail. The chip's own grid
adds its drop on top. Straps at a larger pitch, or on one net only, give the
block fewer feed points and a larger drop, which was not analysed.

The chip's TopMetal2 over the block must keep the kit's TopMetal2 rules:
TM2.b (at least 2.0 um of space) and the recommended TM2.bR (at least 5.0 um
of space between two lines where one is wider than 5.0 um and they run in
parallel for more than 50 um). The block has no shape on TopMetal2.

Power
-----

The sustained workload is the testbench run ``test=workload``, six paths at
the GSM rate and three windows with four bursts in each sector. On it the
block takes 2.693 mW at the typical corner (1.2 V, 25 °C) in run signoff-25,
divided as below.

==========================================  =========  =====
part                                        power      share
==========================================  =========  =====
clock network (buffers and gates)           1.269 mW   47%
registers, clock pins included              1.023 mW   38%
combinational logic                         0.371 mW   14%
SRAMs                                       0.030 mW   1%
whole block                                 2.693 mW   100%
==========================================  =========  =====

Leakage is 0.015 mW of the whole. The figure comes from the sign-off's power
check, which runs the workload on the final netlist, reads its activity at
every pin, and computes power with the extracted parasitics at the SDC's
period. The
activity comes from a run without cell delays, so glitch power is left out.
The power breakdown of the same run (``make power_breakdown``) splits it by
level of the clock tree. The free root and trunk and the drivers of the gates
take 0.52 mW of the clock network, and the clock pins of the registers behind
a gate 0.70 mW of the registers' share. The units' own clocks run only while
they have work, so the power follows the traffic. Between windows, with no
sample offered, only the free part of the clock tree, the APB registers and
the SRAM clocks toggle.

Clocks and resets
-----------------

=========  =========  ====================================================
clock      frequency  notes
=========  =========  ====================================================
``clk``    115 MHz    core; the sample stream, result stream and SRAMs
``pclk``   50 MHz     APB; asynchronous to ``clk``
=========  =========  ====================================================

In scan shift both clocks run at 25 MHz. The clock trees are inside the block
and the timing models carry their latency.

The insertion delay below is the rising arrival at the clock pins from an
ideal edge at the clock port, on release 2.3's routed layout with each
corner's extracted wires and the block's 5% derates (run handoff-25, made by
``scripts/integration_timing.tcl``). The middle figure is the mean of the
early and late arrivals. The SRAMs are clocked ahead of their registers on
purpose. The 66 spare flops have no clock until a metal-only change takes
them.

======  =====================  =====  =========  ==========  =========  =========
corner  clock, sinks           count  least      middle      mean late  most
======  =====================  =====  =========  ==========  =========  =========
slow    ``clk`` registers      7,768   1.738 ns    1.929 ns   2.025 ns   2.359 ns
slow    ``clk`` memories           6   1.460 ns    1.629 ns   1.710 ns   1.765 ns
slow    ``pclk`` registers       188   0.481 ns    0.517 ns   0.542 ns   0.586 ns
fast    ``clk`` registers      7,768   0.729 ns    0.813 ns   0.853 ns   0.924 ns
fast    ``clk`` memories           6   0.629 ns    0.689 ns   0.724 ns   0.742 ns
fast    ``pclk`` registers       188   0.202 ns    0.219 ns   0.230 ns   0.244 ns
======  =====================  =====  =========  ==========  =========  =========

Scan chains
-----------

Eight chains run from ``scan_in`` to ``scan_out``, one bit each. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``pclk`` flops, and the spare flops
are on none. Release 2.3 is laid out anew, so its chains are its own, and test
patterns made for release 1.1, 2.0, 2.1 or 2.2 must be made again.

=====  =====  =====
chain  clock  flops
=====  =====  =====
0      clk    1,109
1      clk    1,110
2      clk    1,110
3      clk    1,109
4      clk    1,110
5      clk    1,110
6      clk    1,110
7      pclk   188
=====  =====  =====

The lengths are those that the floorplan check traced on the routed layout,
and the scan flush shifted a pattern through every chain of the routed
netlist at its length (run signoff-25).

``scan_en`` settles at its 9,149 pins within 3.481 ns at the slow corner and
1.346 ns at the fast corner, and ``test_mode`` at its 8 pins within 2.044 and
0.876 ns (run handoff-25).

Hand-off views
--------------

``make handoff`` writes the views from the routed layout as it stands and
never remakes the layout. They go to ``handoff/`` in the build folder, which
is ``build/epinal_abd/`` unless ``BUILD_DIR`` names another. Release 2.3's
abstract has the same size, pins and pin shapes as release 1.1's, which the
pin check compares shape for shape against a table of release 1.1's abstract
(``tests/cases/abstract_pins_release_1_1.tsv``, run handoff-25). Releases
2.0, 2.1 and 2.2 have the same abstract, so a chip can take release 2.3 in
place of release 1.1, 2.0, 2.1 or 2.2 with no change of its floorplan or
routing. Its function differs from theirs as the release note lists
(Epinal-ABD releases), and its timing models, clock latencies and scan chains
are its own and must be read again. Every check below passed in run
handoff-25.

=============================  ============  ======  ======  ==============================
file                           view          mode    corner  RC
=============================  ============  ======  ======  ==============================
``epinal_abd.lef``             abstract      all     all     none
``epinal_abd.gds``             layout        all     all     drawn
``epinal_abd.v``               netlist       all     all     none
``epinal_abd_slow.spef``       parasitics    all     slow    maximum, 1.12 of nominal C
``epinal_abd_fast.spef``       parasitics    all     fast    minimum, 0.88 of nominal C
``epinal_abd_func_slow.sdc``   constraints   func    slow    maximum
``epinal_abd_func_fast.sdc``   constraints   func    fast    minimum
``epinal_abd_shift_slow.sdc``  constraints   shift   slow    maximum
``epinal_abd_shift_fast.sdc``  constraints   shift   fast    minimum
``epinal_abd_func_slow.lib``   timing model  func    slow    maximum
``epinal_abd_func_fast.lib``   timing model  func    fast    minimum
``epinal_abd_shift_slow.lib``  timing model  shift   slow    maximum
``epinal_abd_shift_fast.lib``  timing model  shift   fast    minimum
=============================  ============  ======  ======  ==============================

The slow corner is the kit's slow Liberty at 1.08 V and 125 °C, and the fast
corner its fast Liberty at 1.32 V and -40 °C (-55 °C for the SRAM). The
netlist leaves out the fill cells. ``model_check.txt`` and ``pin_check.txt``
hold the results of the checks described below.

Parasitics
~~~~~~~~~~

The routed layout is extracted once with the kit's rules, which take via cut
resistances of 22 ohm for Cont, 20 ohm for Via1 to Via4, 4 ohm for TopVia1
and 2.2 ohm for TopVia2, as the technology LEF does. Each corner's SPEF is
that extraction with its capacitance unit scaled, ``*C_UNIT 1.12 PF`` for the
slow corner and ``*C_UNIT 0.88 PF`` for the fast one, and the resistance
unchanged. This is how the sign-off times the two corners.

Constraints
~~~~~~~~~~~

Each SDC holds one mode at one corner and reads on its own. It sources no
file, switches on no mode and has no branch of the flow. It is written from a
session that reads the flow's constraints in its mode on the routed layout
with that corner's SPEF. The commands are written in their order with their
values, together with the comments that stand above them, so that every case
analysis and exception keeps its reason.

Port delays are plain numbers from the edge of their clock at its port. The
budgets of the port timing count from the mean clock arrival at the block's
registers, which is added to each input delay and taken from each output
delay. The clock ports are taken with an ideal edge, so these arrivals are
the latency inside the block.

=======  =========  ==========
corner   ``clk``    ``pclk``
=======  =========  ==========
slow     1.8032 ns  0.3870 ns
fast     0.7769 ns  0.1743 ns
=======  =========  ==========

These are release 2.3's figures (run handoff-25). The sign-off drives the
clock ports with ``sg13g2_buf_4`` and counts from the register nearest the
mean, so its budgets start a little later than those of the hand-off. Its
mean ``clk`` arrival at the slow corner is 1.929 ns (run signoff-25).

The SDC sets no driving cell. The timing models index their arcs by the slew
that the chip's drivers give, and a driving cell in the constraints of a
model would be counted into every arc. The clocks are propagated. The two
resets have a bound and no input delay in the flow's constraints, so each
gets an input delay of 0 from its own clock, which leaves its paths as the
bound times them.

``make handoff`` reads each SDC back into a fresh timing session with the
hand-off netlist, the corner's SPEF and the kit's Liberty, and fails on any
warning of the reads or of ``check_setup``. The one warning counted apart
lists the clock pins of the 66 spare flops, which are tied low. It also has
the timer write out the constraints of the session that read the SDC and of
the one that read the flow's constraints, and fails unless the two agree to
0.15 ps once the delays from the mean arrival are taken as plain numbers.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with one corner loaded, under
the SDC of its mode and corner. It is the cell ``epinal_abd`` in the library
``epinal_abd_MODE_CORNER``. Inputs carry setup and hold against their clock,
in tables over the clock slew and the data slew. Outputs carry their
clock-to-output delays over the clock slew and the load, with the late times
in one group and the early times in a group that has an ``sdf_cond``. The
clock pins carry the minimum period and pulse width. Both clock trees are
inside the arcs.

The check arcs hold the block's 5% derates. The delay arcs hold none, so the
chip's derates apply to them as to any cell. The clock uncertainty is in no
port arc. In these sessions the layout tool's timer takes each input of a
gate on its own, as the sign-off's timer does. With the tool's default, which
times inputs that carry one signal as switching together, the hold of a few
APB inputs read up to 40 ps above the flat figure.

The models leave out exceptions that name a ``-to`` or ``-through`` point.
In this block these are the bounds and hold exceptions of the crossings
between ``clk`` and ``pclk``, and the comparison below finds no port that
they change. A Liberty
model cannot hold a bound that leaves out the clock latency, so the resets,
which have such a bound, get a setup against their clock that counts the
latency.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, one timing session reads the kit's Liberty, the
hand-off netlist and the corner's SPEF, and another reads the model as one
instance under a top with the same ports. Both read the same SDC, so the
model's delay arcs take the block's derates as a cell's would. Each port's
worst path gives its figure against the edge of its clock at the clock's
port. An input's setup is the period less the latest arrival that meets its
checks, and its hold is the earliest arrival that meets them. An output's
clock-to-output times are its latest and earliest arrivals. A port held
constant or reaching no check must be so in both sessions. Every other
figure of the model must lie within 1% of the flat figure or 5 ps, whichever
is larger.

The figures below come from run handoff-25, ``make handoff`` on release
2.3's routed layout. A difference is the model's figure less the flat one,
and the last column gives the difference that came nearest its tolerance, in
ps.

======  ======  ======================  ===================  ==============
mode    corner  check                   differences          nearest
======  ======  ======================  ===================  ==============
func    slow    setup                   -0.6 to +11.8 ps     +11.8 of 26.1
func    slow    hold                    -0.9 to +0.7 ps      -0.9 of 5.3
func    slow    clock to output, late   +0.0 to +3.4 ps      +1.2 of 9.9
func    slow    clock to output, early  -1.2 to +0.5 ps      -1.2 of 26.2
func    fast    setup                   -0.5 to +6.5 ps      +6.5 of 11.3
func    fast    hold                    -0.3 to +0.4 ps      +0.4 of 5.2
func    fast    clock to output, late   +0.1 to +2.0 ps      +2.0 of 15.4
func    fast    clock to output, early  -0.5 to +0.2 ps      -0.5 of 10.6
shift   slow    setup                   -0.6 to +11.8 ps     +11.8 of 26.1
shift   slow    hold                    -0.9 to +0.7 ps      -0.9 of 5.3
shift   slow    clock to output, late   -0.1 to +3.4 ps      +1.2 of 9.6
shift   slow    clock to output, early  -1.2 to +0.5 ps      -1.2 of 26.2
shift   fast    setup                   -0.5 to +6.5 ps      +6.5 of 11.3
shift   fast    hold                    -0.3 to +0.4 ps      +0.4 of 5.2
shift   fast    clock to output, late   +0.1 to +1.9 ps      +1.7 of 13.0
shift   fast    clock to output, early  -0.4 to +0.3 ps      -0.4 of 10.3
======  ======  ======================  ===================  ==============

Each mode and corner compared 85 inputs for setup and for hold and 109
outputs for both clock-to-output times, and no figure missed its tolerance.
The setup of the two resets is shown apart and not compared.

======  ======  ===========  ==========  ===========
mode    corner  port         flat        model
======  ======  ===========  ==========  ===========
func    slow    ``presetn``  11.7279 ns   11.3681 ns
func    slow    ``rst_n``     0.5178 ns   -1.1457 ns
func    fast    ``presetn``  11.4764 ns   11.3123 ns
func    fast    ``rst_n``     0.2030 ns   -0.4962 ns
shift   slow    ``presetn``  33.3947 ns   33.0344 ns
shift   slow    ``rst_n``    37.2541 ns   35.5189 ns
shift   fast    ``presetn``  32.1444 ns   31.9834 ns
shift   fast    ``rst_n``    33.6645 ns   32.9162 ns
======  ======  ===========  ==========  ===========

The model's setup of a reset lies below the flat figure by roughly the clock
latency, so the chip bounds the reset nets by its own rules.

Abstract
~~~~~~~~

The LEF is a ``CLASS BLOCK`` macro of 2382.72 by 1701 um with its origin at
the lower left corner. Its outline is the L of the die, drawn on the
``OVERLAP`` layer as two rectangles that leave out the notch, which starts at
1668 um in x and 1103.76 um in y. No layer is obstructed in the notch.

The signal pins are rectangles 0.2 um wide that reach 0.72 um in from the
edge.

====================================  =======  ====  =====================================
edge                                  layer    pins  ports
====================================  =======  ====  =====================================
south                                 Metal2   159   result stream, APB, clocks and resets
lower edge of the notch (1103.76 um)  Metal2   32    ``s_axis_tdata``
west edge of the notch (1668 um)      Metal3   7     the other sample stream ports
west                                  Metal3   18    scan ports
====================================  =======  ====  =====================================

Each signal pin carries the antenna gate or diffusion area that it reaches
inside the block and the area of the metal on the way. ``VDD`` and ``VSS``
are the vertical TopMetal1 straps, 4 um wide at a pitch of 75.6 um for each
net, the 32 of ``VSS`` from 25.68 um and the 31 of ``VDD`` from 63.48 um.
The straps that pass below the notch stop at 1102.12 um, and the others run
the full height.

Metal1 to Metal5 are obstructed where the block has metal, with shapes grown
until near ones merge. In release 2.3's LEF (run handoff-25) this covers
97.5% of the outline on Metal1, 85% on Metal2, 85% on Metal3, 74% on Metal4
and 55% on Metal5. The gaps hold no
wire of the block, but the extraction saw no wire above the block, so the
chip keeps its signals off the block. TopMetal1 is obstructed over the whole
span of the straps, from 25.68 to 2373.28 um, with the straps as pins inside
it. TopMetal2 is free.

The pin check of ``make handoff`` holds the LEF's pins against the GDS and
the netlist. Every pin rectangle of the LEF must be a pin shape of the GDS on
the same layer within 5 nm, every pin shape of the GDS must be one of the
LEF, each shape must belong to one pin, and every pin must have a label with
its name on one of its shapes. The signal pins must be the netlist's ports,
with the same names and directions. ``make handoff_check_broken`` runs the
check on a copy of the LEF with ``apb_pready`` moved by 0.5 um, which it must
fail.
