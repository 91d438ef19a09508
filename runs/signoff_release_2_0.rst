Sign-off of release 2.0
=======================

Release 2.0 went through three whole sign-off runs and a partial one. The
first two failed, the partial run checked the correction of the second's
failure, and the third, on a clean checkout of the corrected flow, gave
SIGNOFF PASS (run signoff-20-3).

Run signoff-20-1
----------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``d6a7d32``. Every check
that finished passed, the power goal among them (2.506 mW)::

    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3420 s
    PASS  power        4 of 4 items passed, 4019 s
    PASS  goals        3 of 3 items passed

The hand-off views, written beside it (run handoff-20-1), then failed the
pin check against release 1.1's abstract: the pin placer had put 156 of the
216 signal pins elsewhere for the new netlist. The floorplan now places every
signal pin from the table of release 1.1's abstract, and the run was stopped
in its fault check, before its record, since its layout was to be replaced.

Run signoff-20-2
----------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``04fb55d``, with the pins
in release 1.1's places::

    PASS  lvs          10 of 10 items passed, 2141 s
    FAIL  clocks       15 of 16 items passed, 2197 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.67278 ns (at most 0.5),
            u_memory_5.read_data[1]$_DFFE_PP_/CLK at 2.387, mean 1.714; 3 of 538 port registers over
    PASS  slack        39 of 39 items passed, 2059 s
    PASS  electrical   19 of 19 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 3532 s
    PASS  gatesim      24 of 24 items passed, 4031 s
    PASS  power        4 of 4 items passed, 4362 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4003 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL epinal_abd (not signed off): 29 passed; failed: clocks

The new floorplan changed what the tree builder made of the same netlist.
Memory channels 4 and 5 hang from a late branch: their unit gates see the
clock at 1.50 ns against 0.92 ns for the other channels, and their read
registers at about 2.38 ns against a mean of 1.71 ns. Three of these
registers stand at scan ports, as the first flops of chains 4 and 5
(``u_memory_4.staged_data[1]``, ``u_memory_5.read_data[1]``) and the last of
chain 4 (``u_memory_4.read_done``), so the port skew of ``clk`` at the slow
corner is 0.673 ns against the limit of 0.5 ns. In run
signoff-20-1 the same channels arrived with the others and the check passed.
Setup and hold are met everywhere (slow corner +0.929 ns setup, +0.275 ns
hold; fast corner +0.132 ns hold).

The project's own checks on the same layout, run one by one since ``make
signoff`` stops at the sign-off's failure: the scan flush, the four-state
reset checks of the RTL and the routed netlist, the gate x check and the
proof of the routed netlist passed; the layout and clock gate checks passed;
the floorplan check failed on one rule, an inferred gate of the channel
estimator standing 120.9 um from the centre of its four registers against
100 um. Unit gate timing passed in both modes at both corners (least enable
slack 2.59 ns).

Run fix-1
---------

The scan chains now neither begin nor end on a memory channel's register
(commit ``000135a``), so the registers at the scan ports are clocked near the
mean whatever branch a channel's unit gate takes. The whole flow was run
again from synthesis in a scratch copy of that commit, and the sign-off's
clocks, slack and electrical checks were run on it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 134 s
    figures: period_ns=8.695 setup_slack_ns=0.90593 hold_slack_ns=0.13044

The floorplan check passed on the same layout (worst gate 35.7 um from the
centre of its registers) and so did the scan flush. The sign-off's power
check on it gave 2.729 mW (``--only power,goals``; the goals item failed only
because the window deadline and outline figures come from checks that were
not run). The rest of the
sign-off, the hand-off and the other own checks were not run on it; the open
item ``full_signoff`` said so until run signoff-20-3. The split of the
inferred gates still leaves a group of fewer than six bits uncut however far
it spreads, so a later layout can miss the 100 um rule again as signoff-20-2
did.

Run signoff-20-3
----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
``441cd80`` (the flow of ``000135a``; later commits up to it changed
documents and records only), then ``make handoff``, with an empty ``HOME``.
The flow rebuilt every stage from synthesis and gave fix-1's layout again.
The sign-off took 6,533 s, the flow included, beside a bench-only sign-off
run (run bench-time-21)::

    PASS  clocks       16 of 16 items passed, 2394 s
            port_skew/func/slow_1p08V_125C/clk: 0.08849 ns (at most 0.5)
    PASS  slack        39 of 39 items passed, 2124 s
    PASS  lvs          10 of 10 items passed, 2270 s
    PASS  drc          3 of 3 items passed, 3878 s
    PASS  gatesim      24 of 24 items passed, 4104 s
    PASS  power        4 of 4 items passed, 2380 s
    PASS  goals        3 of 3 items passed, 0 s
            bench_window_latency_cycles 7558 (at most 14375)
            die_area_um2 4.053e+06 (at most 4.053e+06)
            power_mw 2.7289 (at most 4.5)
    PASS  faults       1 of 1 items passed, 2060 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: power_mw=2.7289 period_ns=8.695 setup_slack_ns=0.90593 hold_slack_ns=0.13044 synth_cells=46447
    SIGNOFF PASS epinal_abd: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check is not applicable in a clean checkout outside the project's
shared tree; CI compares the lock on every run. The mutant items scored 27
of 30 (all) and 16 of 20 (control), with the seven survivors listed in
``tb/pending``.

``make signoff`` then ran the project's own checks on the final layout, and
each passed:

==============================  ================================================
check                           result
==============================  ================================================
power breakdown                 2.729 mW; free ``clk`` tree 47 buffers and
                                inverters, 23 gates, 10 registers, 6 SRAM clocks
floorplan check                 passed; worst inferred gate 35.7 um from the
                                centre of its registers; 66 spare flops on no
                                chain, counted apart
layout check                    passed; 1,696 slice registers in their regions
clock gate check                passed; 1,211 gates with their test enable on
                                ``scan_en``, enables from their own clock
unit gate timing                every gate met in both modes at both corners;
                                least setup slack 2.333 ns (capture gate,
                                ``func``, slow corner)
scan flush, routed netlist      8 chains, 7,950 flops, each chain's length
                                measured and no bit lost: PASS
four-state reset checks         RTL and routed netlist: PASS
four-state workload run         routed netlist, no x at any gate: PASS
lockstep against release 1.1    PASS, 12 runs
proof, routed netlist           EQUIVALENT
==============================  ================================================

Run handoff-20-3, ``make handoff`` on the same layout: the four SDCs read
back with no warning but the 66 spare flops' tied clock pins; each agrees
with the flow's constraints (557 constraints alike); the model check found
no miss; the pin check found the LEF's 218 pins equal to the GDS and to the
216 ports of the netlist, and the LEF's size and every pin shape equal to
those of release 1.1's abstract (``tests/cases/abstract_pins_release_1_1.tsv``).

Against signoff-20-2 the netlist is the same; the scan chains' order and the
layout differ. The tree builder made a different ``clk`` tree of the new
placement: 1,721 buffers in 13 levels against 3,154 in 14, restricted to the
``sg13g2_buf_1`` family so that the ways from the clock to the registers stay
alike (its message says the family adds 26% to the latency). The mean
register arrival at the slow corner rose from 1.80 to 2.37 ns (run
handoff-20-3), the port budgets' reference with it, and the clock network's
power from 1.14 to 1.37 mW, most of the rise in the free drivers of the unit
gates (``runs/power.rst``). The flow's fast-corner setup now reads 60 ps
tighter than the sign-off's at ``m_axis_tdata``, since the layout tool leaves
out the reference pin latency of the port budgets at the fast corner
(Epinal-ABD Tools, Layout), and the latency is larger; the open item
``flow_fast_setup`` gives the figure.

Run rebuild-20
--------------

``make signoff`` and then ``make handoff``, without ``--record``, on a clean
checkout of commit ``16f2ffd`` (release 2.0's commit ``4aa0851`` with a
change of the README and the release note), with an empty ``HOME``. The
flow gave the same layout, and the record check compared every figure with
signoff-20-3's::

    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=2.7289 period_ns=8.695 setup_slack_ns=0.90593 hold_slack_ns=0.13044 synth_cells=46447
    SIGNOFF PASS epinal_abd: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every own check of ``make signoff`` passed again (floorplan, layout and clock
gate checks, unit gate timing, reset and gate x checks, scan flush, lockstep,
proof of the routed netlist), and so did every hand-off check, the pin check
against release 1.1's abstract among them. The sign-off took 6,930 s with
the flow and the hand-off 225 s, beside a CI run (ci-9, 34 min 59 s).
