Routed layout and sign-off checks
=================================

The netlist of 2026-12-25 01:46 (59,196 cells) went through every layout
stage with the floorplan of the congestion record: 130 um channels fenced for
their memory wrappers during placement, read registers and tie cells under the
memory pins, a correlator pitch of 80 um, a placement density of 0.45, the
west strip and the pocket below the stack closed, port buffers and a balanced
scan enable tree. Each stage ran on 8 threads.

::

    route: 20 gcell edges over their adjusted capacity by 24 tracks
    repaired detailed route, slow: setup 1.005 ns (tns 0.00), hold 0.300 ns (tns 0.00)
    repaired detailed route, fast: setup 3.034 ns (tns 0.00), hold 0.129 ns (tns 0.00)
    route: 0 router violations, 0 antenna violations
    merge: build/epinal_abd/epinal_abd.gds, 212 cells below epinal_abd

The sign-off checks placement, macros, grid, routing, antenna, slack, clocks,
electrical, sdc, constrained and exceptions all passed (SIGNOFF PARTIAL, since
the others were left out):

=====================  ==========  ==========  ==========  ==========
slack (ns)             func slow   func fast   shift slow  shift fast
=====================  ==========  ==========  ==========  ==========
setup                  0.828       3.148       1.895       6.039
hold                   0.345       0.122       0.406       0.122
=====================  ==========  ==========  ==========  ==========

=============================  ====================  ====================
figure                         earlier placement     this run
=============================  ====================  ====================
tracks over the reserve        7,574                 24
router violations              39                    0
sign-off setup, func slow      -0.170 ns             +0.828 ns
ports without a buffer         69                    0
scan enable depth              20 levels             4 levels
cell area                      not measured          1,075,369 um2
placed cells                   not measured          68,320
=============================  ====================  ====================

Clock skew was 0.36 ns, latency 1.79 ns and clock-pin slew 60 ps. The
floorplan check and the layout check pass on ``finish.def``.

The 24 tracks over the reserve were routed in detail, since every edge had
free tracks, so the aim of none before detailed routing is not met. The decks
(drc, lvs), power, ir and the other checks were not run.
