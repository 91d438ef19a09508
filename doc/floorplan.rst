Epinal-ABD floorplan
====================

The block is an L-shaped die: a rectangle of aspect 1.4 (width to height) whose
north-east corner is cut away by 30% of the width and 35% of the height, where
the uplink channel filter of the chip sits. The six sample memories stand in a
stack against the west edge, the logic fills the rest, and the sample stream
enters on the two inner edges of the notch. All figures below live in
``flow/settings.tcl``; the floorplan stage derives the outline from them, so a
new cell area is the only edit the outline needs at RTL freeze.

Outline
-------

The notched core is sized so that the standard cells, with every flop counted
as a scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2), and the six memories fill 53%
of it. The die is the core grown by a margin of about 7.6 um on each side, and
the notch of the core has the size of the notch of the die. With ``a`` the
aspect, ``n`` the product of the two notch fractions and ``m`` the margin, the
die height ``H`` solves::

    A = (a H - 2m)(H - 2m) - n a H^2,    A = (cells + 6 x 784.48 x 191.34 um2) / 0.53

The core is then rounded to whole rows (3.78 um) and sites (0.48 um). The
cell area is that of the trial synthesis at ``LANES = 10``.

=============================  ===================  ===========================
figure                         value                origin
=============================  ===================  ===========================
cell area with scan flops      990,383 um2          synthesized netlist at RTL freeze
memory area                    900,614 um2          6 x 784.48 x 191.34 um
notched core                   3,564,226 um2        (cells + memories) / 0.53
die                            2,382.72 x 1,701.00  aspect 1.401
notch                          714.72 x 597.24      0.300 of the width, 0.351 of the height
core origin                    (7.68, 7.56)         margin in sites and rows
planned utilization            53.05%               after rounding
=============================  ===================  ===========================

The die is drawn as a polygon. The rows are made only inside the notched core,
the pin placer leaves the notch edges alone, and the grid stops at the notch, so
the notch holds no cell, wire, pin or strap without further blockages.

Memory stack
------------

The memories are found by their master, ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
and their path number is read from the instance name (``u_memory_N``). Each
sector has a pair that faces its pins into a channel of its own:

========  ======  ======  ===========  ==================================
sector    path    orient  y (um)       edge with pins
========  ======  ======  ===========  ==================================
0         0       N       1,500.66     south, into channel 0
0         1       FS      1,177.02     north, into channel 0
1         2       N       975.24       south, into channel 1
1         3       FS      651.60       north, into channel 1
2         4       N       449.82       south, into channel 2
2         5       FS      126.18       north, into channel 2
========  ======  ======  ===========  ==================================

Every memory sits at x = 7.68 um, flush with the west edge of the core, and is
never rotated, since its Metal4 supply pins must cross the Metal5 straps. The
pin edges lie on row boundaries, so each channel is a whole number of rows:
35 rows, 132.3 um, for the buses of two memories (about 250 wires) and the
registers and tie cells under their pins. With 27 rows (102 um) the buses
overflowed the horizontal tracks at the channel mouths. The pairs are 7.56 um
apart, plus up to one row of rounding, and the rows in that gap are removed
with the halo. The stack spans 1,567.3 um from the north edge of the core
down, which leaves 118.6 um of rows below it.

Rows are cut 10 um east of each memory and one row (3.78 um) above and below
it. The placement keep-outs around the stack are:

==========================  ====================================================  ==========
keep-out                    extent                                                kind
==========================  ====================================================  ==========
channel fence               each channel, from the core edge to 10 um east of     exclusive
                            the stack, for the cells of its two memory wrappers   region
channel mouth               from 40 um inside each channel to 60 um east of the   soft
                            stack                                                 blockage
pocket below the stack      rows under the lowest memory, from the core edge to   hard
                            the east edge of the stack                            blockage
west strip                  between the die edge and each memory, Metal2 to       routing
                            Metal5                                                obstruction
==========================  ====================================================  ==========

Without the fences, global placement pulls the sample capture and the
sequencer into the middle channel, whose buses then overflow. The fences serve
placement only and are removed at the start of the clock tree stage, so that
tree, repair and hold cells can stand next to the memory pins. The pocket below
the stack can be left only to the east, past the mouth of the lowest channel,
and logic placed there crowded that mouth. The west strip is one gcell wide,
too narrow for the read buses that the router otherwise runs down it.

Cells under the memory pins
---------------------------

At the place stage, before the incremental global placement, the cells that
belong at the memory pins are put under them and fixed (FIRM):

============================  ==============================================================
cells                         placement
============================  ==============================================================
read registers                one for each used ``A_DOUT`` bit (48 a memory), D pin within
                              4.8 um of the output along the row, in the first two free rows
tie cells                     one ``sg13g2_tiehi`` or ``sg13g2_tielo`` for each group of
                              equal tie-offs within 8 um, in the first four rows
============================  ==============================================================

A read register is found as the only load of its output, looking through the
buffers and inverter pairs that timing-driven global placement adds. Those
cells are removed, so the register takes its data straight from the pin, and
the net is marked dont-touch so that no repair buffers it again. With a row
of halo between the pin edge and the first row, the outline of a read register
lies 3.78 um (first row) or 7.56 um (second row) from its pin.

The tie-offs of ``A_BM``, ``A_DLY`` and the BIST inputs come out of synthesis
as a few tie cells per memory, which global placement then buffers, so that
the constants run the length of the channel. They are replaced by 133 tie
cells per memory under their pins, and the old tie cells and buffers that are
left without loads are removed.

Pins
----

Signal pins are on Metal2 along horizontal edges and on Metal3 along vertical
ones, 0.2 um wide and 0.72 um long.

================================  ========================  =====================================================================
pins                              edge                      placement
================================  ========================  =====================================================================
``s_axis_tdata[31:0]``            notch floor               1.92 um apart, from 20 um east of the inner corner
other ``s_axis_*`` pins           notch wall                1.68 um apart, from 20 um north of the inner corner
``m_axis_*``, ``clk``, ``rst_n``  south, east of the stack  pin placer, up to 0.6 of the width
``apb_*``, ``pclk``, ``presetn``  south-east                pin placer, from 0.6 of the width to 20 um from the corner
``scan_in``, ``scan_out``         west, in the channels     chains 0 to 2 in channel 0, 3 to 5 in channel 1, 6 and 7 in channel 2
``scan_en``, ``test_mode``        west, in channel 2        pin placer
================================  ========================  =====================================================================

The notch pins stand 0.21 um (the Metal2 and Metal3 spacing) inside the notch
edge, since the router reads the outside of the die as an obstruction and
marks a pin that touches it as a short. At the place stage each port that
does not yet drive a single buffer gets one (74 inputs and 109 outputs in
run signoff-25; the clocks get none, and ``scan_en`` drives its own tree).
The buffers start at their pins and are legalized into the nearest rows. The
nets between the ports and their single buffers are then dont-touch, so the
timing repair keeps the buffer between each port and its logic.

The supply pins are the TopMetal1 straps of the grid.

Power grid
----------

=========================  =========  ==========  ==========  ==============================
shapes                     layer      width (um)  pitch (um)  notes
=========================  =========  ==========  ==========  ==============================
rails                      Metal1     0.44        3.78        along the rows
core straps                Metal5     2.0         52.92       horizontal, midway between two rails
block straps and pins      TopMetal1  4.0         75.6        vertical, to the die edge
memory straps              Metal5     2.0         30.0        over each memory, across its Metal4 pins
=========================  =========  ==========  ==========  ==============================

The Metal5 straps lie midway between two rails. The pitch is 14 rows and a
VDD strap lies seven rows from a VSS strap, so every strap keeps clear of the
via stacks that join each rail to the TopMetal1 straps. A strap laid over a
rail cut that rail off from TopMetal1: the first routed layout had 33 rails
of each net fed through a single via, and a static drop of 4.6%. The memory
straps connect ``VDD!``, ``VDDARRAY!`` and ``VSS!`` down to Metal4 and up to
TopMetal1. A pitch of 30 um puts a VDD strap within the lowest 38.8 um of each
memory, where its short ``VDD!`` pins are, in both orientations. Nothing is
drawn on TopMetal2, which belongs to the chip.

The grid is built in two passes. The first lays the Metal5 and TopMetal1 straps
and the memory grid, the second the rails with their vias to TopMetal1. In a
single pass the grid generator treats the rails between the parallel Metal5
straps as open channels and stops. Both supply nets must pass the connectivity
check of the grid at the end of the floorplan stage.

Bit slices
----------

After global placement the correlator accumulators
(``u_correlator.*accumulator*``) and the equalizer state metrics
(``u_equalizer.*metric*``) are placed as bit-sliced columns. Registers are
formed from the flops by their trailing bit index. The correlator keeps the
lanes of branch 0 as a tier above those of branch 1, one column per lane with
its four accumulators stacked, at a pitch of 80 um. The equalizer has one
column per state in butterfly order (0, 8, 1, 9, up to 7, 15), two rows per
bit, at a pitch of 40 um. Bits rise in order within a register.

The correlator block lies next to the mouth of the lowest channel and takes
the read buses of all six memories. At a pitch of 48 um its lane logic left no
room for them, and global routing overflowed by about 20,000 tracks inside the
block. At 80 um the block is 801.6 um wide. Global placement targets a density
of 0.45, which spreads the logic over the core, where the standard cells fill
about a third of the rows.

Each block is centred where global placement put its registers, then moved
30 um clear of the memory stack, the notch and the block placed before it.
Every register gets an inclusive region one flop wide plus 4.8 um on each side,
so other logic may share it, and its flops are held fixed while the rest of the
design is placed again around them. They are released after legalization and
stay inside their regions from then on.

Scan chains
-----------

Every flop becomes ``sg13g2_sdfrbpq_1`` at the floorplan stage, before the grid
exists. After the slices are placed, the flops are traced to their clock port
through clock gates and buffers. The ``clk`` flops are cut into seven bands from
north to south (chains 0 to 6) and the ``pclk`` flops form chain 7. Each chain
runs east along the upper half of its band and back west along the lower half,
so both of its ends lie near the west edge. The last flop of a chain is never
the first stage of a synchronizer, that is a flop whose data comes straight
from another clock or a tie cell, or whose name matches ``*.stage*``. The tie
cells that hold ``scan_out`` low in the RTL are removed and each port is moved
onto its chain's last output.

``scan_en`` drives the scan enables of the flops and the test enables of the
clock gates through a balanced tree. The enable pins are split in two along
the longer side of their spread until each group holds at most eight, each
group gets a buffer at its centre, and the buffers are grouped the same way,
level by level. Each buffer is the smallest of ``sg13g2_buf_1`` to
``sg13g2_buf_8`` whose estimated load stays within 40% of its capacitance
limit, since ``scan_en`` changes only between tester cycles. The clock tree
stage sizes the buffers again on their legalized places. In the layout of run
signoff-25 the tree reaches 9,148 pins, 7,956 scan enables and 1,192 test
enables. The place stage built it of 1,316 buffers in four levels
(1,287 ``buf_1``, 21 ``buf_2``, 6 ``buf_4`` and two ``buf_8``). Its cells
and nets are dont-touch, because the repairs otherwise chain its leaves (33
levels were seen).

Clock tree
----------

The ``clk`` tree is built on the gate hierarchy of the RTL (Epinal-ABD
specification, Clock gating). The part that runs in every cycle reaches only
the eleven unit gates, the early buffers of the six SRAM clocks, the APB
registers' part on ``clk`` (12 inferred gates and 8 flops) and the two flops of
the core reset synchronizer. In the routed layout of run signoff-25 it holds 38
cells, all buffers, against 293 in release 1.1, where every inferred gate and
441 flops hung from the free tree. Each unit gate drives a tree of its own down
to the inferred gates and flops of its unit, and the tree builder balances
these trees against each other and against the free branches.

The place stage puts each inferred gate at the centre of the registers it
drives, after the incremental global placement. A gate whose registers spread
over more than the span of the specification (Epinal-ABD specification, Clock
gating) is first copied once for each group that its registers are halved
into, across the longer side of their spread, and each copy takes its group's
centre and the enable and test enable of the gate. At the end of the place
stage, after legalization, every inferred gate is fixed (FIRM) where the split
put it, so the clock tree stage and the repairs cannot move it away from its
registers. In the layout of run signoff-25, 261 of the 920 inferred gates were
split into 261 more copies.

Each unit gate is a cell of the netlist like any other, and global
placement puts it at the centre of what it drives, so its tree starts inside
its unit and only one free branch runs to it. The places below are those of
the routed layout of run signoff-25.

=====================  ==================  =========================================
unit gate              place (um)          beside
=====================  ==================  =========================================
``u_gate_capture``     948, 325            the sample capture's registers
``u_gate_memory_0-5``  404 to 456 in x,    the read registers under its memory's
                       in its channel      pins
``u_gate_sequencer``   1,248, 499          the sequencer's registers
``u_gate_detect``      1,456, 790          the correlator array, the energy unit
                                           and the peak detector
``u_gate_candidate``   1,831, 597          the estimator, equalizer and decoder
``u_gate_results``     1,410, 72           the result stream, near the result pins
                                           on the south edge
=====================  ==================  =========================================

A unit gate sees its clock ahead of the registers of its unit, which takes
that time from its enable. Every enable comes from registers of ``clk`` near
the gate, and the capture gate's also from ``s_axis_tvalid``, whose port
budget leaves it 5.2 ns. ``make unit_gate_timing`` reports the clock arrival
and enable slack of each gate in both modes at both corners. In the layout of
run signoff-25 the gates see their clock 0.66 to 1.38 ns before the mean
register arrival at the slow corner. The least enable slack is 2.31 ns for
setup (``u_gate_memory_1``, functional mode, slow corner) and 0.61 ns for hold
(``u_gate_results``, fast corner).

The SRAM clocks are taken off the tree while it is built and then hung on a
branch that puts each ahead of the registers of its channel, by 0.33 to 0.50 ns
at the slow corner in the clock tree stage of the layout of run signoff-25, so
the input hold of the memories is met with few delay cells. The memories stay
on the free clock, since their own enables already stop them between accesses.

Spare cells
-----------

The layout carries spare cells, so that a later functional change can be
made in the metal layers alone. Release 1.0 had none, and the ECO of release
1.1 changed the base layers wherever its cells went. The spares stand in
groups among the registers of the units that such changes are likeliest to
touch, with the most groups at the APB registers and the sequencer, where
that ECO went:

================  ======  ================  ======
unit              groups  unit              groups
================  ======  ================  ======
``u_registers``   6       ``u_decoder``     3
``u_sequencer``   6       ``u_results``     3
``u_detector``    4       ``u_energy``      2
``u_estimator``   3       ``u_equalizer``   2
``u_capture``     3       ``u_correlator``  1
================  ======  ================  ======

Each group holds ten spare cells in two rows:

======================  =====  ==================================  =====
cell                    count  inputs                              row
======================  =====  ==================================  =====
``sg13g2_sdfrbpq_1``    2      ``RESET_B`` high, all others low    lower
``sg13g2_inv_4``        1      high                                lower
``sg13g2_a22oi_1``      2      low                                 upper
``sg13g2_nand2_1``      2      low                                 upper
``sg13g2_nor2_1``       1      low                                 upper
``sg13g2_inv_1``        1      low                                 upper
``sg13g2_buf_2``        1      low                                 upper
======================  =====  ==================================  =====

Four tie cells of the group hold the inputs, since none may drive more than
eight, the fanout limit of the Liberty files: an ``sg13g2_tielo`` for the
flops, one for the two ``a22oi_1`` and one for the other gates, and an
``sg13g2_tiehi`` for the flops' resets and the ``inv_4``. Every output is
left open. The 33 groups hold 330 spare cells and 132 tie cells. A cell is
named after its group and kind, such as ``spare_g12_flop_0`` or
``spare_g12_tie_lo_0``, and a tie net after its tie cell
(``spare_g12_tie_lo_0_net``).

The ``inv_4`` is a spare leaf driver for the two flops. The tree builder
fills its leaves up to the fanout limit, so the leaf beside a group is often
full: in the first routed layout with spares, 424 of 1,763 leaves drove eight
sinks and 216 more had room for a single register. An ``inv_4`` drove 769
of the leaves, more than any other cell, and three of the five leaf drivers
that the ECO of release 1.1 added were ``inv_4``.

The groups are placed at the place stage, after the scan chains are stitched
and before legalization. Each unit's registers, as global placement left them,
are cut into as many parts as the unit has groups, each time across the longer
side of their spread, and a group goes to the free place nearest the centre of
its part. Free means on whole rows, overlapping no fixed cell, and 10 um clear
of the channel fences, the slice blocks, the blockages and the memories. In
the layout of run signoff-25, 30 of the 33 groups stand within 5 um of
the centre of their part, one of the sequencer's stands 8 um away, one of the
energy unit's 54 um away, and the correlator's 193 um away, outside its slice
block, in which most of the correlator's registers lie.

The spares are fixed (FIRM, ``FIXED`` in the DEF) from the start, and the
gates, the tie cells and the tie nets are dont-touch, which keeps them from
the repairs. The flops are not, because the tree builder stops with an
error on a dont-touch flop. Their clock pins are tied low instead, so they
are no sinks of the tree and add no load to it. Every stage from the place
stage on counts the spare cells when it writes its database and stops if
one was removed, moved or resized, or is no longer fixed.

A flop named ``spare_*`` whose clock pin is on a tie cell is on no scan
chain. The floorplan check and the scan shift check count these flops apart;
any other flop off the chains fails them, a spare flop on a clock included.

When an ECO takes a spare, the dont-touch of the spare is cleared, and that of
its tie net while the spare's pins leave it. The inputs of a gate move from the
tie net to the nets of the change and its output is joined to its loads; an
input that the change leaves unused stays tied. For a flop, ``CLK`` moves from
the tie net to the leaf net of the nearest register that shares its clock and
whose leaf has room under the fanout limit. Where no such leaf is in reach, a
spare of the leaf driver's polarity is joined to the leaf's branch net and
takes the flop. In the tree of run signoff-25 every leaf that clocks flops is
driven by a buffer (1,565 leaves: 545 ``buf_4``, 532 ``buf_2``, 367 ``buf_8``,
81 ``buf_1`` and 40 ``buf_16``), and no flop hangs from a gate itself. The
group's ``buf_2`` therefore serves, and its ``inv_4`` would invert the clock.
The flop then enters the scan chain next to its place, just ahead of that
register: it takes the register's ``SCD`` and ``SCE`` nets and drives its
``SCD``. A scan enable or reset net that would pass eight loads is split by a
spare ``buf_2``, which takes the new pins and the nearest old one. ``D`` and
``RESET_B`` are joined to the change; a flop without a reset in the RTL keeps
its tie to ``RESET_B``.

A change in the metal layers adds, removes, moves and resizes no cell. A tie
cell whose last load has gone therefore stays in place on its net, which
keeps no wire. A layout that goes through placement again removes such tie
cells. Release 2.1 was made this way on release 2.0's layout, and its steps
run at its release commit (Epinal-ABD releases).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed or routed DEF (``CHECK_DEF``)
with the LEF files and the settings in OpenROAD and fails on any of these:

* an outline off the aspect or notch fractions,
* a utilization of the notched core more than 2 points from 53%,
* a cell, pin, row, grid shape or wire in the notch,
* a memory that is not N (even path) or FS (odd path), not flush with the west
  edge, or out of order in the stack,
* a used memory output that drives anything but the D pin of one register, or
  a read register whose outline lies more than 10 um from its pin,
* a pin off its edge or on a layer above Metal5,
* other than eight complete chains, a chain that mixes clocks or ends on a
  synchronizer's first stage, or a scan flop on no chain other than a spare
  flop with its clock pin tied,
* signal layers beyond Metal1 to Metal5, or grid shapes off Metal1, Metal5 and
  TopMetal1,
* a slice register outside its region, or a slice pattern that matches nothing,
* an inferred clock gate more than 100 um (in x plus y) from the centre of the
  registers behind it.

Wires are judged shape by shape, so a routed net near the notch passes as
long as none of its shapes enters it. Chains are traced through the port
buffers and through the buffers, delay cells and inverter pairs of the
repairs. A DEF in which one memory is rotated or moved off the west edge fails
it, and so do one with a read register moved 200 um from its pin and one with
a wire drawn into the notch. ``make floorplan_check_broken`` runs it on a
copy of the layout with a scan flop cut out of its chain
(``FLOORPLAN_FAULT=unchained``) or with a spare flop's clock pin moved onto a
clock net (``clocked_spare``), and passes only when the check fails on that
one finding.

The utilization counts every placed cell, so it includes the buffers and
resizing of placement and repair, which take the 53.05% of the floorplan to
53.91% in the routed layout of run signoff-25. The tolerance covers that
growth. A netlist larger than the cell area in ``flow/settings.tcl`` by more
than about 3% fails the check until the figure is updated.

Routing
-------

Global routing keeps a reserve of each layer for the detailed router (0.65 of
Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5). The route stage stops
ahead of detailed routing where the global routes need more tracks than there
are. It also counts the gcell edges whose wires eat into the reserve and lists
them in ``build/epinal_abd/route_congestion.rpt``. In the layout of run
signoff-25, one edge near a channel mouth uses two tracks of the reserve, and
every edge keeps free tracks.
