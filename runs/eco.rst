Release 1.1: the sector lock as an ECO
======================================

Release 1.1 adds the sector lock (Epinal-ABD specification, Sector lock) to
the routed layout of release 1.0 by a scripted ECO, ``make eco``. The frozen
RTL is patched in a copy (``eco/rtl.patch``), the copy is synthesized with
release 1.0's settings, and ``eco/eco_cones.py`` compares the two synthesized
netlists register by register. ``eco/eco_layout.tcl`` then takes the changed
cones into release 1.0's routed database with every cell of release 1.0
locked in place, and routes, fills, extracts and streams the result. Release
1.0 is rebuilt unchanged beside it.

Patch
-----

The comparison simulates both netlists as logic between registers on 98,304
patterns and found six changed register inputs and 19 new registers
(``eco_cones.txt``)::

    changed pins of release 1.0's registers, gates and ports: 6
      changed u_detector.peak_valid D
      changed u_registers.prdata[0] D
      changed u_registers.prdata[16] D
      changed u_registers.prdata[17] D
      changed u_registers.prdata[18] D
      changed u_registers.prdata[1] D
    cells of the patch (copied cells and new registers): 92

``peak_valid`` takes the lock of the sector in process, ``prdata`` bits 16 to
18 read ``LOCK`` back and bits 0 and 1 carry the new ``ID``. The 19 new
registers are the shadow, committed, transfer and core copies of ``LOCK``
and the peak detector's ``locked``. Every other cone was joined to the nets
of release 1.0 that have the same values on every pattern; nearly constant
nets were never joined. The patch's synthesized count, 92 cells, sets the
goal of at most 184 added cells.

Cells
-----

=====================================  =====  ==========================================
kind                                   count  why
=====================================  =====  ==========================================
``sg13g2_sdfrbpq_1``                   19     new registers, as scan flops
logic of the cones                     73     19 a22oi, 17 nand2, 10 inv, 5 nor2 and 22 more
``sg13g2_buf_2``, fanout               15     nets that took new loads past the fanout limit of 8
clock leaf drivers                     5      full leaves: 3 ``inv_4``, 1 ``buf_8``, 1 ``buf_16``
**added**                              112
removed, dead logic                    24     the old read multiplexer bits and the old ``peak_valid`` term
=====================================  =====  ==========================================

Each new register hangs on the leaf net of the nearest register of release
1.0 that shares its clock gate in the patched netlist, and stands next to it.
Where that leaf already drove 8 sinks, a copy of the leaf's driver on the
same branch net takes the new registers (five leaves). Each new register
enters the scan chain just ahead of that register, so the shift paths into
and out of it see the leaf's own skew. Registers and logic were legalized
with every cell of release 1.0 locked; 397 fill cells gave way and 286 were
placed again. No cell of release 1.0 moved or was resized.

Release 1.0 has no spare cells, so the ECO changes the base layers wherever
its cells went. From this change, a next base should carry about 300 spare
cells (0.5% of the placed cells) in groups of nine spread over the
register-heavy units, more of them around the APB registers and the
sequencer: two scan flops, two ``a22oi_1``, two ``nand2_1``, one ``nor2_1``,
one ``inv_1`` and one ``buf_2`` a group, with their inputs tied. A spare
leaf driver (``inv_4``) beside each gate whose leaves are full would have
served the five leaves here.

Routing
-------

The ECO destroyed and rerouted the wires of 218 nets: every net whose pins
changed, the leaf nets that took new registers and the scan links. Global
routing was incremental, and the detailed router cleared its 48 first-pass
violations in its first repair pass. Antenna checks found none, so no repair
round ran. Hold was met after routing at both corners, so the scripted hold
repair stage (delay cells with every other cell locked) did not run.

Timing
------

The sign-off of run rebuild-2 read release 1.1 as follows (SIGNOFF PASS, 29
checks)::

    PASS  frozen       7 of 7 items passed, 176 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  routing      6 of 6 items passed, 2464 s
    PASS  lvs          10 of 10 items passed, 2339 s
    PASS  drc          3 of 3 items passed, 3688 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS epinal_abd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

================================  ======================  ======================
figure, mode ``func``             release 1.0, rebuild-2  release 1.1, rebuild-2
================================  ======================  ======================
setup, slow corner                +0.889 ns               +0.889 ns
hold, slow corner                 +0.339 ns               +0.339 ns
setup, fast corner                +3.118 ns               +3.118 ns
hold, fast corner                 +0.126 ns               +0.126 ns
hold, slow corner, ``shift``      +0.400 ns               +0.386 ns
power, sustained workload         7.54 mW                 7.57 mW
placed cells                      58,012                  58,100
cells added, removed              \-                      112, 24
cells moved, resized              \-                      0, 0
nets rerouted (frozen check)      \-                      274
================================  ======================  ======================

The frozen check counts 274 rerouted nets against the 218 whose wires the
ECO destroyed, since the router also moved parts of neighbouring wires. The
worst paths are release 1.0's at every corner in ``func``; in ``shift`` the
slow corner's hold fell by 14 ps, on the new scan links.

Checks and views
----------------

``make eco_checks`` passed on the ECO's netlist and layout: the four-state
reset checks of the patched RTL and of the netlist, the scan flush through
all eight chains (chains 5, 6 and 7 now hold 1,109, 1,115 and 185 flops), the
gate x check under the patched testbench's workload, the floorplan, layout
and clock gate checks (1,119 gates, every test enable on ``scan_en``, every
enable read from its own clock). Under release 1.0's testbench the gate x
check failed: that testbench writes noise into the reserved bits of
``CONTROL``, which lock sectors in release 1.1 (design review K5), so the
check now takes the testbench of the design that it judges.

``make eco_handoff`` wrote release 1.1's views and passed every check of
release 1.0's: four SDCs read back with no warning, four models with no miss
against flat timing, and the pin check, whose new comparison found the
abstract's size and every pin shape equal to release 1.0's. That comparison
fails on a copy of release 1.0's abstract with ``apb_pready`` moved by 0.5 um
(``FAIL apb_pready: shapes differ``). The clock insertion delay at the
registers is release 1.0's within 7 ps at the middle, and the latest
``pclk`` register arrives 45 ps later (0.585 against 0.540 ns at the slow
corner), at the new leaf drivers.

``runs/layout_eco.png`` shows the layout with the ECO's cells in red: most
stand by the APB registers in the south-east, the rest by the sequencer's
and the peak detector's registers.

Rounds that failed
------------------

The script reached this form in seven rounds, each stopped by a check:

1. The new scan flops' test enables could not join the ``scan_en`` tree,
   whose nets are held against repair (``ODB-0373 Attempt to connect iterm
   to dont_touch net scan_en_tree_1_412_net``). The script lifts the hold for
   that connection.
2. Legalization found no room (``DPL-0036``, ``1207 um^2 of cells find no
   place``), since the fill had been locked with the other cells. The fill is
   now removed first.
3. The script's own placement check stopped the run: four cells named like
   copied cells of the patch had been left unlocked and moved. New cells are
   now told apart by their instance names.
4. A new register was stitched ahead of the nearest scan flop of its clock,
   on a leaf 0.7 ns later, and shift hold failed by 0.25 ns at the slow
   corner (``u_sequencer.lock[0]``). Registers now stitch ahead of their leaf
   partner, and stand next to it.
5. With that, hold at the slow corner still failed by 52 ps on
   ``u_sequencer.base[5][7]``, whose leaf had grown by a long wire to a new
   register placed at the centre of its logic. Placing each new register at
   its leaf partner brought hold back to release 1.0's +0.339 ns.
6. The sign-off's parasitics check read 58 nets with no or partial
   parasitics: the new registers' names held unescaped brackets, unlike
   every register read from the netlist. The names are now escaped.
7. The sign-off's electrical check failed on fanout (``u_registers._0772_/Y
   13 (at most 8)``, ``clkbuf_leaf_0_u_registers__0024_/Y 11``) and on seven
   inputs read without their port buffers (``apb_pwdata[16]``). The script
   now reads inputs behind their port buffers, buffers nets past the limit
   and gives full leaves a sibling driver.

The sign-off's frozen check then failed only on the 24 removed cells, the 19
added registers and the five leaf drivers, which the configuration now
excepts; ``make eco_frozen_list`` holds that list to the one that the ECO
writes, and fails when the two differ.

Proof
-----

The project's proof of the ECO netlist against the patched RTL in one step
gave no answer. With the patch's synthesis stages as hints it had found
nothing after 840 s, when the run was lost, and with release 1.0's stages it
stopped at its budget after 2,368 s with 34,724 points undecided and no
relation found between the registers (run eco-proof-1). The proof is now
made in two steps of 15 and 14 s: the patched RTL against its synthesized
netlist, then that netlist against the ECO netlist. The second step fails
after 8 min 50 s, and names the changed cell (``suspect: u_detector.eco5032_
(sg13g2_nor2_1)``), when one copied NAND is made a NOR (``make
eco_equivalence_broken``).
