Clock power recovery
====================

Release 1.1 took 7.57 mW on the sustained workload at the typical corner
(run rebuild-2), 4.45 mW of it in the clock network. The sign-off's
per-instance table of that run was broken down by clock tree level and by
unit with ``scripts/power_breakdown.py`` (``make power_breakdown``), which
traces each clock from its port through buffers, inverters and clock gates to
the register and SRAM clock pins. A tree cell is free when no gate stands
above it, so that it toggles in every cycle, and gated otherwise.

Release 1.1 by tree level
-------------------------

::

    level                clock         cells   internal mW  switching mW  total mW  share
    root and trunk       free          144     0.841        0.691         1.532     20.2%
    root and trunk       gated         1165    0.023        0.044         0.068     0.9%
    drivers of gates     free          67      0.518        0.610         1.128     14.9%
    drivers of gates     gated         141     0.032        0.035         0.067     0.9%
    gates                free          318     0.560        0.001         0.561     7.4%
    gates                gated         784     0.057        0.004         0.062     0.8%
    leaf drivers         free          82      0.401        0.396         0.798     10.5%
    leaf drivers         gated         1344    0.029        0.058         0.087     1.2%
    register clock pins  free          441     1.883        0.015         1.898     25.1%
    register clock pins  gated         7318    0.563        0.052         0.620     8.2%
    SRAM clock pins      free          6       0.027        0.001         0.030     0.4%
    pclk tree, gates and registers     260     0.280        0.065         0.344     4.5%
    logic (scan enable tree included)  44686   0.101        0.270         0.377     5.0%

The free part of the ``clk`` tree took 5.95 mW, 79% of the block. Its 441
free registers were the 288 SRAM read registers, which loaded in every cycle,
the capture's pairing state, the sequencer's control and the result
stream's pointers, and its 318 free gates were the inferred gates of the
capture, sequencer, result stream, memory channels and APB registers. The
detection and candidate units, already behind unit gates, took 1.0 mW
between them.

Release 1.1 by unit
-------------------

=====================================  ========  ===================
unit                                   mW        of it in the tree
=====================================  ========  ===================
memory channels, six                   2.517     1.216
capture                                1.349     0.963
sequencer                              0.903     0.636
result stream                          0.647     0.599
shared tree (no unit holds most)       0.559     0.559
APB registers                          0.444     0.204
detection (correlator, energy, peaks)  0.643     0.169
candidate (estimator, equalizer,       0.355     0.109
decoder)
resets and top-level logic             0.155     0.000
=====================================  ========  ===================

Changes
-------

The changes follow the table: each unit that took most of its power in the
free tree got a unit gate at the root of its part of the tree, opened from
its own work, and the read registers load only after a read. The estimate
of each assumed that a unit's gate is open for about a tenth of the
workload's cycles. The measured saving is the unit's row before and after.

=============================================  =========  ==========  ===================
change                                         estimated  measured    run
=============================================  =========  ==========  ===================
memory channels: unit gate each, read          2.3 mW     2.23 mW     power-1
registers loaded on a read
capture: unit gate opened on tvalid, a write,  1.2 mW     1.20 mW     power-1
a close or a pairing clear
sequencer: unit gate opened while a window is  0.8 mW     0.79 mW     power-1
in process and on a close or a configuration
result stream: unit gate opened while a word   0.6 mW     0.59 mW     power-1
is pushed, queued or offered
shared tree, now reaching 40 cells             0.4 mW     0.39 mW     power-1
=============================================  =========  ==========  ===================

In run power-1 (the first routed layout of the new RTL, before the spare
cells, ``signoff run --only power``) the block took 2.55 mW, with 1.19 mW
in the clock network. The APB registers rose by 0.13 mW, since more of the
small free tree now counts towards them, and the units behind the old unit
gates stayed within 0.02 mW.

Weighed and not adopted, against the table of run power-1:

* Leaf drivers sized down: every leaf driver behind a gate together took
  0.10 mW, and the free ones 0.05 mW.
* Fewer copies of the inferred gates: the gates behind the unit gates took
  0.10 mW together, the memory channels' 22 to 25 copies of each channel
  among them, which run only around an access.
* A unit gate on the ``pclk`` side of the APB registers: 0.37 mW, with the
  ``pclk`` tree at 0.18 mW; left for a later release, since the goal was met
  with 1.9 mW in hand.

No round of the power work failed: the first measurement met the goal.

Tree
----

The tree builder was left as it was (sink clusters of eight, the SRAM clocks
hung on early branches after the tree is built); the gate hierarchy alone
changed what it builds. The free part of ``clk`` now ends at the unit gates:

========================================  ============  ===============  ===============
free part of ``clk``                      release 1.1   release 2.0,     release 2.0,
                                                        power-1 and      signed off
                                                        handoff-20-2     (signoff-20-3)
========================================  ============  ===============  ===============
buffers and inverters                     293           40               47
clock gates                               318           23 (11 unit)     23 (11 unit)
registers                                 441           10               10
SRAM clock pins                           6             6                6
register clock arrival, slow corner,      1.65 to       1.47 to 2.55 ns  1.98 to 2.99 ns
routed layout (``make handoff``)          2.09 ns                        (handoff-20-3)
                                          (handoff-1)
========================================  ============  ===============  ===============

The registers behind two gates in series, and the memory channels 4 and 5,
arrive latest, so the spread of the register arrivals grew from 0.44 to
1.08 ns at the slow corner. Setup and hold were met at every corner and mode
without a change of the repair settings (hold at the fast corner +0.128 ns
in the flow).

Release 2.0 as signed off
-------------------------

Run signoff-20-3 (the final flow, scan chains kept off the memory channels'
registers) took 2.729 mW, 1.374 mW of it in the clock network, against
2.498 and 1.145 mW in run signoff-20-2, one commit earlier with the same
netlist. ``make power_breakdown`` on its table::

    level                clock         cells   internal mW  switching mW  total mW  share
    root and trunk       free          24      0.209        0.204         0.413     15.1%
    root and trunk       gated         138     0.030        0.034         0.065     2.4%
    drivers of gates     free          12      0.109        0.199         0.308     11.3%
    drivers of gates     gated         206     0.049        0.056         0.105     3.9%
    gates                free          23      0.045        0.001         0.045     1.7%
    gates                gated         1174    0.091        0.007         0.098     3.6%
    leaf drivers         free          11      0.033        0.012         0.045     1.6%
    leaf drivers         gated         1336    0.061        0.066         0.128     4.7%
    register clock pins  free          10      0.048        0.000         0.049     1.8%
    register clock pins  gated         7755    0.626        0.063         0.694     25.4%
    SRAM clock pins      free          6       0.027        0.001         0.030     1.1%
    pclk tree, gates and registers     234     0.298        0.061         0.359     13.2%
    logic (scan enable tree included)  45572   0.104        0.280         0.389     14.3%

The same breakdown of run signoff-20-2's table gives the change by level:

========================================  ============  ============  ==========
level of ``clk``                          signoff-20-2  signoff-20-3  change
========================================  ============  ============  ==========
root and trunk, free                      14, 0.272 mW  24, 0.413 mW  +0.141 mW
drivers of gates, free                    16, 0.226 mW  12, 0.308 mW  +0.082 mW
leaf drivers, free                        10, 0.058 mW  11, 0.045 mW  -0.013 mW
gates, registers and SRAMs, free          0.124 mW      0.124 mW      0.000 mW
gated tree (root, drivers, leaves)        0.281 mW      0.298 mW      +0.017 mW
gated gates and register clock pins       0.791 mW      0.792 mW      +0.001 mW
``pclk`` and logic                        0.746 mW      0.748 mW      +0.002 mW
========================================  ============  ============  ==========

The rise is in the free part of the tree, above the unit gates, and most of
it is switching power, that is wire and pin load. The new placement gave
the tree builder another tree: it kept to the ``sg13g2_buf_1`` family so
that the ways from the clock to the registers stay alike (its message says
that this adds 26% to the latency), made 1,721 buffers in 13 levels against
3,154 in 14, and the mean register arrival at the slow corner rose from
1.80 to 2.37 ns. The goal of 4.5 mW is met with 1.77 mW in hand, so the free part was not
rebuilt by hand; a trunk of the project's own to the eleven unit gates is
the next step if power must fall further.
