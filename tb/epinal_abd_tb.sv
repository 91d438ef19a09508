module epinal_abd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import epinal_model_pkg::*;
  import epinal_stimulus_pkg::*;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] COLOR = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] LIMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] WINDOWS = 12'h014;
  localparam logic [11:0] ID = 12'h018;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 80.0;
  // six paths at 270.833 ksymbol/s and two samples per symbol
  localparam real GSM_SAMPLE_NS = 1.0e9 / (6.0 * 2.0 * 270833.333);

  // ports

  logic clk = 0;
  logic rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  epinal_abd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks

  real clk_period_ns = 8.695;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period_ns = text.atoreal();
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // nonblocking assignments in tasks run as blocking ones in some simulators, so inputs change
  // 1 ns after a clock edge and the monitors sample at the edge itself
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
  endtask

  // run state

  string test_name = "workload";
  int unsigned seed = 1;
  random_source rng;
  random_source event_rng;
  random_source apb_rng;
  random_source bus_rng;
  random_source ready_rng;
  epinal_model model;
  epinal_model model_alternative;
  locked_model locked;
  bit locked_reads = 0;
  bit use_alternative = 0;
  bit alternative_pending = 0;
  config_t alternative_set = '0;
  config_t committed_set = '0;

  int errors = 0;
  bit finished = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > 20)
      return;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string word_text(result_t word);
    if (word[64])
      return $sformatf("eow window=%0d found=%0d reported=%0d overrun=%0d truncated=%0d missing=%06b (%017h)",
                       word[15:0], word[47:44], word[51:48], word[52], word[53], word[59:54], word);
    return $sformatf("candidate sector=%0d delay=%0d phase=%0d ratio=%0d data=%02h parity=%0d quality=%0d window=%0d (%017h)",
                     word[62:61], word[60:53], word[52], word[51:28], word[27:20], word[19], word[18:11],
                     word[10:0], word);
  endfunction

  // stimulus pacing

  int gap_low = 0;
  int gap_high = 0;
  real pace_ns = 0.0;
  real pace_next_ns = 0.0;
  bit throttle = 1;
  int throttle_samples = 280;
  int hold_budget = -1;
  int quiet_after_close = 0;
  longint last_close_cycle = 0;
  bit garbage_when_idle = 0;
  int samples_since_close [PATH_COUNT] = '{default: 0};
  transfer_t driven_item;

  int accepted_count = 0;
  int plan_count = 0;
  window_plan plan_table [int];
  int last_pair_plan = 0;

  // results

  class expected_window;
    int number;
    result_t words[$];
    result_t overrun;
    bit has_alternative;
    result_t alternative_words[$];
    result_t alternative_overrun;
    logic [2:0] lock;
    logic [2:0] alternative_lock;
    longint close_cycle;
    window_plan plan;
    // closed while the overrun words were full: it gets no end-of-window word
    bit dropped;
  endclass

  expected_window expected[$];
  result_t received[$];
  bit allow_overrun = 0;
  bit allow_truncation = 0;
  int windows_closed = 0;
  int overruns_seen = 0;
  int truncations_seen = 0;
  int processed_seen = 0;
  int full_windows = 0;
  longint worst_latency = 0;
  int bursts_checked = 0;
  int bursts_required = 0;
  bit require_all_bursts = 0;
  int parity_hits [int];
  bit bad_path_expected = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  longint last_result_cycle = 0;
  result_t last_end_word = '0;
  int end_words = 0;
  int quality_below_limit = 0;
  logic [2:0] last_window_lock = '0;
  result_t last_candidates[$];

  // overrun words of the window in process; counted only while a flood of windows is driven
  localparam int OVERRUN_WORDS = 255;
  // words of writes after which the rest of a window is dropped
  localparam int TRUNCATION_WORDS = 480;
  bit flood_active = 0;
  int flood_waiting = 0;
  bit flood_dropping = 0;
  int dropped_windows = 0;

  // core reset bookkeeping

  function automatic void core_reset_asserted();
    model.core_reset();
    if (use_alternative)
      model_alternative.core_reset();
    alternative_pending = 0;
    expected.delete();
    received.delete();
    windows_closed = 0;
    overruns_seen = 0;
    truncations_seen = 0;
    bad_path_expected = 0;
    last_pair_plan = 0;
    flood_active = 0;
    flood_waiting = 0;
    flood_dropping = 0;
    for (int path = 0; path < PATH_COUNT; path++)
      samples_since_close[path] = 0;
  endfunction

  // sample stream

  function automatic logic [7:0] entry_locks(expected_window entry);
    logic [7:0] locks = 8'b1 << entry.lock;
    if (entry.has_alternative)
      locks |= 8'b1 << entry.alternative_lock;
    return locks;
  endfunction

  function automatic void window_closed();
    expected_window entry = new();
    entry.number = model.window_number;
    model.window_words(entry.words);
    entry.overrun = model.overrun_word();
    entry.lock = model.window_config.lock;
    entry.has_alternative = use_alternative;
    if (use_alternative) begin
      model_alternative.window_words(entry.alternative_words);
      entry.alternative_overrun = model_alternative.overrun_word();
      entry.alternative_lock = model_alternative.window_config.lock;
    end
    entry.close_cycle = cycle;
    entry.plan = null;
    entry.dropped = 0;
    if (flood_active) begin
      if (flood_dropping || flood_waiting == OVERRUN_WORDS) begin
        entry.dropped = 1;
        flood_dropping = 1;
        dropped_windows++;
        overruns_seen++;
      end else begin
        flood_waiting++;
      end
    end
    // a dropped window is an overrun and leaves the core's lock
    if (!entry.dropped)
      locked.window_close($realtime, entry_locks(entry));
    if (plan_table.exists(last_pair_plan)) begin
      entry.plan = plan_table[last_pair_plan];
      plan_table.delete(last_pair_plan);
    end
    last_pair_plan = 0;
    expected.push_back(entry);
    if (verbose)
      $display("%0.1f ns: window %0d closes, missing %06b, %0d words expected", $realtime, entry.number,
               model.window_missing, entry.words.size());
    windows_closed++;
    last_close_cycle = cycle;
    for (int path = 0; path < PATH_COUNT; path++)
      samples_since_close[path] = 0;
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      bit closed;
      bit alternative_closed;
      transfer_t item;
      item = driven_item;
      accepted_count++;
      if (!rst_n)
        fail("sample accepted while rst_n is low");
      closed = model.push_sample(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      if (use_alternative) begin
        alternative_closed = model_alternative.push_sample(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        if (alternative_closed != closed)
          fail("the two reference models disagree on a window close");
      end
      if (s_axis_tuser[2:0] < 6)
        samples_since_close[s_axis_tuser[2:0]]++;
      else
        bad_path_expected = 1;
      if (item.pair_end)
        last_pair_plan = int'(item.plan);
      if (closed) begin
        window_closed();
        if (alternative_pending) begin
          model_alternative.receive_config(alternative_set);
          alternative_pending = 0;
        end
      end
    end
  end

  task automatic wait_sample_slot(int path);
    if (throttle)
      while (expected.size() > 0 && path < PATH_COUNT && samples_since_close[path] >= throttle_samples && rst_n)
        next_cycle();
    while (quiet_after_close > 0 && cycle < last_close_cycle + quiet_after_close && windows_closed > 0)
      next_cycle();
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 0;
    if (garbage_when_idle) begin
      s_axis_tdata = bus_rng.next();
      s_axis_tuser = 4'(bus_rng.next());
      s_axis_tlast = bus_rng.chance(50);
    end
  endtask

  // one transfer, held until accepted; a core reset drops it
  task automatic send_transfer(transfer_t item);
    int gap = rng.range(gap_low, gap_high);
    int count;
    if (pace_ns > 0.0) begin
      if (pace_next_ns < $realtime)
        pace_next_ns = $realtime;
      pace_next_ns += pace_ns;
      while ($realtime + clk_period_ns < pace_next_ns) begin
        drive_idle();
        next_cycle();
      end
    end else begin
      repeat (gap) begin
        drive_idle();
        next_cycle();
      end
    end
    wait_sample_slot(int'(item.user[2:0]));
    while (hold_budget == 0 || !rst_n) begin
      drive_idle();
      if (!rst_n)
        wait (rst_n);
      else
        next_cycle();
    end
    if (hold_budget > 0)
      hold_budget--;
    s_axis_tdata = item.data;
    s_axis_tuser = item.user;
    s_axis_tlast = item.last;
    s_axis_tvalid = 1;
    driven_item = item;
    count = accepted_count;
    forever begin
      next_cycle();
      if (accepted_count != count || !rst_n)
        break;
    end
    s_axis_tvalid = 0;
  endtask

  task automatic send_stream(transfer_list list);
    next_cycle();
    foreach (list.items[i])
      send_transfer(list.items[i]);
    drive_idle();
  endtask

  task automatic send_lead();
    transfer_list streams [PATH_COUNT];
    new_lists(streams);
    for (int path = 0; path < PATH_COUNT; path++)
      lead_transfers(rng, path, rng.range(1, 9), streams[path]);
    send_stream(interleave(rng, streams));
  endtask

  // start of a marked slot on every path, enough to close a window whose pair is complete
  task automatic send_tail();
    window_plan plan = new(0, rng);
    transfer_list streams [PATH_COUNT];
    new_lists(streams);
    plan.render(rng);
    for (int path = 0; path < PATH_COUNT; path++)
      slot_transfers(plan, rng, path, 0, 40, 1, 0, 0, 0, streams[path]);
    send_stream(interleave(rng, streams));
  endtask

  function automatic window_plan new_plan();
    window_plan plan;
    plan_count++;
    plan = new(plan_count, rng);
    return plan;
  endfunction

  // a plan sent again keeps its samples
  function automatic transfer_list plan_transfers(window_plan plan, bit random_mark = 0, bit fresh = 1);
    transfer_list streams [PATH_COUNT];
    new_lists(streams);
    if (fresh) begin
      plan.mark_overlaps();
      plan.render(rng);
    end
    plan_table[plan.id] = plan;
    foreach (plan.bursts[i])
      if (plan.bursts[i].must_report)
        bursts_required++;
    if (verbose)
      $display("%0.1f ns: plan %0d, slots %0d and %0d, second mark %0d, faults %p", $realtime, plan.id,
               plan.symbols[0], plan.symbols[1], plan.second_mark, plan.fault);
    for (int path = 0; path < PATH_COUNT; path++)
      path_transfers(plan, rng, path, random_mark, streams[path]);
    return interleave(rng, streams);
  endfunction

  task automatic send_plan(window_plan plan, bit random_mark = 0);
    send_stream(plan_transfers(plan, random_mark));
  endtask

  // transfers of paths 6 and 7 at random places
  function automatic void add_bad_paths(transfer_list list, int count);
    for (int i = 0; i < count; i++) begin
      transfer_t item;
      int position = rng.range(0, list.items.size());
      item.data = rng.next();
      item.user[3] = rng.chance(50);
      item.user[2:0] = rng.chance(50) ? 3'd6 : 3'd7;
      item.last = rng.chance(50);
      item.pair_end = 0;
      item.plan = 0;
      list.items.insert(position, item);
    end
  endfunction

  // windows of one-sample slots on every path, each closed by its last transfer
  function automatic transfer_list short_windows(int count);
    transfer_list list = new();
    repeat (count)
      for (int slot = 0; slot < 2; slot++)
        for (int path = 0; path < PATH_COUNT; path++) begin
          transfer_t item;
          item.data = noise_word(rng, 24.0);
          item.user = {slot == 0, 3'(path)};
          item.last = 1;
          item.pair_end = 0;
          item.plan = 0;
          list.items.push_back(item);
        end
    return list;
  endfunction

  // result stream

  always @(posedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1;
      1: m_axis_tready <= ready_rng.range(0, 99) < ready_percent;
      default: m_axis_tready <= 0;
    endcase
  end

  result_t held_word;
  bit held = 0;

  // a reset that is low from time 0 acts only at the first clock edge, so judge from the second one
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges > 0 && s_axis_tready !== 1'b0)
        fail("s_axis_tready is high while rst_n is low");
      if (core_reset_edges > 0 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is high while rst_n is low");
      core_reset_edges++;
      held = 0;
    end else begin
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_word))
        fail($sformatf("result word changed before it was accepted: held %s", word_text(held_word)));
      held = 0;
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tready) begin
          receive_word({m_axis_tlast, m_axis_tdata});
          last_result_cycle = cycle;
        end else begin
          held = 1;
          held_word = {m_axis_tlast, m_axis_tdata};
        end
      end
    end
  end

  function automatic void check_candidate_fields(result_t word);
    if (word[63] !== 1'b0)
      fail($sformatf("candidate word with TYPE 1: %s", word_text(word)));
    if (word[62:61] > 2)
      fail($sformatf("candidate word with sector 3: %s", word_text(word)));
    if (word[60:53] > 219)
      fail($sformatf("candidate word beyond delay 219: %s", word_text(word)));
  endfunction

  function automatic bit same_words(ref result_t expected_words[$], ref result_t got[$], input result_t eow,
                                    output string first_difference);
    first_difference = "";
    if (got.size() + 1 != expected_words.size()) begin
      first_difference = $sformatf("%0d candidate words, expected %0d", got.size(), expected_words.size() - 1);
      for (int i = 0; i < expected_words.size() - 1; i++)
        if (i >= got.size() || got[i] !== expected_words[i]) begin
          first_difference = {first_difference, $sformatf("; first difference at word %0d: expected %s",
                                                           i, word_text(expected_words[i]))};
          if (i < got.size())
            first_difference = {first_difference, $sformatf(", got %s", word_text(got[i]))};
          break;
        end
      return 0;
    end
    foreach (got[i])
      if (got[i] !== expected_words[i]) begin
        first_difference = $sformatf("word %0d: expected %s, got %s", i, word_text(expected_words[i]),
                                     word_text(got[i]));
        return 0;
      end
    if (eow !== expected_words[expected_words.size() - 1]) begin
      first_difference = $sformatf("end-of-window word: expected %s, got %s",
                                   word_text(expected_words[expected_words.size() - 1]), word_text(eow));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit truncated_match(ref result_t expected_words[$], ref result_t got[$], input result_t eow,
                                         output string first_difference);
    result_t expected_eow = expected_words[expected_words.size() - 1];
    first_difference = "";
    if (got.size() > expected_words.size() - 1) begin
      first_difference = $sformatf("truncated window sent %0d candidate words, expected at most %0d",
                                   got.size(), expected_words.size() - 1);
      return 0;
    end
    foreach (got[i])
      if (got[i] !== expected_words[i]) begin
        first_difference = $sformatf("truncated window, word %0d: expected %s, got %s", i,
                                     word_text(expected_words[i]), word_text(got[i]));
        return 0;
      end
    expected_eow[53] = 1'b1;
    expected_eow[51:48] = 4'(got.size());
    if (eow !== expected_eow) begin
      first_difference = $sformatf("truncated end-of-window word: expected %s, got %s", word_text(expected_eow),
                                   word_text(eow));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit window_match(ref result_t expected_words[$], input result_t overrun, ref result_t got[$],
                                      input result_t eow, output string first_difference);
    if (eow[52]) begin
      if (got.size() != 0 || eow !== overrun) begin
        first_difference = $sformatf("overrun window: expected %s and no candidate words, got %s after %0d words",
                                     word_text(overrun), word_text(eow), got.size());
        return 0;
      end
      first_difference = "";
      return 1;
    end
    if (eow[53])
      return truncated_match(expected_words, got, eow, first_difference);
    return same_words(expected_words, got, eow, first_difference);
  endfunction

  function automatic void check_plan(expected_window entry, result_t eow, logic [2:0] lock);
    window_plan plan = entry.plan;
    if (plan == null)
      return;
    if ((eow[59:54] & plan.expect_missing) != plan.expect_missing ||
        (eow[59:54] & plan.expect_present) != 0)
      fail($sformatf("window %0d shows missing paths %06b, expected %06b set and %06b clear", eow[15:0],
                     eow[59:54], plan.expect_missing, plan.expect_present));
    if (plan.expect_number >= 0 && eow[15:0] != 16'(plan.expect_number))
      fail($sformatf("plan %0d got window %0d, expected window %0d", plan.id, eow[15:0], plan.expect_number));
    if (eow[52] || eow[53])
      return;
    foreach (plan.bursts[i]) begin
      burst item = plan.bursts[i];
      int hits = 0;
      if (!item.must_report)
        continue;
      if (eow[54 + 2 * item.sector] || eow[55 + 2 * item.sector]) begin
        fail($sformatf("window %0d: burst of sector %0d at delay %0d lost, since the sector was missing",
                       eow[15:0], item.sector, item.delay));
        continue;
      end
      foreach (received[j])
        if (received[j][62:61] == 2'(item.sector) && received[j][60:53] == 8'(item.delay) &&
            received[j][52] == 1'(item.phase)) begin
          hits++;
          if (received[j][27:20] !== item.data || (item.clean && received[j][19] !== 1'b1))
            fail($sformatf("window %0d: burst of sector %0d at delay %0d phase %0d with data %02h decoded as %s",
                           eow[15:0], item.sector, item.delay, item.phase, item.data, word_text(received[j])));
        end
      if (lock[item.sector] && hits != 0)
        fail($sformatf("window %0d: burst of locked sector %0d at delay %0d phase %0d reported %0d times",
                       eow[15:0], item.sector, item.delay, item.phase, hits));
      else if (!lock[item.sector] && hits != 1)
        fail($sformatf("window %0d: burst of sector %0d at delay %0d phase %0d reported %0d times",
                       eow[15:0], item.sector, item.delay, item.phase, hits));
      bursts_checked++;
    end
  endfunction

  // lock rules of a processed window
  function automatic void check_lock(result_t eow, logic [2:0] lock);
    int entries = 0;
    foreach (received[i])
      if (received[i][62:61] < 3 && lock[received[i][62:61]])
        fail($sformatf("window %0d, lock %03b: candidate word of a locked sector: %s", eow[15:0], lock,
                       word_text(received[i])));
    for (int sector = 0; sector < 3; sector++)
      if (!lock[sector] && !eow[54 + 2 * sector] && !eow[55 + 2 * sector])
        entries += LIST_ENTRIES;
    if (eow[47:44] > entries)
      fail($sformatf("window %0d, lock %03b: FOUND %0d beyond the %0d list entries of the unlocked sectors",
                     eow[15:0], lock, eow[47:44], entries));
  endfunction

  function automatic void receive_word(result_t word);
    expected_window entry;
    string first_difference;
    bit matched;
    logic [2:0] lock;
    longint latency;
    if (verbose)
      $display("%0.1f ns: %s", $realtime, word_text(word));
    if ($isunknown(word)) begin
      fail($sformatf("result word with X: %017h", word));
      return;
    end
    if (!word[64]) begin
      if (word[18:11] < 255)
        quality_below_limit++;
      check_candidate_fields(word);
      received.push_back(word);
      return;
    end
    if (word[63] !== 1'b1 || word[62:60] != 0 || word[43:16] != 0)
      fail($sformatf("end-of-window word with bad fixed bits: %s", word_text(word)));
    foreach (received[i])
      if (received[i][19])
        parity_hits[256 * int'(received[i][62:61]) + int'(received[i][27:20])]++;
    last_end_word = word;
    end_words++;
    while (expected.size() > 0 && expected[0].dropped)
      void'(expected.pop_front());
    if (expected.size() == 0) begin
      fail($sformatf("end-of-window word without a closed window: %s", word_text(word)));
      received.delete();
      return;
    end
    entry = expected.pop_front();
    latency = cycle - (entry.close_cycle + 1);
    if (latency > worst_latency)
      worst_latency = latency;
    matched = window_match(entry.words, entry.overrun, received, word, first_difference);
    lock = entry.lock;
    if (!matched && entry.has_alternative) begin
      string alternative_difference;
      lock = entry.alternative_lock;
      matched = window_match(entry.alternative_words, entry.alternative_overrun, received, word,
                             alternative_difference);
      if (!matched)
        first_difference = {first_difference, " (other configuration: ", alternative_difference, ")"};
    end
    if (!matched)
      fail($sformatf("window %0d: %s; end-of-window word expected %s, got %s", entry.number, first_difference,
                     word_text(entry.words[entry.words.size() - 1]), word_text(word)));
    if (word[52]) begin
      overruns_seen++;
      if (!allow_overrun)
        fail($sformatf("unexpected overrun: %s", word_text(word)));
    end else begin
      processed_seen++;
      check_lock(word, lock);
      if (word[53]) begin
        truncations_seen++;
        if (!allow_truncation)
          fail($sformatf("unexpected truncation: %s", word_text(word)));
      end
      if (word[47:44] == 12 && word[51:48] == 12)
        full_windows++;
    end
    check_plan(entry, word, lock);
    if (word[52]) begin
      locked.window_outcome(1, '0);
    end else begin
      logic [7:0] taken = 8'b1 << lock;
      string unused;
      // the two sets can give the same words, and then either lock may have been taken
      if (matched && entry.has_alternative && lock == entry.lock &&
          window_match(entry.alternative_words, entry.alternative_overrun, received, word, unused))
        taken |= 8'b1 << entry.alternative_lock;
      locked.window_outcome(0, taken);
    end
    last_window_lock = lock;
    last_candidates = received;
    received.delete();
  endfunction

  // reset and output checks

  int cycles_since_release = 0;

  always @(posedge clk) begin
    if (!rst_n)
      cycles_since_release <= 0;
    else if (cycles_since_release < 1000)
      cycles_since_release <= cycles_since_release + 1;
    if (rst_n && cycles_since_release >= 4 && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is low %0d cycles after rst_n rose", cycles_since_release + 1));
    if (rst_n && presetn && cycles_since_release >= 4 &&
        $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, scan_out}))
      fail("X on an output of the clk domain after reset");
  end

  int pclk_since_release = 0;
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_since_release <= 0;
      if (apb_reset_edges > 0 && apb_pready !== 1'b0)
        fail("apb_pready is high while presetn is low");
      apb_reset_edges++;
    end else if (pclk_since_release < 1000) begin
      pclk_since_release <= pclk_since_release + 1;
    end
    if (presetn && pclk_since_release >= 4 && $isunknown({apb_pready, apb_pslverr, apb_prdata}))
      fail("X on an APB output after reset");
  end

  // APB master

  logic apb_ready_sample = 0;
  logic apb_error_sample = 0;
  logic [31:0] apb_data_sample = '0;

  always @(posedge pclk) begin
    apb_ready_sample <= apb_pready;
    apb_error_sample <= apb_pslverr;
    apb_data_sample <= apb_prdata;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits = 0;
    next_pclk();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : apb_rng.next();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(apb_rng.next());
    next_pclk();
    apb_penable = 1;
    forever begin
      next_pclk();
      if (apb_ready_sample === 1'b1)
        break;
      waits++;
      if (pclk_since_release >= 5)
        fail($sformatf("APB wait state at address %03h", address));
      if (waits > 100) begin
        fail($sformatf("APB transfer at address %03h never completes", address));
        break;
      end
    end
    read_data = apb_data_sample;
    error = apb_error_sample;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit expect_error = 0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1, address, data, strobe, unused, error);
    if (error !== expect_error)
      fail($sformatf("APB write to %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    apb_transfer(0, address, '0, '0, data, error);
    if (error !== expect_error)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  // every STATUS read, at the end of its access phase
  always @(posedge pclk)
    if (locked != null && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && apb_paddr == STATUS) begin
      logic [7:0] locks;
      locks = locked.read_locks($realtime, apb_prdata[1] === 1'b1);
      if ($isunknown(apb_prdata[6:4]) || !locks[apb_prdata[6:4]])
        fail($sformatf("LOCKED reads %03b (STATUS %08h), the model allows %08b (one bit a lock)", apb_prdata[6:4],
                       apb_prdata, locks));
    end

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  function automatic logic [31:0] color_register(config_t set);
    return {10'b0, set.color[17:12], 2'b0, set.color[11:6], 2'b0, set.color[5:0]};
  endfunction

  function automatic logic [5:0] sector_color(config_t set, int sector);
    return set.color[6 * sector +: 6];
  endfunction

  task automatic write_shadows(config_t set);
    // reserved bits carry noise, they must be ignored
    apb_write(COLOR, color_register(set) | (apb_rng.next() & 32'hFFC0C0C0));
    apb_write(THRESHOLD, {24'(apb_rng.next()), set.threshold});
    apb_write(LIMIT, {28'(apb_rng.next()), set.limit});
  endtask

  task automatic read_config(output config_t set);
    logic [31:0] data;
    apb_read(CONTROL, data);
    set.enable = data[0];
    set.lock = data[18:16];
    apb_read(COLOR, data);
    set.color = {data[21:16], data[13:8], data[5:0]};
    apb_read(THRESHOLD, data);
    set.threshold = data[7:0];
    apb_read(LIMIT, data);
    set.limit = data[3:0];
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("COMMIT_PENDING stays high");
  endtask

  task automatic start_commit(config_t set);
    logic [31:0] control = apb_rng.next() & 32'hFFF8FEFE;
    control[8] = 1'b1;
    control[0] = set.enable;
    control[18:16] = set.lock;
    write_shadows(set);
    apb_write(CONTROL, control);
    committed_set = set;
  endtask

  // the set reaches the core before COMMIT_PENDING falls, and windows close far from here
  task automatic commit(config_t set);
    start_commit(set);
    wait_commit_done();
    model.receive_config(set);
    if (use_alternative)
      model_alternative.receive_config(set);
  endtask

  // branches that run beside the sample driver draw from their own stream
  function automatic config_t random_set(int threshold_low = 48, int threshold_high = 128, int limit_low = 4,
                                         int limit_high = 12, random_source source = null);
    config_t set;
    if (source == null)
      source = rng;
    set.lock = '0;
    set.enable = 1;
    set.color = 18'(source.next());
    set.threshold = 8'(source.range(threshold_low, threshold_high));
    set.limit = 4'(source.range(limit_low, limit_high));
    return set;
  endfunction

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < 200);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS never shows %s", what));
  endtask

  // stimulus recipes

  function automatic void add_clean_bursts(window_plan plan, config_t set, int per_sector, bit required);
    for (int sector = 0; sector < 3; sector++) begin
      int low = 0;
      for (int i = 0; i < per_sector; i++) begin
        int span = (220 - low) / (per_sector - i);
        int delay = rng.range(low, low + span - 95 > low ? low + span - 95 : low);
        int phase = rng.range(0, 1);
        int amplitude = rng.range(2500, 6000);
        burst item;
        if (delay > 219)
          break;
        item = plan.add_burst(rng, sector, delay, phase, sector_color(set, sector), real'(amplitude), 1);
        item.must_report = required;
        low = delay + 95;
      end
    end
  endfunction

  function automatic void add_random_bursts(window_plan plan, config_t set);
    for (int sector = 0; sector < 3; sector++) begin
      int count = rng.range(0, 2);
      for (int i = 0; i < count; i++) begin
        int delay = rng.range(0, 219);
        int phase = rng.range(0, 1);
        int amplitude = rng.range(800, 7000);
        int taps = rng.range(1, 3);
        void'(plan.add_burst(rng, sector, delay, phase, sector_color(set, sector), real'(amplitude), taps));
      end
    end
  endfunction

  // end of a run

  function automatic int waiting_windows();
    int count = 0;
    foreach (expected[i])
      if (!expected[i].dropped)
        count++;
    return count;
  endfunction

  task automatic drain(int limit_cycles = 200000);
    longint start = cycle;
    while ((waiting_windows() > 0 || received.size() > 0) && cycle < start + limit_cycles)
      @(posedge clk);
    if (waiting_windows() > 0)
      fail($sformatf("%0d windows never reported, first %0d", waiting_windows(), expected[0].number));
    // dropped windows at the end are settled once every other window has reported
    expected.delete();
    if (received.size() > 0)
      fail($sformatf("%0d candidate words without an end-of-window word", received.size()));
  endtask

  task automatic check_counters();
    logic [31:0] status;
    repeat (200) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[1] !== 1'b1)
      fail("STATUS shows CORE_RUNNING low");
    if (status[3] !== committed_set.enable)
      fail($sformatf("ACTIVE_ENABLE reads %b, expected %b", status[3], committed_set.enable));
    if (status[2] !== bad_path_expected)
      fail($sformatf("BAD_PATH reads %b, expected %b", status[2], bad_path_expected));
    if (status[15:8] !== 8'(overruns_seen))
      fail($sformatf("OVERRUNS reads %0d, %0d seen", status[15:8], overruns_seen));
    if (status[23:16] !== 8'(truncations_seen))
      fail($sformatf("TRUNCATIONS reads %0d, %0d seen", status[23:16], truncations_seen));
    if (status[31:24] !== 0 || status[7] !== 0)
      fail($sformatf("STATUS reserved bits read %08h", status));
    apb_expect(WINDOWS, {16'h0, 16'(windows_closed)});
  endtask

  task automatic end_run();
    drain();
    check_counters();
    if (require_all_bursts && bursts_checked != bursts_required)
      fail($sformatf("%0d bursts checked out of %0d required", bursts_checked, bursts_required));
    $display("windows %0d, processed %0d, overruns %0d, truncations %0d, full %0d, bursts checked %0d",
             windows_closed, processed_seen, overruns_seen, truncations_seen, full_windows, bursts_checked);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog

  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(10000.0);
    fail($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    if (expected.size() > 0 && !expected[0].dropped && ready_mode == 0 && cycle > last_result_cycle + 60000 &&
        cycle > expected[0].close_cycle + 60000 && !finished) begin
      fail($sformatf("no result for window %0d within 60000 cycles", expected[0].number));
      $display("BENCH FAIL");
      $finish;
    end

  // start of every run

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    ready_mode = 0;
    #(200.0);
    presetn = 1;
    #(37.0);
    rst_n = 1;
    repeat (10) @(posedge pclk);
  endtask

  task automatic check_reset_values();
    apb_expect(CONTROL, 32'h0);
    apb_expect(COLOR, 32'h0);
    apb_expect(THRESHOLD, 32'h0);
    apb_expect(LIMIT, 32'h0);
    apb_expect(ID, ID_VALUE);
  endtask

  // resets as the model of LOCKED sees them
  always @(negedge rst_n)
    if (locked != null)
      locked.core_reset($realtime);

  always @(posedge presetn)
    if (locked != null)
      locked.apb_reset($realtime);

  // recovery after resets

  // rst_n alone; the driver shows a sample in the first cycle after release, then waits for the resend
  task automatic core_reset_in_traffic(real length_ns, bit check_status);
    if (verbose)
      $display("%0.1f ns: rst_n asserted", $realtime);
    hold_budget = 1;
    rst_n = 0;
    core_reset_asserted();
    if (check_status) begin
      repeat (4) @(posedge pclk);
      apb_expect(STATUS, 32'h0, 32'hFFFFFFFE);
      apb_expect(WINDOWS, 32'h0);
      apb_write(THRESHOLD, {24'h0, committed_set.threshold});
    end else begin
      #(length_ns);
    end
    rst_n = 1;
    repeat (12) @(posedge clk);
    wait_status(3, committed_set.enable, "the resent ACTIVE_ENABLE");
    model.receive_config(committed_set);
    if (use_alternative)
      model_alternative.receive_config(committed_set);
    hold_budget = -1;
  endtask

  // an APB transfer that starts in the first pclk cycle after presetn rises
  task automatic first_apb_access(logic [11:0] address, logic [31:0] value);
    int edges = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    next_pclk();
    apb_penable = 1;
    forever begin
      next_pclk();
      edges++;
      if (apb_ready_sample === 1'b1 || edges >= 5)
        break;
    end
    if (apb_ready_sample !== 1'b1)
      fail("apb_pready stays low four pclk cycles after presetn rose");
    else if (apb_data_sample !== value || apb_error_sample !== 1'b0)
      fail($sformatf("first read after presetn of %03h gives %08h (pslverr %b), expected %08h", address,
                     apb_data_sample, apb_error_sample, value));
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // presetn alone; samples wait from the release until the zero set has reached the core
  task automatic apb_reset_in_traffic(real length_ns, bit first_access);
    if (verbose)
      $display("%0.1f ns: presetn asserted", $realtime);
    presetn = 0;
    #(length_ns);
    hold_budget = 0;
    presetn = 1;
    if (first_access)
      first_apb_access(COLOR, 32'h0);
    repeat (40) @(posedge pclk);
    wait_status(1, 1, "CORE_RUNNING after presetn");
    wait_status(3, 0, "ACTIVE_ENABLE low after presetn");
    committed_set = '0;
    model.receive_config(committed_set);
    if (use_alternative)
      model_alternative.receive_config(committed_set);
  endtask

  task automatic both_resets(real length_ns);
    hold_budget = 1;
    presetn = 0;
    rst_n = 0;
    core_reset_asserted();
    #(length_ns);
    presetn = 1;
    rst_n = 1;
    repeat (40) @(posedge pclk);
    wait_status(1, 1, "CORE_RUNNING after both resets");
    committed_set = '0;
    model.receive_config(committed_set);
  endtask

  // window plans

  function automatic window_plan workload_plan(config_t set);
    window_plan plan = new_plan();
    for (int sector = 0; sector < 3; sector++) begin
      int delay = rng.range(0, 30);
      for (int i = 0; i < 4; i++) begin
        int phase = rng.range(0, 1);
        int amplitude = rng.range(3000, 6000);
        int taps = rng.range(1, 3);
        void'(plan.add_burst(rng, sector, delay, phase, sector_color(set, sector), real'(amplitude), taps));
        delay += rng.range(35, 60);
      end
    end
    return plan;
  endfunction

  function automatic window_plan clean_plan(config_t set, int per_sector = 1);
    window_plan plan = new_plan();
    add_clean_bursts(plan, set, per_sector, 1);
    return plan;
  endfunction

  function automatic window_plan random_plan(config_t set);
    window_plan plan = new_plan();
    add_random_bursts(plan, set);
    return plan;
  endfunction

  // runs

  task automatic run_workload();
    config_t set = random_set(48, 48, 12, 12);
    commit(set);
    pace_ns = GSM_SAMPLE_NS;
    throttle = 0;
    send_lead();
    repeat (3)
      send_plan(workload_plan(set));
    send_tail();
    drain();
    if (full_windows < 3)
      fail($sformatf("only %0d windows with twelve candidates", full_windows));
    $display("FIGURE window_latency_cycles %0d", worst_latency);
  endtask

  task automatic run_backpressure();
    config_t set = random_set(32, 128, 4, 12);
    commit(set);
    gap_low = 0;
    gap_high = 3;
    ready_mode = 1;
    allow_overrun = 1;
    allow_truncation = 1;
    garbage_when_idle = 1;
    send_lead();
    for (int i = 0; i < 6; i++) begin
      ready_percent = rng.range(5, 90);
      send_plan(random_plan(set), 1);
    end
    send_tail();
    drain();
    ready_mode = 0;
  endtask

  task automatic run_hold();
    config_t set = random_set(0, 0, 12, 12);
    int closed;
    commit(set);
    // slow enough for candidate words to fill the result queue before the window is truncated
    gap_low = 3;
    gap_high = 4;
    throttle = 0;
    allow_overrun = 1;
    allow_truncation = 1;
    send_lead();
    closed = windows_closed;
    fork
      for (int i = 0; i < 4; i++)
        send_plan(random_plan(set));
      begin
        wait (windows_closed > closed);
        // three slots of samples on six paths, at 4.5 cycles a sample
        ready_mode = 2;
        repeat (3 * 313 * 6 * 9 / 2) @(posedge clk);
        ready_mode = 0;
      end
    join
    gap_low = 0;
    throttle = 1;
    gap_high = 3;
    repeat (2)
      send_plan(clean_plan(set));
    send_tail();
    drain();
    if (overruns_seen == 0 || truncations_seen == 0)
      fail($sformatf("the hold gave %0d overruns and %0d truncations", overruns_seen, truncations_seen));
    overrun_flood();
  endtask

  // more windows than overrun words can wait behind a held window, at one sample a cycle
  task automatic overrun_flood();
    config_t set = random_set(0, 0, 12, 12);
    logic [31:0] status;
    int closed;
    int held_number;
    int ends;
    commit(set);
    gap_low = 0;
    gap_high = 0;
    throttle = 0;
    send_lead();
    ready_mode = 2;
    closed = windows_closed;
    send_plan(clean_plan(set));
    if (windows_closed != closed + 1)
      fail("the held window did not close");
    held_number = windows_closed - 1;
    // the held window fills the result queue and stops before its end-of-window word
    repeat (12000) @(posedge clk);
    flood_active = 1;
    flood_waiting = 0;
    flood_dropping = 0;
    send_stream(short_windows(OVERRUN_WORDS + 15));
    if (windows_closed != closed + 1 + OVERRUN_WORDS + 15)
      fail($sformatf("%0d short windows closed, expected %0d", windows_closed - closed - 1, OVERRUN_WORDS + 15));
    ends = end_words;
    ready_mode = 0;
    wait (end_words > ends);
    if (last_end_word[15:0] !== 16'(held_number))
      fail($sformatf("first word after the hold is %s, expected the end of window %0d", word_text(last_end_word),
                     held_number));
    // windows that close while the waiting words drain are dropped as well
    send_stream(short_windows(6));
    if (end_words - ends > OVERRUN_WORDS / 2)
      fail("the short windows after the hold closed after the waiting words had drained");
    drain();
    flood_active = 0;
    if (dropped_windows != 21)
      fail($sformatf("%0d windows dropped, expected 21", dropped_windows));
    repeat (200) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[15:8] !== 8'(overruns_seen))
      fail($sformatf("OVERRUNS reads %0d after the flood, %0d overrun windows", status[15:8], overruns_seen));
    apb_expect(WINDOWS, {16'h0, 16'(windows_closed)});

    // the core reset clears the counts
    core_reset_in_traffic(150.0, 1);
    gap_high = 2;
    throttle = 1;
    send_lead();
    send_plan(clean_plan(set));
    send_tail();
    drain();
  endtask

  task automatic run_delays();
    config_t set = random_set(64, 64, 12, 12);
    int delays [$] = '{0, 218, 1, 219};
    bit used [3][256];
    commit(set);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    send_lead();
    for (int window = 0; window < 6; window++) begin
      window_plan plan = new_plan();
      for (int sector = 0; sector < 3; sector++) begin
        int first = delays.size() > 0 ? delays.pop_front() : rng.range(0, 124);
        int second = delays.size() > 0 ? delays.pop_front() : rng.range(first + 95, 219);
        for (int i = 0; i < 2; i++) begin
          int phase = rng.range(0, 1);
          int amplitude = rng.range(4000, 6000);
          burst item = plan.add_burst(rng, sector, i == 0 ? first : second, phase, sector_color(set, sector),
                                      real'(amplitude), 1);
          while (used[sector][item.data])
            item.data++;
          used[sector][item.data] = 1;
          item.must_report = 1;
        end
      end
      send_plan(plan);
    end
    send_tail();
    drain();
    for (int sector = 0; sector < 3; sector++)
      for (int data = 0; data < 256; data++)
        if (used[sector][data] && parity_hits[256 * sector + data] != 1)
          fail($sformatf("burst of sector %0d with data %02h reported %0d times over the run", sector, data,
                         parity_hits[256 * sector + data]));
  endtask

  task automatic run_ranking();
    config_t set = random_set(64, 64, 4, 4);
    int limits [5] = '{4, 0, 12, 13, 15};
    commit(set);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    send_lead();
    foreach (limits[i]) begin
      window_plan plan = new_plan();
      burst strong_burst;
      int delay = rng.range(0, 20);
      if (i > 0) begin
        set.limit = 4'(limits[i]);
        commit(set);
      end
      for (int j = 0; j < 4; j++) begin
        int phase = rng.range(0, 1);
        int amplitude = rng.range(2000, 3000);
        void'(plan.add_burst(rng, 0, delay, phase, sector_color(set, 0), real'(amplitude), 1));
        delay += rng.range(45, 60);
      end
      begin
        int strong_delay = rng.range(0, 219);
        int strong_phase = rng.range(0, 1);
        strong_burst = plan.add_burst(rng, 2, strong_delay, strong_phase, sector_color(set, 2), 7000.0, 1);
      end
      strong_burst.must_report = limits[i] > 0;
      send_plan(plan);
    end
    send_tail();
    drain();
    truncation_boundary();
  endtask

  // strong bursts behind a clean first block: every ratio saturates, so sector and hypothesis rank them
  function automatic window_plan tied_plan(config_t set);
    window_plan plan = new_plan();
    int delays [8] = '{70, 108, 146, 186, 72, 170, 76, 178};
    int sectors [8] = '{0, 0, 0, 0, 1, 1, 2, 2};
    foreach (delays[i])
      void'(plan.add_burst(rng, sectors[i], delays[i] + rng.range(0, 4), rng.range(0, 1),
                           sector_color(set, sectors[i]), real'(rng.range(4000, 5000)), 1));
    return plan;
  endfunction

  // m_axis_tready rises in one cycle and the item is offered offset cycles later
  task automatic offer_at(int offset, transfer_t item);
    int ready_at = offset < 0 ? -offset : 0;
    int sample_at = ready_at + offset;
    int last = ready_at > sample_at ? ready_at : sample_at;
    for (int c = 0; c <= last; c++) begin
      if (c == ready_at)
        ready_mode = 0;
      if (c == sample_at) begin
        s_axis_tdata = item.data;
        s_axis_tuser = item.user;
        s_axis_tlast = item.last;
        s_axis_tvalid = 1;
        driven_item = item;
      end
      next_cycle();
      s_axis_tvalid = 0;
    end
  endtask

  // a held candidate may start in the cycle in which its window reaches the truncation limit; each try
  // moves the sample that completes word 480 of a present path by one cycle against the release of the
  // result stream, until the last cycle that truncates and the first that starts the candidate are found
  task automatic truncation_boundary();
    config_t set = random_set(48, 48, 12, 12);
    window_plan plan;
    window_plan next;
    candidate_t ranked [$];
    candidate_t boundary_ranked [$];
    int low = 0;
    int high = 5;
    int low_reported = -1;
    int high_reported = -1;
    int tries = 0;
    set.color[11:6] = set.color[5:0] ^ 6'h15;
    set.color[17:12] = set.color[5:0] ^ 6'h2A;
    commit(set);
    allow_truncation = 1;
    throttle = 0;
    gap_low = 0;
    gap_high = 1;
    send_lead();
    ready_mode = 2;
    plan = tied_plan(set);
    send_plan(plan);
    while (low_reported < 0 || high_reported < 0 || high - low > 1) begin
      transfer_list streams [PATH_COUNT];
      transfer_list first = new();
      longint close_cycle = last_close_cycle;
      int final_index = 2 * (TRUNCATION_WORDS - 1 - plan.words()) + 1;
      int offset;
      int reported;
      model.window_candidates(ranked);
      if (low_reported < 0)
        offset = low;
      else if (high_reported < 0)
        offset = high;
      else
        offset = (low + high) >>> 1;
      tries++;
      next = tied_plan(set);
      next.mark_overlaps();
      next.render(rng);
      plan_table[next.id] = next;
      new_lists(streams);
      for (int path = 0; path < PATH_COUNT; path++)
        path_transfers(next, rng, path, 0, streams[path]);
      for (int i = 0; i < final_index; i++)
        first.items.push_back(streams[0].items[i]);
      send_stream(first);
      while (cycle < close_cycle + 12000)
        next_cycle();
      offer_at(offset, streams[0].items[final_index]);
      drain();
      reported = int'(last_end_word[51:48]);
      if (last_end_word[53] !== 1'b1)
        fail($sformatf("try at offset %0d was not truncated: %s", offset, word_text(last_end_word)));
      if (verbose)
        $display("truncation try %0d at offset %0d: %0d reported", tries, offset, reported);
      if (low_reported < 0) begin
        low_reported = reported;
      end else if (high_reported < 0) begin
        high_reported = reported;
        boundary_ranked = ranked;
        if (high_reported == low_reported) begin
          low -= 6;
          high += 6;
          low_reported = -1;
          high_reported = -1;
        end
      end else if (reported == low_reported) begin
        low = offset;
      end else begin
        high = offset;
        boundary_ranked = ranked;
      end
      if (tries > 12) begin
        fail("no boundary between truncation and candidate start within the tries");
        break;
      end
      ready_mode = (low_reported >= 0 && high_reported >= 0 && high - low <= 1) ? 0 : 2;
      for (int i = 0; i <= final_index; i++)
        void'(streams[0].items.pop_front());
      send_stream(interleave(rng, streams));
      plan = next;
    end
    if (high_reported != low_reported + 1)
      fail($sformatf("truncation tries reported %0d and %0d candidates", low_reported, high_reported));
    else if (boundary_ranked.size() <= high_reported - 1 || boundary_ranked[low_reported].parity_ok !== 1'b1 ||
             sector_color(set, boundary_ranked[low_reported].sector) ==
             sector_color(set, boundary_ranked[low_reported - 1].sector))
      fail("the candidate held at the truncation boundary does not follow a sector of another color code");
    ready_mode = 0;
    send_tail();
    drain();
  endtask

  task automatic run_threshold();
    config_t set = random_set(0, 0, 12, 12);
    window_plan plan;
    int below;
    commit(set);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    send_lead();
    send_plan(random_plan(set));

    set.threshold = 8'd255;
    commit(set);
    send_plan(clean_plan(set));

    // all-zero samples around one burst give a zero floor
    set.threshold = 8'(rng.range(16, 255));
    commit(set);
    plan = new_plan();
    plan.noise = 0.0;
    begin
      int sector = rng.range(0, 2);
      int delay = rng.range(100, 219);
      int phase = rng.range(0, 1);
      burst item = plan.add_burst(rng, sector, delay, phase, 6'h0, 5000.0, 1);
      item.color = sector_color(set, item.sector);
      item.must_report = 1;
    end
    send_plan(plan);

    // energy just beyond hypothesis 439
    set.threshold = 8'd32;
    commit(set);
    plan = new_plan();
    void'(plan.add_burst(rng, 0, 220, 0, sector_color(set, 0), 5000.0, 1));
    void'(plan.add_burst(rng, 1, 220, 1, sector_color(set, 1), 5000.0, 1));
    void'(plan.add_burst(rng, 2, 221, rng.range(0, 1), sector_color(set, 2), 5000.0, 1));
    send_plan(plan);
    plan = new_plan();
    void'(plan.add_burst(rng, 0, 219, 1, sector_color(set, 0), 5000.0, 1));
    void'(plan.add_burst(rng, 1, 220, 1, sector_color(set, 1), 5000.0, 2));
    plan.bursts[0].must_report = 1;
    send_plan(plan);

    // weak bursts in strong noise keep soft values and quality inside their limits
    set.threshold = 8'd0;
    commit(set);
    drain();
    below = quality_below_limit;
    repeat (4) begin
      plan = new_plan();
      plan.noise = 200.0;
      for (int sector = 0; sector < 3; sector++)
        for (int i = 0; i < 4; i++)
          void'(plan.add_burst(rng, sector, rng.range(0, 219), rng.range(0, 1), sector_color(set, sector),
                               real'(rng.range(300, 1500)), rng.range(1, 3)));
      send_plan(plan);
    end
    send_tail();
    drain();
    if (quality_below_limit - below < 12)
      fail($sformatf("weak bursts gave %0d candidates with quality below 255", quality_below_limit - below));
  endtask

  task automatic run_malformed();
    config_t set = random_set(48, 96, 12, 12);
    window_plan plan;
    transfer_list streams [PATH_COUNT];
    transfer_list merged;
    commit(set);
    gap_low = 0;
    gap_high = 2;
    garbage_when_idle = 1;
    send_lead();

    // paths 6 and 7 in between
    plan = clean_plan(set);
    plan.mark_overlaps();
    plan.render(rng);
    plan_table[plan.id] = plan;
    new_lists(streams);
    for (int path = 0; path < PATH_COUNT; path++)
      path_transfers(plan, rng, path, 1, streams[path]);
    merged = interleave(rng, streams);
    add_bad_paths(merged, 12);
    send_stream(merged);
    wait_status(2, 1, "BAD_PATH");

    // lost TLAST: path 1 misses this window and the next
    plan = random_plan(set);
    plan.fault[1] = PATH_LOST_LAST;
    plan.expect_missing = 6'b000010;
    send_plan(plan, 1);
    plan = random_plan(set);
    plan.expect_missing = 6'b000010;
    send_plan(plan, 1);

    plan = clean_plan(set);
    plan.fault[3] = PATH_SILENT;
    plan.expect_missing = 6'b001000;
    foreach (plan.bursts[i])
      plan.bursts[i].must_report = plan.bursts[i].sector != 1;
    send_plan(plan, 1);

    plan = random_plan(set);
    plan.fault[4] = PATH_SHORT_SLOT;
    plan.fault[5] = PATH_LONG_SLOT;
    plan.expect_missing = 6'b110000;
    send_plan(plan, 1);

    plan = random_plan(set);
    plan.fault[0] = PATH_ODD_SLOT;
    plan.expect_missing = 6'b000001;
    send_plan(plan, 1);

    plan = random_plan(set);
    plan.fault[2] = PATH_NO_MARK;
    plan.expect_missing = 6'b000100;
    send_plan(plan, 1);

    // shortest and longest accepted slots
    plan = clean_plan(set);
    plan.symbols[0] = 155;
    plan.symbols[1] = 158;
    plan.expect_present = 6'b111111;
    send_plan(plan, 1);

    // a marked second slot starts a new pair, so this plan forms no window
    plan = random_plan(set);
    plan.second_mark = 1;
    send_plan(plan, 1);
    plan = clean_plan(set);
    plan.expect_present = 6'b111111;
    send_plan(plan, 1);

    // rst_n released in the middle of a marked slot: that window is never formed
    plan = random_plan(set);
    fork
      send_plan(plan);
      begin
        int start = accepted_count;
        wait (accepted_count >= start + event_rng.range(60, 600));
        #(1.3);
        core_reset_in_traffic(event_rng.range(80, 200), 0);
      end
    join
    plan = clean_plan(set);
    plan.expect_number = 0;
    plan.expect_present = 6'b111111;
    send_plan(plan, 1);
    send_tail();
    drain();
  endtask

  task automatic run_resets();
    config_t set = random_set(48, 96, 12, 12);
    config_t readback;
    window_plan plan;
    commit(set);
    gap_low = 0;
    gap_high = 2;
    send_lead();
    send_plan(clean_plan(set));

    // rst_n alone while a window is processed and the next one arrives
    plan = clean_plan(set);
    fork
      send_plan(plan);
      begin
        int start = accepted_count;
        wait (accepted_count >= start + event_rng.range(500, 2500));
        #(1.3);
        core_reset_in_traffic(0.0, 1);
      end
    join
    read_config(readback);
    if (readback !== committed_set)
      fail("configuration read back after rst_n differs from the committed one");
    send_plan(clean_plan(readback));
    send_plan(clean_plan(readback));

    // presetn alone while a window is processed; that window still reports
    plan = clean_plan(readback);
    send_plan(plan);
    plan = random_plan(readback);
    fork
      send_plan(plan);
      begin
        int start = accepted_count;
        wait (accepted_count >= start + event_rng.range(100, 1500));
        #(2.1);
        apb_reset_in_traffic(event_rng.range(80, 200), 1);
        check_reset_values();
        set = random_set(48, 96, 12, 12, event_rng);
        commit(set);
        hold_budget = -1;
      end
    join
    send_plan(clean_plan(set));
    send_plan(clean_plan(set));
    send_tail();
    drain();
  endtask

  // random traffic, then a reset of the given kind at a random moment; afterwards a checked window
  task automatic reset_from_random_state(int kind, ref config_t set);
    ready_mode = 1;
    ready_percent = rng.range(20, 90);
    allow_overrun = 1;
    allow_truncation = 1;
    throttle = rng.chance(50);
    fork
      for (int i = 0; i < 2; i++)
        send_plan(random_plan(set), 1);
      begin
        int start = accepted_count;
        wait (accepted_count >= start + event_rng.range(10, 6000));
        #(real'(event_rng.range(0, 86)) / 10.0);
        case (kind)
          0: core_reset_in_traffic(RESET_MINIMUM_NS, 0);
          1: apb_reset_in_traffic(RESET_MINIMUM_NS, 0);
          default: both_resets(RESET_MINIMUM_NS);
        endcase
        if (kind != 0) begin
          set = random_set(32, 96, 12, 12, event_rng);
          commit(set);
          hold_budget = -1;
        end
      end
    join
    ready_mode = 0;
    drain();
    allow_overrun = 0;
    allow_truncation = 0;
    throttle = 1;
    send_lead();
    send_plan(clean_plan(set));
  endtask

  task automatic run_reset_lengths();
    config_t set = random_set(32, 96, 12, 12);
    commit(set);
    gap_low = 0;
    gap_high = 2;
    send_lead();
    for (int kind = 0; kind < 3; kind++)
      reset_from_random_state(kind, set);
    send_tail();
    drain();

    // a reset that starts in each clk cycle of a configuration transfer
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 36; offset++) begin
        set = random_set(32, 96, 12, 12);
        start_commit(set);
        repeat (offset) @(posedge clk);
        #(1.7);
        case (kind)
          0: begin
            rst_n = 0;
            core_reset_asserted();
            #(RESET_MINIMUM_NS);
            rst_n = 1;
          end
          1: begin
            presetn = 0;
            #(RESET_MINIMUM_NS);
            presetn = 1;
          end
          default: begin
            rst_n = 0;
            presetn = 0;
            core_reset_asserted();
            #(RESET_MINIMUM_NS);
            rst_n = 1;
            presetn = 1;
          end
        endcase
        repeat (30) @(posedge pclk);
        if (kind == 0) begin
          wait_commit_done();
          model.receive_config(set);
        end else begin
          wait_commit_done();
          committed_set = '0;
          model.receive_config(committed_set);
          commit(set);
        end
        wait_status(3, 1, "ACTIVE_ENABLE after a reset during a transfer");
        if (offset % 8 == 0) begin
          config_t readback;
          read_config(readback);
          if (readback !== set)
            fail("configuration read back after a reset during a transfer differs");
        end
      end
    send_lead();
    send_plan(clean_plan(set));
    send_plan(clean_plan(set));
    send_tail();
    drain();
  endtask

  task automatic check_registers();
    logic [31:0] color;
    repeat (10) @(posedge pclk);
    apb_expect(STATUS, 32'h2);
    apb_write(COLOR, 32'hFFFFFFFF);
    apb_expect(COLOR, 32'h003F3F3F);
    apb_write(THRESHOLD, 32'hFFFFFFFF);
    apb_expect(THRESHOLD, 32'h000000FF);
    apb_write(LIMIT, 32'hFFFFFFFF);
    apb_expect(LIMIT, 32'h0000000F);
    apb_write(CONTROL, 32'hFFFFFEFF);
    apb_expect(CONTROL, 32'h00070001);

    // LOCK on byte lane 2 alone
    apb_write(CONTROL, 32'h00050000, 4'b0100);
    apb_expect(CONTROL, 32'h00050001);
    apb_write(CONTROL, 32'h00020000, 4'b1011);
    apb_expect(CONTROL, 32'h00050000);
    apb_write(CONTROL, 32'hFFFAFFFE, 4'b0100);
    apb_expect(CONTROL, 32'h00020000);
    apb_expect(STATUS, 32'h2);

    // byte strobes
    apb_write(COLOR, 32'h00152A15, 4'b0010);
    apb_expect(COLOR, 32'h003F2A3F);
    apb_write(COLOR, 32'h000A0000, 4'b0100);
    apb_expect(COLOR, 32'h000A2A3F);
    apb_write(COLOR, 32'h00000000, 4'b0000);
    apb_expect(COLOR, 32'h000A2A3F);
    apb_write(THRESHOLD, 32'h0000005A, 4'b1110);
    apb_expect(THRESHOLD, 32'h000000FF);
    apb_write(THRESHOLD, 32'h0000005A, 4'b0001);
    apb_expect(THRESHOLD, 32'h0000005A);

    // unmapped and read-only addresses
    apb_read(12'h01C, color, 1);
    if (color !== 0)
      fail($sformatf("unmapped address reads %08h", color));
    apb_read(12'hFFC, color, 1);
    apb_read(12'h100, color, 1);
    apb_write(12'h020, 32'hFFFFFFFF, 4'hF, 1);
    apb_write(STATUS, 32'hFFFFFFFF, 4'hF, 1);
    apb_write(WINDOWS, 32'hFFFFFFFF, 4'hF, 1);
    apb_write(ID, 32'h0, 4'hF, 1);
    apb_expect(STATUS, 32'h2);
    apb_expect(WINDOWS, 32'h0);
    apb_expect(ID, ID_VALUE);

    apb_write(CONTROL, 32'h0);
    apb_write(COLOR, 32'h0);
    apb_write(THRESHOLD, 32'h0);
    apb_write(LIMIT, 32'h0);
  endtask

  task automatic run_config();
    config_t first;
    config_t second;
    config_t third;
    config_t shadow;
    config_t readback;
    window_plan plan;
    int closed;
    check_registers();
    use_alternative = 1;
    first = random_set(48, 96, 12, 12);
    commit(first);
    apb_expect(CONTROL, 32'h1);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    send_lead();
    send_plan(clean_plan(first));

    // shadow writes during a window, one of them at its close
    second = random_set(48, 96, 12, 12);
    plan = clean_plan(first);
    closed = windows_closed;
    fork
      send_plan(plan);
      begin
        int start = accepted_count;
        wait (accepted_count >= start + 1000);
        write_shadows(second);
        wait (accepted_count >= start + 2 * plan.words() * 6 - 40);
        apb_write(CONTROL, 32'h1);
        wait (windows_closed > closed);
        write_shadows(second);
      end
    join
    commit(second);
    send_plan(clean_plan(second));

    // a commit near a window close: that window may use either set
    third = random_set(48, 96, 12, 12);
    third.color[11:0] = second.color[11:0];
    plan = clean_plan(second);
    foreach (plan.bursts[i])
      plan.bursts[i].must_report = plan.bursts[i].sector < 2;
    write_shadows(third);
    fork
      send_plan(plan);
      begin
        int start = accepted_count;
        logic [31:0] control = 32'h101;
        wait (accepted_count >= start + 2 * plan.words() * 6 - event_rng.range(0, 40));
        // the first model takes the set before the close, the other one after it
        alternative_set = third;
        alternative_pending = 1;
        apb_write(CONTROL, control);
        committed_set = third;
        model.receive_config(third);
        wait_commit_done();
      end
    join
    if (alternative_pending)
      fail("the window after the late commit never closed");
    send_plan(clean_plan(third));
    drain();
    use_alternative = 0;

    // commits while one is pending: the last shadow set wins
    second = random_set(48, 96, 12, 12);
    first = random_set(48, 96, 12, 12);
    start_commit(second);
    start_commit(first);
    wait_commit_done();
    model.receive_config(second);
    model.receive_config(first);
    send_plan(clean_plan(first));

    // uncommitted shadow writes then rst_n alone: the core gets the committed set
    drain();
    shadow = random_set(48, 96, 12, 12);
    write_shadows(shadow);
    apb_write(CONTROL, 32'h1);
    core_reset_in_traffic(150.0, 0);
    read_config(readback);
    if (readback !== shadow)
      fail("shadow registers changed across rst_n");
    send_lead();
    send_plan(clean_plan(first));
    send_plan(clean_plan(first));
    send_tail();
    drain();
  endtask

  task automatic run_stall();
    config_t set = random_set(64, 64, 12, 12);
    commit(set);
    gap_low = 0;
    gap_high = 1;
    throttle_samples = 280;
    require_all_bursts = 1;
    send_lead();
    for (int i = 0; i < 6; i++) begin
      // every other window sees its writes during candidate processing instead of correlation
      quiet_after_close = (i % 2 == 1) ? 3200 : 0;
      send_plan(clean_plan(set, 1 + i % 2));
    end
    quiet_after_close = 0;
    send_tail();
    drain();
  endtask

  task automatic run_random();
    config_t set = random_set(0, 160, 0, 15);
    commit(set);
    allow_overrun = 1;
    allow_truncation = 1;
    garbage_when_idle = 1;
    send_lead();
    for (int i = 0; i < 8; i++) begin
      window_plan plan = random_plan(set);
      int choice = rng.range(0, 99);
      gap_low = rng.range(0, 2);
      gap_high = gap_low + rng.range(0, 4);
      throttle = rng.chance(70);
      ready_mode = rng.chance(50) ? 1 : 0;
      ready_percent = rng.range(10, 95);
      plan.second_mark = rng.chance(20);
      for (int path = 0; path < PATH_COUNT; path++)
        if (rng.chance(8))
          plan.fault[path] = path_fault_t'(rng.range(1, 6));
      if (choice < 10) begin
        fork
          send_plan(plan, 1);
          begin
            int start = accepted_count;
            wait (accepted_count >= start + event_rng.range(10, 3000));
            #(1.1);
            core_reset_in_traffic(event_rng.range(80, 300), 0);
          end
        join
      end else if (choice < 18) begin
        fork
          send_plan(plan, 1);
          begin
            int start = accepted_count;
            wait (accepted_count >= start + event_rng.range(10, 3000));
            #(2.3);
            apb_reset_in_traffic(event_rng.range(80, 300), event_rng.chance(50));
            set = random_set(0, 160, 0, 15, event_rng);
            commit(set);
            hold_budget = -1;
          end
        join
      end else begin
        send_plan(plan, 1);
      end
      ready_mode = 0;
      // a new set only once this window has surely closed
      if (rng.chance(40)) begin
        send_tail();
        drain();
        set = random_set(0, 160, 0, 15);
        commit(set);
        send_lead();
      end
    end
    send_tail();
    drain();
  endtask

  // sector lock

  function automatic logic [31:0] control_word(config_t set, bit commit_bit);
    return {13'd0, set.lock, 7'd0, commit_bit, 7'd0, set.enable};
  endfunction

  // route 0 puts LOCK in the commit write, route 1 leaves lane 2 out of it so that the shadow is sent, and
  // route 2 strobes lane 2 over a shadow that differs
  task automatic commit_lock(config_t set, int route);
    logic [31:0] control = control_word(set, 1);
    write_shadows(set);
    case (route)
      1: begin
        apb_write(CONTROL, control_word(set, 0), 4'b0100);
        control[18:16] = ~set.lock;
        apb_write(CONTROL, control, 4'b0011);
      end
      2: begin
        apb_write(CONTROL, {13'd0, ~set.lock, 16'd0}, 4'b0100);
        apb_write(CONTROL, control, 4'b0111);
      end
      default: apb_write(CONTROL, control);
    endcase
    committed_set = set;
    wait_commit_done();
    apb_expect(CONTROL, control_word(set, 0));
    model.receive_config(set);
    if (use_alternative)
      model_alternative.receive_config(set);
  endtask

  // one window, lead to drain
  task automatic send_window(window_plan plan, bit fresh = 1);
    send_lead();
    send_stream(plan_transfers(plan, 0, fresh));
    send_tail();
    drain();
  endtask

  function automatic int sector_words(ref result_t words[$], input int sector);
    int count = 0;
    foreach (words[i])
      if (words[i][62:61] == 2'(sector))
        count++;
    return count;
  endfunction

  // locked window against the unlocked reference of the same samples
  task automatic check_against_reference(ref result_t reference[$], input result_t reference_end,
                                         input config_t set);
    result_t kept [$];
    int limit = set.limit > MAX_CANDIDATES ? MAX_CANDIDATES : int'(set.limit);
    int reported;
    foreach (reference[i])
      if (!set.lock[reference[i][62:61]])
        kept.push_back(reference[i]);
    reported = kept.size() < limit ? kept.size() : limit;
    if (last_end_word[47:44] != 4'(kept.size()) || last_end_word[51:48] != 4'(reported))
      fail($sformatf("lock %03b, limit %0d: FOUND %0d and REPORTED %0d, expected %0d and %0d from the reference",
                     set.lock, set.limit, last_end_word[47:44], last_end_word[51:48], kept.size(), reported));
    if (last_end_word[59:54] !== reference_end[59:54])
      fail($sformatf("lock %03b: MISSING %06b, the reference shows %06b", set.lock, last_end_word[59:54],
                     reference_end[59:54]));
    if (last_candidates.size() != reported) begin
      fail($sformatf("lock %03b, limit %0d: %0d candidate words, expected %0d", set.lock, set.limit,
                     last_candidates.size(), reported));
      return;
    end
    foreach (last_candidates[i])
      if (last_candidates[i][64:11] !== kept[i][64:11])
        fail($sformatf("lock %03b, rank %0d: %s, expected %s from the reference", set.lock, i,
                       word_text(last_candidates[i]), word_text(kept[i])));
  endtask

  // each lock and limit against the unlocked reference of the same samples, the second time with a silent
  // path in sector 1
  task automatic run_lock_sectors();
    config_t set = random_set(48, 48, 12, 12);
    logic [2:0] locks [6] = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b111, 3'b000};
    int limits [6] = '{12, 3, 12, 5, 15, 2};
    result_t reference [$];
    result_t reference_end;
    commit(set);
    gap_low = 0;
    gap_high = 2;
    for (int round = 0; round < 2; round++) begin
      window_plan plan = new_plan();
      add_clean_bursts(plan, set, 2, 0);
      if (round == 1) begin
        plan.fault[3] = PATH_SILENT;
        plan.expect_missing = 6'b001000;
      end
      foreach (locks[i]) begin
        set.lock = locks[i];
        set.limit = 4'(limits[i]);
        commit_lock(set, i % 3);
        send_window(plan, i == 0);
        if (i > 0) begin
          check_against_reference(reference, reference_end, set);
          continue;
        end
        reference = last_candidates;
        reference_end = last_end_word;
        for (int sector = 0; sector < 3; sector++)
          if (reference_end[55 + 2 * sector -: 2] == 2'b00 && sector_words(reference, sector) == 0)
            fail($sformatf("the reference window has no candidate in sector %0d", sector));
      end
    end
  endtask

  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // a pclk edge 1 to 2 ns after a clk edge, so that every try meets the two clocks in the same way
  task automatic align_to_clocks();
    do
      @(posedge pclk);
    while ($realtime - clk_rise_ns < 1.0 || $realtime - clk_rise_ns >= 2.0);
  endtask

  // The last sample of the window follows the commit of a new lock for sector 1 by offset clk cycles. The
  // second model lets the window take either lock, and taken tells which one it ran with.
  task automatic lock_close_try(int offset, ref config_t set, output bit taken);
    config_t next = set;
    window_plan plan = clean_plan(set);
    transfer_list stream;
    transfer_t closing;
    int closed;
    bit seen;
    logic [2:0] during;
    next.lock = set.lock ^ 3'b010;
    send_lead();
    stream = plan_transfers(plan);
    closing = stream.items.pop_back();
    send_stream(stream);
    closed = windows_closed;
    align_to_clocks();
    alternative_set = next;
    alternative_pending = 1;
    model.receive_config(next);
    fork
      apb_write(CONTROL, control_word(next, 1), 4'b0111);
      begin
        repeat (offset)
          next_cycle();
        s_axis_tdata = closing.data;
        s_axis_tuser = closing.user;
        s_axis_tlast = closing.last;
        s_axis_tvalid = 1;
        driven_item = closing;
        next_cycle();
        s_axis_tvalid = 0;
      end
    join
    committed_set = next;
    wait_commit_done();
    if (windows_closed != closed + 1 || alternative_pending)
      fail($sformatf("the held sample at offset %0d did not close the window", offset));
    if (locked_reads) begin
      int ends = end_words;
      read_settled_locked(during);
      if (end_words != ends)
        fail($sformatf("offset %0d: the window ended before LOCKED was read", offset));
    end
    send_tail();
    drain();
    taken = last_window_lock == next.lock;
    if (locked_reads) begin
      if (during !== last_window_lock)
        fail($sformatf("offset %0d: LOCKED read %03b while the window ran with lock %03b", offset, during,
                       last_window_lock));
      expect_locked(last_window_lock, $sformatf("after the window of offset %0d", offset));
    end
    seen = sector_words(last_candidates, 1) > 0;
    if (seen == (taken ? next.lock[1] : set.lock[1]))
      fail($sformatf("offset %0d: sector 1 %s candidates under lock %03b", offset, seen ? "gave" : "gave no",
                     taken ? next.lock : set.lock));
    if (verbose)
      $display("lock commit at offset %0d: the closing window ran with lock %03b", offset, last_window_lock);
    set = next;
  endtask

  // Tries at offsets 0 and 40 must keep and take the new lock at the close. Halving then finds the
  // boundary, and both of its sides are tried once more.
  task automatic run_lock_close();
    config_t set = random_set(48, 48, 12, 12);
    int low = 0;
    int high = 40;
    int confirmed = 0;
    bit taken;
    use_alternative = 1;
    commit(set);
    gap_low = 0;
    gap_high = 1;
    require_all_bursts = 1;
    for (int tries = 0; tries < 12; tries++) begin
      int offset;
      if (tries < 2)
        offset = tries == 0 ? low : high;
      else if (high - low > 1)
        offset = (low + high) / 2;
      else if (confirmed < 2) begin
        offset = confirmed == 0 ? low : high;
        confirmed++;
      end else
        break;
      lock_close_try(offset, set, taken);
      if (taken && offset <= low)
        fail($sformatf("a commit %0d cycles ahead of the closing sample was taken by that close", offset));
      else if (!taken && offset >= high)
        fail($sformatf("a commit %0d cycles ahead of the closing sample was not taken by that close", offset));
      else if (taken)
        high = offset;
      else
        low = offset;
    end
    if (high - low != 1 || confirmed != 2)
      fail($sformatf("no boundary found between offsets %0d and %0d", low, high));
    $display("lock commit against the window close: kept at offset %0d, taken at offset %0d", low, high);

    // the window after a try runs with the new lock
    use_alternative = 0;
    send_window(clean_plan(set));
    if (last_window_lock !== set.lock)
      fail($sformatf("the window after the last try ran with lock %03b, expected %03b", last_window_lock,
                     set.lock));
    if (locked_reads)
      expect_locked(set.lock, "after the window that follows the last try");
  endtask

  // sector 0 correlates for ceil(220 / LANES) * (LANES + 40) cycles, at least 260 at any LANES
  localparam int SECTOR_CORRELATION_CYCLES = 260;

  task automatic run_lock_in_process();
    config_t set = random_set(48, 48, 12, 12);
    window_plan plan;
    int closed;
    int ends;
    int overruns;
    result_t reference [$];
    result_t reference_end;
    commit(set);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    send_lead();

    // commit during correlation of sector 0: sectors 1 and 2 still run unlocked
    plan = clean_plan(set, 2);
    closed = windows_closed;
    fork
      send_plan(plan);
      begin
        logic [2:0] started = set.lock;
        wait (windows_closed > closed);
        ends = end_words;
        set.lock = 3'b110;
        commit(set);
        if (end_words != ends)
          fail("the window in process sent its end-of-window word before the lock commit completed");
        if (locked_reads) begin
          expect_locked(started, "while the window in process runs after a commit of lock 110");
          if (end_words != ends)
            fail("the window in process ended before LOCKED was read");
        end
      end
    join
    send_plan(clean_plan(set, 2));
    send_tail();
    drain();
    if (last_window_lock !== 3'b110)
      fail($sformatf("the window after the commit ran with lock %03b, expected 110", last_window_lock));
    if (locked_reads)
      expect_locked(3'b110, "after the window that follows the commit");

    // commit while a window waits on the result stream; the next close is an overrun and the one after it
    // takes the lock
    set.lock = 3'b001;
    commit(set);
    send_lead();
    gap_low = 3;
    gap_high = 4;
    throttle = 0;
    allow_overrun = 1;
    allow_truncation = 1;
    overruns = overruns_seen;
    closed = windows_closed;
    fork
      begin
        send_plan(workload_plan(set));
        send_plan(random_plan(set));
      end
      begin
        wait (windows_closed > closed);
        ready_mode = 2;
        set.lock = 3'b100;
        commit(set);
        wait (windows_closed > closed + 1);
        if (locked_reads)
          expect_locked(3'b001, "after an overrun close, with lock 100 committed");
        ready_mode = 0;
      end
    join
    gap_low = 0;
    gap_high = 2;
    throttle = 1;
    send_plan(clean_plan(set, 2));
    send_tail();
    drain();
    if (overruns_seen != overruns + 1)
      fail($sformatf("%0d overruns behind the held window, expected 1", overruns_seen - overruns));
    if (last_window_lock !== 3'b100)
      fail($sformatf("the window after the overrun ran with lock %03b, expected 100", last_window_lock));
    if (locked_reads)
      expect_locked(3'b100, "after the window that follows the overrun");

    // ENABLE 0 and lock 110 in one commit during correlation of sector 0: the enable falls at once, the window
    // in process keeps its lock and reports sectors 1 and 2, and no window closes while disabled
    allow_overrun = 0;
    allow_truncation = 0;
    set.lock = 3'b000;
    commit(set);
    send_lead();
    plan = clean_plan(set, 2);
    closed = windows_closed;
    fork
      send_plan(plan);
      begin
        wait (windows_closed > closed);
        ends = end_words;
        set.enable = 0;
        set.lock = 3'b110;
        commit(set);
        if (cycle > last_close_cycle + SECTOR_CORRELATION_CYCLES)
          fail($sformatf("the commit of ENABLE 0 completed %0d cycles after the close, sector 0 may be done",
                         cycle - last_close_cycle));
        wait_status(3, 0, "ACTIVE_ENABLE low while a window is in process");
        if (end_words != ends)
          fail("the window in process sent its end-of-window word before ACTIVE_ENABLE read 0");
        if (locked_reads) begin
          expect_locked(3'b000, "while the window in process runs after ENABLE 0 with lock 110");
          if (end_words != ends)
            fail("the window in process ended before LOCKED was read");
        end
      end
    join
    send_plan(random_plan(set));
    send_tail();
    drain();
    reference = last_candidates;
    reference_end = last_end_word;
    if (last_window_lock !== 3'b000)
      fail($sformatf("the window in process when ENABLE fell ran with lock %03b, expected 000", last_window_lock));
    for (int sector = 1; sector < 3; sector++)
      if (sector_words(reference, sector) == 0)
        fail($sformatf("sector %0d of the window in process gave no candidate after ENABLE 0 with lock 110", sector));
    // a close would reach WINDOWS within a status transfer
    repeat (50) @(posedge pclk);
    if (windows_closed != closed + 1)
      fail($sformatf("%0d windows closed while disabled", windows_closed - closed - 1));
    apb_expect(WINDOWS, {16'h0, 16'(windows_closed)});
    if (locked_reads)
      expect_locked(3'b000, "while disabled with lock 110 received");

    // ENABLE 1 with lock 110: the first window after it, the same samples again, against the window in process
    set.enable = 1;
    commit(set);
    send_window(plan, 0);
    if (windows_closed != closed + 2)
      fail($sformatf("%0d windows closed after the enable rose, expected 1", windows_closed - closed - 1));
    if (last_window_lock !== 3'b110)
      fail($sformatf("the first window after the enable rose ran with lock %03b, expected 110", last_window_lock));
    if (sector_words(last_candidates, 0) == 0)
      fail("sector 0 gave no candidate in the first window after the enable rose");
    check_against_reference(reference, reference_end, set);
    if (locked_reads)
      expect_locked(3'b110, "after the first window once the enable rose");
  endtask

  // locks under result backpressure
  task automatic run_lock_backpressure();
    config_t set = random_set(32, 128, 4, 12);
    commit(set);
    gap_low = 0;
    gap_high = 1;
    ready_mode = 1;
    allow_overrun = 1;
    allow_truncation = 1;
    garbage_when_idle = 1;
    send_lead();
    for (int i = 0; i < 8; i++) begin
      window_plan plan = i % 2 == 0 ? workload_plan(set) : random_plan(set);
      gap_high = rng.range(1, 3);
      ready_percent = rng.range(5, 60);
      throttle = rng.chance(40);
      fork
        send_plan(plan, 1);
        begin
          int start = accepted_count;
          wait (accepted_count >= start + event_rng.range(100, 1200));
          set.lock = 3'(event_rng.next());
          set.limit = 4'(event_rng.range(2, 12));
          commit(set);
        end
      join
    end
    send_tail();
    drain();
    ready_mode = 0;
    if (truncations_seen == 0)
      fail("the backpressure truncated no window");
  endtask

  // Either reset comes some clk cycles after the commit of a lock, at the last offset long after its
  // transfer, so that the lock waits in the core. After rst_n the set sent again brings the lock back from
  // the first window; after presetn the reset values, with no sector locked, replace it until another lock
  // is committed.
  task automatic run_lock_resets();
    config_t set = random_set(48, 96, 12, 12);
    logic [2:0] locks [4] = '{3'b011, 3'b100, 3'b010, 3'b101};
    int offsets [4] = '{0, 9, 27, 400};
    commit(set);
    gap_low = 0;
    gap_high = 2;
    require_all_bursts = 1;
    for (int kind = 0; kind < 2; kind++)
      foreach (offsets[i]) begin
        config_t pending = set;
        config_t readback;
        window_plan plan = clean_plan(set);
        pending.lock = locks[i];
        start_commit(pending);
        repeat (offsets[i]) @(posedge clk);
        #(1.7);
        if (kind == 0) begin
          rst_n = 0;
          core_reset_asserted();
        end else begin
          presetn = 0;
        end
        #(RESET_MINIMUM_NS);
        rst_n = 1;
        presetn = 1;
        repeat (30) @(posedge pclk);
        wait_commit_done();
        if (kind == 1) begin
          apb_expect(CONTROL, 32'h0);
          committed_set = '0;
          model.receive_config(committed_set);
          pending.lock = ~locks[i];
          start_commit(pending);
          wait_commit_done();
        end
        set = pending;
        model.receive_config(set);
        wait_status(3, 1, "ACTIVE_ENABLE after a reset with a lock pending");
        read_config(readback);
        if (readback !== set)
          fail($sformatf("%s %0d cycles after a lock commit: configuration read back differs",
                         kind == 0 ? "rst_n" : "presetn", offsets[i]));
        plan.expect_number = kind == 0 ? 0 : -1;
        send_window(plan);
        if (last_window_lock !== set.lock)
          fail($sformatf("%s %0d cycles after a lock commit: the next window ran with lock %03b, expected %03b",
                         kind == 0 ? "rst_n" : "presetn", offsets[i], last_window_lock, set.lock));
      end
  endtask

  // LOCKED

  // LOCKED once every snapshot older than the request has been replaced. The reads are made by this one
  // process, because the simulator of the sign-off copies a task into every place that calls it, and each
  // copy of an APB read lengthens the bench's build.
  bit locked_request = 0;
  logic [2:0] locked_shown;

  initial forever begin
    logic [31:0] status;
    realtime settled;
    wait (locked_request);
    settled = $realtime + locked.age_ns;
    while ($realtime < settled)
      @(posedge pclk);
    apb_read(STATUS, status);
    if (status[1] !== 1'b1)
      fail("STATUS shows CORE_RUNNING low where LOCKED is read");
    locked_shown = status[6:4];
    locked_request = 0;
  end

  task automatic read_settled_locked(output logic [2:0] value);
    locked_request = 1;
    wait (!locked_request);
    value = locked_shown;
  endtask

  task automatic expect_locked(logic [2:0] value, string what);
    logic [2:0] shown;
    read_settled_locked(shown);
    if (shown !== value)
      fail($sformatf("LOCKED reads %03b %s, expected %03b", shown, what, value));
  endtask

  // Kind 0 is rst_n, 1 presetn and 2 both. rst_n alone is held two pclk cycles longer, for a read whose
  // setup phase falls on the second, third or fourth pclk edge (read_edge 0 to 2) after it, where CORE_RUNNING
  // falls and the snapshot is cleared. STATUS is read again in the first pclk cycle after the release, and
  // the model takes the set that the reset leaves to the core.
  task automatic reset_with_first_read(int kind, int read_edge);
    hold_budget = kind == 1 ? -1 : 1;
    if (kind == 0) begin
      fork
        begin
          rst_n = 0;
          core_reset_asserted();
          #(RESET_MINIMUM_NS + 2.0 * PCLK_PERIOD_NS);
        end
        begin
          logic [31:0] status;
          repeat (read_edge) @(posedge pclk);
          apb_read(STATUS, status);
        end
      join
    end else begin
      if (kind == 2) begin
        rst_n = 0;
        core_reset_asserted();
      end
      presetn = 0;
      #(RESET_MINIMUM_NS);
    end
    if (kind == 1)
      hold_budget = 0;
    rst_n = 1;
    presetn = 1;
    first_apb_access(STATUS, 32'h0);
    if (kind == 0) begin
      repeat (12) @(posedge clk);
      wait_status(3, committed_set.enable, "the resent ACTIVE_ENABLE");
      hold_budget = -1;
    end else begin
      repeat (40) @(posedge pclk);
      wait_status(1, 1, "CORE_RUNNING after the reset");
      wait_status(3, 0, "ACTIVE_ENABLE low after the reset");
      committed_set = '0;
    end
    model.receive_config(committed_set);
  endtask

  // lead, plans and tail as one stream, so that the bench's build holds one copy of the driver for them
  function automatic transfer_list joined_stream(bit lead, window_plan plans [$], bit tail);
    transfer_list stream = new();
    transfer_list streams [PATH_COUNT];
    if (lead) begin
      new_lists(streams);
      for (int path = 0; path < PATH_COUNT; path++)
        lead_transfers(rng, path, rng.range(1, 9), streams[path]);
      stream.items = interleave(rng, streams).items;
    end
    foreach (plans[i])
      stream.items = {stream.items, plan_transfers(plans[i]).items};
    if (tail) begin
      window_plan plan = new(0, rng);
      new_lists(streams);
      plan.render(rng);
      for (int path = 0; path < PATH_COUNT; path++)
        slot_transfers(plan, rng, path, 0, 40, 1, 0, 0, 0, streams[path]);
      stream.items = {stream.items, interleave(rng, streams).items};
    end
    return stream;
  endfunction

  // Each reset comes while a window with a new lock is in process and the next one arrives. After rst_n or
  // both resets LOCKED reads 0 until the first close; after presetn it shows the lock of the window in
  // process until the next close, also once another lock has been committed.
  task automatic run_locked_resets();
    config_t set = random_set(48, 96, 12, 12);
    logic [2:0] locks [3] = '{3'b101, 3'b011, 3'b110};
    logic [2:0] core_lock = 3'b000;
    gap_low = 0;
    gap_high = 2;
    for (int kind = 0; kind < 3; kind++) begin
      int closed = windows_closed;
      set.lock = locks[kind];
      commit_lock(set, kind);
      expect_locked(core_lock, "after the commit of a new lock, before the next close");
      fork
        send_stream(joined_stream(1, '{clean_plan(set), clean_plan(set)}, 0));
        begin
          int start;
          wait (windows_closed > closed);
          core_lock = set.lock;
          expect_locked(core_lock, "while the first window with the new lock is in process");
          start = accepted_count;
          wait (accepted_count >= start + event_rng.range(100, 1200));
          #(1.3);
          if (waiting_windows() == 0)
            fail("no window in process at the reset");
          reset_with_first_read(kind, event_rng.range(0, 2));
          if (kind != 1)
            core_lock = 3'b000;
          expect_locked(core_lock, $sformatf("after reset kind %0d in traffic", kind));
          if (kind != 0) begin
            set = random_set(48, 96, 12, 12, event_rng);
            set.lock = ~locks[kind];
            commit_lock(set, 0);
            hold_budget = -1;
            expect_locked(core_lock, $sformatf("after reset kind %0d and a commit, before the next close", kind));
          end
        end
      join
      send_stream(joined_stream(0, '{clean_plan(set)}, 1));
      drain();
      core_lock = set.lock;
      expect_locked(core_lock, $sformatf("after the first window since reset kind %0d", kind));
    end
  endtask

  // A presetn pulse leaves the status handshake in one state: the core side waits with its request high,
  // since the APB side holds its acknowledge low. Released at the same point between the clocks, the
  // handshake then runs the same way in every try, so a reset that starts offset clk cycles later meets the
  // same cycle of a status transfer each time. The offsets span more than a whole transfer. Each try first
  // puts a lock into the core with a window of one-sample slots, whose sectors are all missing. A phase
  // releases the pulse that many pclk cycles after the alignment, each 2.61 ns later against clk.
  localparam int STATUS_TRANSFER_CYCLES = 36;

  task automatic run_locked_transfer_resets(int first_phase, int last_phase, int kinds);
    config_t set = random_set(32, 96, 12, 12);
    for (int phase = first_phase; phase <= last_phase; phase++)
      for (int kind = 0; kind < kinds; kind++)
        for (int offset = 0; offset < STATUS_TRANSFER_CYCLES; offset++) begin
          logic [2:0] lock = 3'(1 + (kind + offset) % 7);
          transfer_list stream;
          set.lock = lock;
          commit_lock(set, offset % 3);
          stream = joined_stream(1, '{}, 0);
          stream.items = {stream.items, short_windows(1).items};
          send_stream(stream);
          drain();
          expect_locked(lock, "after a window of one-sample slots");
          align_to_clocks();
          repeat (phase) @(posedge pclk);
          #(DRIVE_DELAY_NS);
          presetn = 0;
          #(RESET_MINIMUM_NS);
          presetn = 1;
          committed_set = '0;
          repeat (offset) @(posedge clk);
          #(1.7);
          reset_with_first_read(kind, offset % 3);
          hold_budget = -1;
          expect_locked(kind == 1 ? lock : 3'b000, $sformatf("after reset kind %0d at offset %0d", kind, offset));
        end
  endtask

  // presetn falls a delay after the pclk edge at which a commit raises the configuration request, first 1 to
  // 9 ns, while the core may be sampling the rise, then across the rest of the transfer; each phase starts
  // the commit one pclk cycle later against clk. The block must take the zero set and then the commit again.
  // A delay of whole pclk periods would meet a pclk edge, where the bench's own checks race the reset.
  localparam real COMMIT_RESET_DELAYS_NS [20] = '{1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 13.0, 17.0, 25.0,
                                                  33.0, 47.0, 66.0, 86.0, 105.0, 125.0, 150.0, 175.0};
  localparam int COMMIT_RESET_PHASES = 7;

  task automatic run_commit_resets();
    config_t set;
    window_plan plan;
    for (int phase = 0; phase < COMMIT_RESET_PHASES; phase++)
      foreach (COMMIT_RESET_DELAYS_NS[i]) begin
        set = random_set(32, 96, 12, 12);
        set.lock = 3'(rng.next());
        align_to_clocks();
        repeat (phase) @(posedge pclk);
        start_commit(set);
        // the control write's access phase ended at the last edge, the request rises at this one
        @(posedge pclk);
        #(COMMIT_RESET_DELAYS_NS[i]);
        apb_reset_in_traffic(RESET_MINIMUM_NS, 0);
        commit(set);
        hold_budget = -1;
        wait_status(3, 1, "ACTIVE_ENABLE after presetn during a configuration transfer");
      end

    // back to work with the last set
    plan = clean_plan(set);
    plan.expect_present = 6'b111111;
    require_all_bursts = 1;
    send_stream(joined_stream(1, '{plan}, 1));
    drain();
  endtask

  // Path 0 takes a stray s_axis_tlast inside the window, on sample 14 of its second slot or on sample 3, 14
  // or 30 of its first slot (numbered from 1 over both slots), and the sample after it carries no mark. Its
  // pair is complete but not accepted, so it starts no count of 32 samples: the window closes when the other
  // paths end their second slots, with path 0 missing and the bursts of sectors 1 and 2 reported.
  localparam int STRAY_LAST_SAMPLES [4] = '{2 * 156 + 14, 3, 14, 30};

  // a one-sample slot on every path, then both slots, one sample of each path in turn from path 0; only the
  // first sample of a slot carries the mark
  function automatic transfer_list stray_last_stream(window_plan plan, int stray);
    transfer_list streams [PATH_COUNT];
    transfer_list stream = new();
    new_lists(streams);
    plan.mark_overlaps();
    plan.render(rng);
    plan_table[plan.id] = plan;
    for (int path = 0; path < PATH_COUNT; path++) begin
      lead_transfers(rng, path, 1, streams[path]);
      path_transfers(plan, rng, path, 0, streams[path]);
    end

    // interleaved one sample of each path in turn, marks cleared after each slot's first sample
    for (int i = 0; i < streams[0].items.size(); i++)
      for (int path = 0; path < PATH_COUNT; path++) begin
        transfer_t item = streams[path].items[i];
        if (i >= 2)
          item.user[3] = 1'b0;
        if (path == 0 && i == stray)
          item.last = 1'b1;
        stream.items.push_back(item);
      end
    return stream;
  endfunction

  task automatic run_stray_last();
    config_t set = random_set(48, 48, 12, 12);
    commit(set);
    throttle = 0;
    require_all_bursts = 1;
    foreach (STRAY_LAST_SAMPLES[i]) begin
      window_plan plan = new_plan();
      int closed = windows_closed;
      int ends = end_words;
      plan.symbols = '{156, 156};
      plan.expect_missing = 6'b000001;
      plan.expect_present = 6'b111110;
      for (int sector = 0; sector < 3; sector++) begin
        burst item = plan.add_burst(rng, sector, 8, rng.range(0, 1), sector_color(set, sector),
                                    real'(rng.range(4000, 6000)), 1);
        item.must_report = sector > 0;
        if (item.must_report)
          bursts_required++;
      end
      send_stream(stray_last_stream(plan, STRAY_LAST_SAMPLES[i]));
      drain();

      // one window, path 0 missing, both bursts of sectors 1 and 2 decoded
      if (windows_closed != closed + 1 || end_words != ends + 1)
        fail($sformatf("stray s_axis_tlast on sample %0d of path 0: %0d windows closed and %0d ended, expected 1",
                       STRAY_LAST_SAMPLES[i], windows_closed - closed, end_words - ends));
      if (last_end_word[64] !== 1'b1 || last_end_word[59:54] !== 6'b000001)
        fail($sformatf("stray s_axis_tlast on sample %0d of path 0: %s, expected MISSING 000001",
                       STRAY_LAST_SAMPLES[i], word_text(last_end_word)));
      for (int sector = 1; sector < 3; sector++) begin
        burst item = plan.bursts[sector];
        int hits = 0;
        foreach (last_candidates[j])
          if (last_candidates[j][62:52] == {2'(sector), 8'(item.delay), 1'(item.phase)} &&
              last_candidates[j][27:20] == item.data && last_candidates[j][19] === 1'b1)
            hits++;
        if (hits != 1)
          fail($sformatf("stray s_axis_tlast on sample %0d of path 0: burst of sector %0d at delay 8 phase %0d %s",
                         STRAY_LAST_SAMPLES[i], sector, item.phase,
                         $sformatf("with data %02h decoded %0d times with PARITY_OK", item.data, hits)));
      end
    end
  endtask

  // A short pair outside any window: one path sends a marked slot of two samples and then a slot of two
  // samples, one sample every other cycle, so that its pair is complete, not accepted and closes no window.
  // After 700 idle cycles a clean window follows on every path: slots of 312 samples, the paths in turn
  // with one idle cycle between transfers, and the path of the short pair sends each sample a number of
  // rounds behind the others. That path drops the short pair when it ends the window's first slot, so the
  // window closes once it completes the window's pair, with every path present and the burst of each
  // sector decoded. The short pair goes to each path in turn, and on each path the lag runs from 1 to 24
  // samples.
  localparam int SHORT_PAIR_MAX_LAG = 24;
  localparam int SHORT_PAIR_IDLE_CYCLES = 700;

  function automatic transfer_list short_pair_stream(int path);
    transfer_list stream = new();
    for (int i = 0; i < 4; i++) begin
      transfer_t item;
      item.data = noise_word(rng, 24.0);
      item.user[2:0] = 3'(path);
      item.user[3] = i == 0;
      item.last = i == 1 || i == 3;
      item.pair_end = 0;
      item.plan = 0;
      stream.items.push_back(item);
    end
    return stream;
  endfunction

  // one sample of each path in turn, each transfer in two cycles; the late path sends its sample
  // i - lag in the round of the others' sample i, and a round keeps the slot of a path with nothing to send
  task automatic send_rounds(transfer_list streams [PATH_COUNT], int late_path, int lag);
    int rounds = 0;
    for (int path = 0; path < PATH_COUNT; path++)
      if (streams[path].items.size() + (path == late_path ? lag : 0) > rounds)
        rounds = streams[path].items.size() + (path == late_path ? lag : 0);
    next_cycle();
    for (int round = 0; round < rounds; round++)
      for (int path = 0; path < PATH_COUNT; path++) begin
        int index = round - (path == late_path ? lag : 0);
        if (index >= 0 && index < streams[path].items.size())
          send_transfer(streams[path].items[index]);
        else begin
          drive_idle();
          repeat (2) next_cycle();
        end
      end
    drive_idle();
  endtask

  task automatic run_short_pair();
    config_t set = random_set(48, 48, 12, 12);
    transfer_list streams [PATH_COUNT];
    commit(set);
    throttle = 0;
    gap_low = 1;
    gap_high = 1;
    require_all_bursts = 1;

    // a slot boundary on every path
    new_lists(streams);
    for (int path = 0; path < PATH_COUNT; path++)
      lead_transfers(rng, path, 1, streams[path]);
    send_rounds(streams, 0, 0);

    for (int late_path = 0; late_path < PATH_COUNT; late_path++)
      for (int lag = 1; lag <= SHORT_PAIR_MAX_LAG; lag++) begin
        window_plan plan = clean_plan(set);
        int closed = windows_closed;
        int ends = end_words;
        string what = $sformatf("short pair on path %0d, %0d samples behind", late_path, lag);
        plan.symbols = '{156, 156};
        plan.expect_missing = 6'b000000;
        plan.expect_present = 6'b111111;
        foreach (plan.bursts[i])
          bursts_required++;

        send_stream(short_pair_stream(late_path));
        if (windows_closed != closed)
          fail($sformatf("%s: the short pair closed a window", what));
        repeat (SHORT_PAIR_IDLE_CYCLES)
          next_cycle();

        plan.mark_overlaps();
        plan.render(rng);
        plan_table[plan.id] = plan;
        new_lists(streams);
        for (int path = 0; path < PATH_COUNT; path++)
          path_transfers(plan, rng, path, 0, streams[path]);
        send_rounds(streams, late_path, lag);
        drain();

        // one window, every path present, the burst of each sector decoded once
        if (windows_closed != closed + 1 || end_words != ends + 1)
          fail($sformatf("%s: %0d windows closed and %0d ended, expected 1", what, windows_closed - closed,
                         end_words - ends));
        if (last_end_word[64] !== 1'b1 || last_end_word[59:54] !== 6'b000000)
          fail($sformatf("%s: %s, expected MISSING 000000", what, word_text(last_end_word)));
        foreach (plan.bursts[i]) begin
          burst item = plan.bursts[i];
          int hits = 0;
          foreach (last_candidates[j])
            if (last_candidates[j][62:52] == {2'(item.sector), 8'(item.delay), 1'(item.phase)} &&
                last_candidates[j][27:20] == item.data && last_candidates[j][19] === 1'b1)
              hits++;
          if (hits != 1)
            fail($sformatf("%s: burst of sector %0d at delay %0d phase %0d with data %02h decoded %0d times %s",
                           what, item.sector, item.delay, item.phase, item.data, hits, "with PARITY_OK"));
        end
      end
  endtask

  // WINDOWS and the window number of each end-of-window word count closed windows in 16 bits, so bit 15 is
  // first set by window 32,768. Windows of one-sample slots on the six paths in turn close every 24 cycles,
  // one transfer every other cycle, which gives each path one sample in twelve cycles, 59 in any 700. The
  // core processes one such window in about 160 cycles, and those that close meanwhile each give an
  // overrun word. WINDOWS and STATUS are read below, at and above that close.
  localparam int WINDOW_COUNT_TOP = 32768;
  localparam int WINDOW_COUNT_MORE = 341;

  task automatic expect_windows(int count, string what);
    if (windows_closed != count)
      fail($sformatf("%0d windows closed %s, expected %0d", windows_closed, what, count));
    check_counters();
  endtask

  task automatic run_window_count();
    config_t set = random_set();
    commit(set);
    throttle = 0;
    gap_low = 1;
    gap_high = 1;
    allow_overrun = 1;
    send_lead();
    send_stream(short_windows(WINDOW_COUNT_TOP - 1));
    drain();
    expect_windows(WINDOW_COUNT_TOP - 1, "below bit 15");
    send_stream(short_windows(1));
    drain();
    expect_windows(WINDOW_COUNT_TOP, "at bit 15");
    send_stream(short_windows(WINDOW_COUNT_MORE));
    drain();
    expect_windows(WINDOW_COUNT_TOP + WINDOW_COUNT_MORE, "above bit 15");
  endtask

  // Each run is made by a process of its own, started by its number. The simulator of the sign-off copies
  // every task into the process that calls it, and a process that called every run was built as one
  // function, in over half an hour.
  int run_request = -1;

  function automatic int run_number(string name);
    case (name)
      "workload": return 0;
      "backpressure": return 1;
      "hold": return 2;
      "delays": return 3;
      "ranking": return 4;
      "threshold": return 5;
      "malformed": return 6;
      "resets": return 7;
      "reset_lengths": return 8;
      "config": return 9;
      "stall": return 10;
      "random": return 11;
      "lock_sectors": return 12;
      "lock_close", "locked_close": return 13;
      "lock_in_process", "locked_in_process": return 14;
      "lock_backpressure": return 15;
      "lock_resets": return 16;
      "locked_resets": return 17;
      "locked_transfer_resets": return 18;
      "crossing_resets": return 19;
      "stray_last": return 20;
      "short_pair": return 21;
      "window_count": return 22;
      default: return -1;
    endcase
  endfunction

  initial forever begin
    wait (run_request == 0);
    run_workload();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 1);
    run_backpressure();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 2);
    run_hold();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 3);
    run_delays();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 4);
    run_ranking();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 5);
    run_threshold();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 6);
    run_malformed();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 7);
    run_resets();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 8);
    run_reset_lengths();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 9);
    run_config();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 10);
    run_stall();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 11);
    run_random();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 12);
    run_lock_sectors();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 13);
    run_lock_close();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 14);
    run_lock_in_process();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 15);
    run_lock_backpressure();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 16);
    run_lock_resets();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 17);
    run_locked_resets();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 18);
    run_locked_transfer_resets(0, 0, 3);
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 19);
    begin
      // rst_n in each cycle of a status transfer at three more phases, then presetn in configuration
      // transfers
      run_locked_transfer_resets(1, 3, 1);
      run_commit_resets();
    end
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 20);
    run_stray_last();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 21);
    run_short_pair();
    run_request = -1;
  end

  initial forever begin
    wait (run_request == 22);
    run_window_count();
    run_request = -1;
  end

  // +test takes a list, whose runs follow one another in one simulation
  function automatic void split_names(string text, ref string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void clear_run_state();
    gap_low = 0;
    gap_high = 0;
    pace_ns = 0.0;
    pace_next_ns = 0.0;
    throttle = 1;
    throttle_samples = 280;
    hold_budget = -1;
    quiet_after_close = 0;
    last_close_cycle = 0;
    garbage_when_idle = 0;
    plan_table.delete();
    allow_overrun = 0;
    allow_truncation = 0;
    processed_seen = 0;
    full_windows = 0;
    worst_latency = 0;
    bursts_checked = 0;
    bursts_required = 0;
    require_all_bursts = 0;
    parity_hits.delete();
    ready_mode = 0;
    ready_percent = 100;
    last_end_word = '0;
    end_words = 0;
    quality_below_limit = 0;
    dropped_windows = 0;
    use_alternative = 0;
    alternative_pending = 0;
    alternative_set = '0;
    committed_set = '0;
    last_window_lock = '0;
    last_candidates.delete();
    locked_reads = 0;
  endfunction

  // both resets between the runs of a list
  task automatic restart();
    rst_n = 0;
    presetn = 0;
    core_reset_asserted();
    clear_run_state();
  endtask

  task automatic start_run(string name, int unsigned base_seed);
    test_name = name;
    seed = base_seed;
    foreach (name[i])
      seed = seed * 31 + int'(name[i]);
    watchdog_ns = $realtime + ((name == "short_pair" || name == "window_count") ? 3.0e7 :
                               (name == "workload" || name == "random") ? 6.0e6 : 3.0e6);
    rng = new(seed);
    event_rng = new(seed ^ 32'h3C3C9876);
    apb_rng = new(seed ^ 32'h6B6B4321);
    bus_rng = new(seed ^ 32'h5A5A1234);
    ready_rng = new(seed ^ 32'h0F0F7777);
    model = new();
    model_alternative = new();
    $display("run %s, seed %0d, clk period %0.3f ns", name, seed, clk_period_ns);
    power_on();
    // a status transfer takes about six cycles of each clock, and a read can show a snapshot that was
    // loaded one transfer and a crossing before it; sixteen of each leave a margin
    locked = new(16.0 * (clk_period_ns + PCLK_PERIOD_NS));
    check_reset_values();
    apb_expect(WINDOWS, 32'h0);
  endtask

  initial begin
    string names [$];
    int unsigned base_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    base_seed = seed;
    split_names(test_name, names);
    if (names.size() == 0)
      fail("no run named in +test");
    foreach (names[index]) begin
      if (index > 0)
        restart();
      start_run(names[index], base_seed);
      case (names[index])
        "lock_close", "lock_in_process": locked_reads = 0;
        "locked_close", "locked_in_process": locked_reads = 1;
        default: ;
      endcase
      run_request = run_number(names[index]);
      if (run_request < 0)
        fail($sformatf("unknown test %s", names[index]));
      else
        wait (run_request < 0);
      end_run();
    end
    finish_run();
  end

endmodule
