Epinal-ABD interface
====================

This is what is seen at the ports and registers of ``epinal_abd``. The
function behind them is given in the Epinal-ABD specification.

Ports
-----

=====================  =====  ====  =========  ==========================================
port                   dir    bits  clock      function
=====================  =====  ====  =========  ==========================================
``clk``                in     1                core clock, 115 MHz
``rst_n``              in     1     async      core reset, active low
``pclk``               in     1                APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in     1     async      APB reset, active low
``s_axis_tdata``       in     32    ``clk``    sample: I in 15:0, Q in 31:16
``s_axis_tuser``       in     4     ``clk``    3: window mark, 2:0: path number
``s_axis_tlast``       in     1     ``clk``    last sample of a slot on that path
``s_axis_tvalid``      in     1     ``clk``    sample valid
``s_axis_tready``      out    1     ``clk``    high while the core is out of reset
``m_axis_tdata``       out    64    ``clk``    result word
``m_axis_tlast``       out    1     ``clk``    high on an end-of-window word
``m_axis_tvalid``      out    1     ``clk``    result word valid
``m_axis_tready``      in     1     ``clk``    result word accepted
``apb_paddr``          in     12    ``pclk``   byte address
``apb_psel``           in     1     ``pclk``
``apb_penable``        in     1     ``pclk``
``apb_pwrite``         in     1     ``pclk``
``apb_pwdata``         in     32    ``pclk``
``apb_pstrb``          in     4     ``pclk``   byte strobes of a write
``apb_pprot``          in     3     ``pclk``   ignored
``apb_prdata``         out    32    ``pclk``
``apb_pready``         out    1     ``pclk``   high, no wait states; low while ``presetn`` is low
``apb_pslverr``        out    1     ``pclk``   unmapped address, or a write to a read-only register
``test_mode``          in     1     static     scan test: reset synchronizers bypassed, SRAMs disabled
``scan_en``            in     1     static     scan shift enable; opens every clock gate
``scan_in``            in     8     ``clk``    chain inputs (chain 7: ``pclk``)
``scan_out``           out    8     ``clk``    chain outputs (chain 7: ``pclk``)
=====================  =====  ====  =========  ==========================================

Both streams follow AXI4-Stream: a transfer takes place in a cycle in which
valid and ready are both high, and a valid word is held, unchanged, until it
is accepted. ``m_axis_tvalid`` never waits for ``m_axis_tready``.

Result words
------------

Candidate word (``m_axis_tlast`` low):

=======  ==========  ===============================================================
bits     field       content
=======  ==========  ===============================================================
63       TYPE        0
62:61    SECTOR      0 to 2
60:53    DELAY       delay ``d`` in symbols, 0 to 219
52       PHASE       sample phase ``p``; the hypothesis is ``2d + p``
51:28    RATIO       peak-to-floor ratio ``R``, eight fraction bits
27:20    DATA        decoded data, ``a(0)`` in bit 27
19       PARITY_OK   parity check passed after removing the color code
18:11    QUALITY     sum of the soft magnitudes, halved, at most 255
10:0     WINDOW      window number, bits 10:0
=======  ==========  ===============================================================

End-of-window word (``m_axis_tlast`` high):

=======  ==========  ===============================================================
bits     field       content
=======  ==========  ===============================================================
63       TYPE        1
62:60    reserved    0
59:54    MISSING     one bit for each path (bit 54 is path 0) missing from the window
53       TRUNCATED   candidates were dropped to avoid overwriting the window
52       OVERRUN     the window was not processed, since the previous one was in process
51:48    REPORTED    candidate words sent for this window
47:44    FOUND       candidates of the unlocked sectors that passed the threshold, 0 to 12
43:16    reserved    0
15:0     WINDOW      window number
=======  ==========  ===============================================================

Registers
---------

All registers are 32 bits wide at word addresses, and all 12 address bits
are decoded. Reserved bits read as 0, ignore writes and must be written 0. A write takes effect
per byte lane where ``apb_pstrb`` is set. A transfer to an address not listed,
unaligned ones included, reads 0 and completes with ``apb_pslverr`` high; so
does a write to ``STATUS``, ``WINDOWS`` or ``ID``, which changes nothing.
``apb_prdata`` and ``apb_pslverr`` are registered in the setup phase and held
through the access phase.

=======  ===========  ===========  ===============================================
address  name         reset        fields
=======  ===========  ===========  ===============================================
0x000    CONTROL      0x00000000   0: ENABLE (shadow); 8: COMMIT, write 1 to commit, reads 0;
                                   18:16 LOCK, one bit a sector, bit 16 is sector 0 (shadow)
0x004    COLOR        0x00000000   5:0 sector 0, 13:8 sector 1, 21:16 sector 2 (shadow)
0x008    THRESHOLD    0x00000000   7:0 factor ``T``, four fraction bits (shadow)
0x00C    LIMIT        0x00000000   3:0 candidate limit, above 12 acts as 12 (shadow)
0x010    STATUS       0x00000000   0: COMMIT_PENDING; 1: CORE_RUNNING; 2: BAD_PATH;
                                   3: ACTIVE_ENABLE; 6:4 LOCKED, one bit a sector,
                                   bit 4 is sector 0; 15:8 OVERRUNS; 23:16 TRUNCATIONS
0x014    WINDOWS      0x00000000   15:0 windows closed since the core reset
0x018    ID           0x41424405   constant 0x41424405
=======  ===========  ===========  ===============================================

The shadow registers read back what was written. A write with ``COMMIT`` set
(bit 8, byte lane 1 strobed) first applies the write's ``ENABLE`` if byte
lane 0 is strobed and its ``LOCK`` if byte lane 2 is strobed, then copies
the whole shadow set for sending. A commit with byte lane 2 strobed therefore
replaces ``LOCK``; software that commits other fields and keeps the lock
writes ``CONTROL`` with ``apb_pstrb`` = 0011, or writes back the ``LOCK`` that
it read. ``LOCK`` takes a sector out of service from the first window that
closes after the core has received it. A locked sector gives no candidate
words and counts in neither ``FOUND`` nor ``REPORTED``, while its paths are
still captured and its ``MISSING`` bits still reported (Epinal-ABD
specification, Sector lock).
``COMMIT_PENDING`` is high from a commit until the core has acknowledged the
transfer. The core receives a committed set one ``pclk`` cycle and four to
five ``clk`` cycles after the commit's access phase when no transfer is in
flight (about 60 ns), and after one more whole handshake when one is (about
160 ns). A window that closes within that time uses the set before the commit
or the committed one, whole; every window that closes after ``COMMIT_PENDING``
reads 0 uses the committed set or a later one. A commit while one is pending
is remembered and sent once the transfer in flight completes, with the shadow
set as it stood at the commit; of several such commits only the latest is
sent. The set sent after the APB reset does not raise ``COMMIT_PENDING``.

``STATUS`` bits 2 and above and ``WINDOWS`` are the last snapshot sent by the
core, which shows a change in the core within 16 cycles of each clock.
``BAD_PATH`` is sticky in the core until the core reset. ``OVERRUNS`` and
``TRUNCATIONS`` count windows since the core reset, modulo 256. ``OVERRUNS``
counts at the close of an overrun window, and ``TRUNCATIONS`` when a truncated
window's end-of-window word is passed to the result queue. While
``CORE_RUNNING`` is low every core field reads 0. From the third ``pclk`` edge
after ``rst_n`` falls, or the fourth if the first edge misses the fall, a read
of ``STATUS`` returns ``CORE_RUNNING`` = 0 and zero in every core field. Until
then it can show the last snapshot.

``LOCKED`` is the sector lock of the window that the core last started to
process, which changes only at a close that starts a window (Epinal-ABD
specification, Sector lock). It reaches ``STATUS`` in the snapshot with the
other core fields. ``LOCK`` reads back the shadow, while ``LOCKED`` shows the
lock that the core works with. After each reset ``LOCKED`` reads as given in
the Epinal-ABD specification, Clocks and resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - SRAM write and read in one cycle
     - the write is done; reads of both SRAMs of that sector wait one cycle; results do not change
   * - APB write to a shadow register at a window close
     - the close uses the active set; the write takes effect after a commit and the following close
   * - commit at a window close
     - the close uses the set active before it; the committed set applies from the next close
   * - commit of ``LOCK`` at a window close
     - as any commit at a close: that window runs with the sectors locked before it; the new lock applies from the next close. After that close ``LOCKED`` still shows the lock before the commit, and from the next close that starts a window the new lock
   * - commit of ``LOCK`` while a window is in process
     - the window in process keeps the lock that it started with, for all three sectors; the new lock applies from the next close that is not an overrun. ``LOCKED`` shows the lock of the window in process until that close
   * - commit of ``LOCK`` within the transfer time before a close
     - the close uses the lock before the commit or the new one, never a mix; every close after ``COMMIT_PENDING`` reads 0 uses the new one. ``LOCKED`` shows the lock that the window took
   * - commit that changes ``ENABLE`` and ``LOCK`` while a window is in process
     - the enable takes effect at once; the window in process is finished with its own lock, and the new lock applies from the first close after the enable rises again. ``LOCKED`` shows the lock of that window, also while the core is disabled, until that close
   * - window close while a window is in process
     - overrun: not processed, its end-of-window word follows the window in process. ``LOCKED`` does not change
   * - result backpressure
     - results wait in the result queue, which holds six words; the sequencer waits for room; see truncation
   * - backpressure beyond 480 words of writes
     - remaining candidates dropped, TRUNCATED set
   * - two samples of different paths in one cycle
     - cannot happen: one transfer per cycle
   * - reset in any cycle of a configuration transfer
     - the other side returns to idle. Whichever side is reset, a set that the core copies is the one that was sent, never a mix with reset values. After ``rst_n`` the transfer register is sent again unchanged, and after ``presetn`` it is loaded with the reset values and sent
   * - reset in any cycle of a status transfer
     - whichever side is reset, a snapshot that the APB side copies is the word that the core sent, never a mix with reset values. After ``presetn`` the core fields read 0 until the first snapshot after the reset ends. After ``rst_n`` they read 0 from the third or fourth ``pclk`` edge after it falls (see Registers) until the first snapshot once the core runs again. From that snapshot on, ``LOCKED`` shows the core's lock, which after ``rst_n`` is 0 until the next close that starts a window, and after ``presetn`` alone is the lock of the last window that the core started, which a close during the reset can have changed
   * - access in the first cycle after ``rst_n`` rises
     - ``s_axis_tready`` rises within four ``clk`` cycles, once the synchronized reset is released; no sample is taken before. A read of ``STATUS`` shows ``CORE_RUNNING`` and every core field, ``LOCKED`` included, as 0
   * - access in the first cycle after ``presetn`` rises
     - ``apb_pready`` rises within four ``pclk`` cycles; registers read their reset values, so ``STATUS`` reads 0
