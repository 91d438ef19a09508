module acs_unit #(
  parameter int STATE = 0
) (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [15:0] metric_zero,
  input  logic [15:0] metric_one,
  input  logic [11:0] increment_zero,
  input  logic [11:0] increment_one,
  input  logic [15:0] compare_offset,
  output logic [15:0] metric
);

  localparam logic [15:0] INITIAL = (STATE == 8) ? 16'h0000 : 16'hE000;

  logic [15:0] increment_zero_wide;
  logic [15:0] increment_one_wide;
  logic [15:0] candidate_zero;
  logic [15:0] candidate_one;
  logic [15:0] difference;
  logic [15:0] metric_reg;

  assign increment_zero_wide = {{4{increment_zero[11]}}, increment_zero};
  assign increment_one_wide = {{4{increment_one[11]}}, increment_one};

  // lambda takes the sign of the new bit
  if (STATE % 2 == 0) begin : new_bit_zero
    assign candidate_zero = metric_zero + increment_zero_wide;
    assign candidate_one = metric_one + increment_one_wide;
  end else begin : new_bit_one
    assign candidate_zero = metric_zero - increment_zero_wide;
    assign candidate_one = metric_one - increment_one_wide;
  end

  // the two increments differ by 2 c(4), so the compare needs only the metric difference and runs beside
  // the adds. compare_offset holds 1 - 2 c(4) for new bit 0 and 1 + 2 c(4) for new bit 1.
  assign difference = metric_zero + ~metric_one + compare_offset;

  always_ff @(posedge clk) begin
    if (load)
      metric_reg <= INITIAL;
    else if (step)
      metric_reg <= ($signed(difference) < 16'sd0) ? candidate_one : candidate_zero;
  end

  assign metric = metric_reg;

endmodule
