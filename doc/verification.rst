Epinal-ABD verification
=======================

The block is verified by one self-checking testbench, ``epinal_abd_tb``, which
instantiates ``epinal_abd`` as ``dut`` with its default parameters and drives
it only through its ports. The testbench was written from the Epinal-ABD
specification and the Epinal-ABD interface description, independently of the
RTL. It runs in Verilator (``--binary --timing``) and in the four-state
simulator, and each run is selected by a ``+test=NAME`` plusarg. The clock
period of ``clk`` is taken from ``+period_ns`` (8.695 ns by default) and
``pclk`` runs at 20 ns.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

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
       1, 218 and 219. Each burst is reported exactly once over the run, at its
       delay and phase, with ``PARITY_OK``.
     - O1, R2
   * - ``ranking``
     - A crowded sector 0 and one strong burst in sector 2 at limit 4, then
       limits 0, 12, 13 and 15. The strong burst must be reported whenever the
       limit is above 0. Then windows whose eight strongest candidates all
       have the saturated ratio (four in sector 0, two in each other sector,
       a noise-only first block, three different color codes), so that sector
       and hypothesis rank them. Each is held behind ``m_axis_tready`` until a
       candidate waits for room; tries move the sample that completes word 480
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
       stay inside their limits: at least twelve candidates report a quality
       below 255.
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
     - Register reset values, read-back, byte strobes, reserved bits and
       ``apb_pslverr``. Shadow writes during a window and at its close, a
       commit near a close (either set accepted, through a second model),
       commits while one is pending, and uncommitted writes followed by
       ``rst_n`` alone.
     - O4, R3
   * - ``stall``
     - Samples at two transfers in three cycles during correlation in one
       window and during candidate processing in the next, so that SRAM writes
       meet sector reads many times.
     - O5
   * - ``random``
     - A random mix of configurations, faults, marked second slots, sample
       rates, ``m_axis_tready`` duty cycles and resets of either domain.
     - all

Coverage
--------

All runs together reach more than 99% of the RTL's lines and branches. Not
reached: the ``default`` arm of the peak detector's state machine (no state
code outside the enumeration arises), the ``test_mode`` arm of the reset
synchronizer (scan test only; the bench holds ``test_mode`` low), and a cycle
in which overrun words wait while the result queue has no room.

Mutation results
----------------

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. A mutant that no
run catches stays a survivor when its proof of equivalence does not finish in
the check's time limit. Seven drawn mutants survive all runs. None of them
changes an output of the block in any functional use, for the reasons below.
No test can catch them, and the bench has no run for them.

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
       there and in no other cycle, while the sequencer's own gate stays open
       for three more cycles after each reset and each candidate phase. By then the decoder's done pulse has been
       taken and the registers of the estimator, equalizer and decoder hold
       their idle values, which the two lost edges leave as they are.

These verdicts rest on the reasons given, on a comparison of each mutant
against the unmutated RTL at every output in every cycle of all twelve runs
and of 30 more random seeds, which found no difference, and on assertions of
the invariants behind them in the same runs, none of which failed. None of
them is a formal proof; a proof of mutant 17 in isolation had not finished
after 800 s.

Release 1.0's run ``mutant_tests/signoff`` and release 2.0's run checks-1 (the
sign-off's bench, coverage and mutant checks on release 2.0's RTL) gave the
counts below. Both draws meet their bars, and the survivors are the seven in
the table above. The draw comes from each expression's text, so the numbers
of the control draw moved by one between the releases (91, 96, 100 and 101
in release 1.0's draw). Each survivor is also a row of ``tb/pending`` under a
project key, since the locked bench cannot catch it.

=======  ======  ======  ========  =====================================
draw     judged  caught  survived  replaced after a proof of equivalence
=======  ======  ======  ========  =====================================
all      30      27      3         2
control  20      16      4         0
=======  ======  ======  ========  =====================================

Netlist checks
--------------

The checks below run on the layout netlists with the kit's cell models
(``make checks``, ``make layout_checks``), and each is seen to fail on a
broken copy (``make ..._broken``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it shows
     - broken copy that fails it
   * - scan flush
     - Patterns shift through all eight chains of the routed netlist (seven of
       1,107 flops, one of 176), with every clock gate open through its test
       enable.
     - scan inputs swapped; a scan data input open; one gate's test enable
       tied low
   * - reset, RTL and netlist
     - In four states with ``scan_en`` and ``test_mode`` low, the outputs and
       STATUS are known after each reset. On the routed netlist every flop
       whose reset pin is driven (2,324 of 7,925) is known from the
       synchronizer release on, and the output of every clock gate is known.
       Flops without a reset may stay unknown. It does not show behaviour
       under traffic, gates behind a closed gate, or a reset pin tied off by
       mistake.
     - the reset of the result slots' valid bits removed (RTL); a gate's
       enable tied to x; a reset pin left open
   * - clock gate structure
     - Every gate's test enable reaches ``scan_en`` through buffers and
       inverters with no inversion, and the fan-in of every gate's enable
       holds only sources of the gate's own clock, so no enable crosses a
       clock. It does not judge the ``scan_en`` tree's drive or timing.
     - a test enable on a tie cell; a test enable on ``test_mode``; an enable
       read from a ``pclk`` flop
   * - gate x check
     - The sustained workload (``test=workload``, 415,630 ``clk`` edges) on the
       routed netlist in four states, with zero delay, passes the testbench,
       and no gate enable or gated clock is unknown at a rising edge after
       reset. The netlist's scan outputs are given the RTL's constant, since
       their last flops have no reset. It shows nothing for other stimulus,
       for shift or test mode, or for the first five cycles after a reset.
     - one gate's enable tied to x
   * - proof against the RTL
     - The placed netlist (CI) and the routed netlist (sign-off) equal the
       RTL with ``scan_en`` held low, each library clock gate taken as the
       enable of its flops.
     - none kept; the proof is the equivalence tool's own

Release 1.1
-----------

Release 1.1 adds the sector lock (Epinal-ABD specification, Sector lock) as a
patch on the frozen RTL, model and testbench. The patched testbench checks
``ID`` as 0x41424402 and ``LOCK``'s read-back, writes ``LOCK`` with every
commit (0 in the runs of release 1.0), and checks in every processed window
that no candidate word comes from a locked sector and that ``FOUND`` counts no
more than the lists of the unlocked, present sectors. The sign-off judges at
most twelve runs, so each new run follows a run of release 1.0 in one
simulation (``+test=ranking,lock_sectors``), with both resets between them,
and each keeps its own seed.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - run
     - stimulus and checks
     - findings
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
       gives exactly one overrun, and the next accepted close takes the lock.
       Then ``ENABLE`` low with ``LOCK`` = 110 is committed at a close, within
       sector 0's correlation: ``ACTIVE_ENABLE`` falls before that window's
       end-of-window word, the window reports all three sectors, no window
       closes while disabled, and the first window after ``ENABLE`` rises
       with ``LOCK`` = 110 reports sector 0 alone. A copy of the RTL whose
       window lock follows an enable change at once fails this part.
     - K2
   * - ``lock_backpressure``
     - Eight windows, each with a random lock and limit committed early, under
       random ``m_axis_tready``, with at least one truncation.
     - K3
   * - ``lock_resets``
     - ``rst_n`` or ``presetn`` 0, 9, 27 or 400 ``clk`` cycles after a commit of
       a lock (at 400 the lock waits in the core). After ``rst_n`` the set sent
       again brings the lock back from window 0; after ``presetn`` ``CONTROL``
       reads 0 and no sector is locked until the next commit.
     - K7
   * - lockstep
     - Each of the twelve runs of release 1.0 drives
       release 1.0 as the testbench's DUT with the patched RTL beside it, and
       every output is compared halfway through every cycle of both clocks.
       ``apb_prdata`` after a setup phase at ``ID`` is the one allowed
       difference. Release 1.0's testbench writes noise into the reserved
       bits of ``CONTROL``, so bits 18:16 of those writes are cleared on
       their way to the patched copy; without that, the workload run gives
       13,031 mismatches, ``m_axis_tdata`` among them. It fails in all twelve
       runs on a copy whose ``LOCK`` resets to 001, or when ``ID`` is compared
       (in release 1.1's commit ``b5dee27``).
     - K5, K6

On the patched RTL the runs reach 99.86% of the lines (1,418 of 1,420) and
99.50% of the branches (592 of 595), the same misses as release 1.0. The
sign-off's mutant draw caught 27 of 30 and 16 of 20, and its survivors are
the seven equivalent mutants above, whose logic the patch leaves as it is. The
draw held no mutant in the lock's logic. Before the sign-off, nine mutants of
the lock made by hand (byte strobe, read-back, commit source, shadow, sector
index, transfer, a lost reset of the shadow) were each caught by at least two
of the new runs, and the lock gate removed from the peak detector by all
five.

Weaknesses found and not closed:

* A lost reset of a core-side copy of the lock (``config_lock``,
  ``received_lock``, the sequencer's ``lock``, the peak detector's
  ``locked``) is seen by no run, and cannot be seen at the ports: each is
  loaded by the configuration that the APB side sends after every reset
  before a window can close. The four-state reset check of the patched RTL
  and of the ECO netlist shows them known after reset.
* ``lock_backpressure`` never gives an overrun; an overrun with a lock waiting
  is run only in ``lock_in_process``.

At release 1.1's commit ``b5dee27`` the netlist checks above ran on the
ECO's netlist and layout too, the gate x check under the patched testbench,
and the proof was made in two steps: the patched RTL against its
synthesized netlist, then that netlist against the ECO netlist. The second
step failed, naming the cell, on a copy with one copied NAND made a NOR.

Release 2.0
-----------

Release 2.0 takes release 1.1's patched testbench and model as the locked
bench, so its twelve runs are release 1.1's. Since release 2.0 must equal
release 1.1 at every port in every cycle, the checks below compare the two
RTLs directly and cover the new unit gates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it shows
     - broken copy that fails it
   * - lockstep
     - ``make lockstep``: each of the twelve runs drives release 2.0's RTL as
       the testbench's DUT with release 1.1's RTL beside it, rebuilt from
       the history (the RTL of commit ``b5dee27`` with its ECO patch), and
       every output is compared halfway through every ``clk`` and ``pclk``
       cycle. No difference is allowed. It shows nothing for stimulus that
       the runs do not give.
     - the capture gate opening one cycle late (``make lockstep_broken``):
       a mismatch in all twelve runs
   * - planted fault
     - The sign-off plants the same late capture gate in a copy of the
       project (``tests/faults/unit_gate_late.patch``, written by ``make
       fault_patches``), and the locked bench must fail on it. The detection
       gate opened one cycle late is seen by no run, since it opens two
       cycles ahead of its units' first work.
     - the fault itself
   * - unit gate timing
     - ``make unit_gate_timing``: each unit gate's clock arrival, place and
       enable slack, in both modes at both corners, with each corner's
       extracted wires.
     - ``tvalid`` arriving 8.5 ns late (``make unit_gate_timing_broken``)
   * - spare flops
     - The floorplan check and the scan flush count the 66 spare flops apart
       by name when their clock pins are tied, and fail on any other flop
       off the chains.
     - a functional flop cut out of its chain (``unchained``); a spare flop
       moved onto a clock net (``clocked_spare``)

The clock gate checks, the four-state reset checks and the gate x check of
the netlist checks above find the eleven unit gates among the gates they
check, with no change to the checks. The request of the capture gate reads
``s_axis_tvalid``, a port timed on ``clk``, which the enable cone check
takes as a source of the gate's own clock.

In run checks-1 the runs reached 99.86% of the lines (1,429 of 1,431) and
98.84% of the branches (598 of 605). The new misses are the false arms of
four clamps of reads that cannot pass an array's end (Epinal-ABD
specification, RTL freeze), which no reachable state takes. The mutant draw
caught 27 of 30 and 16 of 20, with the seven equivalent survivors above.

Release 2.1
-----------

Release 2.1 adds ``LOCKED`` to ``STATUS`` and sets ``ID`` to 0x41424403 as a
patch on release 2.0's RTL, with patches on the locked model and testbench
(``eco/model.patch``, ``eco/tb.patch``). The patched testbench checks ``ID``
and checks every ``STATUS`` read on the bus against the model's ``LOCKED``.
The model allows any lock that the core held within 16 cycles of each clock
before the read, the bound of the specification, and counts a close as
either lock until its end-of-window word shows whether it was an overrun. It
requires 0 whenever ``CORE_RUNNING`` reads 0 and allows 0 after an APB reset
until the first snapshot. Of about 1,656 ``STATUS`` reads in the twelve runs,
about 95% allowed exactly one value (run tb-21). Four runs are added, each
after a run of release 2.0 in one simulation:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - stimulus and checks
   * - ``locked_close``
     - Commits of ``LOCK`` at a close and just before one; ``LOCKED`` is read
       while the window is in process, after it and after the next window.
   * - ``locked_in_process``
     - A commit during processing, an overrun close that must leave
       ``LOCKED`` as it was, and ``ENABLE`` low with lock 110 until the
       enable rises again.
   * - ``locked_resets``
     - ``rst_n`` alone, ``presetn`` alone and both, each while a locked
       window is in process and the next one arrives. ``STATUS`` is read
       during ``rst_n``, in the first ``pclk`` cycle after each release, and
       before and after the next close.
   * - ``locked_transfer_resets``
     - For each reset and both together, 36 tries: a ``presetn`` pulse puts
       the status handshake at a known point and the reset under test
       follows 0 to 35 ``clk`` cycles later, which reaches all ten states of
       the four-phase handshake for each kind.

The patched testbench fails on release 2.0's RTL in all twelve runs (``ID``,
and ``LOCKED`` in six), on a copy with ``LOCKED``'s bits swapped in five runs,
on one that reads the received lock in six, on one that leaves ``LOCKED``
ungated by ``CORE_RUNNING`` in two, and on a lost reset of the sequencer's
lock in all twelve (run tb-21). A copy that reads the core's lock directly,
past the snapshot, passes every run: it differs for at most a ``pclk`` cycle
after ``presetn`` and around changes, within the model's allowance. Every run
passed in the simulator (run tb-21) and in the sign-off's bench check of run
rebuild-21, which took 2,733 s, nearly all of it the build, against 1,889 s
for the locked bench alone (run bench-time-20).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it shows
     - broken copy that fails it
   * - lockstep
     - ``make eco_lockstep``: each of the twelve runs of the locked bench
       drives release 2.0's RTL as the testbench's DUT with release 2.1's
       patched RTL beside it, and every output is compared halfway through
       every ``clk`` and ``pclk`` cycle. Only ``apb_prdata`` bits 6:4 after a
       setup phase at ``STATUS`` and bit 0 after one at ``ID`` may differ,
       each until the next setup phase, and a run fails unless ``ID``
       differs. The five lock runs show ``LOCKED`` set in their reads. The
       allowed bits are not checked for their value here; the patched bench
       does that.
     - ``LOCKED`` one bit higher (``make eco_lockstep_broken``): a mismatch in
       four of the twelve runs, those with the top sector locked
   * - proof
     - ``make eco_equivalence``: the patched RTL against its synthesized
       netlist, then that netlist against a copy of the ECO netlist with the
       taken spare flops renamed after their registers.
     - a NAND gate of the patch turned into a NOR
       (``make eco_equivalence_broken``)
   * - names
     - ``make eco_frozen_list``: the frozen check's exceptions are the cells
       that joined the clock tree, and the crossing entry of the status
       handshake names each taken spare flop beside its register.
     - one spare flop left out of the ECO's map
       (``make eco_frozen_list_broken``)

The four-state reset check of the patched RTL, and the reset, scan flush and
gate x checks of the ECO netlist under the patched bench, run in ``make
eco_checks``, with the floorplan, layout, clock gate and unit gate timing
checks of the ECO's layout.

The sign-off's mutant draw on release 2.1's configuration (run rebuild-21)
caught 27 of 30 and 16 of 20, with the same seven survivors as release 2.0's
(``tb/pending``). No mutant of the draw fell on the lines of the patch; the
broken copies above stand in for them.

Building
--------

The testbench compiles with the RTL, the kit's SRAM model
``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``FUNCTIONAL`` defined, and its
behavioral core. The clock gate instantiates the kit cell ``sg13g2_slgcp_1``,
whose model and latch primitive are taken from the kit's standard-cell
Verilog at build time. Verilator runs the kit's primitive as it stands.
