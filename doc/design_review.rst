Epinal-ABD design review
========================

Before design work the architecture plan was reviewed against the
requirements. Each finding below is a fault shown with a concrete failing
case. Findings O1 to O5 concern ordinary operation, L1 to L5 limits, errors
and mode changes, and B1 to B4 area, timing and routing budgets. R1 to R3 came
from a second review of the plan after the specification was written, C1
to C10 from a review of the clock gating against the requirements and the
specification, K1 to K8 from a review of release 1.1's sector lock
against the requirements, the specification and the RTL patch alone, P1 to
P5 from a review of the plan of release 2.0, G1 onwards from a review of
release 2.0's power change against the requirements, the specification and
the change alone, E1 to E10 from a review of the plan of release 2.1's
metal-only change, M1 onwards from a review of release 2.1's change
against the requirements, the specification and the patch alone, and D1 to
D3 from defects of releases 2.1 and 2.2 shown by simulation of the RTL. Every fix is
now part of the Epinal-ABD specification and interface description.

A finding is serious when it loses or corrupts results in service or breaks
sign-off, and minor otherwise. Tests are named by the testbench run
(``test=NAME``). Flow runs are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - Windows closed at every slot boundary overlap. A burst at delay 5 in
       slot n is reported twice, at delay 161 in the window of slots n-1 and
       n and at delay 5 in the window of slots n and n+1.
     - serious
     - Windows are pairs of consecutive slots that do not overlap, with one
       end-of-window word for each window.
     - ``test=delays``, ``test=workload``
   * - O2
     - Candidates taken in sector order starve sectors 1 and 2 under a limit
       below 12. At limit 4 with four weak peaks in sector 0, a strong burst
       in sector 2 is dropped in every window.
     - serious
     - Candidates of the window are ranked by peak-to-floor ratio across the
       sectors (ties by sector, then hypothesis) before the limit applies.
     - ``test=ranking``
   * - O3
     - At 12 lanes the last pass computes delays up to 227, so a path at
       hypothesis 441 becomes a candidate at 12 lanes and not at 10.
     - minor
     - Delays beyond 219 are discarded before the floor and the peak test.
       At the chosen 10 lanes no pass computes them at all.
     - ``test=delays`` and ``test=threshold`` check the edge at 219; the
       discard itself runs only at 12 to 16 lanes, which the testbench
       cannot set, and is not covered by a kept test
   * - O4
     - Two register writes (threshold, then limit) cross separately, and a
       window that closes between them uses a mixed configuration.
     - minor
     - Shadow registers and a commit send the whole set in one transfer,
       adopted at the next window close. ``COMMIT_PENDING`` shows a commit
       in flight.
     - ``test=config``
   * - O5
     - A write that stalls only one branch shifts that branch against the
       other, and their sum is wrong.
     - minor
     - A write to either SRAM of a sector stalls the reads of both.
     - ``test=stall``
   * - L1
     - Result backpressure held for 1 ms lets later slots overwrite a window
       still in process, so the remaining candidates are correlated on new
       samples. An overrun word finds no room in a full queue.
     - serious
     - The sequencer drops the remaining candidates once a present path has
       written 480 words since the window base and sets ``TRUNCATED``.
       Overrun end-of-window words are counted and sent in window order.
     - ``test=hold``, ``test=backpressure``
   * - L2
     - A window that waits for every path never closes when one path falls
       silent, and a lost ``s_axis_tlast`` puts one branch a slot out of
       step.
     - serious
     - The window also closes 32 samples after a path completed its pair.
       Paths without an accepted pair are flagged missing, their sector is
       skipped, and the path hunts for the next marked slot.
     - ``test=malformed``
   * - L3
     - After ``rst_n`` alone the core returns to a zero configuration while
       the registers keep theirs, and nothing sends it again. A color code
       written before the reset fails every burst.
     - serious
     - The register block sends its transfer register again when the
       synchronized ``core_running`` level rises.
     - ``test=resets``
   * - L4
     - The first window after reset reaches into words not written since
       reset (random at power-up, unknown in a four-state simulation).
     - serious
     - Windows start only at marked slots received since reset, so a window
       holds only words written since reset.
     - ``test=resets``, four-state reset simulation, netlist runs from
       random start states
   * - L5
     - An asynchronous reset of the sending side changes held data while
       the other side copies it.
     - minor
     - Only the request and acknowledge levels take the asynchronous reset.
       The transfer registers load only while both levels are low.
     - ``test=reset_lengths``
   * - B1
     - SRAM input hold at the slow corner is 1.05 ns on ``A_DIN`` and
       ``A_BM``, not 0.85 ns. Repair sized from 0.85 ns, or at the fast
       corner alone, leaves about 384 data nets 0.24 ns short at the slow
       corner.
     - serious
     - The SRAM clock pins are clocked about 0.4 ns early, hold is repaired
       at the slow and the fast corner, and each channel keeps room for
       delay cells.
     - flow run: placed and routed timing with hold at the slow and fast
       corners
   * - B2
     - Synthesis may reach 1.5 times the ``cells`` limit, so a limit of
       twice the planned count lets the netlist grow to three times it. A
       limit of 32,000 was asked for instead.
     - minor
     - Not adopted. The limit is set at twice the planned count on purpose,
       because synthesis settings alone move the count by half. The planned
       size of about 32,000 placed cells is tracked by the placed count and
       set through ``LANES``.
     - trial synthesis count and placed count
   * - B3
     - The cell area estimate of 0.69 mm2 left out storage that the plan
       names, so the outline was too small.
     - minor
     - A flip-flop and cell estimate per unit gives 0.75 mm2. The outline is
       taken from measured figures at RTL freeze through one set of
       floorplan figures.
     - trial synthesis area against the per-unit estimate
   * - B4
     - An 80 um channel cannot carry the buses of two SRAMs out of its mouth
       (about 200 nets against about 255 usable tracks).
     - minor
     - Channels are 100 um wide, with soft blockages at their mouths.
     - flow run: global-route overflow at the channel mouths
   * - R1
     - After reset, slot pairing could start on the second slot of a pair,
       because nothing told the two slots apart, and every later window
       then joined the wrong slots.
     - serious
     - The front end marks the first sample of the first slot of each
       window (``s_axis_tuser[3]``). A path pairs only from a marked slot and
       hunts again when a pair does not start with one.
     - ``test=resets``, ``test=malformed``
   * - R2
     - Delay zero left out the eight tail bits ahead of the synchronization
       sequence. Late bursts fell outside the searched range, and channel
       taps were read before the start of the window.
     - serious
     - The synchronization sequence of a burst at delay ``d`` is placed at
       window word ``d + 8``.
     - ``test=delays``
   * - R3
     - A core reset could put uncommitted shadow writes into use, if the
       resend copied the shadow registers.
     - serious
     - The resend sends the transfer register unchanged. That register is
       loaded only by a commit and after the APB reset.
     - ``test=resets``, ``test=config``
   * - C1
     - The clock-gated netlist is 9.6% under the frozen cell area, so the
       floorplan's 1% rule stops it, and moving the rule's figure to the new
       netlist would leave the frozen outline at a lower share unstated.
     - minor
     - The outline keeps the freeze figure (990,383 um2, 53.0%) and does
       not move. The gated netlist is frozen as the netlist figure
       (895,726 um2, 50.4% of the same core), the 1% rule holds the netlist
       to it, and the specification's RTL freeze section gives both.
     - flow run: the floorplan stops on the gated netlist against the
       freeze figure (895,726 against 990,383 um2); the floorplan check
       holds the outline at 0.5305
   * - C2
     - The plan named no clock gate, so the gating rules (least bits, split,
       reach, test enable, gates in series behind the unit gates) had no
       document to be held to, and ``scan_en`` was not said to open the
       gates.
     - minor
     - The specification gains a Clock gating section with the rules, and
       the interface description says that ``scan_en`` opens every gate.
     - the floorplan check (gates within 100 um of their registers) and the
       clock gate check
   * - C3
     - The ``scan_en`` tree was built on the places of global placement, and
       legalization moved leaf buffers whose centre fell in a memory
       channel up to 750 um away, so 294 leaf buffers missed the
       capacitance limit less its margin and the tree could not be
       repaired.
     - serious
     - Loads inside a channel fence get buffers of their own in that fence,
       and the tree is sized again on the legalized places.
     - flow run: no ``scan_en`` buffer over its margin in the router's
       repair; the sign-off's electrical check
   * - C4
     - Split gate copies join the enable net of their gate, so enable and
       gated-clock nets could pass the fanout limit of 8.
     - minor
     - The repairs buffer every net to the limit; the scan enable tree and
       the gated clocks are built to it.
     - the sign-off's electrical check (fanout 8 on every net, clocks too)
   * - C5
     - Splitting could leave copies that gate a single register, whose
       clock pin load exceeds what they save, and the power of the gating
       was not measured.
     - minor
     - No copy is cut below 3 registers. Power on the sustained workload
       fell from 16.5 to 7.2 mW, the clock network from 5.5 to 4.1 mW.
     - run records: clock gating before and after
   * - C6
     - Reads past the end of an array give any value in the netlist where
       the RTL gives x; reaching a gate's enable, that value would open the
       gate at random and make its clock unknown in a four-state run.
     - minor
     - None needed once shown not to occur.
     - gate x check: the sustained workload on the layout netlist in four
       states finds no enable or gated clock unknown after reset
   * - C7
     - Equivalence holds ``scan_en`` low, so a test enable left tied low
       proves equal to one on ``scan_en``, and the count of joined test
       enables in the log is no proof.
     - minor
     - A layout check traces every test enable to ``scan_en``; the scan
       flush fails with one test enable tied low.
     - clock gate check; scan shift check and its gate fault
   * - C8
     - Capture and the changes of ``test_mode`` and ``scan_en`` are timed in
       no mode, and the gates' enable checks on their test enables are never
       timed.
     - minor
     - The tester changes ``test_mode``, ``scan_en`` and the resets only
       with both clocks stopped, and waits for them to settle (3.1 ns at the
       slow corner on the routed layout). Capture runs the functional
       paths at 25 MHz, which the functional mode times at 115 MHz. Capture
       itself is not timed as a mode of its own.
     - hand-off timing report: settling of the test inputs at both corners
   * - C9
     - An inferred enable read from a register of the other clock would be
       timed as a bounded crossing, and no check would see it.
     - minor
     - None needed once shown not to occur; the choices that synthesis
       warns of before clear pins are the reset bypass multiplexers, whose
       select (``test_mode``) is static.
     - clock gate check: every enable reads sources of its own clock only;
       the sign-off's crossing check
   * - C10
     - Port registers behind a gate sit later in the tree than the mean
       arrival that the port budgets count from.
     - minor
     - The tree is balanced through the gates.
     - the sign-off's clock check (registers on port paths near the mean
       arrival) and port skew
   * - K1
     - The interface applied a commit of ``LOCK`` "from the next window close
       after the commit", but the set reaches the core about 60 ns after the
       commit, or 160 ns behind a transfer in flight, so a window that closes
       in between cannot be told from the ports.
     - serious
     - The interface gives the transfer time, lets a close within it use the
       old or the new set whole, and promises the new set for every close
       after ``COMMIT_PENDING`` reads 0.
     - ``test=lock_close``
   * - K2
     - "A received set whose enable differs from the active one is adopted
       whole at once" lets the unstarted sectors of a window in process take a
       new lock, which the RTL and the interface's table do not do.
     - minor
     - Only the enable takes effect at once; the rest of the set waits for the
       next accepted close, and a window keeps its whole set. A row for a
       commit of ``ENABLE`` and ``LOCK`` together was added.
     - ``test=lock_in_process``, which also commits ``ENABLE`` low and
       ``LOCK`` together within a window
   * - K3
     - Whether the 480-word truncation test watches a locked sector's paths,
       whose words are never read, was not stated.
     - minor
     - Stated: it does, as in release 1.0, so the RTL is unchanged.
     - ``test=lock_backpressure`` against the model
   * - K4
     - ``FOUND`` was defined as the candidates that passed the threshold, which
       counts a locked sector's.
     - minor
     - ``FOUND`` counts the candidates of the unlocked sectors. The
       requirements' list of the APB fields predates the lock and stands as
       it is.
     - ``test=lock_sectors``
   * - K5
     - Bits 18:16 of ``CONTROL`` were reserved in release 1.0 with no rule to
       write them 0, so software that fills them, as release 1.0's own
       testbench does, locks sectors; a commit with lane 2 strobed clears a
       lock that it did not mean to touch.
     - serious
     - Reserved bits must be written 0, and the interface says how to commit
       other fields and keep the lock (``apb_pstrb`` = 0011, or write back the
       ``LOCK`` that was read).
     - ``test=lock_sectors`` (three routes of ``LOCK`` into a commit);
       lockstep check, which clears those bits for release 1.1
   * - K6
     - "With every lock bit at 0" named no copy of the lock, though the shadow
       can read back nonzero while the active lock is 0.
     - minor
     - Stated as ``LOCK`` written with 0 only since the APB reset.
     - lockstep check of release 1.1 against release 1.0 (commit ``b5dee27``)
   * - K7
     - The 19 new registers need a scan chain of their own clock, the clock
       gate of their bank, the configuration crossing and a proof of the ECO
       netlist; the lock must survive a core reset and not an APB reset.
     - serious
     - Done in the ECO: each new register joins its bank's gate and leaf and
       the chain ahead of its leaf partner; the crossing entry names
       ``config_lock``.
     - ``test=lock_resets``; scan flush, four-state reset and clock gate
       checks on the ECO netlist; the sign-off's crossing and equivalence
       checks; the ECO equivalence proof (commit ``b5dee27``)
   * - K8
     - The lock in effect can be read nowhere, so a locked sector looks like a
       sector that found nothing.
     - minor
     - None in release 1.1: a field in ``STATUS`` or in the end-of-window
       word would change more RTL than the lock itself. Software
       knows the lock in effect from its own commit and ``COMMIT_PENDING``
       (K1). Closed in release 2.1: ``LOCKED`` in ``STATUS`` bits 6:4 gives the
       lock of the window that the core last started to process.
     - ``test=locked_in_process``, ``test=locked_resets``,
       ``test=locked_close``
   * - P1
     - A lockstep against release 1.1's RTL taken from its release commit
       alone gets release 1.0, whose ``ID`` and lock runs differ, and a
       shallow clone has no such commit. The pin comparison of the abstract
       has no committed release 1.1 abstract to compare with.
     - serious
     - The reference RTL is the ``rtl/`` of ``b5dee27`` with that commit's
       ECO patch applied, built by a make rule that stops with a plain
       message without the history; CI fetches the history of a shallow
       clone. A pin table of release 1.1's abstract is kept in
       ``tests/cases/``. From release 2.2, whose function differs from
       release 1.1's, the lockstep reference is the RTL with every unit
       clock gate open.
     - ``make lockstep`` (12 runs), ``make lockstep_broken`` (capture gate
       opened a cycle late: mismatch in 12 of 12); the hand-off pin check
   * - P2
     - The bench check of release 1.1 took 1,932 s in CI, mostly in building
       the bench, which is now the locked bench, so a 20-minute CI may be
       out of reach.
     - serious
     - CI time stays an aim. The bench's build is timed with both RTLs, and
       a floor set by the locked bench stays in the ``ci_time`` row with its
       figure. From release 2.2 each run of the bench is a process of its
       own, the bench builds in about 3 minutes and the row is closed.
     - CI run time in the run table
   * - P3
     - Spare scan flops held with ``dont_touch`` stop the clock tree builder,
       and the floorplan check fails on flops that are on no chain.
     - serious
     - Spare flops are kept off the tree, with their clock pins tied low, and
       are not held with ``dont_touch``. The floorplan check and the scan
       flush count spares apart by name, so a functional flop off a chain
       still fails.
     - floorplan check, scan flush, and each one's broken variant
   * - P4
     - The sign-off's mutant items are scores, so a pending row for one
       survivor either fails as a row under which nothing fails or keeps the
       run open.
     - minor
     - Survivors are listed in the verification document and under a
       project key without a colon in ``tb/pending``.
     - mutant score in the sign-off
   * - P5
     - A new RTL freeze that recorded release 2.0's own netlist would fail
       the floorplan check's frozen utilization figure by about 2 points,
       since gating shrank the netlist.
     - minor
     - Release 2.0 keeps release 1.0's outline and frozen figure; its fill
       of the outline is reported as a figure.
     - floorplan check
   * - G1
     - The clock gating text of the specification lost a sentence (a line held
       only a stray character).
     - minor
     - Sentence restored.
     - reading of the specification
   * - G2
     - The gate's cycle rule was stated as an enable held through the low
       phase, while the latch is open in the low phase and holds in the high
       phase, so an assertion written from it could check the request in the
       wrong cycle.
     - minor
     - The specification states that a register behind a gate takes the edge at
       the end of cycle t only if the enable is high in cycle t.
     - lockstep check (every port in every cycle against release 1.1)
   * - G3
     - The list of registers on the ungated clock left out the status sender
       and ``core_running``; a status sender behind the sequencer gate would
       leave ``WINDOWS`` stale while the sequencer is idle.
     - minor
     - The list names the register file's whole part on ``clk``, which stays on
       the free clock in the RTL.
     - lockstep check (``apb_prdata`` compared in every cycle)
   * - G4
     - The table of the sequencer gate left out the overrun drop flag, which
       clears in the first idle cycle.
     - minor
     - Added to the table; the RTL had the term.
     - lockstep check; the drop itself is not reached by a bench run
   * - G5
     - The read register's cycle was not given, nor that it holds across
       writes.
     - minor
     - The specification gives the cycles from the read request and states that
       the word is held.
     - lockstep check; ``test=stall`` (writes and reads meeting on one SRAM)
   * - G6
     - The read request now also ends at each memory gate's enable, which sees
       its clock earlier than the staging register of release 1.1 did, with no
       budget stated.
     - minor
     - Timed rather than changed: every unit gate's enable slack is reported in
       both modes at both corners.
     - ``make unit_gate_timing`` (memory gates: at least 2.05 ns of setup slack
       at the slow corner in the first layout)
   * - G7
     - The nine clamps can never act, so their false arms cannot be covered and
       a mutant of a clamp constant survives.
     - minor
     - Not adopted: the clamps are what keeps simulation and netlist equal on
       those reads. A surviving mutant of a clamp is listed with its reason.
     - coverage and mutant scores of the sign-off
   * - G8
     - The RTL freeze section had no entry for release 2.0: reason, unchanged
       ``ID`` and ports, how the layout is built.
     - minor
     - Release 2.0 paragraph added to RTL freeze.
     - lockstep check, ``ID`` read in ``test=config``
   * - G9
     - The split and distance rules of the gate table did not say whether they
       apply to the unit gates.
     - minor
     - They apply to the inferred gates; each unit gate drives a tree of its
       own, and the flow never splits a unit gate.
     - clock gate and floorplan checks
   * - E1
     - A new flop's scan enable pin joins a leaf of the enable tree that
       already drives eight loads and breaks the fanout limit of 8; a reset
       net likewise.
     - serious
     - Such a net is split by a spare ``buf_2`` that takes the new pins and the
       nearest old one, so the net keeps its count. Release 2.1 split four
       scan enable nets and two data nets; every reset net that it joined had
       room.
     - sign-off ``electrical`` check of release 2.1; the ECO's change list
   * - E2
     - A new flop on a full clock leaf breaks the fanout limit, and a sibling
       leaf driver of the other polarity inverts the clock.
     - serious
     - A new flop takes the nearest leaf of its clock with room. Where none is
       in reach, a spare of the leaf driver's polarity joins the branch net.
       Every leaf of release 2.0's tree is driven by a buffer, so the sibling
       is a spare ``buf_2`` and the group's ``inv_4`` would invert the clock.
       Release 2.1 needed one, beside the status word's leaf; it and the six
       flops are excepted from the frozen clock tree.
     - sign-off ``clocks``, ``electrical`` and ``frozen`` checks; clock gate
       check of release 2.1's layout
   * - E3
     - A lockstep that masks differences only during reads misses the held
       ``apb_prdata`` after a write to ``ID``, and one that masks whole words
       hides a shifted field.
     - serious
     - Only ``apb_prdata`` bits 6:4 after a setup phase at ``STATUS`` and bit 0
       after one at ``ID`` may differ, each until the next setup phase, reads
       and writes alike; every other bit of every port is compared.
     - ``make eco_lockstep``; ``make eco_lockstep_broken`` (``LOCKED`` one
       bit higher fails it)
   * - E4
     - A ceiling on rerouted nets equal to the nets whose pins changed is
       broken by the router's moves of neighbouring wires.
     - serious
     - The ceiling is the 81 nets whose pins changed and the four neighbouring
       nets that the router moved in the round that set the spares. Holding
       them, by routing the change in a scratch copy with every other net made
       special and splicing the wiring back, was not done.
     - sign-off ``frozen`` check and ``nets_rerouted`` goal; the ECO's mask
       record
   * - E5
     - The spare flops that carry the new bits keep their names, which the
       crossing entry of the status handshake does not list, so the crossing
       check finds an unlisted crossing.
     - minor
     - The entry names the six spare flops beside the status word and
       snapshot, and a check holds the sign-off configuration's names to the
       ECO's map.
     - sign-off ``crossings`` check; ``make eco_frozen_list`` and
       ``make eco_frozen_list_broken``
   * - E6
     - A proof of the ECO netlist against the patched RTL in one step did not
       finish in release 1.1.
     - minor
     - Two steps: the patched RTL against its synthesized netlist, then that
       netlist against a copy of the ECO netlist with the taken flops renamed
       after their registers.
     - ``make eco_equivalence``; ``make eco_equivalence_broken``; sign-off
       ``equiv`` and ``rtl`` checks
   * - E7
     - The new flops lengthen two scan chains, so ``scan_out`` differs from
       release 2.0's in ``shift``.
     - minor
     - The claim of equal outputs is for ``func``. The integration notes give
       the new chain lengths and say that test patterns change with them.
     - scan flush of release 2.1's netlist
   * - E8
     - The power grid is Metal1 rails, Metal5 and TopMetal1 straps and their
       vias; TopMetal2 is not in the block, so holding it proves nothing.
     - minor
     - The frozen table holds TopMetal1 and its vias and the base layers; the
       ECO's record counts the shapes that change on each mask and in the
       supply nets.
     - sign-off ``frozen`` check; the ECO's mask record
   * - E9
     - The patched bench adds a build of about 31 minutes to CI.
     - minor
     - It runs beside the locked bench's build, and the CI time item keeps its
       measured figure. Release 2.2 has one bench again, which builds in
       about 3 minutes.
     - CI run of the release
   * - E10
     - The specification said that ``ID`` is the only difference from release
       1.0, and gave no reset outcome for ``LOCKED``.
     - minor
     - The specification states each release's differences and ``LOCKED``
       after each reset alone and both together.
     - ``test=locked_resets`` and ``test=locked_transfer_resets``
   * - M1
     - Release 2.0's testbench expects ``ID`` 0x41424402 and reads no
       ``STATUS`` bit 6:4, so it fails on release 2.1, and a mutant that swaps
       or clears ``LOCKED`` survives.
     - serious
     - The testbench is patched with the RTL: every ``STATUS`` read is checked
       against the model's ``LOCKED``, and four runs reach the lock cases of
       the table of requests that meet, each reset alone and both together,
       the reset in each cycle of a status transfer and a read in the first
       cycle after each reset.
     - release 2.1's bench: ``test=locked_close``, ``test=locked_in_process``,
       ``test=locked_resets``, ``test=locked_transfer_resets``; the sign-off's
       mutant draw on release 2.1
   * - M2
     - The patch adds six flops and says nothing of the scan chains: left off
       them, six flops go untested; put at a chain's end, a ``scan_out`` bit
       changes in ``func``.
     - serious
     - Each new flop enters the chain of its clock next to a register on the
       same leaf, mid-chain. The specification says so and the integration
       notes give the new chain lengths.
     - floorplan check and scan flush of release 2.1's layout and netlist
   * - M3
     - The text said in one place that ``LOCKED`` changes at the next close
       after a commit, and elsewhere only at a close that starts a window,
       which differ when that close is an overrun.
     - minor
     - One rule everywhere: ``LOCKED`` changes only at a close that starts a
       window.
     - ``test=locked_in_process`` (overrun close after a commit)
   * - M4
     - "A core that was enabled adopts it at once" read as taking the reset
       set's lock at once after ``presetn``, against "the core keeps its lock".
     - minor
     - The core adopts the enable at once; the rest of the set waits for a
       close that starts a window.
     - ``test=locked_resets``
   * - M5
     - After ``presetn`` alone ``LOCKED`` was said to read as before the reset,
       but a close while the APB side is in reset can start a window with the
       set received before it.
     - minor
     - The text names the lock of the last window that the core started,
       which a close during the reset can have changed.
     - ``test=locked_resets``, ``test=locked_transfer_resets``
   * - M6
     - "Up to one status transfer late" gives no bound, and a close just after
       the status word is loaded waits for a whole transfer and part of the
       next.
     - minor
     - The specification bounds the delay at 16 cycles of each clock after
       the close (about 460 ns), which the model allows for on every read.
     - release 2.1's bench, every ``STATUS`` read
   * - D1
     - Six paths in round robin, one sample per cycle, 312-sample marked and
       unmarked slots and clean bursts in every sector. A stray
       ``s_axis_tlast`` on the 14th sample of path 0's second slot completes
       a short pair that is not accepted, and 32 samples later that pair
       closed the window while paths 1 to 5 were still in their second
       slots. The only word was the end-of-window word with ``MISSING`` 0x3F
       and ``REPORTED`` 0, so the bursts of sectors 1 and 2 were lost. A stray
       ``s_axis_tlast`` in path 0's first slot did the same.
     - serious
     - The late close counts only from a complete, accepted pair. The window
       now closes when paths 1 to 5 complete their pairs, with ``MISSING``
       0x01, and the bursts of sectors 1 and 2 are reported.
     - ``test=stray_last``
   * - D2
     - A reset of the sending side reloaded its held word (the transfer
       register or the status word) at every edge of its clock throughout
       the reset, while the other side's synchronizer could still show the request high
       for two of its clock edges and copy the word. The core could receive a set
       never committed (for example a locked sector unlocked), and a
       ``STATUS`` read could return a value that no snapshot held.
     - serious
     - Each side loads its held word only while both levels are low and its
       own synchronized reset is released. A held word now stays as
       sent from its request's rise until the other side has copied it or
       seen the request fall, resets included, which the crossing
       constraints and waivers assume.
     - ``make held_words``, a watch of both held words through every run;
       ``test=crossing_resets`` (reset of the sending side started in each
       cycle of a transfer)
   * - D3
     - Path 3 alone sends a marked slot of two samples and a slot of two
       samples, a pair that is complete, not accepted and closes no window.
       After 700 idle cycles a clean window follows on all six paths in turn,
       with path 3 six samples behind the others. Path 3's short pair still
       counted as a complete pair, so the window closed when path 5 ended its
       second slot, with path 3 missing; path 3 then abandoned the window's
       pair. The end-of-window word showed ``MISSING`` 0x08 and sector 1's
       burst was lost, on any path and with a lag of 1 to 24 samples.
     - serious
     - A complete pair that was not accepted is dropped when its path ends
       the first slot of a newer pair. The window now closes when path 3
       completes the window's pair, with ``MISSING`` 0x00 and every sector's
       burst reported.
     - ``test=short_pair``
