Place stage: legalization before the timing repair
==================================================

The place stage repairs timing on the global placement and legalizes once at
the end, which moved some cells up to 490 um. A run that legalized before the
timing repair, so that the repair would see final places, was tried on the
netlist of 2026-12-25 01:12 (63,000 cells).

Legalizing first left the repair less room: the worst setup slack at the place
stage fell to -1.01 ns, and the clock tree stage missed setup on the equalizer
metrics (``u_equalizer.state_15.metric_reg[2]`` to ``[14]``).

::

    slack slow: setup -0.879 ns (tns -40.77), hold 0.178 ns (tns 0.00)

The stage keeps the original order (repair, then one legalization).

================================  ==================  ==================
figure                            legalize first      repair first (kept)
================================  ==================  ==================
place, worst setup (ideal clock)  -1.01 ns            -0.35 ns
cts, setup slow (TNS)             -0.879 ns (-40.77)  +0.844 ns (0)
cts, hold slow / fast             0.178 / 0.100 ns    0.153 / 0.100 ns
================================  ==================  ==================

Both runs placed the read registers and tie cells under the memory pins. Global
routing was not run on either.
