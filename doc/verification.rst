Epinal-ABD verification
=======================

The block is verified by one self-checking testbench, ``epinal_abd_tb``, which
instantiates ``epinal_abd`` as ``dut`` with its default parameters and drives
it only through its ports. The testbench was written from the Epinal-ABD
specification and the Epinal-ABD interface description, independently of the
RTL, and checks every result word against the reference model. It runs in
Verilator (``--binary --timing``) and in the four-state simulator, and each
run is selected by a ``+test=NAME`` plusarg. The clock period of ``clk`` is
taken from ``+period_ns`` (8.695 ns by default) and ``pclk`` runs at 20 ns.

Structure
---------

The sign-off judges twelve simulations, listed in ``design.json``. A
simulation can hold a list of runs (``+test=malformed,stray_last,short_pair``), which
follow one another with both resets between them, and each run keeps a seed
of its own. The runs added since the first twelve each follow one of them.

==========  ===============================================
simulation  runs
==========  ===============================================
1           ``workload``
2           ``backpressure``, ``lock_backpressure``
3           ``hold``, ``lock_in_process``, ``locked_in_process``
4           ``delays``
5           ``ranking``, ``lock_sectors``
6           ``threshold``
7           ``malformed``, ``stray_last``, ``short_pair``
8           ``resets``, ``lock_resets``, ``locked_resets``
9           ``reset_lengths``, ``locked_transfer_resets``, ``crossing_resets``
10          ``config``, ``lock_close``, ``locked_close``
11          ``stall``, ``window_count``
12          ``random`` (``+seed=1``)
==========  ===============================================

Each run is made by a process of its own, started by its number. The
sign-off's simulator copies every task into the process that calls it, and a
single process that called every run was built as one function of 14.2 MB,
whose compile took about 31 minutes (runs bench-time-10 and bench-time-20).

Runs
----

The last column names the findings of the Epinal-ABD design review that each
run covers.

.. list-table::
   :header-rows: 1
   :widths: 18 68 14

   * - run
     - drives and checks
     - findings
   * - ``workload``
     - Six paths at the GSM rate, slots of 156 and 157 symbols, three windows
       with four bursts per sector (one to three taps) and threshold 3.0 at
       limit 12, ``m_axis_tready`` high. Checks all results and that every
       window reports twelve candidates. Prints ``FIGURE
       window_latency_cycles``, the worst count of cycles from the cycle after
       the closing transfer to the accepted end-of-window word.
     - O1
   * - ``backpressure``
     - Random bursts and channels, random sample gaps, random ``m_axis_tready``
       with a new duty cycle in every window, random values on idle sample
       lines.
     - L1
   * - ``hold``
     - ``m_axis_tready`` low for three slots of samples from the first close,
       at threshold 0 and limit 12. Requires at least one overrun and one
       truncation, the end-of-window words in window order, and normal windows
       afterwards. Then a flood: a window with twelve candidates is held behind
       ``m_axis_tready`` until it has stopped, 270 windows of one-sample slots
       close behind it at one sample a cycle, and six more close while the
       waiting words drain. Checks the held window's words, exactly 255
       overrun words with consecutive window numbers, no word for the 21
       windows beyond them, ``OVERRUNS`` counting every overrun window, and
       ``OVERRUNS`` back at zero after ``rst_n``.
     - L1
   * - ``delays``
     - Six windows with two clean bursts per sector, at delays that include 0,
       1, 218 and 219. Each burst is reported once over the run, at its delay
       and phase, with ``PARITY_OK``.
     - O1, R2
   * - ``ranking``
     - A crowded sector 0 and one strong burst in sector 2 at limit 4, then
       limits 0, 12, 13 and 15. The strong burst must be reported whenever the
       limit is above 0. Then windows whose eight strongest candidates all
       have the saturated ratio (four in sector 0, two in each other sector,
       a noise-only first block, three different color codes), so that sector
       and hypothesis rank them. Each is held behind ``m_axis_tready`` until a
       candidate waits for room. Tries move the sample that completes word 480
       of a present path one cycle at a time against the release, until the
       last cycle that truncates before that candidate and the first that
       starts it are found. The candidate started at that boundary follows one
       of another sector and must be decoded against its own color code.
     - O2
   * - ``threshold``
     - Threshold 0 and 255, a window of all-zero samples with one burst (zero
       floor), and bursts at delays 220 and 221 that put their energy just
       beyond hypothesis 439. Then four windows of weak bursts (one to three
       taps) in strong noise at threshold 0, where soft values and quality
       stay inside their limits. At least twelve candidates must report a
       quality below 255.
     - O3
   * - ``malformed``
     - Transfers on paths 6 and 7, a lost ``s_axis_tlast``, a silent path,
       slots of 154 and 159 symbols, an odd-length slot, an unmarked first
       slot, slots of 155 and 158 symbols, a marked second slot, and ``rst_n``
       released in the middle of a marked slot. Checks the missing flags of
       each fault, the return of every path in the window after it,
       ``BAD_PATH``, and that the first window after the reset is window 0 of
       the next marked slot.
     - L2, L4, R1
   * - ``resets``
     - ``rst_n`` alone and ``presetn`` alone in mid-traffic, with a sample and
       an APB transfer in the first cycle after each release, ``STATUS`` read
       during the core reset, and bursts coded with the configuration read back
       after ``rst_n``.
     - L3, L4, R1, R3
   * - ``reset_lengths``
     - Resets of 80 ns (four ``pclk`` cycles), alone and together, from random
       traffic, and each reset starting in each of 36 ``clk`` cycles after a
       commit. Afterwards the configuration reaches the core and clean bursts
       decode.
     - L5
   * - ``config``
     - Register reset values, ``ID``, read-back, byte strobes, reserved bits
       and ``apb_pslverr``. Shadow writes during a window and at its close, a
       commit near a close (either set accepted, through a second model),
       commits while one is pending, and uncommitted writes followed by
       ``rst_n`` alone.
     - O4, R3
   * - ``stall``
     - Samples at two transfers in three cycles during correlation in one
       window and during candidate processing in the next, so that SRAM writes
       meet sector reads many times.
     - O5
   * - ``window_count``
     - 33,109 windows of one-sample slots on the six paths in turn, one
       transfer every other cycle, so that each path sends 59 samples in any
       700 cycles. A window closes every 24 cycles, and those that close
       while one is processed give overrun words. ``WINDOWS`` and ``STATUS``
       are read at 32,767, 32,768 and 33,109 windows, and the words of
       windows 32,768 and above carry bit 15 of the window number, a 16-bit
       count (Epinal-ABD specification, Results).
     - none
   * - ``random``
     - A random mix of configurations, faults, marked second slots, sample
       rates, ``m_axis_tready`` duty cycles and resets of either domain.
     - all
   * - ``lock_sectors``
     - The same samples under locks 000, 001, 010, 100, 111 and 000 with
       limits 12, 3, 12, 5, 15 and 2. The candidate words must be those of
       the unlocked reference without the locked sectors, in the same order,
       cut to the limit, with ``FOUND``, ``REPORTED`` and ``MISSING`` checked.
       A second round has a silent path in the locked sector 1, which
       ``MISSING`` must still show. ``LOCK`` goes in with the commit write,
       from the shadow with lane 2 not strobed, and with lane 2 over a
       different shadow.
     - K4, K5
   * - ``lock_close``
     - The last sample of a window follows the commit of a new lock by a set
       number of ``clk`` cycles, with the commit at a fixed phase of both
       clocks. Halving finds the boundary (the old lock at 11 cycles, the new
       one at 12), both sides are tried again, and the next window must take
       the new lock. The model accepts either lock for a window and is told
       which one it ran with.
     - K1
   * - ``lock_in_process``
     - A commit during sector 0's correlation leaves sectors 1 and 2 of that
       window unlocked. A commit while a window waits on the result stream
       gives one overrun, and the next accepted close takes the lock. Then
       ``ENABLE`` low with ``LOCK`` = 110 is committed at a close, within
       sector 0's correlation. ``ACTIVE_ENABLE`` must fall before that
       window's end-of-window word, the window reports all three sectors, no
       window closes while disabled, and the first window after ``ENABLE``
       rises with ``LOCK`` = 110 reports sector 0 alone.
     - K2
   * - ``lock_backpressure``
     - Eight windows, each with a random lock and limit committed early, under
       random ``m_axis_tready``, with at least one truncation.
     - K3
   * - ``lock_resets``
     - ``rst_n`` or ``presetn`` 0, 9, 27 or 400 ``clk`` cycles after a commit
       of a lock (at 400 the lock waits in the core). After ``rst_n`` the set
       sent again brings the lock back from window 0. After ``presetn``
       ``CONTROL`` reads 0 and no sector is locked until the next commit.
     - K7
   * - ``locked_close``
     - ``lock_close`` again, with ``LOCKED`` read while the window of each try
       is in process, after it, and after the window that follows the last
       try.
     - K8, M1
   * - ``locked_in_process``
     - ``lock_in_process`` again, with ``LOCKED`` read while each window is in
       process and after it. It must show the lock of the window in process,
       stay as it was across the overrun close, read 000 while the core is
       disabled with 110 received, and show 110 from the first window after
       the enable rises.
     - M3
   * - ``locked_resets``
     - ``rst_n`` alone, ``presetn`` alone and both, each while a locked
       window is in process and the next one arrives. ``STATUS`` is read
       during ``rst_n``, in the first ``pclk`` cycle after each release, and
       before and after the next close.
     - M4, M5
   * - ``locked_transfer_resets``
     - For each reset and both together, 36 tries. A ``presetn`` pulse puts
       the status handshake at a known point and the reset under test
       follows 0 to 35 ``clk`` cycles later, which reaches all ten states of
       the four-phase handshake for each kind.
     - M5, E10
   * - ``stray_last``
     - Six paths in turn at one sample per cycle, slots of 156 symbols and a
       clean burst at delay 8 in each sector. Path 0 gets a stray
       ``s_axis_tlast`` on sample 14 of its second slot, and in three more
       windows on sample 3, 14 or 30 of its first slot. Each time one window
       must close with ``MISSING`` 0x01, and the bursts of sectors 1 and 2
       must each be decoded once with ``PARITY_OK``.
     - D1
   * - ``short_pair``
     - One sample with ``s_axis_tlast`` on every path, then 144 cases in a
       row. In each, one path alone sends a marked slot of two samples and a
       slot of two samples, one sample every other cycle: a pair that is
       complete, not accepted and must close no window. After 700 idle
       cycles a window follows on all six paths, slots of 156 symbols and a
       clean burst in each sector, the paths in turn with one idle cycle
       between transfers, and the path of the short pair as many rounds
       behind the others as the case's lag. The short pair goes to each path
       in turn, and on each path the lag runs from 1 to 24 samples.
       Each case must close one window with ``MISSING`` 0x00, and the burst of
       each sector must be decoded once with ``PARITY_OK``; the bench waits
       for the window's results before the next case.
     - D3
   * - ``crossing_resets``
     - ``rst_n`` started in each of the 36 ``clk`` cycles of a status
       transfer, as in ``locked_transfer_resets``, at three more phases of
       the clocks, with ``LOCKED`` checked after each. Then ``presetn`` falls
       1 to 175 ns (20 delays) after the ``pclk`` edge at which a commit
       raises the configuration request, at seven phases. After each
       ``presetn`` the core must take the reset set and then the commit
       again, and a last window decodes clean bursts on all paths.
     - D2

The bench checks every ``STATUS`` read on the bus against the model's
``LOCKED``. The model allows any lock that the core held within 16 cycles of
each clock before the read, the bound of the specification, and counts a
close as either lock until its end-of-window word shows whether it was an
overrun. It requires 0 whenever ``CORE_RUNNING`` reads 0 and allows 0 after
an APB reset until the first snapshot.

``stray_last`` sends each path one sample in six cycles, about 117 samples
in 700 cycles, which is above the limit of 64 samples of a path in any 700
cycles (Epinal-ABD specification, Sample stream and paths). It reproduces
the case in which the defect was found, and the model predicts such a stream
exactly. On the RTL before the repair of the late close it fails with an
end-of-window word without a closed window (``MISSING`` 111111), followed by
no result for window 0 within 60,000 cycles.

``short_pair`` keeps every limit of the sample stream: each path sends at
most 64 samples in any 700 cycles, and the late path ends each slot up to
24 of its own samples after the others. On the RTL and model before the
repair every one of its 144 cases fails, with ``MISSING`` showing the short
pair's path and that sector's burst lost. With ``LANES`` at 16, set by a
``defparam`` beside the bench in the four-state simulator, the repaired RTL
passes all 144 cases and the RTL before the repair fails all of them (run
probe-lanes-16). The runs of the sign-off use the default of 10.

All twelve simulations passed in run signoff-26, with ``window_count``. The
worst window of ``workload`` took 7,558 cycles against the limit of 14,375,
and the simulations ran 74,687 to 2,422,828 ``clk`` cycles, the longest
being the seventh with ``short_pair`` and the next the eleventh with
``window_count`` (864,659). The simulations took 122 s together, above the
40 s that the sign-off advises for its gate-level and mutant checks. Alone
on the same machine the bench check, build and simulations together took
286 s, and of the simulations, timed one by one, the seventh took about 52 s
and ``window_count`` about 22 s (run bench-26). In run signoff-25, before
``window_count``, they took 67 s together.

Coverage
--------

In run signoff-25 the runs reached 99.86% of the RTL's lines (1,433 of
1,435) and 98.85% of its branches (600 of 607). Not reached:

* the ``default`` arm of the peak detector's state machine, since no state
  code outside the enumeration arises,
* the ``test_mode`` arm of the reset synchronizer, which serves scan test
  only (the bench holds ``test_mode`` low),
* a cycle in which overrun words wait while the result queue has no room,
* the false arms of four clamps of reads that cannot pass an array's end
  (Epinal-ABD specification, RTL freeze), which no reachable state takes.

Mutation results
----------------

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. A mutant that no
run catches stays a survivor when its proof of equivalence does not finish in
the check's time limit. The draw comes from each expression's text, so a
change elsewhere in a file can renumber it.

=======  ======  ======  ========  =====================================  ===========
draw     judged  caught  survived  replaced after a proof of equivalence  run
=======  ======  ======  ========  =====================================  ===========
all      30      27      3         2                                      signoff-25
control  20      16      4         0                                      signoff-25
=======  ======  ======  ========  =====================================  ===========

The seven survivors are those of releases 2.0 to 2.3. None of them changes
an output of the block in any functional use, for the reasons below, so no
test can catch them and the bench has no run for them. Each is a row of
``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - mutant
     - draw
     - mutation
     - verdict
   * - 4
     - all
     - ``flush`` inverted where the peak detector loads ``count`` in IDLE
     - Equivalent. The mutant loads 1 in each IDLE cycle without a flush and
       holds ``count`` in the cycle with it, which gives the same value unless
       the flush comes in the first IDLE cycle after FINISH. That does not
       happen, because the sequencer starts the next sector only after
       ``sector_finished`` and a flush follows a whole correlation of the
       sector.
   * - 6
     - all
     - ``final_output`` stuck at 1 where the correlator array clears ``busy``
     - Equivalent. ``busy`` then falls in the cycle after each start. It only
       matters for a ``sector_start`` that arrives while a sector is still in
       process, and the sequencer raises ``sector_start`` only after it has
       seen ``sector_done``, which rises in the cycle in which ``busy`` falls
       in the unmutated RTL.
   * - 17
     - all
     - bit 0 of ``pair_best[3]`` stuck at 1 in the trellis equalizer
     - Equivalent. All sixteen path metrics have the same parity in every
       step, since they start even and the increments of a step are all u(n)
       plus or minus the same four coefficients. In a step with even metrics
       the mutant raises the better of metrics 6 and 7 to the next odd value,
       which changes the outcome of no compare with the other metrics, and
       moves the even ``best_zero - best_one`` to the next odd value. That
       value crosses no multiple of 32, so the soft value (the difference
       shifted right by 5) and the quality are unchanged. In a step with odd
       metrics the mutant changes nothing.
   * - 91
     - control
     - ``read_valid`` stuck at 1 in ``read_valid & ~write_valid`` of sample
       memory 5
     - Equivalent. The macro also reads its last address in each cycle
       without a write. The sequencer takes a read word into the broadcast
       register only three cycles after a read that it issued, and that word
       comes from the same macro cycle in both, since a read is stalled
       whenever the capture writes to the memories of the sector.
   * - 95
     - control
     - ``data_out`` of the status request synchronizer in the APB domain loses
       its reset
     - Equivalent. The APB reset is released only after two ``pclk`` edges
       with ``presetn`` high, and the first of them loads the cleared first
       stage into ``data_out``. The registers that read it are held in reset
       until then. In scan test, where ``presetn`` acts directly, the minimum
       reset of four ``pclk`` cycles gives the same edge.
   * - 99
     - control
     - ``result_push`` of the window sequencer loses its reset
     - Equivalent. With the state reset to IDLE, ``result_push`` falls at
       the first ``clk`` edge of a core reset, and the core reset lasts at
       least two edges. The sequencer's unit gate is open for that edge,
       since ``result_push`` is one of its requests. The result stream, its
       only reader, is held in reset over that time.
   * - 100
     - control
     - bit 1 of ``candidate_hold`` inverted in the window sequencer
     - Equivalent. The hold count then reaches 1 only in the cycle after the
       candidate phase ends, and the candidate clock stops two cycles earlier
       there and in no other cycle, while the sequencer's gate stays open
       for three more cycles after each reset and each candidate phase. By
       then the decoder's done pulse has been taken and the registers of the
       estimator, equalizer and decoder hold their idle values, which the two
       lost edges leave as they are.

None of these verdicts is a formal proof, and a proof of mutant 17 in
isolation had not finished after 800 s. They were first tested on release
1.0's RTL (run ``mutant_tests/signoff``), where each mutant matched the
unmutated RTL at every output in every cycle of the twelve runs of that time
and of 30 more random seeds, and assertions of the invariants behind them
held in the same runs. The unit gate that the verdicts on mutants 99 and 100
count came later, and for it they rest on the reasons given.

Netlist checks
--------------

The sign-off checks the netlists with checks of its own. The bench runs on
the synthesized and on the final netlist from four initial states (three
seeds and all ones). The final netlist is proved equal to the synthesized
netlist, and compared with the RTL by a proof that leaves the compare points
it cannot close to random simulation. A copy of the project with the capture
gate opening one cycle late (``tests/faults/unit_gate_late.patch``, written
by ``make fault_patches``) must fail the bench. The detection gate opened
one cycle late is seen by no run, since it opens two cycles ahead of its
units' first work.

The project's own checks run on the layout and on its netlists with the
kit's cell models (``make layout_checks``, ``make checks``), and each is seen
to fail on a broken copy.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it shows
     - broken copy that fails it
   * - floorplan check
     - The rules of the floorplan check (Epinal-ABD floorplan, Floorplan
       check) on the placed layout (CI) and on the routed layout (sign-off),
       among them eight complete chains and the spare flops counted apart by
       name when their clock pins are tied.
     - a flop cut out of its chain (``unchained``); a spare flop's clock pin
       moved onto a clock net (``clocked_spare``)
   * - scan flush
     - Patterns shift through all eight chains of the routed netlist at
       their lengths (Epinal-ABD integration notes, Scan chains), with every
       clock gate open through its test enable. Spare flops are counted
       apart, and any other flop off the chains fails it.
     - scan inputs swapped; a scan data input open; one gate's test enable
       tied low; a flop cut out of its chain; a spare flop on a clock
   * - reset, RTL and netlist
     - In four states with ``scan_en`` and ``test_mode`` low, the outputs and
       ``STATUS`` are known after each reset. On the routed netlist every flop
       whose reset pin is driven is known from the synchronizer release on,
       and the output of every clock gate is known. Flops without a reset may
       stay unknown. It does not show behaviour under traffic, gates behind a
       closed gate, or a reset pin tied off by mistake.
     - the reset of the result slots' valid bits removed (RTL); a gate's
       enable tied to x; a reset pin left open
   * - clock gate structure
     - Every gate's test enable reaches ``scan_en`` through buffers and
       inverters with no inversion, and the fan-in of every gate's enable
       holds only sources of the gate's own clock, so no enable crosses a
       clock. The request of the capture gate reads ``s_axis_tvalid``, a port
       timed on ``clk``, which counts as a source of that clock. It does not
       judge the ``scan_en`` tree's drive or timing.
     - a test enable on a tie cell; a test enable on ``test_mode``; an enable
       read from a ``pclk`` flop
   * - unit gate timing
     - ``make unit_gate_timing``: each unit gate's clock arrival, place and
       enable slack, in both modes at both corners, with each corner's
       extracted wires.
     - ``s_axis_tvalid`` arriving 8.5 ns late (``make
       unit_gate_timing_broken``)
   * - gate x check
     - The sustained workload (``test=workload``) on the routed netlist in
       four states, with zero delay, passes the testbench, and no gate enable
       or gated clock is unknown at a rising edge after reset. The netlist's
       scan outputs are given the RTL's constant, since their last flops have
       no reset. It shows nothing for other stimulus, for shift or test mode,
       or for the first five cycles after a reset.
     - one gate's enable tied to x
   * - proof against the RTL
     - The placed netlist (CI) and the routed netlist (sign-off) equal the
       RTL with ``scan_en`` held low, each library clock gate taken as the
       enable of its flops.
     - none kept, since the proof is the equivalence tool's own

Held words
----------

A held word of a crossing (the configuration transfer register and the
status word) must not change from the rise of its request until the other
side has copied it or has seen the request fall, resets included
(Epinal-ABD specification, Crossings). The bench may not reach inside the
design, so ``make held_words`` puts a harness around it
(``tests/held_words_tb.sv``, run by ``scripts/run_held_words.py``) and
watches both words through all twelve simulations in the four-state
simulator. The watch of a word starts at the rise of its request and ends
once the other side has copied it, or once the request and the first stage
of its synchronizer are both low at an edge of the receiving clock, since a
reset drops the request while the synchronizer can still show it high for
two edges. A simulation fails on any change in between, on a failure of the
bench, and when one of the words was never copied.

``make held_words_broken`` applies ``tests/faults/held_words_reload.patch``,
the load terms before the repair, to a copy of the RTL, and passes only
when a word changes. Both targets run in CI, and ``make held_words`` also in
``make signoff``. The watch passed in all twelve simulations in runs
signoff-25 and ci-16, and with ``window_count`` in runs signoff-26 and
ci-19; in runs ci-16 and ci-19 the broken copy changed a word in 5 of them.

Lockstep
--------

``make lockstep`` drives the RTL as the testbench's DUT, with a copy of the
RTL beside it in which every unit clock gate is open
(``tests/cases/clock_gate_open.sv`` in place of ``clock_gate.sv``). Every
output is compared halfway through every cycle of ``clk`` and ``pclk`` in all
twelve simulations, and no difference is allowed. It shows nothing for
stimulus that the runs do not give. ``make lockstep_broken`` opens the capture
gate one cycle late in a copy of the top and passes only when a run reports a
mismatch. ``make lockstep`` runs in CI and in ``make signoff``, and it passed
in all twelve simulations in runs signoff-25 and ci-16, and with
``window_count`` in runs signoff-26 and ci-19.

Faults the bench must catch
---------------------------

``make bench_faults`` applies ``tests/faults/windows_top_bit.patch`` to a
copy of the RTL. The patch narrows the ``WINDOWS`` read value to bits 14:0,
so that the register loses bit 15. The check passes only when
``window_count`` passes on the RTL and fails on the copy with ``WINDOWS``
reading 0 where 0x8000 is expected, at window 32,768. It runs in CI. In run
faults-1 the check failed, as it must, on a patch that changes only a
comment and on a wrong expected line, and in run ci-19 it passed.

Results of release 2.3
----------------------

Run signoff-25 is ``make signoff SIGNOFF_ARGS=--record`` on the working tree
of commit ``f94372c``, and every check of ``make signoff`` passed on its
routed layout. Run ci-16 is ``make ci`` on a clean clone of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - check
     - run
     - result
   * - sign-off
     - signoff-25
     - SIGNOFF PASS, 30 checks passed
   * - bench on the synthesized and the final netlist
     - signoff-25
     - 24 of 24 passed from all four initial states
   * - final netlist against the synthesized one
     - signoff-25
     - 101 outputs and 7,956 registers proved equal
   * - final netlist against the RTL
     - signoff-25
     - 101 outputs proved equal, 7,849 of 7,956 registers' next states
       proved; 107 of 25,627 compare points rest on 64 random runs of 20,000
       cycles, which found no difference
   * - late capture gate planted
     - signoff-25
     - caught by ``workload`` (no result for window 0 within 60,000 cycles)
   * - power breakdown
     - signoff-25
     - written (Epinal-ABD integration notes, Power)
   * - floorplan check, routed layout
     - signoff-25
     - passed on every rule, with eight complete chains and the worst of
       1,181 inferred gates 71.5 um from the centre of its registers
   * - layout check
     - signoff-25
     - passed
   * - clock gate structure
     - signoff-25
     - passed for 1,192 gates, test enables and enable cones
   * - unit gate timing
     - signoff-25
     - passed in both modes at both corners
   * - reset, RTL and routed netlist
     - signoff-25
     - passed
   * - scan flush
     - signoff-25
     - passed on all eight chains at their lengths
   * - gate x check
     - signoff-25
     - passed
   * - held words, lockstep
     - signoff-25
     - passed in all twelve simulations
   * - proof of the routed netlist against the RTL
     - signoff-25
     - equivalent
   * - floorplan and clock gate checks of the placed layout, proof of the
       placed netlist, early sign-off of the placed layout
     - ci-16
     - passed
   * - bench, coverage and mutant checks
     - ci-16
     - passed
   * - held words, broken copy, lockstep
     - ci-16
     - passed, and the broken copy failed as it must

Run signoff-26 is ``make signoff`` on the tree of commit ``035211b``, whose
bench adds ``window_count`` and whose RTL and layout are release 2.3's. It
gave SIGNOFF PASS, 31 checks passed, with the record check holding all 17
figures of release 2.3, the coverage of signoff-25 (99.86% of lines and
98.85% of branches) and the same seven survivors of the mutant draw. The
bench passed on the synthesized and the final netlist from all four initial
states (24 of 24), and every check of ``make signoff`` passed on the routed
layout.

Open gaps
---------

* A lost reset of a core-side copy of the lock (``config_lock``,
  ``received_lock``, the peak detector's ``locked``) is seen by no run and
  cannot be seen at the ports, since each is loaded by the configuration
  that the APB side sends after every reset before a window can close. The
  four-state reset check shows them known after reset. A lost reset of the
  sequencer's lock is seen through ``LOCKED``.
* ``lock_backpressure`` never gives an overrun. An overrun with a lock
  waiting is run only in ``lock_in_process`` and ``locked_in_process``.
* The seven survivors of the mutant draw are argued, not proved (see
  Mutation results).

Release 1.1
-----------

Release 1.1's checks ran on its patched RTL, model and testbench and on the
ECO's layout. The lock runs were then a patch on release 1.0's bench, release
1.0 ran in lockstep with the patched RTL at lock 0, and the ECO netlist was
proved in two steps. They run at release 1.1's commit ``b5dee27``. The gap
that release 1.1 left on the core-side copies of the lock is listed under
Open gaps.

Release 2.0
-----------

Release 2.0's checks compared its RTL in lockstep with release 1.1's, rebuilt
from commit ``b5dee27`` with its ECO patch, in every cycle of the twelve runs
of release 1.1's bench. They run at release 2.0's commit ``4aa0851``.

Release 2.1
-----------

Release 2.1's patched bench, its lockstep against release 2.0 with only
``LOCKED`` and ``ID`` allowed to differ, the proof of its ECO netlist in two
steps, and the check of the ECO's names run at release 2.1's commit
``8b6f63a`` (``make eco_signoff``).

Building
--------

The testbench compiles with the RTL, the kit's SRAM model
``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``FUNCTIONAL`` defined, and its
behavioral core. The clock gate instantiates the kit cell ``sg13g2_slgcp_1``,
whose model and latch primitive are taken from the kit's standard-cell
Verilog at build time. Verilator runs the kit's primitive as it stands.
