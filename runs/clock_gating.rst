Clock gating throughout
=======================

Run signoff-2 had two clock gates, the unit gates of the RTL, for 7,925 flops.
Synthesis was told to infer none, so every register that loads on an enable
held its value through a multiplexer, also behind the unit gates, and the
clock network took 5.5 of the 16.5 mW of the sustained workload.

Cause of the first failed attempt
---------------------------------

With gating switched on, synthesis took only 541 of the 7,018 enabled bits
and left every gated bit with its multiplexer as well::

    Note: [SEQ-011] module epinal_abd: 87 clock gates for 406 bits, of which 406 keep a multiplexer

Small test designs showed the two rules behind it. Synthesis takes no enable
whose registers are reset through a path that an exception covers (the
bound on ``rst_n`` and ``presetn``), and none whose reset a test input timed
to two clocks reaches (``test_mode`` had input delays on ``clk`` and on
``pclk``, and reaches every reset pin through the reset bypass). The
constraints gained a synthesis mode (``SDC_MODE=synthesis``) in which both
test inputs are held at 0 and timed to ``clk`` alone, and the resets are
inputs of their own clock with the same bound of 8.695 ns. The sign-off
modes read the constraints as before. Synthesis then gated 6,778 bits at a
least group of 4 bits, with 61 multiplexers left.

Group width
-----------

Each row is a synthesis with ``CLOCK_GATE_MIN_BITS`` at the value of the
first column (gating sweep, one run each). Area is that of the cells
without the SRAMs; power is the synthesis tool's estimate with the port
activity of an RTL run of the sustained workload, before any clock tree, so
it counts only the gates and the registers, and serves to compare the rows.

==========  ======  =============  =====  ===========  ============
least bits  cells   cell area um2  gates  gated bits   power, mW
==========  ======  =============  =====  ===========  ============
none        58,786  870,994        2      0            12.73
2           46,295  795,492        1,469  6,844        3.24
3           46,223  795,035        1,471  6,862        3.18
4           46,196  794,087        1,447  6,778        3.42
6           46,689  790,434        1,175  6,626        3.17
8           46,056  780,467        887    6,571        3.24
10          46,555  783,529        824    6,256        4.43
12          46,728  783,611        808    6,175        4.71
16          46,913  786,589        796    6,083        4.85
==========  ======  =============  =====  ===========  ============

Eight bits gives the least area, and its power lies within 2% of the best
row; from 10 bits on, the enables left ungated cost more than a third. The
flow synthesizes with 8 (885 inferred gates, 94 bits with a multiplexer
still, 387 bits in sets too small for a gate).

Gates beside their registers
----------------------------

After global placement the registers of one gate lay up to 1,210 um apart
(``u_sequencer.clockgate$_12``), and 34 gates stood more than 50 um from
the centre of their registers. Each gate whose registers spread wider than
100 um is now split into copies that share its enable and test enable, each
placed at the centre of its group, and no copy drives fewer than three
registers. A first split without that floor made 383 copies; with it there
are 232 copies, 1,119 gates in all, each within 86 um of the centre of its
registers (floorplan check, 100 um allowed). Copies inside a memory channel
join the channel's fence, since one placed outside it was legalized 324 um
away.

Scan enable tree
----------------

Every test enable is joined to ``scan_en``, so 9,044 pins hang on the tree
against 7,927 before. The tree was 1,133 ``sg13g2_buf_4`` at a fanout of 8.
Since ``scan_en`` is static in both sign-off modes and changes only between
tester cycles, each buffer is now the smallest whose estimated load stays
within 40% of its capacitance limit. The first such tree was built on the
places of global placement, and legalization moved leaf buffers whose
centre fell in a memory channel up to 750 um away (0.18 pF on a ``buf_1``,
294 drivers over the repair's margin). Loads inside a channel now get
buffers of their own in that channel's fence, and the tree is sized again on
the legalized places (7 buffers grown), after which the router's repair
finds no enable buffer over its margin.

=====================  ========================  ==============================
figure                 before (signoff-2)        after (signoff-4)
=====================  ========================  ==============================
enable pins            7,927                     9,044
buffers                1,133 ``sg13g2_buf_4``    1,303: 1,268 ``buf_1``, 29 ``buf_2``,
                                                 5 ``buf_4``, 1 ``buf_8``
buffer area            16,446 um2                9,562 um2
settling at the slow   not measured              3.09 ns to the last pin
corner
=====================  ========================  ==============================

The fanout limit of 8 binds every net, so the count of buffers cannot fall
below one for each seven pins; the saving is in area and drive, and the
1,117 more pins and the channel fences add 170 buffers to the count.

Before and after
----------------

==========================================  ====================  ====================
figure                                      signoff-2 (bb35865)   signoff-4 (3d48f6d)
==========================================  ====================  ====================
clock gates in the netlist                  2                     1,119
flops behind a gate                         5,519 of 7,925 (70%)  7,402 of 7,925 (93%)
flops behind an inferred gate               0                     6,571
synthesized cells                           59,190                46,056
placed cells                                68,088                58,012
cell area, sign-off, um2                    1,074,074             1,004,109
netlist with scan flops in the frozen       53.05%                50.40%
outline
placed cells in the notched core            55.4%                 53.4%
clock network power, mW                     5.47                  4.44
total power, sustained workload, mW         16.50                 7.54
setup func, slow / typical / fast, ns       +0.086 / +2.278 /     +0.889 / +2.525 /
                                            +3.063                +3.118
hold func, slow / typical / fast, ns        +0.352 / +0.217 /     +0.339 / +0.217 /
                                            +0.124                +0.126
setup shift, slow / typical / fast, ns      +1.744 / +4.474 /     +2.773 / +5.054 /
                                            +6.021                +6.340
hold shift, slow / typical / fast, ns       +0.390 / +0.220 /     +0.400 / +0.228 /
                                            +0.124                +0.134
clock skew, ns                              0.32                  0.25
==========================================  ====================  ====================

The outline stays as frozen. The power falls mostly in the registers'
own clock logic (10.5 to 2.7 mW), since a gated flop's clock pin no longer
toggles, and the clock network falls less, because the gates' own clock pins
and the tree to them toggle on every cycle. The setup margin at the slow
corner rose with two changes that went into the same runs, the gating, which
takes the hold multiplexers off the enabled paths, and the flow's timing at
the sign-off's corner RC (see the timing closure record); they were not run
apart.

Not gated: the SRAM read and staging registers, which load on every cycle
(300 flops), the synchronizers and reset synchronizers, the configuration
and status registers loaded across the clock crossings (synthesis keeps the
multiplexer of an enable that lies on a path under an exception), and 387
bits in sets of fewer than eight.

Run signoff-3 took the whole sign-off on the layout with 1,270 gates (split
without a floor, the enable tree not yet in its fences): every check passed
but the record check, whose figures had moved with the gating as expected
(power 7.21 mW, setup +0.972 ns at the slow corner). Run signoff-4, on the
final layout, passed all 29 checks and wrote the figures to
``runs/signoff.csv``.

Checks on the gated design
--------------------------

The proof of the placed netlist against the RTL takes each library gate as an
enable and passed (21 s); the routed netlist passed at sign-off. The scan
flush passed through all eight chains of the routed netlist and failed with
one gate's test enable tied low. The four-state reset check passed on the
routed netlist (every flop with a reset known after release, every gate's
output known) and failed with one gate's enable tied to x or one reset pin
open. The clock gate check found every test enable on ``scan_en`` and every
enable reading its own clock only, and the four-state run of the sustained
workload on the routed netlist found no gate enable or gated clock unknown.
The gating was reviewed as the design was at the start, and its ten findings
are rows C1 to C10 of the design review.
