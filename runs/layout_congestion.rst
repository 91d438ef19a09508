Global-route congestion around the memory stack
===============================================

Each idea was judged on a global route of the clock tree stage's database,
with the flow's layer reserve, by the tracks that the routes take out of the
reserve and where. The netlist changed at 01:42 (correlator and sample
capture, 63,000 to 59,200 cells, synthesized again at 01:46 with the same
count), so the runs fall in two groups.

Causes
------

The memories block the vertical layers, so every bus leaves its channel at the
east mouth and turns along the east side of the stack. The congestion maps
showed four causes in turn:

* logic pulled into the channels: global placement put the sample capture and
  the sequencer into the middle channel, next to the memory wrappers,
* channels of 27 rows, too few horizontal tracks for two memories' buses and
  the cells under their pins,
* after the netlist change, the correlator slice block beside the lowest
  mouth, whose lane logic at a 48 um column pitch left no room for the read
  buses that reach it,
* the one-gcell strip between the die edge and the stack, which the router
  used for read buses of the upper memories, and the pocket of rows below the
  stack, whose wires all left past the lowest mouth.

Fixes kept: channels of 130 um (35 rows), an exclusive fence over each channel
for its two memory wrappers during placement, a correlator pitch of 80 um, a
placement density of 0.45, a routing obstruction over the west strip beside
the memories and a hard blockage over the pocket below the stack.

Runs
----

=====================================  =======  =================================  ====
run                                    netlist  tracks over the reserve            kept
=====================================  =======  =================================  ====
channel 100 um, pins fixed             01:12    8,309 (3,895 in channels 1 and 2)  base
channel 130 um, 50% partial blockage   01:12    18,951                             no
channel 130 um                         01:12    5,030                              yes
west strip closed (100 um channels)    01:12    9,445 against 8,605                no
channel fences                         01:12    2,222 (1,546 in the west strip)    yes
channel fences                         01:42    22,918 (16,494 in the logic)       base
correlator pitch 64 um                 01:42    9,639                              no
correlator pitch 80 um                 01:42    1,726 (1,225 in the west strip)    yes
west strip closed at routing only      01:42    2,141                              no
west strip closed at the floorplan     01:42    954                                yes
slice clearance 80 um                  01:42    1,410                              no
placement density 0.45                 01:46    282                                yes
placement density 0.40                 01:46    22,342                             no
pocket below the stack blocked         01:46    23                                 yes
mouth blockages 20 um past corners     01:46    35                                 no
halo 20 um east of the memories        01:46    251                                no
TopMetal1 straps moved off the mouths  01:46    28                                 no
=====================================  =======  =================================  ====

The partial blockage acted as a full one: the channels were left empty and the
logic crowded the mouths. Results move by a few hundred tracks between runs
that differ in one setting only, so single runs of 10% or less were not taken
as gains.

The last run left 20 gcell edges one track into the reserve, at the memory
corners, where the via stacks from the rails to a TopMetal1 strap cut the
vertical tracks. Every one of them has free tracks:

::

    route: 20 gcell edges over their adjusted capacity by 24 tracks
    repaired global route, slow: setup 1.039 ns (tns 0.00), hold 0.233 ns (tns 0.00)
    repaired global route, fast: setup 2.951 ns (tns 0.00), hold 0.100 ns (tns 0.00)

Detailed routing was run on it (see the record "Routed layout and sign-off
checks"). The aim of no tracks taken from the reserve is not met.
