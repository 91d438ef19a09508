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
sustained workload is 0.38 mV (0.03% of 1.2 V, run signoff-4), against a
limit of 3% per rail. The chip's own grid adds its drop on top. Straps at a
larger pitch, or on one net only, give the block fewer feed points and a
larger drop, which was not analysed.

The chip's TopMetal2 over the block must keep the kit's TopMetal2 rules:
TM2.b (at least 2.0 um of space) and the recommended TM2.bR (at least 5.0 um
of space between two lines where one is wider than 5.0 um and they run in
parallel for more than 50 um). The block has no shape on TopMetal2.

Power
-----

On the sustained workload (the testbench run ``test=workload``: six paths at
the GSM rate, three windows with four bursts in each sector) release 2.0
takes 2.73 mW at the typical corner (1.2 V, 25 °C), of which 1.37 mW is in
the clock network, 0.93 mW in the registers' own logic, 0.39 mW in
combinational logic and 0.03 mW in the SRAMs; 0.015 mW of the whole is
leakage. Release 1.0 took 7.54 mW and
release 1.1 7.57 mW. The figure is the sign-off's power check of run
signoff-20-3: the workload runs on the final netlist, its activity is read
at every pin, and power is computed with the extracted parasitics at the
SDC's period. The units' own clocks run only while they have work, so the
power follows the traffic: between windows, with no sample offered, only the
free part of the clock tree, the APB registers and the SRAM clocks toggle.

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
ideal edge at the clock port, on release 2.0's final layout with each
corner's extracted wires and the block's 5% derates (run handoff-20-3, made
by ``scripts/integration_timing.tcl``). The middle figure is the mean of the
early and late arrivals; the SRAMs are clocked ahead of their registers on
purpose. The 66 spare flops have no clock until an ECO takes them.
Registers behind two clock gates in series arrive later than the rest, so
the spread is wider than release 1.0's (1.652 to 2.093 ns at the slow
corner). The tree builder kept release 2.0's tree to one buffer family, so
that the ways from the clock to the registers stay alike, and its arrivals
are about 0.3 ns later than release 1.0's at the slow corner.

======  =====================  =====  =========  ==========  =========  =========
corner  clock, sinks           count  least      middle      mean late  most
======  =====================  =====  =========  ==========  =========  =========
slow    ``clk`` registers      7,765   1.983 ns    2.255 ns   2.367 ns   2.990 ns
slow    ``clk`` memories           6   1.738 ns    2.077 ns   2.181 ns   2.409 ns
slow    ``pclk`` registers       185   0.527 ns    0.575 ns   0.604 ns   0.622 ns
fast    ``clk`` registers      7,765   0.839 ns    0.943 ns   0.990 ns   1.145 ns
fast    ``clk`` memories           6   0.723 ns    0.868 ns   0.911 ns   0.984 ns
fast    ``pclk`` registers       185   0.228 ns    0.250 ns   0.263 ns   0.272 ns
======  =====================  =====  =========  ==========  =========  =========


Scan chains
-----------

Eight chains run from ``scan_in`` to ``scan_out``, one bit each. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``pclk`` flops. Release 2.1 puts its
three new ``clk`` flops into chain 6 and its three new ``pclk`` flops into
chain 7, each just ahead of a register on the same clock leaf, so those two
chains are three flops longer than in release 2.0. Test patterns made for
release 2.0 must be made again for release 2.1. In ``func`` the ports of the
two releases differ only in the ``STATUS`` and ``ID`` bits (Epinal-ABD
specification, Sector lock).

=====  =====  ===========  ===========
chain  clock  release 2.0  release 2.1
=====  =====  ===========  ===========
0      clk    1,109        1,109
1      clk    1,109        1,109
2      clk    1,109        1,109
3      clk    1,110        1,110
4      clk    1,109        1,109
5      clk    1,109        1,109
6      clk    1,110        1,113
7      pclk   185          188
=====  =====  ===========  ===========

The lengths are traced by the floorplan check on each release's routed
layout, and the scan flush of each routed netlist shifts a pattern through
every chain at its length.

Hand-off views
--------------

``make handoff`` writes the views from the routed layout as it stands and
never remakes the layout. They go to ``handoff/`` in the build folder, which
is ``build/epinal_abd/`` unless ``BUILD_DIR`` names another. Release 2.0's
abstract has the same size, pins and pin shapes as release 1.1's and release
1.0's, which the pin check compares shape for shape against a table of
release 1.1's abstract (``tests/cases/abstract_pins_release_1_1.tsv``), so a
chip can take release 2.0 in place of either with no change of its floorplan
or routing. Release 2.0 behaves as release 1.1 at every port; its timing
models and clock latencies are its own and must be read again.

Release 2.1's views are written by ``make eco_handoff`` from the ECO's
layout, under ``build/epinal_abd_eco/handoff/``, and pass the same checks
(run handoff-21). Its abstract equals release 2.0's shape for shape, and its
timing models and clock latencies are its own: the six new flops hang on
existing leaves and one new leaf buffer. The sign-off's arrival at the port
registers moved by 0.2 ps for ``clk`` and 1.8 ps for ``pclk`` at the slow
corner (run rebuild-21, against its release 2.0 part).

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
slow     2.1277 ns  0.5157 ns
fast     0.9070 ns  0.2297 ns
=======  =========  ==========

These are release 2.0's figures (run handoff-20-3). The sign-off drives the
clock ports with ``sg13g2_buf_4`` and counts from the register nearest the
mean, so its budgets start a little later than those of the hand-off: 57 ps
at the slow corner on release 1.0's layout (run signoff-4).

The SDC sets no driving cell. The timing models index their arcs by the slew
that the chip's drivers give, and a driving cell in the constraints of a
model would be counted into every arc. The clocks are propagated. The two
resets have a bound and no input delay in the flow's constraints, so each
gets an input delay of 0 from its own clock, which leaves its paths as the
bound times them.

``make handoff`` reads each SDC back into a fresh timing session with the
hand-off netlist, the corner's SPEF and the kit's Liberty, and fails on any
warning of the reads or of ``check_setup``. It also has the timer write out
the constraints of the session that read the SDC and of the one that read
the flow's constraints, and fails unless the two agree to 0.15 ps once the
delays from the mean arrival are taken as plain numbers.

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

The figures below come from run handoff-1, ``make handoff`` on the routed
layout of run signoff-4. A difference is the model's figure less the flat
one, and the last column gives the difference that came nearest its
tolerance.

======  ======  ======================  ===================  ==============
mode    corner  check                   differences          nearest
======  ======  ======================  ===================  ==============
func    slow    setup                   -0.9 to +4.9 ps      +4.9 of 21.4
func    slow    hold                    -0.5 to +1.3 ps      +1.3 of 9.3
func    slow    clock to output, late   +0.2 to +7.5 ps      +7.2 of 47.3
func    slow    clock to output, early  -1.1 to +0.7 ps      -1.1 of 25.5
func    fast    setup                   -0.3 to +3.7 ps      +3.7 of 10.1
func    fast    hold                    -0.5 to +0.4 ps      -0.5 of 5.0
func    fast    clock to output, late   -0.6 to +1.1 ps      +0.5 of 5.0
func    fast    clock to output, early  -1.1 to +0.1 ps      -0.8 of 10.7
shift   slow    setup                   -0.9 to +4.9 ps      +4.9 of 21.4
shift   slow    hold                    -0.5 to +1.3 ps      +1.3 of 9.3
shift   slow    clock to output, late   +0.2 to +7.6 ps      +7.6 of 49.7
shift   slow    clock to output, early  -1.0 to +0.7 ps      -1.0 of 25.5
shift   fast    setup                   -0.3 to +3.7 ps      +3.7 of 10.1
shift   fast    hold                    -0.5 to +0.4 ps      -0.5 of 5.0
shift   fast    clock to output, late   -0.5 to +1.1 ps      +0.4 of 5.0
shift   fast    clock to output, early  -1.2 to +0.1 ps      -0.8 of 10.6
======  ======  ======================  ===================  ==============

Each mode and corner compared 85 inputs for setup and for hold and 109
outputs for both clock-to-output times, and no figure missed its tolerance.
The setup of the two resets is shown apart and not compared.

======  ======  ===========  ==========  ===========
mode    corner  port         flat        model
======  ======  ===========  ==========  ===========
func    slow    ``presetn``  11.6019 ns   11.2206 ns
func    slow    ``rst_n``     0.3859 ns   -1.2806 ns
func    fast    ``presetn``  11.4257 ns   11.2525 ns
func    fast    ``rst_n``     0.1541 ns   -0.5849 ns
shift   slow    ``presetn``  32.9549 ns   32.5737 ns
shift   slow    ``rst_n``    37.1924 ns   35.5251 ns
shift   fast    ``presetn``  31.9771 ns   31.8017 ns
shift   fast    ``rst_n``    33.6502 ns   32.9119 ns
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
until near ones merge. This covers 97.5% of the outline on Metal1, 84% on
Metal2, 85% on Metal3, 75% on Metal4 and 55% on Metal5. The gaps hold no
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
