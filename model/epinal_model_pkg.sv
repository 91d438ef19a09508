package epinal_model_pkg;

  typedef struct packed {
    logic [2:0]  lock;
    logic        enable;
    logic [17:0] color;
    logic [7:0]  threshold;
    logic [3:0]  limit;
  } config_t;

  typedef logic [64:0] result_t;

  typedef struct {
    int          sector;
    int          hypothesis;
    logic [31:0] energy;
    logic [31:0] floor_value;
    logic [23:0] ratio;
    logic [7:0]  data;
    logic        parity_ok;
    logic [7:0]  quality;
  } candidate_t;

  localparam int PATHS = 6;
  localparam int SECTORS = 3;
  localparam int MEMORY_WORDS = 512;
  localparam int WINDOW_WORDS = 320;
  localparam int HYPOTHESES = 440;
  localparam int BLOCKS = 13;
  localparam int LIST_ENTRIES = 4;
  localparam int MAX_CANDIDATES = 12;
  localparam int FIRST_CODED_BIT = 49;
  localparam int LAST_CODED_BIT = 84;
  localparam int LAST_BURST_BIT = 87;
  localparam logic [40:0] SYNC_SEQUENCE = 41'b01001011011111111001100110101010001111000;
  localparam logic [7:0] HEAD_BITS = 8'b00111010;

  localparam logic [31:0] ID_VALUE = 32'h41424405;

  // 12-bit samples by branch, phase, window word and component (0: I, 1: Q)
  typedef int sector_samples_t [2][2][WINDOW_WORDS][2];

  // correlations by branch, hypothesis and component
  typedef int correlation_t [2][HYPOTHESES][2];

  // taps by branch, t + 2 and component
  typedef int taps_t [2][5][2];

  typedef int autocorrelation_t [1:4];
  typedef int filter_output_t [FIRST_CODED_BIT:LAST_BURST_BIT];
  typedef int soft_t [36];

  typedef struct {
    int          hypothesis;
    logic [31:0] energy;
  } peak_t;

  typedef struct {
    int          count;
    peak_t       entry [LIST_ENTRIES];
    logic [31:0] floor_value;
  } sector_list_t;

  // helpers

  function automatic int saturate(longint value, int low, int high);
    if (value < longint'(low))
      return low;
    if (value > longint'(high))
      return high;
    return int'(value);
  endfunction

  function automatic int sync_bit(int k);
    return int'(SYNC_SEQUENCE[40 - k]);
  endfunction

  function automatic int burst_head_bit(int n);
    if (n < 8)
      return int'(HEAD_BITS[7 - n]);
    return sync_bit(n - 8);
  endfunction

  // y * conj(r(k)) with r(k) = j^k (1 - 2 s(k))
  function automatic void multiply_reference(input int y_re, input int y_im, input int k,
                                             output int product_re, output int product_im);
    case (k % 4)
      0: begin product_re = y_re;  product_im = y_im;  end
      1: begin product_re = y_im;  product_im = -y_re; end
      2: begin product_re = -y_re; product_im = -y_im; end
      default: begin product_re = -y_im; product_im = y_re; end
    endcase
    if (SYNC_SEQUENCE[40 - k]) begin
      product_re = -product_re;
      product_im = -product_im;
    end
  endfunction

  // Re(j^-n * z)
  function automatic longint rotated_real(longint z_re, longint z_im, int n);
    case (n % 4)
      0: return z_re;
      1: return z_im;
      2: return -z_re;
      default: return -z_im;
    endcase
  endfunction

  function automatic int bit_length(int value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int sample_component(logic [63:0] word, int phase, int component);
    logic [15:0] value = word[32 * phase + 16 * component +: 16];
    return int'($signed(value)) >>> 4;
  endfunction

  // coding

  function automatic logic [5:0] parity_bits(logic [7:0] data);
    logic [5:0] remainder = '0;
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = data[7 - i] ^ remainder[5];
      remainder = remainder << 1;
      if (feedback)
        remainder = remainder ^ 6'b101111;
    end
    return ~remainder;
  endfunction

  function automatic logic [17:0] coder_input(logic [7:0] data, logic [5:0] color);
    logic [17:0] bits = '0;
    logic [5:0] parity = parity_bits(data);
    for (int k = 0; k < 8; k++)
      bits[17 - k] = data[7 - k];
    for (int k = 0; k < 6; k++)
      bits[9 - k] = parity[5 - k] ^ color[5 - k];
    return bits;
  endfunction

  function automatic logic [35:0] encode_burst_bits(logic [7:0] data, logic [5:0] color);
    logic [17:0] bits = coder_input(data, color);
    logic [35:0] coded;
    logic c [-4:17];
    for (int k = -4; k < 0; k++)
      c[k] = 1'b0;
    for (int k = 0; k < 18; k++)
      c[k] = bits[17 - k];
    for (int k = 0; k < 18; k++) begin
      coded[35 - 2 * k] = c[k] ^ c[k - 3] ^ c[k - 4];
      coded[34 - 2 * k] = c[k] ^ c[k - 1] ^ c[k - 3] ^ c[k - 4];
    end
    return coded;
  endfunction

  // detection

  function automatic void correlate_sector(input sector_samples_t samples, output correlation_t correlation);
    int product_re;
    int product_im;
    for (int branch = 0; branch < 2; branch++)
      for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
        int delay = hypothesis / 2;
        int phase = hypothesis % 2;
        int sum_re = 0;
        int sum_im = 0;
        for (int k = 0; k < 41; k++) begin
          multiply_reference(samples[branch][phase][delay + 8 + k][0], samples[branch][phase][delay + 8 + k][1], k,
                             product_re, product_im);
          sum_re += product_re;
          sum_im += product_im;
        end
        correlation[branch][hypothesis][0] = sum_re;
        correlation[branch][hypothesis][1] = sum_im;
      end
  endfunction

  function automatic logic [31:0] energy_of(int c0_re, int c0_im, int c1_re, int c1_im);
    longint sum = longint'(c0_re) * c0_re + longint'(c0_im) * c0_im + longint'(c1_re) * c1_re + longint'(c1_im) * c1_im;
    return 32'(sum >> 3);
  endfunction

  function automatic logic [23:0] ratio_of(logic [31:0] energy, logic [31:0] floor_value);
    longint quotient;
    if (floor_value == 0)
      return 24'hFFFFFF;
    quotient = (longint'(energy) * 256) / longint'(floor_value);
    if (quotient > longint'(24'hFFFFFF))
      return 24'hFFFFFF;
    return 24'(quotient);
  endfunction

  // floor and sorted peak list of one sector, after the threshold test; a locked sector lists no peak
  function automatic void detect_sector(input sector_samples_t samples, input logic [7:0] threshold,
                                        input bit locked, output sector_list_t list);
    correlation_t correlation;
    logic [31:0] energy [-1:HYPOTHESES];
    longint block_sum;
    longint least_sum;
    int kept;

    correlate_sector(samples, correlation);
    energy[-1] = 0;
    energy[HYPOTHESES] = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      energy[h] = energy_of(correlation[0][h][0], correlation[0][h][1], correlation[1][h][0], correlation[1][h][1]);

    least_sum = -1;
    for (int block = 0; block < BLOCKS; block++) begin
      block_sum = 0;
      for (int h = 32 * block; h < 32 * block + 32; h++)
        block_sum += longint'(energy[h]);
      if (least_sum < 0 || block_sum < least_sum)
        least_sum = block_sum;
    end
    list.floor_value = 32'(least_sum >> 5);

    list.count = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      int position;
      if (locked || !(energy[h] > energy[h - 1] && energy[h] >= energy[h + 1]))
        continue;
      if (list.count == LIST_ENTRIES && energy[h] <= list.entry[LIST_ENTRIES - 1].energy)
        continue;
      position = 0;
      while (position < list.count && list.entry[position].energy >= energy[h])
        position++;
      for (int i = LIST_ENTRIES - 1; i > position; i--)
        list.entry[i] = list.entry[i - 1];
      list.entry[position].hypothesis = h;
      list.entry[position].energy = energy[h];
      if (list.count < LIST_ENTRIES)
        list.count++;
    end

    kept = 0;
    for (int i = 0; i < list.count; i++)
      if (longint'(list.entry[i].energy) * 16 > longint'(threshold) * longint'(list.floor_value))
        list.entry[kept++] = list.entry[i];
    list.count = kept;
  endfunction

  // candidate processing

  function automatic void channel_taps(input sector_samples_t samples, input int hypothesis,
                                       output taps_t taps, output int exponent);
    int delay = hypothesis / 2;
    int phase = hypothesis % 2;
    int largest = 0;
    int product_re;
    int product_im;
    taps_t raw;
    for (int branch = 0; branch < 2; branch++)
      for (int t = -2; t <= 2; t++) begin
        int sum_re = 0;
        int sum_im = 0;
        for (int k = 0; k < 41; k++) begin
          int word = delay + 8 + k + t;
          multiply_reference(samples[branch][phase][word][0], samples[branch][phase][word][1], k,
                             product_re, product_im);
          sum_re += product_re;
          sum_im += product_im;
        end
        raw[branch][t + 2][0] = sum_re;
        raw[branch][t + 2][1] = sum_im;
        for (int component = 0; component < 2; component++) begin
          int value = raw[branch][t + 2][component];
          int magnitude = value < 0 ? -value : value;
          if (magnitude > largest)
            largest = magnitude;
        end
      end
    exponent = bit_length(largest) > 7 ? bit_length(largest) - 7 : 0;
    for (int branch = 0; branch < 2; branch++)
      for (int t = 0; t < 5; t++)
        for (int component = 0; component < 2; component++)
          taps[branch][t][component] = raw[branch][t][component] >>> exponent;
  endfunction

  function automatic void autocorrelation(input taps_t taps, output autocorrelation_t c);
    for (int l = 1; l <= 4; l++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      longint rotated;
      for (int branch = 0; branch < 2; branch++)
        for (int t = -2; t <= 2 - l; t++) begin
          int a_re = taps[branch][t + 2][0];
          int a_im = taps[branch][t + 2][1];
          int b_re = taps[branch][t + l + 2][0];
          int b_im = taps[branch][t + l + 2][1];
          sum_re += a_re * b_re + a_im * b_im;
          sum_im += a_re * b_im - a_im * b_re;
        end
      rotated = rotated_real(sum_re, sum_im, l);
      c[l] = saturate((rotated * 25) >>> 11, -255, 255);
    end
  endfunction

  function automatic void matched_filter(input sector_samples_t samples, input int hypothesis, input taps_t taps,
                                         input int exponent, output filter_output_t u);
    int delay = hypothesis / 2;
    int phase = hypothesis % 2;
    for (int n = FIRST_CODED_BIT; n <= LAST_BURST_BIT; n++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      for (int branch = 0; branch < 2; branch++)
        for (int t = -2; t <= 2; t++) begin
          int g_re = taps[branch][t + 2][0];
          int g_im = taps[branch][t + 2][1];
          int y_re = samples[branch][phase][delay + n + t][0];
          int y_im = samples[branch][phase][delay + n + t][1];
          sum_re += g_re * y_re + g_im * y_im;
          sum_im += g_re * y_im - g_im * y_re;
        end
      u[n] = saturate(rotated_real(sum_re, sum_im, n) >>> (exponent + 1), -1023, 1023);
    end
  endfunction

  function automatic bit metric_better(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference = a - b;
    return !difference[15] && difference != 0;
  endfunction

  function automatic void equalize(input filter_output_t u, input autocorrelation_t c,
                                   output soft_t soft_values, output logic [7:0] quality);
    logic [15:0] metric [16];
    logic [15:0] next [16];
    int increment [16];
    int magnitude_sum = 0;

    for (int s = 0; s < 16; s++) begin
      metric[s] = (s == 8) ? 16'd0 : 16'(-8192);
      increment[s] = 0;
      for (int l = 1; l <= 4; l++)
        increment[s] += s[l - 1] ? -c[l] : c[l];
    end

    for (int n = FIRST_CODED_BIT; n <= LAST_BURST_BIT; n++) begin
      for (int state = 0; state < 16; state++) begin
        bit new_bit = state[0];
        int oldest_zero = state >> 1;
        int oldest_one = oldest_zero + 8;
        int lambda_zero = new_bit ? increment[oldest_zero] - u[n] : u[n] - increment[oldest_zero];
        int lambda_one = new_bit ? increment[oldest_one] - u[n] : u[n] - increment[oldest_one];
        logic [15:0] candidate_zero = metric[oldest_zero] + 16'(lambda_zero);
        logic [15:0] candidate_one = metric[oldest_one] + 16'(lambda_one);
        next[state] = metric_better(candidate_one, candidate_zero) ? candidate_one : candidate_zero;
      end
      metric = next;

      if (n >= FIRST_CODED_BIT + 3 && n - 3 <= LAST_CODED_BIT) begin
        logic [15:0] best_zero = metric[0];
        logic [15:0] best_one = metric[8];
        logic [15:0] difference;
        for (int s = 1; s < 8; s++) begin
          if (metric_better(metric[s], best_zero))
            best_zero = metric[s];
          if (metric_better(metric[s + 8], best_one))
            best_one = metric[s + 8];
        end
        difference = best_zero - best_one;
        soft_values[n - 3 - FIRST_CODED_BIT] = saturate(longint'($signed(difference)) >>> 5, -15, 15);
      end
    end

    for (int i = 0; i < 36; i++)
      magnitude_sum += soft_values[i] < 0 ? -soft_values[i] : soft_values[i];
    quality = (magnitude_sum / 2 > 255) ? 8'd255 : 8'(magnitude_sum / 2);
  endfunction

  function automatic void decode(input soft_t soft_values, input logic [5:0] color,
                                 output logic [7:0] data, output logic parity_ok);
    int metric [16];
    int next [16];
    bit decision [18][16];
    logic [17:0] bits;
    int state;

    for (int s = 0; s < 16; s++)
      metric[s] = (s == 0) ? 0 : -512;

    for (int k = 0; k < 18; k++) begin
      for (int s = 0; s < 16; s++) begin
        int best = 0;
        for (int oldest = 0; oldest < 2; oldest++) begin
          int previous = (s >> 1) + 8 * oldest;
          bit v0 = s[0] ^ previous[2] ^ previous[3];
          bit v1 = s[0] ^ previous[0] ^ previous[2] ^ previous[3];
          int first = v0 ? -soft_values[2 * k] : soft_values[2 * k];
          int second = v1 ? -soft_values[2 * k + 1] : soft_values[2 * k + 1];
          int candidate = metric[previous] + first + second;
          if (oldest == 0 || candidate > best) begin
            best = candidate;
            decision[k][s] = oldest[0];
          end
        end
        next[s] = best;
      end
      metric = next;
    end

    state = 0;
    for (int k = 17; k >= 0; k--) begin
      bits[17 - k] = state[0];
      state = (state >> 1) + 8 * int'(decision[k][state]);
    end

    data = bits[17:10];
    parity_ok = (bits[9:4] ^ color) == parity_bits(data);
  endfunction

  function automatic void process_candidate(input sector_samples_t samples, input int hypothesis,
                                            input logic [5:0] color, output logic [7:0] data,
                                            output logic parity_ok, output logic [7:0] quality);
    taps_t taps;
    int exponent;
    autocorrelation_t c;
    filter_output_t u;
    soft_t soft_values;
    channel_taps(samples, hypothesis, taps, exponent);
    autocorrelation(taps, c);
    matched_filter(samples, hypothesis, taps, exponent, u);
    equalize(u, c, soft_values, quality);
    decode(soft_values, color, data, parity_ok);
  endfunction

  // whole core

  typedef enum int {
    PAIR_HUNT,
    PAIR_FIRST,
    PAIR_SECOND
  } pair_state_t;

  class epinal_model;

    int window_number;
    logic [5:0] window_missing;

    config_t active_config;
    config_t received_config;
    bit bad_path;

    logic [63:0] memory [PATHS][MEMORY_WORDS];
    int word_count [PATHS];
    bit have_even [PATHS];
    logic [31:0] even_sample [PATHS];
    bit slot_start [PATHS];
    int slot_samples [PATHS];
    pair_state_t pair_state [PATHS];
    int pair_base [PATHS];
    bit first_accepted [PATHS];
    bit complete [PATHS];
    bit complete_accepted [PATHS];
    int complete_base [PATHS];
    int since_complete [PATHS];

    int window_count;
    int window_base [PATHS];
    config_t window_config;
    candidate_t ranked [$];
    int found;

    function new();
      foreach (memory[path, address])
        memory[path][address] = '0;
      core_reset();
    endfunction

    function void core_reset();
      active_config = '0;
      received_config = '0;
      bad_path = 1'b0;
      window_count = 0;
      window_number = -1;
      window_missing = '0;
      found = 0;
      ranked.delete();
      for (int path = 0; path < PATHS; path++) begin
        word_count[path] = 0;
        have_even[path] = 1'b0;
        even_sample[path] = '0;
        slot_start[path] = 1'b0;
        slot_samples[path] = 0;
        pair_state[path] = PAIR_HUNT;
        pair_base[path] = 0;
        first_accepted[path] = 1'b0;
        complete[path] = 1'b0;
        complete_accepted[path] = 1'b0;
        complete_base[path] = 0;
        since_complete[path] = 0;
        window_base[path] = 0;
      end
    endfunction

    function void stop_pairing();
      for (int path = 0; path < PATHS; path++) begin
        pair_state[path] = PAIR_HUNT;
        complete[path] = 1'b0;
        since_complete[path] = 0;
      end
    endfunction

    function void receive_config(config_t set);
      received_config = set;
      if (set.enable != active_config.enable) begin
        active_config = set;
        if (!set.enable)
          stop_pairing();
      end
    endfunction

    function void write_word(int path, logic [63:0] word);
      memory[path][word_count[path] % MEMORY_WORDS] = word;
      word_count[path]++;
    endfunction

    function bit push_sample(logic [31:0] data, logic [3:0] user, logic last);
      int path = int'(user[2:0]);
      bit mark = user[3];
      bit starting;
      bit all_complete;
      bit late;

      if (path >= PATHS) begin
        bad_path = 1'b1;
        return 1'b0;
      end

      // pairing at the slot start
      starting = slot_start[path];
      slot_start[path] = last;
      if (starting)
        slot_samples[path] = 0;
      slot_samples[path]++;
      if (complete[path])
        since_complete[path]++;
      if (active_config.enable && starting && mark) begin
        pair_state[path] = PAIR_FIRST;
        pair_base[path] = word_count[path] % MEMORY_WORDS;
      end

      // packing
      if (have_even[path]) begin
        write_word(path, {data, even_sample[path]});
        have_even[path] = 1'b0;
      end else if (last)
        write_word(path, {32'd0, data});
      else begin
        have_even[path] = 1'b1;
        even_sample[path] = data;
      end

      // slot end
      if (active_config.enable && last) begin
        bit accepted = slot_samples[path] % 2 == 0 && slot_samples[path] >= 310 && slot_samples[path] <= 316;
        if (pair_state[path] == PAIR_FIRST) begin
          first_accepted[path] = accepted;
          pair_state[path] = PAIR_SECOND;
          // a complete pair that was not accepted is dropped when a newer pair ends its first slot
          if (complete[path] && !complete_accepted[path]) begin
            complete[path] = 1'b0;
            since_complete[path] = 0;
          end
        end else if (pair_state[path] == PAIR_SECOND) begin
          complete[path] = 1'b1;
          complete_accepted[path] = first_accepted[path] && accepted;
          complete_base[path] = pair_base[path];
          since_complete[path] = 0;
          pair_state[path] = PAIR_HUNT;
        end
      end

      // close conditions
      all_complete = 1'b1;
      late = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        if (!complete[p])
          all_complete = 1'b0;
        if (complete[p] && complete_accepted[p] && since_complete[p] >= 32)
          late = 1'b1;
      end
      if (active_config.enable && (all_complete || late)) begin
        close_window();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void close_window();
      for (int path = 0; path < PATHS; path++) begin
        window_missing[path] = !(complete[path] && complete_accepted[path]);
        window_base[path] = complete_base[path];
        // a first slot in progress belongs to the next window
        if (window_missing[path] && pair_state[path] == PAIR_SECOND)
          pair_state[path] = PAIR_HUNT;
        complete[path] = 1'b0;
        since_complete[path] = 0;
      end
      active_config = received_config;
      window_config = active_config;
      window_number = window_count % 65536;
      window_count++;
      process_window();
    endfunction

    function void sector_samples(int sector, output sector_samples_t samples);
      for (int branch = 0; branch < 2; branch++)
        for (int word = 0; word < WINDOW_WORDS; word++) begin
          logic [63:0] value = memory[2 * sector + branch][(window_base[2 * sector + branch] + word) % MEMORY_WORDS];
          for (int phase = 0; phase < 2; phase++)
            for (int component = 0; component < 2; component++)
              samples[branch][phase][word][component] = sample_component(value, phase, component);
        end
    endfunction

    function bit ranks_before(candidate_t a, candidate_t b);
      if (a.ratio != b.ratio)
        return a.ratio > b.ratio;
      if (a.sector != b.sector)
        return a.sector < b.sector;
      return a.hypothesis < b.hypothesis;
    endfunction

    function void process_window();
      sector_samples_t samples [SECTORS];
      sector_list_t list;
      candidate_t entry;

      ranked.delete();
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (window_missing[2 * sector] || window_missing[2 * sector + 1])
          continue;
        sector_samples(sector, samples[sector]);
        detect_sector(samples[sector], window_config.threshold, window_config.lock[sector], list);
        for (int i = 0; i < list.count; i++) begin
          int position = 0;
          entry.sector = sector;
          entry.hypothesis = list.entry[i].hypothesis;
          entry.energy = list.entry[i].energy;
          entry.floor_value = list.floor_value;
          entry.ratio = ratio_of(list.entry[i].energy, list.floor_value);
          entry.data = '0;
          entry.parity_ok = 1'b0;
          entry.quality = '0;
          while (position < ranked.size() && !ranks_before(entry, ranked[position]))
            position++;
          ranked.insert(position, entry);
        end
      end
      found = ranked.size();

      foreach (ranked[i]) begin
        logic [5:0] color = window_config.color[6 * ranked[i].sector +: 6];
        process_candidate(samples[ranked[i].sector], ranked[i].hypothesis, color,
                          ranked[i].data, ranked[i].parity_ok, ranked[i].quality);
      end
    endfunction

    function int limit();
      return int'(window_config.limit) > MAX_CANDIDATES ? MAX_CANDIDATES : int'(window_config.limit);
    endfunction

    function result_t candidate_word(candidate_t entry);
      logic [63:0] word;
      word[63] = 1'b0;
      word[62:61] = 2'(entry.sector);
      word[60:53] = 8'(entry.hypothesis / 2);
      word[52] = entry.hypothesis[0];
      word[51:28] = entry.ratio;
      word[27:20] = entry.data;
      word[19] = entry.parity_ok;
      word[18:11] = entry.quality;
      word[10:0] = 11'(window_number);
      return {1'b0, word};
    endfunction

    function result_t end_word(bit truncated, bit overrun, int reported);
      logic [63:0] word = '0;
      word[63] = 1'b1;
      if (!overrun) begin
        word[59:54] = window_missing;
        word[53] = truncated;
        word[51:48] = 4'(reported);
        word[47:44] = 4'(found);
      end
      word[52] = overrun;
      word[15:0] = 16'(window_number);
      return {1'b1, word};
    endfunction

    function void window_words(output result_t words[$]);
      int reported = found < limit() ? found : limit();
      words.delete();
      for (int i = 0; i < reported; i++)
        words.push_back(candidate_word(ranked[i]));
      words.push_back(end_word(1'b0, 1'b0, reported));
    endfunction

    // words of the window when only the first reported candidates were sent
    function void truncated_words(int reported, output result_t words[$]);
      words.delete();
      for (int i = 0; i < reported; i++)
        words.push_back(candidate_word(ranked[i]));
      words.push_back(end_word(1'b1, 1'b0, reported));
    endfunction

    function result_t overrun_word();
      return end_word(1'b0, 1'b1, 0);
    endfunction

    function void window_candidates(output candidate_t list[$]);
      list = ranked;
    endfunction

    function void debug_print();
      $display("window %0d missing %b found %0d limit %0d threshold %0d lock %b", window_number, window_missing, found,
               limit(), window_config.threshold, window_config.lock);
      foreach (ranked[i])
        $display("  rank %0d sector %0d h %0d energy %0d floor %0d ratio %0d data %02x parity %0b quality %0d", i,
                 ranked[i].sector, ranked[i].hypothesis, ranked[i].energy, ranked[i].floor_value, ranked[i].ratio,
                 ranked[i].data, ranked[i].parity_ok, ranked[i].quality);
    endfunction

  endclass

  // STATUS LOCKED

  // LOCKED is the lock that the sequencer loaded at its last close that was not an overrun. A close is known
  // to be an overrun only from its end-of-window word, so until then the lock of that close and the one
  // before it are both possible. A read shows a snapshot of the core that can be up to age_ns old, so any
  // lock held within that time before the read may be shown, and so may 0 for that time after the APB reset.
  // Locks are kept as sets, one bit a lock value.
  class locked_model;

    typedef struct {
      realtime at_ns;
      logic [7:0] locks;
    } shown_t;

    realtime age_ns;
    logic [7:0] settled;
    logic [7:0] open_closes [$];
    shown_t shown [$];

    function new(realtime age_ns);
      this.age_ns = age_ns;
      settled = 8'b1;
    endfunction

    function logic [7:0] core_locks();
      logic [7:0] locks = settled;
      foreach (open_closes[i])
        locks |= open_closes[i];
      return locks;
    endfunction

    local function void keep(realtime now, logic [7:0] locks);
      shown_t entry;
      entry.at_ns = now;
      entry.locks = locks;
      shown.push_back(entry);
    endfunction

    function void core_reset(realtime now);
      keep(now, core_locks());
      settled = 8'b1;
      open_closes.delete();
    endfunction

    function void apb_reset(realtime now);
      keep(now, 8'b1);
    endfunction

    // locks: the lock of the closing window, or both when it may run with either of two sets
    function void window_close(realtime now, logic [7:0] locks);
      keep(now, core_locks());
      open_closes.push_back(locks);
    endfunction

    // outcome of the oldest open close, in the order of the end-of-window words
    function void window_outcome(bit overrun, logic [7:0] locks);
      if (open_closes.size() == 0)
        return;
      if (!overrun)
        settled = locks != 0 ? locks : open_closes[0];
      void'(open_closes.pop_front());
    endfunction

    function logic [7:0] read_locks(realtime now, bit core_running);
      logic [7:0] locks;
      if (!core_running)
        return 8'b1;
      while (shown.size() > 0 && shown[0].at_ns < now - age_ns)
        void'(shown.pop_front());
      locks = core_locks();
      foreach (shown[i])
        locks |= shown[i].locks;
      return locks;
    endfunction

  endclass

endpackage
