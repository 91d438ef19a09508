module convolutional_decoder (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       soft_valid,
  input  logic [4:0] soft_value,
  input  logic       quality_valid,
  input  logic [7:0] quality,
  input  logic [5:0] color_code,
  output logic       candidate_done,
  output logic [7:0] candidate_data,
  output logic       candidate_parity_ok,
  output logic [7:0] candidate_quality
);

  localparam int STAGES = 18;

  logic               second_soft;
  logic signed [4:0]  first_soft;
  logic               branch_valid;
  logic signed [6:0]  branch_metric [4];

  logic [4:0]         stage_count;
  logic signed [10:0] path_metric [16];
  logic signed [10:0] survivor [16];
  logic [15:0]        select_one;
  logic [15:0]        decision [STAGES];

  logic               trace_active;
  logic [4:0]         trace_stage;
  logic [3:0]         trace_state;
  logic [13:0]        decoded;
  logic               finish;
  logic [7:0]         quality_hold;

  function automatic logic [5:0] parity_bits(logic [7:0] data);
    logic [5:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = 0; i < 8; i++) begin
      feedback = data[7 - i] ^ remainder[5];
      remainder = {remainder[4:0], 1'b0} ^ (feedback ? 6'b101111 : 6'b000000);
    end
    return ~remainder;
  endfunction

  // soft pairs to the four branch metrics, by code bits (v0, v1)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      second_soft <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= soft_valid && second_soft;
      if (soft_valid)
        second_soft <= !second_soft;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid && !second_soft)
      first_soft <= soft_value;
    if (soft_valid && second_soft) begin
      branch_metric[0] <= 7'(first_soft) + 7'($signed(soft_value));
      branch_metric[1] <= 7'(first_soft) - 7'($signed(soft_value));
      branch_metric[2] <= 7'($signed(soft_value)) - 7'(first_soft);
      branch_metric[3] <= -7'(first_soft) - 7'($signed(soft_value));
    end
  end

  // add, compare, select
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0]         zero;
      logic [3:0]         one;
      logic               code_zero;
      logic               code_one;
      logic signed [6:0]  branch;
      logic signed [11:0] difference;
      zero = 4'(s / 2);
      one = zero + 4'd8;
      code_zero = s[0] ^ zero[2];
      code_one = s[0] ^ zero[0] ^ zero[2];
      branch = branch_metric[{code_zero, code_one}];
      difference = 12'(path_metric[zero]) - 12'(path_metric[one]) + 12'(branch) + 12'(branch);
      select_one[s] = difference < 12'sd0;
      survivor[s] = select_one[s] ? path_metric[one] - 11'(branch) : path_metric[zero] + 11'(branch);
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      for (int s = 0; s < 16; s++)
        path_metric[s] <= survivor[s];
      decision[stage_count] <= select_one;
    end else if (stage_count == 5'd0) begin
      for (int s = 0; s < 16; s++)
        path_metric[s] <= (s == 0) ? 11'sd0 : -11'sd512;
    end
  end

  // stages and traceback from state 0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_count <= '0;
      trace_active <= 1'b0;
      trace_stage <= '0;
      trace_state <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (branch_valid) begin
        if (stage_count == 5'(STAGES - 1)) begin
          stage_count <= '0;
          trace_active <= 1'b1;
          trace_stage <= 5'(STAGES - 1);
          trace_state <= '0;
        end else begin
          stage_count <= stage_count + 5'd1;
        end
      end
      if (trace_active) begin
        trace_state <= {decision[(trace_stage < 5'(STAGES)) ? trace_stage : 5'(STAGES - 1)][trace_state], trace_state[3:1]};
        if (trace_stage == 5'd0) begin
          trace_active <= 1'b0;
          finish <= 1'b1;
        end else begin
          trace_stage <= trace_stage - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trace_active)
      decoded <= {trace_state[0], decoded[13:1]};
    if (quality_valid)
      quality_hold <= quality;
  end

  // results and parity check
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate_done <= 1'b0;
      candidate_data <= '0;
      candidate_parity_ok <= 1'b0;
      candidate_quality <= '0;
    end else begin
      candidate_done <= finish;
      if (finish) begin
        candidate_data <= decoded[13:6];
        candidate_parity_ok <= (decoded[5:0] ^ color_code) == parity_bits(decoded[13:6]);
        candidate_quality <= quality_hold;
      end
    end
  end

endmodule
