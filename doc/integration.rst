Epinal-ABD integration notes
============================

``epinal_abd`` is delivered as one hard macro with its GDS, LEF, timing
models for the slow and fast corners, netlist and SDC. This note gives what
the chip needs to place, supply, clock and test it. Ports and registers are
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

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). TopMetal2 is left entirely to the chip, whose straps are expected
to cross the block's TopMetal1 straps and connect through TopVia2 at every
crossing. The static IR drop inside the block is held to 3% of the supply per
rail with the supply fed at those crossings; the chip's own grid adds its drop
on top, so the chip budget must leave the block that share.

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

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own domain. Each must be held low for at least four
cycles of the slower clock (80 ns with ``pclk`` at 50 MHz). Either may be
asserted alone.

Port timing
-----------

The budgets below are the share of the period outside the block, counted from
the mean clock arrival at the block's registers.

=================  =============  ==============================================
interface          budget         reason
=================  =============  ==============================================
sample stream      3.5 ns         the front end is adjacent to the notch
result stream      4.3 ns         the layer 2 block is across the die
APB                9 ns           in ``pclk``
=================  =============  ==============================================

Test
----

``test_mode`` bypasses the reset synchronizers and disables the SRAMs;
``scan_en`` shifts the eight chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``, so no chain crosses a clock and none needs a lockup
latch. Both test inputs are static in functional operation.
