Trial synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, so that no wire-load model was used, at three values of
``LANES``. Cell counts include buffers and tie cells; "logic cells" leaves
them out. The area excludes the six SRAMs and counts plain flops.

=====  ======  =======  ===========  =====  ===============  ======================
LANES  cells   buffers  logic cells  flops  cell area (um2)  synthesis estimate
=====  ======  =======  ===========  =====  ===============  ======================
10     63,033  3,738    59,293       8,182  920,479          met, 0.19 ns to spare
12     66,171  4,097    62,072       8,492  963,001          met, 0.18 ns to spare
16     74,804  5,301    69,469       9,112  1,061,966        missed by 0.76 ns
=====  ======  =======  ===========  =====  ===============  ======================

Each step of ``LANES`` adds about 1,570 cells, 785 for each lane of a branch.
The cell count is about twice the planned size of 32,000 placed cells at every
value in the range. The units are larger than the plan's estimates throughout
(at 12 lanes):

=====================  ==========  ============
unit                   cells       plan
=====================  ==========  ============
correlator_array       19,893      8,000
energy_unit            8,767       3,500
channel_estimator      8,981       5,500
trellis_equalizer      8,282       4,500
peak_detector          6,247       2,500
convolutional_decoder  4,121       1,500
sample_capture         2,445       1,500
sample_memory (x6)     2,066       900
window_sequencer       2,038       800
result_stream          1,660       700
apb_registers          823         900
=====================  ==========  ============

``LANES`` is set to 10, the value nearest the planned size. The correlation
then takes ``3 * 22 * 50 = 3,300`` cycles, and 220 is a multiple of 10, so no
pass computes delays beyond 219. The count stays near 63,000 synthesized cells,
and no function was added or removed to move it. It lies within the sign-off
size check, which allows 1.5 times the ``cells`` setting of 64,000.

With every flop counted as a scan flop (63.5 um2) the cell area at 10 lanes is
1,039,644 um2. The floorplan takes that figure until the outline is frozen.
