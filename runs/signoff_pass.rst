Whole sign-off of the frozen design
===================================

Run signoff-2 took the design from a clean build (synthesis at ``LANES = 10``,
floorplan at the frozen outline, placement, clock tree, routing and finish)
through every check of the sign-off command, in modes ``func`` and ``shift``
at the slow, typical and fast corners, with the supplies fed where the chip's
TopMetal2 straps would cross the block's TopMetal1 straps. It ended::

    SIGNOFF PASS epinal_abd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the report::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    figures: power_mw=16.495 setup_slack_ns=0.086187 hold_slack_ns=0.12401

================================  ==========  ==========  ==========
slack (ns)                        slow        typical     fast
================================  ==========  ==========  ==========
setup, func                       +0.086      +2.278      +3.063
hold, func                        +0.352      +0.217      +0.124
setup, shift                      +1.744      +4.474      +6.021
hold, shift                       +0.390      +0.220      +0.124
================================  ==========  ==========  ==========

Clock skew was 0.32 ns, clock-pin slew 63 ps at the typical corner, port skew
0.054 ns, and the worst static drop 0.37 mV (0.03%). Power on the sustained
workload was 16.5 mW at the typical corner, of which 5.5 mW in the clock
network. The project's own checks passed on the same layout: the floorplan
and layout checks (outline at 53.05% of the notched core with the frozen
netlist, placed cells at 55.4%, no TopMetal2 shape, every slice register and
read register in place), the scan flush through all eight chains of the routed
netlist (seven of 1,107 flops and one of 176), the four-state reset check, and
the proof of the routed netlist against the RTL (12 s).

The slow-corner setup margin at sign-off, 0.086 ns, is 0.44 ns below the
flow's own figure after routing (+0.522 ns), because the sign-off takes the
slow corner with 1.12 times the nominal wire capacitance. Global routing left
20 to 32 tracks over the adjusted capacity at the memory corners, where the
via stacks to TopMetal1 cut vertical tracks. Detailed routing was run on it,
and finished with no violation.

Not run: a clock-tree slew script of the project's own, since the SDC sets no
slew limit on clock paths; the sign-off's own clock-pin slew limit (150 ps at
the typical corner) is met at 63 ps. No TopMetal2 shape exists in the block,
so the TopMetal2 spacing rule for wide lines has no pair to measure.

Rebuild
-------

``make signoff`` on a clean checkout rebuilt every stage from the RTL and ran
the sign-off and the project's own checks in 50 min 21 s. It gave the same
verdict, with the record check holding all 17 main figures within 2% of
``runs/signoff.csv``, and every own check passed.
