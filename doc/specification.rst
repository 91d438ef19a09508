Epinal-ABD specification
========================

Epinal-ABD detects GSM access bursts received on three sectors with two
diversity branches each, out to the extended timing advance of 219 symbols.
Samples of the six paths are written into six 512x64 single-port SRAMs.
Consecutive pairs of slots form windows. Each window is correlated against the
41-symbol synchronization sequence of the access burst at 440 half-symbol
delays per branch, the strongest peaks above the noise floor become
candidates, and each candidate is equalized, decoded and reported on the
result stream.

The block is one flat IHP SG13G2 macro, ``epinal_abd``, clocked at 115 MHz
(8.695 ns) at the slow corner (1.08 V, 125 C). Ports, registers and word
layouts are given in the interface description (Epinal-ABD interface, all
sections). This document fixes the function, every number format and the
timing rules, so that the reference model and the RTL agree bit for bit.

Notation
--------

``x >>> k`` is an arithmetic shift right (rounding toward minus infinity).
``sat(x, a, b)`` limits ``x`` to the range ``a`` to ``b``. ``j`` is the
imaginary unit and ``conj`` the complex conjugate. A complex value with
components ``(I, Q)`` means ``I + jQ``. All arithmetic in the formulas below
is exact integer arithmetic unless a width or a modulus is stated.

Sample stream and paths
-----------------------

Each transfer on the sample stream carries one complex sample: I in
``s_axis_tdata[15:0]`` and Q in ``s_axis_tdata[31:16]``, both two's
complement. There are two samples per symbol. ``s_axis_tuser[2:0]`` is the
path number, sector times two plus branch (0 to 5). ``s_axis_tuser[3]`` is the
window mark, read only on the first sample of a slot, where it states that
the slot is the first slot of a window. ``s_axis_tlast`` marks the last sample
of a slot on that path.

A transfer with path number 6 or 7 is accepted and discarded, and sets the
sticky ``BAD_PATH`` status flag. ``s_axis_tready`` is high whenever the core is
out of reset. The block accepts one sample per cycle and never applies
backpressure to the front end. A path must send at most 64 samples in any 700
cycles. The front end must keep the paths in step, so that every path ends a
slot before any other path has sent 32 samples past the end of the same slot.

Samples are stored with 16 bits. Every use in the detector truncates a
component to its 12 most significant bits (``y = v >>> 4``); the four least
significant bits are never read.

Words and slots
~~~~~~~~~~~~~~~

Each path packs two samples into one 64-bit SRAM word. The first (even)
sample of a symbol goes to bits 31:0 and the second (odd) sample to bits
63:32, each with I in its low half. A word is written when its odd sample
arrives. A slot boundary restarts the packing: if ``s_axis_tlast`` comes with
an even sample, that word is written with zero in bits 63:32 and the slot is
malformed. The write address of a path is its word count since reset,
modulo 512.

A slot is accepted when it holds an even number of samples from 310 to 316
(155 to 158 symbols). Slots in service hold 156 or 157 symbols.

Windows
~~~~~~~

A window is a pair of consecutive slots on each path, the first of which
carries the window mark. Windows do not overlap. Each path runs its own
pairing:

1. After reset a path hunts. It discards samples until a slot boundary has
   been seen.
2. A slot whose first sample carries the window mark always starts a new pair,
   and a pair in progress is abandoned. Its first word is the path's window
   base.
3. A slot without the mark is the second slot of the pair if it follows the
   pair's first slot, and is discarded otherwise.
4. When the second slot ends, the pair is complete. It is accepted if both
   slots were accepted.

The window closes in the cycle after the sample transfer that brings about
either of these conditions:

* every path has a complete pair, or
* some path with a complete, accepted pair has received 32 samples since its
  pair ended.

A transfer in the cycle of the close counts after the close. A pair that is
not accepted never starts the late close. A complete pair that was not
accepted is dropped when its path ends the first slot of a newer pair, and
it counts for no close after that. While no path has a complete, accepted pair,
the window stays open until every path has a complete pair or until some path
completes an accepted pair and receives 32 samples after it. A path with a
complete, accepted pair can complete a newer pair before the close only when
the slots of the newer pair are shorter than 32 samples, which are never
accepted. The newer pair replaces the older one.

At the close each path with a complete, accepted pair is present in the
window. Every other path is missing, and its flag is set in the end-of-window
word. A missing path that has ended the first slot of its pair abandons the
pair, whether or not its second slot has begun. A path that is in the first
slot of a pair keeps it, since that slot began after the window's slots and
starts the path's next window. A sector is processed only if both of its paths
are present.

A path that loses one window therefore rejoins at the next marked slot. A
silent path, a malformed slot, or a lost or stray ``s_axis_tlast`` inside a
window costs that path that window only, and a pair that is not accepted
between windows costs it none. A lost ``s_axis_tlast`` at the end of
a window's second slot also hides the next slot's mark, so it costs that
window and the next.

Because windows start only at marked slots received since reset, a window
holds only samples written since reset, and a burst that starts in the
marked slot is always found at its true delay.

Burst position
~~~~~~~~~~~~~~

An access burst (3GPP TS 45.002, Multiplexing and multiple access on the radio
path, section 5.2.7) starts with 8 tail bits, followed by the 41-bit
synchronization sequence ``01001011011111111001100110101010001111000``, 36
encrypted bits, 3 tail bits and the guard period. Burst bit ``n`` (0 to 87)
of a burst with delay ``d`` symbols lies in window word ``d + n``. The
synchronization sequence therefore starts at word ``d + 8``.

Delays run from 0 to 219 symbols. A hypothesis is ``h = 2d + p`` (0 to 439),
where phase ``p`` selects the even (0) or odd (1) sample of each word.

Training reference
~~~~~~~~~~~~~~~~~~

GSM's differential encoding cancels the phase accumulation of the modulation
(3GPP TS 45.004, Modulation, sections 2.3 to 2.5), so in the linear model of
the received signal burst bit ``n`` appears as the symbol
``x(n) = j^n * b(n)``, with ``b(n) = 1 - 2 d(n)``. The reference for the
synchronization sequence is ``r(k) = j^k * (1 - 2 s(k))``, ``k`` = 0 to 40,
where ``s(k)`` is bit ``k`` of the sequence above (``j^8 = 1``, so the
rotation counts from the start of the sequence). The reference only takes the
values 1, j, -1 and -j, so correlation needs no multiplier.

Memories
--------

Each path has its own SRAM, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, behind the
``sample_memory`` wrapper. The wrapper registers address, data and enables
one cycle ahead of the macro, and registers the 48 read-data bits that are
used (bits 15:4, 31:20, 47:36 and 63:52) under the macro's pins.

Writes take the port first. The sequencer sees the write bus one cycle before
the SRAMs do and does not issue a read of a sector in a cycle in which either
SRAM of that sector is written; both branches of the sector stall together.
A read therefore never meets a write on one SRAM. Stalls change only timing,
never a result.

A window of up to 316 words lies 480 words of writes away from being
overwritten. The sequencer drops the remaining candidates of a window once any
of its present paths has written 480 words since the window base (see
Truncation). The candidate in process is finished. It reads at most 90 words
beyond its delay and takes under 700 cycles, in which a path writes at most
the 32 words that remain, since it sends at most 64 samples in that time.

Detection
---------

Correlation
~~~~~~~~~~~

For a processed sector, branch ``b`` and hypothesis ``h = 2d + p``::

    C_b(h) = sum over k = 0..40 of  y_b,p(d + 8 + k) * conj(r(k))

where ``y_b,p(w)`` is the 12-bit sample of phase ``p`` in window word ``w``
of branch ``b``. Both components of ``C`` fit 18-bit two's complement,
since each is at most 41 * 2048 in magnitude.

Energy
~~~~~~

::

    E(h) = (C_0I(h)^2 + C_0Q(h)^2 + C_1I(h)^2 + C_1Q(h)^2) >> 3

``E`` is 32 bits, unsigned; the three least significant bits are truncated.

Noise floor
~~~~~~~~~~~

The 440 hypotheses of a sector are grouped in 13 aligned blocks of 32
(0 to 31, 32 to 63, up to 384 to 415). Hypotheses 416 to 439 belong to no
block. Each block sum ``B`` is 37 bits. The floor is ``F = min(B) >> 5``,
32 bits. A correlation pass that computes delays beyond 219 (when ``LANES``
does not divide 220) discards them before the floor and the peak test.

Local peaks
~~~~~~~~~~~

Hypothesis ``h`` is a local peak if ``E(h) > E(h-1)`` and
``E(h) >= E(h+1)``, with ``E(-1) = E(440) = 0``. Two adjacent hypotheses can
never both be peaks.

Sorted list
~~~~~~~~~~~

Each sector keeps the four local peaks of largest energy, sorted by energy
from high to low. Among equal energies the lower hypothesis ranks first, so a
peak enters the list only if its energy is strictly greater than the fourth
entry's, or the list has fewer than four entries.

Threshold and ratio
~~~~~~~~~~~~~~~~~~~

Once the sector's floor is known, a list entry is a candidate if
``16 * E > T * F``, where ``T`` is the 8-bit threshold factor with four
fraction bits. With ``T = 0`` every entry with ``E > 0`` passes, and with a
floor of zero likewise. Since the test is monotonic in energy, the passing
entries are the strongest passing local peaks of the sector.

The peak-to-floor ratio of a candidate is
``R = min(2^24 - 1, floor(256 * E / F))``, 24 bits with eight fraction bits,
and ``R = 2^24 - 1`` when ``F = 0``.

Ranking
~~~~~~~

When all three sectors are done, the candidates of the window (at most 12)
are ranked by ``R`` from high to low, then by sector (lower first), then by
hypothesis (lower first). The first ``min(LIMIT, 12)`` are processed, one at
a time, in that order. ``LIMIT`` is the 4-bit candidate limit; values above
12 act as 12.

Sector lock
~~~~~~~~~~~

The active configuration holds a lock bit for each sector
(``LOCK``, bit ``s`` for sector ``s``). A base station takes one sector out of
service with it while the other two keep running. A locked sector gives no
candidates: none of its local peaks enters its sorted list, so none of its
entries passes the threshold, it gets no ratio and no slot in the ranking, it
sends no candidate word, and it counts in neither ``FOUND`` nor ``REPORTED``.
Its paths are still captured and correlated, its floor is still found, and its
missing paths are still flagged in ``MISSING``. The lock of a window is fixed
at its close with the rest of its set, so a sector is locked for a whole
window. The 480-word truncation test still covers every present path of the
window, those of a locked sector included.

The ranking and the candidate limit act on the candidates of the unlocked
sectors alone, as if the locked sector had found none: the first ``min(LIMIT,
12, N)`` of the ``N`` candidates of the unlocked sectors are processed, in the
order of the ranking above. A locked sector can end its detection earlier,
since its list stays empty, so a window with a lock can finish sooner than the
same window unlocked.

The lock of the window that the core last started to process can be read in
``STATUS`` as ``LOCKED`` (Epinal-ABD interface, Registers). The sequencer
loads it with the rest of the window's set at a close that starts a window,
and at no other time. An overrun starts no window and leaves it unchanged, and
a set that the core receives changes it only at the next close that starts a
window. It reaches ``STATUS`` in the status snapshot, so a read shows a change
within 16 cycles of each clock after that close (about 460 ns at 115 and 50
MHz), the time of two status transfers with their synchronizers.

Candidate processing
--------------------

For a candidate with hypothesis ``h = 2d + p`` the samples of phase ``p`` of
both branches of its sector are used, ``y_b(w) = y_b,p(w)``.

Channel estimate
~~~~~~~~~~~~~~~~

Five taps per branch, ``t`` = -2 to 2, re-correlated around the peak::

    H_b(t) = sum over k = 0..40 of  y_b(d + 8 + k + t) * conj(r(k))

``H_b(0)`` equals ``C_b(h)``. The taps of both branches share one exponent.
With ``m`` the largest magnitude among the 20 components (I and Q of ten
taps) and ``L(m)`` the number of bits of ``m`` as an unsigned number (zero for
``m = 0``)::

    e = max(0, L(m) - 7)
    g_b(t) = H_b(t) >>> e          (each component; 8-bit two's complement)

Autocorrelation
~~~~~~~~~~~~~~~

::

    S(l) = sum over b = 0, 1 and t = -2..2-l of  conj(g_b(t)) * g_b(t + l),   l = 1..4
    c(l) = sat((Re(j^-l * S(l)) * 25) >>> 11, -255, 255)

The factor 25/2048 stands for 1/82: the taps carry the 41-fold gain of the
estimate, and the matched filter below is scaled by 2^-(e+1).

Matched filter
~~~~~~~~~~~~~~

For burst bits ``n`` = 49 to 87 (36 encrypted bits and 3 tail bits)::

    z(n) = sum over b = 0, 1 and t = -2..2 of  conj(g_b(t)) * y_b(d + n + t)
    u(n) = sat(Re(j^-n * z(n)) >>> (e + 1), -1023, 1023)

``Re(j^-n * z)`` is ``Re z``, ``Im z``, ``-Re z`` and ``-Im z`` for ``n``
modulo 4 equal to 0, 1, 2 and 3. The highest word read is ``d + 89``, at most
308, so every read lies inside the window.

Equalizer
~~~~~~~~~

The equalizer is a 16-state trellis in Ungerboeck's metric-increment form,
which needs no squares. The state before step ``n`` holds the last four bits,
``s = d(n-1) + 2 d(n-2) + 4 d(n-3) + 8 d(n-4)``. Its increment sum is::

    I(s) = sum over l = 1..4 of  c(l) * (1 - 2 * bit l-1 of s)

and the metric increment of the branch from ``s`` with new bit ``d(n)`` is::

    lambda(s, d(n)) = (1 - 2 d(n)) * (u(n) - I(s))

``|lambda|`` is at most 2043 (12 bits). The new state is
``s' = ((2s) | d(n)) mod 16``. Its predecessors are ``s' >> 1`` (oldest bit
0) and ``(s' >> 1) + 8`` (oldest bit 1)::

    M_n(s') = better of  M_n-1(s_a) + lambda(s_a, d(n))  and  M_n-1(s_b) + lambda(s_b, d(n))

Metrics are kept modulo 2^16. ``a`` is better than ``b`` if ``(a - b)`` modulo
2^16, read as a 16-bit two's complement number, is positive; on a tie the
predecessor with oldest bit 0 wins. Metrics start at step 48 with state 8
(bits 45 to 48 of the burst are the last four bits of the synchronization
sequence, 1, 0, 0, 0) at 0 and every other state at -8192. The spread of the
16 metrics is at most ``8192 + 2 * 4 * 2043 = 24536`` during the first four
steps and ``2 * 4 * 2043 = 16344`` after them, below 2^15, so the modulo
compare is always right.

Soft outputs
~~~~~~~~~~~~

Soft decisions come from the metrics three steps later, when bit ``n`` has
become the oldest bit of the state, so no decision or difference is stored
per state. For ``n`` = 49 to 84, after step ``n + 3``::

    D(n) = best of M_n+3(s) over s with bit 3 = 0  minus  best over s with bit 3 = 1
    soft(n) = sat(D(n) >>> 5, -15, 15)

``D`` is taken modulo 2^16 as a 16-bit two's complement number, and "best"
uses the modulo compare. ``soft`` is 5-bit two's complement; positive means
bit 0. The coded bit ``u(i) = d(49 + i)``, ``i`` = 0 to 35, gets ``soft(49 + i)``.

The quality field is ``min(255, floor(sum of |soft(n)| over n = 49..84 / 2))``.

Decoder
~~~~~~~

The access burst carries 8 data bits ``a(0)`` to ``a(7)``, six parity bits
and four tail bits, coded at rate 1/2 with constraint length 5 (3GPP TS
45.003, Channel coding, section 4.6)::

    c(k) = a(k), k = 0..7;  c(k) = p(k-8) xor B(k-8), k = 8..13;  c(k) = 0, k = 14..17
    u(2k)   = c(k) xor c(k-3) xor c(k-4)
    u(2k+1) = c(k) xor c(k-1) xor c(k-3) xor c(k-4)

with ``c(k) = 0`` for ``k < 0``. The parity bits ``p(0)`` to ``p(5)`` are the
complement of the remainder of ``a(0) D^13 + ... + a(7) D^6`` divided by
``D^6 + D^5 + D^3 + D^2 + D + 1``, ``p(0)`` being the coefficient of ``D^5``.
``B(0)`` to ``B(5)`` is the sector's color code, ``B(0)`` its most
significant bit.

The decoder is a 16-state Viterbi decoder over 18 stages with state
``c(k-1) + 2 c(k-2) + 4 c(k-3) + 8 c(k-4)``. The branch metric for code bits
``(v0, v1)`` is ``(1 - 2 v0) * soft_u(2k) + (1 - 2 v1) * soft_u(2k+1)``, and
the larger path metric wins; on a tie the predecessor with ``c(k-4) = 0``
wins. Metrics start with state 0 at 0 and every other state at -512, and are
exact integers and fit 11-bit two's complement (-602 to 540 are reachable). Traceback starts from state 0
after stage 17, which the tail bits force. The decoded ``c(0)`` to ``c(7)``
are the data; the parity check passes when ``c(8 + k) xor B(k)`` equals
``p(k)`` computed from the decoded data for every ``k``.

Results
-------

Each processed candidate gives one candidate word, in rank order, whatever its
parity check. Then one end-of-window word is sent for the window, with
``m_axis_tlast`` high. Every window closed since reset, except a dropped one
(see Overrun), gets exactly one end-of-window word, in the order of the
windows. The result queue, with its two output registers, holds six words. The
layouts are in the interface description.

The window number is a 16-bit count of closed windows since the core reset,
the first being 0.

Overrun
~~~~~~~

A window that closes while an earlier end-of-window word has not yet been
written to the result queue (that of the window in process, or of an earlier
overrun) is an overrun. It is not processed. Its end-of-window word, with the
overrun flag set, no missing flags and zero counts, is sent after the
end-of-window word of the window in process. Up to 255 such words wait at a
time. A window that finds 255 waiting is dropped without a word, and so is
every later window until the sequencer is idle again, so the words that are
sent keep consecutive window numbers and the gap follows them. ``OVERRUNS``
counts every overrun window, dropped ones included.

Truncation
~~~~~~~~~~

The 480-word test is made in the cycle in which each candidate would start,
and again in each cycle in which that candidate waits for room in the result
queue. It fails if any present path of the window has written 480 words since
its window base, in that cycle or at any time since the close that started the
window. A window whose remaining candidates were dropped carries the
truncation flag and the number of candidates that it did report; a window
whose last candidate ends after the mark without a drop is not flagged.

Configuration
-------------

The core uses an active configuration: enable, three 6-bit color codes, the
threshold factor ``T``, the candidate limit and the three sector lock bits.
Software writes shadow registers in the APB domain; a commit sends the whole
set to the core in one transfer. The core adopts the set it last received at
the next window close, so a window always uses one consistent configuration. A
set received in the cycle of a close waits for the next close.

The enable is the exception, since no window closes while the core is
disabled. A received enable that differs from the active one takes effect at
once. The rest of that set waits for the next accepted close like any other
set, and a window in process keeps its whole set. While disabled, the core accepts and stores samples, every
path hunts and no window closes; a window already closed is finished and
reported. After the enable rises, pairing starts at the next marked slot.

The core reset clears the active and received configurations to zero
(disabled, color codes 0, threshold 0, limit 0, no sector locked). After the core leaves reset,
the APB side sends its transfer register again, unchanged, so that the core
receives the last committed set. The transfer register is loaded from the
shadow registers only by a commit and after the APB reset, never by a resend,
so writes not yet committed are never put into use.

Clocks and resets
-----------------

``clk`` (115 MHz) clocks the core. ``pclk`` (50 MHz, asynchronous to
``clk``) clocks the APB registers. In scan shift both run at 25 MHz.

Both resets are asserted asynchronously and released through a two-stage
reset synchronizer in their own domain. Each must be held low for at least
four cycles of the slower clock, 80 ns with ``pclk`` at 50 MHz. That length
lets the other domain's synchronizers see the handshake levels fall and
return the handshakes to idle.

A reset of one domain clears only that domain:

* ``rst_n`` clears the core: capture pairing, windows, results, the active
  and received configuration and the core's status. While it is low,
  ``s_axis_tready`` and ``m_axis_tvalid`` are low. APB transfers still
  complete. From the third ``pclk`` edge after ``rst_n`` falls, or the fourth
  if the first edge misses the fall, a read of ``STATUS`` returns
  ``CORE_RUNNING = 0`` and zero in every field that the core reports. Until
  then it can show the last snapshot. The sequencer's lock is cleared too,
  so ``LOCKED`` reads 0 until the first close after the reset, which takes
  the lock of the set sent again or of a later commit.
* ``presetn`` clears the APB registers to their reset values. Once it is
  released, the transfer register is loaded from them and sent to the core
  without setting ``COMMIT_PENDING``. That set has the enable low, so a core
  that was enabled adopts its enable at once and stops pairing; a window
  already closed is finished, and the rest of the set waits for a close that
  starts a window. Software must write and commit its configuration again.
  The core keeps its lock, so ``LOCKED`` reads 0 until the first snapshot
  after ``presetn`` rises and then the lock of the window that the core last
  started. A close while the APB side is in reset can still start a window
  with the set received before it, and that window's lock is the one read.
  Once the set sent after the reset has arrived, no window closes before a
  commit enables the core again, and that close takes the committed lock.
* Both resets together clear both domains. ``LOCKED`` then reads 0 until the
  first close after a commit that enables the core.

Clock gating
~~~~~~~~~~~~

The core clock is gated in two levels with the kit's gate with a test enable
(``sg13g2_slgcp_1``). Its latch is open while the clock is low and holds
while it is high, so a register behind a gate takes the edge at the end of
cycle t only if the gate's enable is high in cycle t. A unit gate, instantiated behind
the ``clock_gate`` wrapper, stands at the root of each unit's part of the
tree, and synthesis gates every enable that at least 8 register bits share
below it, so a register can pass two gates in series. Only the unit gates,
the SRAM clocks and a few registers hang from ``clk`` itself.

====================  ==============================  =============================================
unit gate             clocks                          open while
====================  ==============================  =============================================
``u_gate_capture``    sample capture                  ``s_axis_tvalid`` is high, a write is in
                                                      flight, a window closes, ``s_axis_tready``
                                                      is still low after reset, or pairing is
                                                      cleared after the core is disabled
``u_gate_memory_N``   staging and read registers of   the channel is written or read, and for the
                      memory channel N                two cycles until the read data is registered
``u_gate_sequencer``  window sequencer                a window is in process, a window closes, a
                                                      configuration arrives, a read is in flight,
                                                      and until its last pulses, its hold counts and
                                                      its overrun drop flag end
``u_gate_detect``     correlator array, energy unit,  from the window's acceptance until three
                      peak detector                   cycles after ranking ends
``u_gate_candidate``  channel estimator, equalizer,   from ranking's end until three cycles after
                      decoder                         the last candidate
``u_gate_results``    result stream                   a word is pushed, queued or offered
====================  ==============================  =============================================

Each unit's request is computed from registers of the core clock, and the
capture's also from ``s_axis_tvalid``, whose port budget leaves it time to
reach the gate. A request is high in every cycle in which a register behind
the gate would change, so the gates change no port in any cycle. The
detection and candidate gates open at least a cycle ahead of their units'
first work. A read requested in cycle t is staged at the end of t, taken by
the SRAM at the end of t+1 and loaded into the read register at the end of
t+2, and the read register holds its word in every other cycle, across
writes to its SRAM too.

=============================================  =======================
rule                                           value
=============================================  =======================
least register bits sharing an inferred gate   8
split of a gate after global placement         groups of 3 bits or more
                                               spanning at most 100 um
gate to the centre of its registers            at most 100 um
test enable of every gate                      ``scan_en``
=============================================  =======================

The register file's part on ``clk`` (the synchronizers, the configuration's
receive side, the status sender and the ``core_running`` level), the reset
synchronizers and the SRAM clocks are never behind a unit gate. The split
and distance rules of the table apply to the inferred gates, and each unit
gate drives a tree of its own. In scan
shift ``scan_en`` opens every gate, so each chain shifts on every clock; in
functional mode and in capture the functional enables decide.

Crossings
~~~~~~~~~

The configuration crosses with a four-phase request and acknowledge
handshake. The APB side loads the transfer register only while its
synchronized reset is released and both its request and the synchronized
acknowledge are low, then raises the request. The core copies the transfer
register once it sees the synchronized request high, and raises its
acknowledge. The request falls, then the acknowledge.

Status crosses the other way with the same handshake, the core sending a new
snapshot whenever the previous transfer has completed. The core loads the
status word only while its synchronized reset is released and both its status
request and the synchronized status acknowledge are low.

Only the request and acknowledge levels take the asynchronous reset. A reset
drops its side's level at once and holds that side's word as it was, and the
other side, seeing the level low, returns to idle. A held word therefore never
changes from its request's rise until the other side has copied it or seen
the request fall, resets included. A copy that the other side makes before it
sees the request fall takes the word that was sent. The paths from a held
word to its copy are timed against one core period with no hold check, which
this rule allows.

A third level, ``core_running``, rises one cycle after the core leaves reset
and is synchronized into ``pclk``. Its rising edge starts the resend of the
transfer register (see Configuration).

Window budget
-------------

Correlation costs ``3 * ceil(220 / LANES) * (LANES + 40)`` cycles, 3,300 at
10 lanes. Each processed sector adds up to about 120 cycles for the floor, the
threshold products and the ratios, and the ranking takes about 145 cycles per
window. A candidate takes about 306 cycles (table below), so twelve take about
3,700. The worst window thus needs about 7,500 cycles against the deadline of
14,375 cycles (125 us) from window close to the accepted end-of-window word,
with ``m_axis_tready`` held high, which leaves about 6,800 cycles for write
stalls and short result backpressure.

==============================================  ======
step (per candidate)                            cycles
==============================================  ======
channel estimate, 45 words read once, 10 taps   about 50
exponent and 8-bit taps                         up to 12
autocorrelation, 10 products per branch         about 15
matched filter, 39 symbols x 5 words            195
equalizer, 39 steps and soft values             about 45
decoder, 18 stages and traceback                about 40
==============================================  ======

At the GSM rate (270.833 ksymbol/s, two samples per symbol, six paths) the
block receives one sample per about 35 core cycles and a path writes one
word per about 425 cycles, so stalls are rare.

Units
-----

=======================  ==========================================================
unit                     function
=======================  ==========================================================
sample_capture           accepts samples, packs words, pairs slots, closes windows
sample_memory (x6)       SRAM wrapper, write and read staging, read register
window_sequencer         runs a window, reads the SRAMs, broadcasts samples, ranks
correlator_array         2 x LANES correlator_lane, passes of LANES delays
energy_unit              squared magnitudes and branch sum, one delay every other cycle
peak_detector            floor, local peaks, sorted lists, threshold, ratio, ranking
channel_estimator        taps, exponent, autocorrelation, matched filter
trellis_equalizer        16 acs_unit, soft values, quality
convolutional_decoder    Viterbi decoder, parity check
result_stream            word formats, output queue and skid buffer
apb_registers            APB4 slave, shadow set, both handshakes
=======================  ==========================================================

``LANES`` is the number of correlator lanes per branch, 10 to 16. Lane ``j``
of a pass starting at delay ``d0`` accumulates delay ``d0 + j``, both phases,
I and Q (72 bits). A pass reads ``LANES + 40`` consecutive words, and the
reference for lane ``j`` at word ``i`` of the pass is ``r(i - j)``.

RTL freeze
----------

The RTL is frozen at commit ``dedeaae`` (energy unit on four squarers), with
``LANES = 10``. The outline is fixed from the synthesized netlist of that
commit and does not move. Later RTL changes need a reason from a report, a
review or a failing test.

Clock gating (see Clock gating) replaces the hold multiplexers of the enabled
registers, and the gated netlist is frozen as the netlist figure of the same
outline. The floorplan stops when the netlist's cell area moves by more than
1% from the netlist figure. The outline figure stays that of the freeze, so
the gated netlist fills a lower share of the notched core.

=========================================  ========================  ========================
figure                                     outline, at the freeze    netlist, clock gated
=========================================  ========================  ========================
synthesized cells                          59,190                    46,056
cell area, every flop a scan flop          990,383 um2               895,726 um2
SRAM area, six macros                      900,614 um2               900,614 um2
share of the notched core                  53.0%                     50.4%
=========================================  ========================  ========================

=========================================  ========================
outline                                    value
=========================================  ========================
notched core                               3,564,226 um2
die bounding box                           2,382.72 x 1,701.00 um
notch (north-east corner)                  714.72 x 597.24 um
die area                                   3,626,147 um2
=========================================  ========================

The current RTL (release 2.3) is laid out anew in this outline, with spare
cells. The differences between releases are listed in the release note
(Epinal-ABD releases).
