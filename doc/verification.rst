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

Building
--------

The testbench compiles with the RTL, the kit's SRAM model
``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``FUNCTIONAL`` defined, and its
behavioral core. The clock gate instantiates the kit cell ``sg13g2_slgcp_1``,
whose model and latch primitive are taken from the kit's standard-cell
Verilog at build time. Verilator runs the kit's primitive as it stands.
