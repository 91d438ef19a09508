Read registers and tie cells under the memory pins
==================================================

On an earlier placement the memory read registers lay a median of 71 um
and up to 952 um from their ``A_DOUT`` pins, and the read path missed setup at
sign-off (``u_memory_2.read_data[7]``, -0.17 ns). Timing-driven global
placement also puts buffers and inverters on the read nets and on the
tie-offs of ``A_BM``, ``A_DLY`` and the BIST inputs, which synthesis drives
from a few shared tie cells, so that constants ran the length of the channels.

The place stage now puts each read register under its pin (first two rows
below the halo, D pin within 4.8 um of the output along the row), removes the
cells between, marks the read net dont-touch and fixes the register. The
tie-offs go to 133 new tie cells a memory under their pins.

::

    memory pins: 288 read registers placed, 298 buffers and inverters taken off their data, 798 tie cells under the pins, 288 cells of the old tie-offs removed
    ok   288 read registers within 10.0 um of their pins (worst 7.7 um)

Without the dont-touch mark, the place stage repair put buffers back on 90 of
the 288 read nets, and the floorplan check failed them.

=================================  =================  ==================
figure (01:12 netlist)             before             after
=================================  =================  ==================
read register to pin, worst        952 um             7.7 um (outline)
cts, setup slow                    not run            +0.836 ns
cts, hold slow / fast              not run            0.226 / 0.100 ns
global route over the reserve      7,574 tracks       8,201 tracks
=================================  =================  ==================

The "before" overflow comes from an earlier placement and is not strictly
comparable. Moving the tie-offs did not relieve the channels: the congestion
map put the excess in the east halves of channels 1 and 2, which held the
sample capture (15,083 um2) and the sequencer (6,333 um2) as well as the
memory wrappers (see the record "Global-route congestion around the memory stack").
