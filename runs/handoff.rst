Hand-off views by mode and corner
=================================

Before this run the hand-off SDC was a copy of the flow's constraints, which
source a helper of the sign-off installation and without a mode fall into
the flow's branch, and the SPEF and timing models came from the nominal
extraction in one mode only.

Run handoff-1 is ``make handoff`` on the routed layout of run signoff-4. It
writes SPEF at the slow corner (capacitance 1.12 of nominal) and the fast
corner (0.88), extracted by the sign-off's extractor, and an SDC and a timing
model for ``func`` and ``shift`` at each corner, each model in a session with
one corner loaded. Lines from its reports::

    read-back passed: build/epinal_abd/handoff/epinal_abd_func_slow.sdc reads with no warning
    sdc check passed: 557 constraints alike (build/epinal_abd/handoff/work/func_slow_read.sdc)
    model check passed: 0 misses
    pin check passed: 218 pins of build/epinal_abd/handoff/epinal_abd.lef (2382.72 x 1701 um) match the GDS and the 216 ports of the netlist, on Metal2, Metal3, TopMetal1

========================================  ==========================  ============================
figure                                    before (signoff-2)          handoff-1
========================================  ==========================  ============================
SDCs                                      1, the flow's, sourcing a   4, one per mode and corner,
                                          helper                      standing alone
read-back warnings                        not checked                 0 in each of 4
timing models                             2, ``func`` only            4
worst model against flat                  not compared                +7.6 ps of 49.7 ps allowed
                                                                      (``scan_out[4]``, late
                                                                      clock to output, shift slow)
SPEF                                      nominal RC                  maximum RC slow, minimum fast
pin check of the LEF                      none                        218 pins against GDS and
                                                                      netlist
========================================  ==========================  ============================

The first version of the model sessions timed the inputs of a gate that carry
one signal as switching together, the layout tool's default, and the models
then read up to 38.9 ps more hold than flat timing at eleven APB inputs (385
misses with corners mixed in one session, 11 with one corner); the sessions
now take each input on its own, as the sign-off's timer does. Each check was
seen to fail once: the read-back on an unknown port and on a missing output
delay, the constraint comparison on a dropped line and on a delay 10 ps off,
the model check on the cases above, and the pin check (``make
handoff_check_broken``) on a copy of the LEF with ``apb_pready`` moved by
0.5 um.

Not compared: the setup of the two resets, whose bound leaves out the clock
latency, which a timing model cannot hold; the comparison runs at one
operating point of port slew and load only.
