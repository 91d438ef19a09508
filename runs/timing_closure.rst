Timing closure at the sign-off's corners
========================================

In run signoff-2 the flow's routed setup slack at the slow corner read
+0.522 ns and the sign-off's +0.086 ns. The sign-off times the slow corner
with the maximum wire capacitance and the fast corner with the minimum (the
nominal extraction times 1.12 and 0.88), while placement, the tree and the
repairs estimated nominal wires. Repair worked on the wrong figures, and 1%
of the period was all that was left.

Cause and fix
-------------

Every stage now estimates each corner with that corner's capacitance (slow
1.12, fast 0.88, single-corner stages the slow one) and the kit's via cut
resistance of 20 ohm, where the estimates had taken 2 ohm. The routed stages
write the nominal SPEF and read a copy for each corner with its capacitance
unit scaled, as the sign-off does.

That alone left the flow 0.10 ns under the sign-off at the slow corner (run
slack-1: flow +0.903 ns, sign-off +1.007 ns). A timing session that read the
sign-off's own SPEF on the same layout gave +1.01 ns, and one that read the
flow's gave +0.90 ns, so the difference lay in the extraction. The layout
tool's extractor read nets under 10 fF about 9% heavier than the sign-off's
and the total capacitance 2% heavier::

    nets under 10 fF   44,881   median ratio, flow against sign-off   1.089
    nets of 40-50 fF      696   median ratio                          1.002

The routed stages and the hand-off now extract with the sign-off's own
extractor from a DEF of the stage (``scripts/extract_parasitics.tcl``), which
reproduces the sign-off's SPEF exactly (total capacitance ratio 1.000) in
21 s.

Agreement
---------

================  ================  =================  =================  =================
run               setup slow, ns    hold slow, ns      setup fast, ns     hold fast, ns
================  ================  =================  =================  =================
signoff-2 flow    +0.522            not recorded       not recorded       not recorded
signoff-2         +0.086            +0.352             +3.063             +0.124
slack-1 flow      +0.903            +0.290             +3.091             +0.118
slack-1           +1.007            +0.275             +3.171             +0.116
slack-2 flow      +1.006            +0.270             +3.100             +0.114
slack-2           +1.007            +0.271             +3.171             +0.114
signoff-4 flow    +0.888            +0.339             +3.061             +0.126
signoff-4         +0.889            +0.339             +3.118             +0.126
================  ================  =================  =================  =================

The flow's routed figures (finish stage) lie within 1 ps of the sign-off's
for setup and hold at the slow corner and for hold at the fast corner. Setup
at the fast corner reads 57 ps under the sign-off's: there the layout tool
leaves out the latency of the reference pin of the port budgets, so its worst
fast path is an output (``m_axis_tdata[62]``) timed from the clock port,
which the sign-off times from the mean arrival. The fast corner's setup has
3 ns to spare, and its hold at the outputs is judged by the sign-off alone.

Worst setup endpoints
---------------------

The ten worst setup endpoints of run signoff-4 at the slow corner in ``func``
(timing session on the sign-off's database and SPEF)::

    u_decoder.path_metric[8][10]$_DFFE_PP_/D             9.89    9.00    0.89 (MET)
    u_decoder.path_metric[4][10]$_DFFE_PP_/D             9.89    8.97    0.91 (MET)
    u_detector.order[2][0]$_DFFE_PP0P_/D                 9.86    8.94    0.92 (MET)
    u_decoder.path_metric[11][10]$_DFFE_PP_/D            9.87    8.95    0.92 (MET)
    u_decoder.path_metric[10][10]$_DFFE_PP_/D            9.91    8.99    0.92 (MET)
    u_detector.order[0][1]$_DFFE_PP0P_/D                 9.86    8.93    0.93 (MET)
    u_equalizer.state_11.metric_reg[13]$_DFFE_PP_/D      9.92    8.99    0.93 (MET)
    u_detector.order[0][0]$_DFFE_PP0P_/D                 9.86    8.93    0.93 (MET)
    u_decoder.path_metric[8][9]$_DFFE_PP_/D              9.88    8.95    0.94 (MET)
    u_detector.order[0][3]$_DFFE_PP0P_/D                 9.85    8.91    0.94 (MET)

All ten are one class, logic depth in a one-cycle recurrence: the
add-compare-select of the Viterbi decoder's path metrics and of the
equalizer's state metrics, and the compare-and-swap of the peak detector's
sorted list. The worst path runs about 40 cells from ``path_metric[12][0]`` to
``path_metric[8][10]``, all within the decoder, on loads of 33 fF at most, with
no SRAM pin, no fanout above 6 and no long wire. Of the 400 worst endpoints,
138 are in the peak detector, 107 in the equalizer, 77 in sample capture and
47 in the decoder. The margin of +0.889 ns is above the aim of 0.2 ns, so
no layout script was changed for them.

Clock skew was 0.25 ns. The worst path launches on the late side of the
tree (1.851 ns, against a mean arrival of 1.832 ns) and captures on the
early side (1.684 ns), since both pass the candidate gate and then different
decoder gates; the skew costs it 0.17 ns, of which 0.115 ns of common path
is given back. No useful skew is used.

Exceptions
----------

The sign-off counts 10 exceptions over 4,940 excepted endpoints of 39,230.
The endpoints below are those of the bounds at the slow corner of the final
layout (``scripts/exception_coverage.tcl``); each hold exception names the
same points as the bound beside it and covers the same endpoints.

=======================================  =====  =====================================  ===============================================
exception                                mode   endpoints                              why each needs it
=======================================  =====  =====================================  ===============================================
``set_case_analysis 0 test_mode``        func   the mode                               functional use: synchronizers in, SRAMs on
``set_case_analysis 0 scan_en``          func   the mode                               the chains never shift in functional use
``set_case_analysis 1 test_mode``        shift  the mode                               scan test: resets straight, SRAMs off
``set_case_analysis 1 scan_en``          shift  the mode                               every chain shifts and every gate is open
``set_max_delay 8.695`` from ``rst_n``,  func   6: the reset pins of the four          the resets assert at any time and are
``presetn``, ignoring clock latency             synchronizer flops, the two bypass     released by their synchronizers; the bypass
                                                multiplexer inputs                     inputs end there since ``test_mode`` is 0
                                         shift  2,324: every reset pin, through the    the tester drives the resets straight through
                                                bypass                                 the bypass, at any time
``set_false_path -hold`` from the        both   as the bound                           an asynchronous reset has no hold check
resets
``set_max_delay 8.695`` ``clk`` to       both   37: ``status_snapshot`` (34), the      status word held stable by the core while the
``pclk``, ignoring clock latency                first stages of the status request,    request is high; handshake levels into their
                                                configuration acknowledge and          two-stage synchronizers
                                                running synchronizers (3)
``set_max_delay 8.695`` ``pclk`` to      both   33: ``config_color`` (18),             transfer register held stable by the APB side
``clk``, ignoring clock latency                 ``config_threshold`` (8),              while the request is high; handshake levels
                                                ``config_limit`` (4),                  into their two-stage synchronizers
                                                ``config_enable`` (1), the first
                                                stages of the configuration request
                                                and status acknowledge
                                                synchronizers (2)
``set_false_path -hold`` ``clk`` to      both   as the bound                           no hold check across unrelated clocks
``pclk`` and ``pclk`` to ``clk``
=======================================  =====  =====================================  ===============================================

The clock-to-clock bounds reach exactly the qualified registers and the
synchronizer first stages that the sign-off's crossing entries name, and
nothing else, so none was narrowed. The two bypass multiplexer inputs in the
functional mode are ends of the reset bound because ``test_mode`` shuts the
path behind them; they carry no check.

Global routing
--------------

Global routing of the final layout leaves 18 gcell edges over their adjusted
capacity by 21 tracks in all, by one or two tracks each, at the memory
channels' mouths, where tie nets of the SRAM pins, a clock leaf and the
scan enable tree meet the via stacks to TopMetal1 (route congestion report).
The adjustment keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 for the detailed router. Global routing of the same database with no
adjustment, at the real capacity of every edge, leaves no edge over its
capacity (probe run; with 80% kept back, the same probe reports 20,000 edges,
so it does find overflow). Detailed routing finished with no violation, so
the corners were left as they are.
