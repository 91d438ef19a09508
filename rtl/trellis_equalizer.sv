module trellis_equalizer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        coefficient_valid,
  input  logic [1:0]  coefficient_index,
  input  logic [8:0]  coefficient_value,
  input  logic        filter_valid,
  input  logic [10:0] filter_value,
  output logic        soft_valid,
  output logic [4:0]  soft_value,
  output logic        quality_valid,
  output logic [7:0]  quality
);

  localparam int SOFT_VALUES = 36;

  logic signed [10:0] increment_table [8];
  logic [15:0]        offset_zero;
  logic [15:0]        offset_one;

  logic [5:0]         step_index;
  logic               step;
  logic               step_late;
  logic [11:0]        increment [16];
  logic               load;

  logic [15:0]        metric [16];
  logic [15:0]        metric_zero [16];
  logic [15:0]        metric_one [16];
  logic [11:0]        increment_zero [16];
  logic [11:0]        increment_one [16];
  logic [15:0]        compare_offset [16];

  logic               pair_valid;
  logic               quad_valid;
  logic               best_valid;
  logic [15:0]        pair_best [8];
  logic [15:0]        quad_best [4];
  logic [15:0]        best_zero;
  logic [15:0]        best_one;
  logic [15:0]        difference;
  logic signed [10:0] scaled;
  logic signed [4:0]  soft_next;

  logic [4:0]         soft_magnitude;
  logic [5:0]         soft_count;
  logic [9:0]         magnitude_sum;
  logic               quality_pending;

  function automatic logic [15:0] better(logic [15:0] first, logic [15:0] second);
    return ($signed(16'(first - second)) < 16'sd0) ? second : first;
  endfunction

  // increment table for states with oldest bit 0, built up as c(1) to c(4) arrive
  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      for (int s = 0; s < 8; s++) begin
        logic [3:0]         state_bits;
        logic signed [10:0] base;
        logic signed [10:0] term;
        state_bits = 4'(s);
        base = (coefficient_index == 2'd0) ? 11'sd0 : increment_table[s];
        term = 11'($signed(coefficient_value));
        if (state_bits[coefficient_index])
          increment_table[s] <= base - term;
        else
          increment_table[s] <= base + term;
      end
    end
    if (coefficient_valid && coefficient_index == 2'd3) begin
      offset_zero <= 16'd1 - {{6{coefficient_value[8]}}, coefficient_value, 1'b0};
      offset_one <= 16'd1 + {{6{coefficient_value[8]}}, coefficient_value, 1'b0};
    end
  end

  // step control, soft values use the metrics from step 52 on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_index <= '0;
      step <= 1'b0;
      step_late <= 1'b0;
    end else begin
      step <= filter_valid;
      step_late <= step && step_index >= 6'd4;
      if (load)
        step_index <= '0;
      else if (filter_valid)
        step_index <= step_index + 6'd1;
    end
  end

  // u(n) - I(s), the upper half by I(s + 8) = -I(7 - s)
  always_ff @(posedge clk) begin
    if (filter_valid) begin
      for (int s = 0; s < 8; s++) begin
        increment[s] <= 12'($signed(filter_value)) - 12'(increment_table[s]);
        increment[s + 8] <= 12'($signed(filter_value)) + 12'(increment_table[7 - s]);
      end
    end
  end

  assign load = coefficient_valid && coefficient_index == 2'd0;

  // butterfly inputs
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      metric_zero[s] = metric[s / 2];
      metric_one[s] = metric[s / 2 + 8];
      increment_zero[s] = increment[s / 2];
      increment_one[s] = increment[s / 2 + 8];
      compare_offset[s] = s[0] ? offset_one : offset_zero;
    end
  end

  // state metrics
  acs_unit #(.STATE(0)) state_0 (
    .clk, .load, .step,
    .metric_zero(metric_zero[0]), .metric_one(metric_one[0]),
    .increment_zero(increment_zero[0]), .increment_one(increment_one[0]),
    .compare_offset(compare_offset[0]), .metric(metric[0])
  );

  acs_unit #(.STATE(1)) state_1 (
    .clk, .load, .step,
    .metric_zero(metric_zero[1]), .metric_one(metric_one[1]),
    .increment_zero(increment_zero[1]), .increment_one(increment_one[1]),
    .compare_offset(compare_offset[1]), .metric(metric[1])
  );

  acs_unit #(.STATE(2)) state_2 (
    .clk, .load, .step,
    .metric_zero(metric_zero[2]), .metric_one(metric_one[2]),
    .increment_zero(increment_zero[2]), .increment_one(increment_one[2]),
    .compare_offset(compare_offset[2]), .metric(metric[2])
  );

  acs_unit #(.STATE(3)) state_3 (
    .clk, .load, .step,
    .metric_zero(metric_zero[3]), .metric_one(metric_one[3]),
    .increment_zero(increment_zero[3]), .increment_one(increment_one[3]),
    .compare_offset(compare_offset[3]), .metric(metric[3])
  );

  acs_unit #(.STATE(4)) state_4 (
    .clk, .load, .step,
    .metric_zero(metric_zero[4]), .metric_one(metric_one[4]),
    .increment_zero(increment_zero[4]), .increment_one(increment_one[4]),
    .compare_offset(compare_offset[4]), .metric(metric[4])
  );

  acs_unit #(.STATE(5)) state_5 (
    .clk, .load, .step,
    .metric_zero(metric_zero[5]), .metric_one(metric_one[5]),
    .increment_zero(increment_zero[5]), .increment_one(increment_one[5]),
    .compare_offset(compare_offset[5]), .metric(metric[5])
  );

  acs_unit #(.STATE(6)) state_6 (
    .clk, .load, .step,
    .metric_zero(metric_zero[6]), .metric_one(metric_one[6]),
    .increment_zero(increment_zero[6]), .increment_one(increment_one[6]),
    .compare_offset(compare_offset[6]), .metric(metric[6])
  );

  acs_unit #(.STATE(7)) state_7 (
    .clk, .load, .step,
    .metric_zero(metric_zero[7]), .metric_one(metric_one[7]),
    .increment_zero(increment_zero[7]), .increment_one(increment_one[7]),
    .compare_offset(compare_offset[7]), .metric(metric[7])
  );

  acs_unit #(.STATE(8)) state_8 (
    .clk, .load, .step,
    .metric_zero(metric_zero[8]), .metric_one(metric_one[8]),
    .increment_zero(increment_zero[8]), .increment_one(increment_one[8]),
    .compare_offset(compare_offset[8]), .metric(metric[8])
  );

  acs_unit #(.STATE(9)) state_9 (
    .clk, .load, .step,
    .metric_zero(metric_zero[9]), .metric_one(metric_one[9]),
    .increment_zero(increment_zero[9]), .increment_one(increment_one[9]),
    .compare_offset(compare_offset[9]), .metric(metric[9])
  );

  acs_unit #(.STATE(10)) state_10 (
    .clk, .load, .step,
    .metric_zero(metric_zero[10]), .metric_one(metric_one[10]),
    .increment_zero(increment_zero[10]), .increment_one(increment_one[10]),
    .compare_offset(compare_offset[10]), .metric(metric[10])
  );

  acs_unit #(.STATE(11)) state_11 (
    .clk, .load, .step,
    .metric_zero(metric_zero[11]), .metric_one(metric_one[11]),
    .increment_zero(increment_zero[11]), .increment_one(increment_one[11]),
    .compare_offset(compare_offset[11]), .metric(metric[11])
  );

  acs_unit #(.STATE(12)) state_12 (
    .clk, .load, .step,
    .metric_zero(metric_zero[12]), .metric_one(metric_one[12]),
    .increment_zero(increment_zero[12]), .increment_one(increment_one[12]),
    .compare_offset(compare_offset[12]), .metric(metric[12])
  );

  acs_unit #(.STATE(13)) state_13 (
    .clk, .load, .step,
    .metric_zero(metric_zero[13]), .metric_one(metric_one[13]),
    .increment_zero(increment_zero[13]), .increment_one(increment_one[13]),
    .compare_offset(compare_offset[13]), .metric(metric[13])
  );

  acs_unit #(.STATE(14)) state_14 (
    .clk, .load, .step,
    .metric_zero(metric_zero[14]), .metric_one(metric_one[14]),
    .increment_zero(increment_zero[14]), .increment_one(increment_one[14]),
    .compare_offset(compare_offset[14]), .metric(metric[14])
  );

  acs_unit #(.STATE(15)) state_15 (
    .clk, .load, .step,
    .metric_zero(metric_zero[15]), .metric_one(metric_one[15]),
    .increment_zero(increment_zero[15]), .increment_one(increment_one[15]),
    .compare_offset(compare_offset[15]), .metric(metric[15])
  );

  // best metric on each side of the oldest bit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      pair_best[i] <= better(metric[2 * i], metric[2 * i + 1]);
    for (int i = 0; i < 4; i++)
      quad_best[i] <= better(pair_best[2 * i], pair_best[2 * i + 1]);
    best_zero <= better(quad_best[0], quad_best[1]);
    best_one <= better(quad_best[2], quad_best[3]);
  end

  // soft value
  always_comb begin
    difference = best_zero - best_one;
    scaled = 11'($signed(difference) >>> 5);
    if (scaled > 11'sd15)
      soft_next = 5'sd15;
    else if (scaled < -11'sd15)
      soft_next = -5'sd15;
    else
      soft_next = 5'(scaled);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      best_valid <= 1'b0;
      soft_valid <= 1'b0;
      soft_value <= '0;
    end else begin
      pair_valid <= step_late;
      quad_valid <= pair_valid;
      best_valid <= quad_valid;
      soft_valid <= best_valid;
      if (best_valid)
        soft_value <= soft_next;
    end
  end

  // quality
  assign soft_magnitude = soft_value[4] ? -soft_value : soft_value;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      soft_count <= '0;
      magnitude_sum <= '0;
      quality_pending <= 1'b0;
      quality_valid <= 1'b0;
      quality <= '0;
    end else begin
      quality_valid <= 1'b0;
      if (load) begin
        soft_count <= '0;
        magnitude_sum <= '0;
      end else if (soft_valid) begin
        soft_count <= soft_count + 6'd1;
        magnitude_sum <= magnitude_sum + {5'd0, soft_magnitude};
      end
      quality_pending <= soft_valid && soft_count == 6'(SOFT_VALUES - 1);
      if (quality_pending) begin
        quality_valid <= 1'b1;
        quality <= (magnitude_sum[9:1] > 9'd255) ? 8'd255 : magnitude_sum[8:1];
      end
    end
  end

endmodule
