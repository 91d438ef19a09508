package epinal_stimulus_pkg;

  localparam int PATH_COUNT = 6;
  localparam int BURST_BITS = 88;
  localparam logic [0:40] SYNC_BITS = 41'b01001011011111111001100110101010001111000;
  localparam logic [0:7] TAIL_BITS = 8'b00111010;

  // odd sample between two symbols of the linear model
  localparam real HALF_SYMBOL_GAIN = 0.6;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  user;
    logic        last;
    logic        pair_end;
    logic [15:0] plan;
  } transfer_t;

  class transfer_list;
    transfer_t items[$];
  endclass

  typedef enum int {
    PATH_NORMAL,
    PATH_SILENT,
    PATH_LOST_LAST,
    PATH_ODD_SLOT,
    PATH_SHORT_SLOT,
    PATH_LONG_SLOT,
    PATH_NO_MARK
  } path_fault_t;

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class random_source;
    local logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (32'(high - low) + 32'd1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function real gauss();
      real sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  // burst coding

  function automatic logic [5:0] burst_parity(logic [7:0] data);
    logic [13:0] dividend = '0;
    for (int k = 0; k < 8; k++)
      dividend[13 - k] = data[7 - k];
    for (int i = 13; i >= 6; i--)
      if (dividend[i])
        dividend[i -: 7] = dividend[i -: 7] ^ 7'b1101111;
    // p(0) is the coefficient of D^5
    return ~dividend[5:0];
  endfunction

  function automatic logic [0:35] burst_code(logic [7:0] data, logic [5:0] color);
    logic [5:0] parity = burst_parity(data);
    logic c [-4:17];
    logic [0:35] coded;
    for (int k = -4; k < 18; k++)
      c[k] = 1'b0;
    for (int k = 0; k < 8; k++)
      c[k] = data[7 - k];
    for (int k = 0; k < 6; k++)
      c[8 + k] = parity[5 - k] ^ color[5 - k];
    for (int k = 0; k < 18; k++) begin
      coded[2 * k] = c[k] ^ c[k - 3] ^ c[k - 4];
      coded[2 * k + 1] = c[k] ^ c[k - 1] ^ c[k - 3] ^ c[k - 4];
    end
    return coded;
  endfunction

  function automatic logic [0:BURST_BITS-1] burst_bits(logic [7:0] data, logic [5:0] color);
    logic [0:BURST_BITS-1] bits = '0;
    logic [0:35] coded = burst_code(data, color);
    bits[0:7] = TAIL_BITS;
    bits[8:48] = SYNC_BITS;
    bits[49:84] = coded;
    return bits;
  endfunction

  class burst;
    int sector;
    int delay;
    int phase;
    logic [7:0] data;
    logic [5:0] color;
    int taps = 1;
    real tap_re [2][3];
    real tap_im [2][3];
    // single tap and no other burst nearby: it must decode with PARITY_OK
    bit clean;
    bit must_report;
    int found;

    function void set_channel(random_source rng, real amplitude, int tap_count);
      taps = tap_count;
      for (int branch = 0; branch < 2; branch++)
        for (int t = 0; t < 3; t++) begin
          real angle = 6.283185307 * rng.uniform();
          real gain = 0.0;
          if (t == 0)
            gain = amplitude * (0.75 + 0.25 * rng.uniform());
          else if (t < tap_count)
            gain = amplitude * (0.15 + 0.25 * rng.uniform());
          tap_re[branch][t] = gain * $cos(angle);
          tap_im[branch][t] = gain * $sin(angle);
        end
    endfunction
  endclass

  class window_plan;
    int id;
    int symbols [2];
    path_fault_t fault [PATH_COUNT];
    bit second_mark;
    logic [5:0] expect_missing;
    logic [5:0] expect_present;
    int expect_number;
    burst bursts[$];
    real noise;
    int samples;
    // all paths in one array, path after path
    real sample_re [];
    real sample_im [];

    function new(int id, random_source rng);
      this.id = id;
      for (int slot = 0; slot < 2; slot++)
        symbols[slot] = rng.chance(50) ? 156 : 157;
      for (int path = 0; path < PATH_COUNT; path++)
        fault[path] = PATH_NORMAL;
      second_mark = 0;
      expect_missing = '0;
      expect_present = '0;
      expect_number = -1;
      noise = 32.0;
    endfunction

    function int words();
      return symbols[0] + symbols[1];
    endfunction

    function burst add_burst(random_source rng, int sector, int delay, int phase, logic [5:0] color,
                             real amplitude, int tap_count);
      burst item = new();
      item.sector = sector;
      item.delay = delay;
      item.phase = phase;
      item.data = 8'(rng.next());
      item.color = color;
      item.set_channel(rng, amplitude, tap_count);
      item.clean = tap_count == 1;
      item.must_report = 0;
      bursts.push_back(item);
      return item;
    endfunction

    // a burst is clean only if no other burst of its sector comes within reach of its reads
    function void mark_overlaps();
      foreach (bursts[i])
        foreach (bursts[j])
          if (i != j && bursts[i].sector == bursts[j].sector &&
              bursts[j].delay < bursts[i].delay + 95 && bursts[i].delay < bursts[j].delay + 95)
            bursts[i].clean = 0;
    endfunction

    // linear model x(n) = j^n (1 - 2 d(n)), two samples per symbol
    function void render(random_source rng);
      samples = 2 * (words() + 8);
      sample_re = new[PATH_COUNT * samples];
      sample_im = new[PATH_COUNT * samples];
      foreach (sample_re[i]) begin
        sample_re[i] = noise * rng.gauss();
        sample_im[i] = noise * rng.gauss();
      end
      foreach (bursts[index])
        render_burst(bursts[index]);
    endfunction

    local function void render_burst(burst item);
      logic [0:BURST_BITS-1] bits = burst_bits(item.data, item.color);
      real symbol_re [-1:BURST_BITS+3];
      real symbol_im [-1:BURST_BITS+3];
      real on_re [-1:BURST_BITS+3];
      real on_im [-1:BURST_BITS+3];
      for (int n = -1; n <= BURST_BITS + 3; n++) begin
        symbol_re[n] = 0.0;
        symbol_im[n] = 0.0;
        if (n >= 0 && n < BURST_BITS) begin
          real value = bits[n] ? -1.0 : 1.0;
          case (n % 4)
            0: symbol_re[n] = value;
            1: symbol_im[n] = value;
            2: symbol_re[n] = -value;
            default: symbol_im[n] = -value;
          endcase
        end
      end
      for (int branch = 0; branch < 2; branch++) begin
        int path = 2 * item.sector + branch;
        for (int n = -1; n <= BURST_BITS + 3; n++) begin
          on_re[n] = 0.0;
          on_im[n] = 0.0;
          for (int t = 0; t < item.taps; t++)
            if (n - t >= -1) begin
              on_re[n] += item.tap_re[branch][t] * symbol_re[n - t] - item.tap_im[branch][t] * symbol_im[n - t];
              on_im[n] += item.tap_re[branch][t] * symbol_im[n - t] + item.tap_im[branch][t] * symbol_re[n - t];
            end
        end
        for (int n = -1; n <= BURST_BITS + 2; n++) begin
          int word = item.delay + n;
          int on_index = 2 * word + item.phase;
          // the other phase lies half a symbol away from the on-time sample
          int off_index = item.phase == 0 ? on_index + 1 : on_index - 1;
          int next = item.phase == 0 ? n + 1 : n - 1;
          if (word < 0 || 2 * word + 1 >= samples)
            continue;
          sample_re[path * samples + on_index] += on_re[n];
          sample_im[path * samples + on_index] += on_im[n];
          if (next >= -1 && next <= BURST_BITS + 3) begin
            sample_re[path * samples + off_index] += HALF_SYMBOL_GAIN * (on_re[n] + on_re[next]);
            sample_im[path * samples + off_index] += HALF_SYMBOL_GAIN * (on_im[n] + on_im[next]);
          end
        end
      end
    endfunction

    function logic [31:0] sample_word(int path, int index);
      return {component(sample_im[path * samples + index]), component(sample_re[path * samples + index])};
    endfunction
  endclass

  function automatic logic [15:0] component(real value);
    int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] noise_word(random_source rng, real noise);
    logic [15:0] in_phase = component(noise * rng.gauss());
    logic [15:0] quadrature = component(noise * rng.gauss());
    return {quadrature, in_phase};
  endfunction

  // one slot of one path; samples past the rendered window are noise
  function automatic void slot_transfers(window_plan plan, random_source rng, int path, int first, int count,
                                         bit mark, bit last, bit pair_end, bit random_mark, transfer_list list);
    for (int i = 0; i < count; i++) begin
      transfer_t item;
      int index = first + i;
      item.data = index < plan.samples ? plan.sample_word(path, index) : noise_word(rng, plan.noise);
      item.user[2:0] = 3'(path);
      item.user[3] = (i == 0 || !random_mark) ? mark : rng.chance(50);
      item.last = last && i == count - 1;
      item.pair_end = pair_end && i == count - 1;
      item.plan = 16'(plan.id);
      list.items.push_back(item);
    end
  endfunction

  // a short unmarked slot: it sends every path to hunting and gives it a slot boundary
  function automatic void lead_transfers(random_source rng, int path, int count, transfer_list list);
    for (int i = 0; i < count; i++) begin
      transfer_t item;
      item.data = noise_word(rng, 24.0);
      item.user[3] = i > 0 && rng.chance(50);
      item.user[2:0] = 3'(path);
      item.last = i == count - 1;
      item.pair_end = 0;
      item.plan = 0;
      list.items.push_back(item);
    end
  endfunction

  // both slots of a window plan on one path, with the fault of that path
  function automatic void path_transfers(window_plan plan, random_source rng, int path, bit random_mark,
                                         transfer_list list);
    int first_samples = 2 * plan.symbols[0];
    int second_samples = 2 * plan.symbols[1];
    bit first_mark = 1;
    bit second_last = 1;
    case (plan.fault[path])
      PATH_SILENT: return;
      PATH_LOST_LAST: second_last = 0;
      PATH_ODD_SLOT: first_samples -= 1;
      PATH_SHORT_SLOT: first_samples = 2 * 154;
      PATH_LONG_SLOT: second_samples = 2 * 159;
      PATH_NO_MARK: first_mark = 0;
      default: ;
    endcase
    slot_transfers(plan, rng, path, 0, first_samples, first_mark, 1, 0, random_mark, list);
    slot_transfers(plan, rng, path, first_samples, second_samples, plan.second_mark, second_last, second_last,
                   random_mark, list);
  endfunction

  // round robin over the paths, in a random order on each round
  function automatic transfer_list interleave(random_source rng, transfer_list streams [PATH_COUNT]);
    transfer_list merged = new();
    int order [PATH_COUNT];
    int position [PATH_COUNT];
    bit busy = 1;
    for (int path = 0; path < PATH_COUNT; path++) begin
      order[path] = path;
      position[path] = 0;
    end
    while (busy) begin
      busy = 0;
      for (int i = PATH_COUNT - 1; i > 0; i--) begin
        int j = rng.range(0, i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < PATH_COUNT; i++)
        if (position[order[i]] < streams[order[i]].items.size()) begin
          merged.items.push_back(streams[order[i]].items[position[order[i]]]);
          position[order[i]]++;
          busy = 1;
        end
    end
    return merged;
  endfunction

  function automatic void new_lists(output transfer_list lists [PATH_COUNT]);
    for (int path = 0; path < PATH_COUNT; path++)
      lists[path] = new();
  endfunction

endpackage
