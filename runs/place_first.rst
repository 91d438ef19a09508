First placements at 10 lanes
============================

Three runs took the synthesized netlist at ``LANES = 10`` through the
floorplan, global placement, the bit-sliced placement, scan stitching and
detailed placement. Timing is at the slow corner with ideal clocks, scan
flops, 5% derates and 0.26 ns of setup uncertainty.

place-1
-------

The incremental global placement that follows the slice regions stopped on an
internal error of the placer in its timing-driven mode (the log excerpt is
kept with the tools' logs as ``placement_incremental.log``).
The incremental pass now runs without timing weights; the first global
placement keeps them.

place-2
-------

The run completed with a worst setup slack of -2.82 ns and a total of
-1,519 ns. Two kinds of path were at fault:

* ``test_mode`` and ``scan_en`` were timed against both clocks at a quarter of
  the core period, through the reset bypass and into every scan-enable pin
  (-0.82 ns and -1.62 ns). Both are static in the two sign-off modes, so the
  flow now leaves them to the slew and fanout repair, which builds their
  trees.
* The lane accumulate of the correlator (reference register, operand select,
  18-bit add) took 10.75 ns with minimum-size drivers and slews up to 1 ns,
  since the stage ran only the slew and capacitance repair.

place-3
-------

Setup repair now follows the slew repair in the place stage.

=========  =========  ========  ============  ===========
run        WNS (ns)   TNS (ns)  hold (ns)     utilization
=========  =========  ========  ============  ===========
place-2    -2.82      -1,519    -0.68         0.542
place-3    +0.53      0         -0.68         0.542
=========  =========  ========  ============  ===========

Hold is not repaired before the clock tree and is left to that stage. The
floorplan check passed on place-3: outline 2,413.9 x 1,723.7 um, notched core
utilization 0.542, eight chains holding all 8,182 scan flops, and 1,696 slice
registers in their regions.
