Static drop and the Metal5 straps
=================================

The first whole sign-off of the routed layout (run signoff-1) passed every
timing, layout and deck check but the static drop:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.6491 % (at most 3), 55.8 mV at rebuffer716 (2385.57, 948.612)
            fail drop/VSS: 4.159 % (at most 3), 49.9 mV at rebuffer4069 (2344.91, 75.352)

The supplies were fed at 338 (VDD) and 314 (VSS) points, where the chip's
TopMetal2 straps would cross the block's TopMetal1 straps. The worst cells did
not cluster at the far edge of the grid. Every cell of row 248 read the same
1.144 V, and 2,888 cells over 3% lay in whole rows across the die.

Cause
-----

Each Metal5 strap was laid over a rail of its own net, with its edge on the
rail's centre line. The grid generator did not stack vias from such a rail
through the strap, and the rails join the grid only through those stacks, so
the rail was fed through one via at a memory edge. A scan of the floorplan's
rails found 33 rails of each net with a single via along their length.

Fix
---

The straps moved 2.89 um north, midway between two rails, where the via
stacks of both neighbouring rails pass beside them. The same scan then found
no rail with fewer vias than one for every 160 um, and the grid generator's
warnings about rails without a via up disappeared.

=============================  ===================  ===================
figure                         signoff-1            signoff-2
=============================  ===================  ===================
rails fed through one via      33 per net           0
static drop VDD                4.65%                0.03%
static drop VSS                4.16%                0.03%
=============================  ===================  ===================
