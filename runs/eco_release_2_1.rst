Release 2.1: LOCKED as a metal-only ECO
=======================================

Release 2.1 adds ``LOCKED`` to ``STATUS`` and sets ``ID`` to 0x41424403
(Epinal-ABD specification, Sector lock) in the metal layers of release 2.0's
routed database, with its spare cells. ``make eco`` applies
``eco/rtl.patch`` to a copy of the RTL, synthesizes it with release 2.0's
settings, and ``eco/eco_cones.py`` compares the two synthesized netlists on
98,304 patterns. ``eco/eco_layout.tcl`` then takes the patch into spares of
the groups at the APB registers and the sequencer, reroutes the nets whose
pins changed, and writes the views. No cell is added, removed, moved or
resized. Release 2.0 is rebuilt unchanged beside it.

Patch
-----

The comparison found four changed register inputs and six new registers
(``eco_cones.txt``)::

    changed pins of the layout's registers, gates and ports: 4
      u_registers.prdata[0] D: its net or 1 new terms
      u_registers.prdata[4] D: its net or 1 new terms
      u_registers.prdata[5] D: its net or 1 new terms
      u_registers.prdata[6] D: its net or 1 new terms
    cells of the patch in spare kinds (logic and new registers): 25

Each changed pin keeps its old net, and the patch ors it with the terms of
the new cone that the old value does not cover: the ``ID`` decode for bit 0,
and the ``STATUS`` select with ``CORE_RUNNING`` and one snapshot bit for bits
4 to 6. The new status word bits take the sequencer's ``lock`` directly and
load on the status word's clock gate; the snapshot bits take an AOI and an
inverter each, as synthesis made them. The logic is mapped onto the spare
kinds (``inv_1``, ``nand2_1``, ``nor2_1``, ``a22oi_1``), 19 gates in all.

A data pin counts as changed only where its clock gate lets it load. The
first comparison also listed the 16 bits of the sequencer's
``overrun_number``, whose data pins synthesis had made differently outside
their enable.

Spares
------

Before the first round the need was counted against the spares in reach (the
six groups at the APB registers and the six at the sequencer):

==================  =====  ======================================  =====
kind                reach  need before the first round             taken
==================  =====  ======================================  =====
``sdfrbpq_1``       24     6 new registers                         6
``a22oi_1``         24     7 of the patch                          7
``nand2_1``         24     1 of the patch                          1
``nor2_1``          12     2 of the patch                          2
``inv_1``           12     9 of the patch                          9
``buf_2``           12     up to 6 scan enable splits (every       7
                           enable net drives 8), up to 2 data
                           splits, 1 leaf sibling, hold: none
                           expected
``inv_4``           12     none: every leaf driver is a buffer     0
==================  =====  ======================================  =====

Each cell of the patch takes the nearest spare of its own kind in reach. The
nine inverters took all six ``inv_1`` of the APB register groups and three of
the sequencer's, which stand nearby in the south-east. 32 spares were taken
and 298 remain, 160 of them in reach. Five tie cells lost their last load and
stay on their nets.

===========================================  ===================================
register                                     spare, clock
===========================================  ===================================
``u_registers.status_word[34]``              ``spare_g8_flop_1``, status word leaf
``u_registers.status_word[35]``              ``spare_g2_flop_0``, status word leaf
``u_registers.status_word[36]``              ``spare_g8_flop_0``, ``spare_g8_buf_0``
                                             beside the status word leaf
``u_registers.status_snapshot[34]``          ``spare_g1_flop_1``, ``pclk`` leaf 9
``u_registers.status_snapshot[35]``          ``spare_g4_flop_0``, ``pclk`` leaf 13
``u_registers.status_snapshot[36]``          ``spare_g1_flop_0``, ``pclk`` leaf 6
===========================================  ===================================

The status word's leaf drove six registers, so two new flops joined it and a
spare ``buf_2`` on its branch net took the third. Every leaf of release
2.0's tree is driven by a buffer, so the group's ``inv_4`` would have
inverted the clock there. Four scan enable nets and two data nets (two
selects that the read multiplexer already used eight times) were split by
spare ``buf_2`` cells. The status word's flops enter chain 6 just ahead of
``status_word[30]``, and the snapshot flops enter chain 7 ahead of the
register whose leaf each joined.

Routing
-------

The ECO destroyed the wires of the 81 nets whose pins changed, and
incremental global and detailed routing made them again with no router
violation and no antenna violation. The router also moved four neighbouring
nets: ``clknet_leaf_0_pclk``, ``u_registers._0384_``,
``u_registers.shadow_threshold[2]`` and ``u_registers.transfer_word[12]``.
``eco/mask_changes.py`` compares the two DEFs (``eco_masks.txt``)::

    specialnets: 0 of 2 changed
    nets: 85 of 58064 changed
      Metal2: 276 shapes gained, 235 lost
      Metal3: 226 shapes gained, 117 lost
      Metal4: 112 shapes gained, 9 lost
      Metal5: 58 shapes gained, 4 lost
      Via1: 135 shapes gained, 108 lost
      Via2: 209 shapes gained, 128 lost
      Via3: 108 shapes gained, 6 lost
      Via4: 74 shapes gained, 5 lost

Metal1, TopMetal1 and their vias are unchanged, and so is every shape of the
supply nets. The masks that change are Metal2 to Metal5 and Via1 to Via4.
Holding the four neighbours would need a routing session in which every
other net is made special and the new wiring is spliced back; that was not
done, and the sign-off's ceiling is the 81 nets and these four.

Rounds
------

eco-1
  The first whole layout. The sign-off's ``frozen``, ``crossings``,
  ``electrical``, ``slack`` and ``clocks`` checks passed (run eco-try-1), but
  the goal of no removed cell failed with 6: the tie cells whose loads had
  gone were left with no net, and the sign-off's netlist reads a cell with no
  connected pin as removed. The proof of the ECO netlist against the patch's
  synthesized netlist then failed at ``apb_prdata[4]`` to ``[6]``: the patch
  had chosen the product of three nets that covered the new ones on every
  pattern, and the ``STATUS`` decode needs a fourth.

eco-2
  The idle tie cells stay on their nets, which lose their wires; the goal
  passed with none removed (run eco-try-2).

eco-3
  The patch takes the terms of the synthesized cone itself in place of a
  product found on the patterns. The proof passed, and the sign-off's logic,
  layout and timing checks passed on the layout (run eco-layout-1, 21 checks,
  31 min), with 82 rerouted nets. Seven inverters of the patch stood in
  nearer ``nand2_1``, ``nor2_1`` and ``a22oi_1`` cells with their inputs
  joined. The project's own checks passed.

eco-4
  The hand-off views of eco-3's layout failed their model check at 14 ports:
  the models gave ``apb_paddr[5]`` to ``[11]`` up to 7.8 ps less hold time
  at the slow corner than flat timing. The shortest paths from these ports
  now end at ``prdata[0]`` through an ``a22oi_1`` that stood in for an
  inverter with its inputs joined. Tying the stand-in's second input high
  instead made it 10.5 ps (18 ports). On that try the layout tool's timer,
  which writes the models, took a slew of 0.090 ns at the register from the
  stand-in, where the sign-off's timer takes 0.059 ns, since the two read the
  arcs of the other inputs' states differently.
  With a true ``inv_1`` for every inverter, taken first wherever one is in
  reach, the models agree with flat timing within 1.2 ps at every port. The
  longer wires to three sequencer groups moved four neighbouring nets in
  place of one, which set the goal of at most 85 rerouted nets.

rebuild-21
  The whole sign-off with ``--record`` on a clean checkout (below).

The check of the proof on a broken copy first turned a NAND gate into a NOR
that served as an inverter, with its inputs joined, where both read the
same, and the proof rightly passed. It now takes a NAND gate that the patch
took as a NAND.

Sign-off
--------

Run rebuild-21 signed release 2.1 off from a clean checkout. ``make
signoff`` on commit ``ad235e3`` built release 2.0 from the RTL to GDS, whose
routed DEF equals signoff-20-3's byte for byte, and gave SIGNOFF PASS with
the record check 17 of 17; every own check passed (115 min 41 s). The
checkout was then brought to commit ``91e3e23``, which changes no file that
release 2.0 is built from, and ``make eco_signoff
ECO_SIGNOFF_ARGS=--record`` made release 2.1 by the ECO (its layout equal
byte for byte to eco-4's) and signed it off::

    PASS  frozen       10 of 10 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 2466 s
    PASS  crossings    8 of 8 items passed, 2503 s
    PASS  electrical   19 of 19 items passed, 2529 s
    PASS  slack        39 of 39 items passed, 2530 s
    PASS  clocks       16 of 16 items passed, 2686 s
    PASS  bench        16 of 16 items passed, 2733 s
    PASS  mutants      2 of 2 items passed, 3119 s
    PASS  drc          3 of 3 items passed, 4227 s
    PASS  power        4 of 4 items passed, 5502 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epinal_abd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals were no cell added, removed, moved or resized, at most 85
rerouted nets (85), and the locked power, window, size and die goals. No
fault is planted in release 2.1's configuration: the planted fault of
release 2.0 patches ``rtl/``, which release 2.1's copy does not read, and
the broken copies of the lockstep check and the patched bench stand in.
``make eco_signoff`` then ran the name check and its failing variant, the
lockstep check against release 2.0 and its failing variant, the checks of
the ECO's netlist and layout, and the two proofs, and each passed. The hand-off views
of the same layout (``make eco_handoff``, run handoff-21) passed every
check.

Timing
------

================================  ==============  ==============
figure                            release 2.0     release 2.1
================================  ==============  ==============
setup, slow, ``func``             +0.906 ns       +0.906 ns
hold, slow, ``func``              +0.307 ns       +0.307 ns
setup, fast, ``func``             +3.269 ns       +3.269 ns
hold, fast, ``func``              +0.130 ns       +0.099 ns
hold, slow, ``shift``             +0.364 ns       +0.364 ns
hold, fast, ``shift``             +0.130 ns       +0.099 ns
port skew, ``clk``, slow          0.088 ns        0.089 ns
power, sustained workload         2.729 mW        2.742 mW
clock network power               1.374 mW        1.378 mW
================================  ==============  ==============

Release 2.0's figures are from the first part of rebuild-21, and release
2.1's from its second. The least hold slack is the new path from the
sequencer's ``lock[0]`` to ``spare_g8_flop_1`` (``status_word[34]``) at the
fast corner, met by its wire alone; the flop stands in a sequencer group
beside the lock register. No hold repair was needed, and the ECO stage has
none of its own: a hold miss would stop at the sign-off's slack check. The
new status word bits load on every status transfer and the snapshot bits on
every copy, which adds 0.013 mW to the sustained workload.
