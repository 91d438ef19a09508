module channel_estimator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        candidate_start,
  input  logic [8:0]  candidate_hypothesis,
  output logic        read_request,
  output logic [8:0]  read_offset,
  input  logic        read_accept,
  input  logic        sample_valid,
  input  logic [47:0] sample_branch0,
  input  logic [47:0] sample_branch1,
  output logic        coefficient_valid,
  output logic [1:0]  coefficient_index,
  output logic [8:0]  coefficient_value,
  output logic        filter_valid,
  output logic [10:0] filter_value
);

  localparam logic [40:0] SYNC = 41'b01001011011111111001100110101010001111000;
  localparam logic [63:0] REFERENCE = {SYNC, 23'd0};
  localparam int TAP_WORDS = 45;
  localparam int FILTER_WORDS = 195;
  localparam int FILTER_OUTPUTS = 39;
  localparam int JOBS = 10;

  typedef enum logic [2:0] {
    IDLE,
    TAPS,
    SHIFT,
    AUTOCORRELATION,
    FILTER
  } phase_t;

  phase_t             phase;
  logic [7:0]         delay;
  logic               odd_sample;

  logic [7:0]         issued_count;
  logic [7:0]         received_count;
  logic [2:0]         request_tap;
  logic [2:0]         receive_tap;
  logic [6:0]         receive_symbol;
  logic               request_taken;
  logic               beat;

  logic               sample_stage;
  logic               sample_is_tap;
  logic signed [11:0] sample_real [2];
  logic signed [11:0] sample_imag [2];
  logic [1:0]         sample_rotation [5];
  logic [4:0]         sample_enable;
  logic [2:0]         sample_tap;
  logic [2:0]         sample_tap_read;
  logic               sample_first;
  logic               sample_last;
  logic [1:0]         sample_symbol;

  logic signed [17:0] tap_real [2][5];
  logic signed [17:0] tap_imag [2][5];
  logic [19:0]        tap_sticky;
  logic [19:0]        tap_fits;
  logic [3:0]         exponent;

  logic [3:0]         job;
  logic [2:0]         job_first_tap;
  logic [2:0]         job_second_tap;
  logic [2:0]         second_tap_read;
  logic               job_imag;
  logic               job_negate;
  logic               job_first;
  logic               job_last;

  logic               operand_stage;
  logic               operand_first;
  logic               operand_last;
  logic               operand_imag;
  logic               operand_negate;
  logic               operand_filter;
  logic signed [7:0]  operand_tap_real [2];
  logic signed [7:0]  operand_tap_imag [2];
  logic signed [11:0] operand_direct [2];
  logic signed [11:0] operand_cross [2];

  logic               product_stage;
  logic               product_first;
  logic               product_last;
  logic               product_imag;
  logic               product_negate;
  logic               product_filter;
  logic signed [19:0] product_direct [2];
  logic signed [19:0] product_cross [2];

  logic               term_stage;
  logic               term_first;
  logic               term_last;
  logic               term_filter;
  logic [20:0]        term [2];

  logic               accumulate_done;
  logic               accumulate_filter;
  logic [23:0]        accumulator [2];

  logic               sum_stage;
  logic               sum_filter;
  logic signed [23:0] branch_sum;

  logic               scale_stage;
  logic               scale_filter;
  logic signed [28:0] scaled;
  logic signed [17:0] coefficient_raw;

  logic [5:0]         filter_count;

  // reference rotation of y * conj(r(k)), in quarter turns
  function automatic logic [1:0] rotation(logic [5:0] k);
    return k[1:0] + {REFERENCE[6'd63 - k], 1'b0};
  endfunction

  // does the component hold less than 2^(7 + exponent) in magnitude
  function automatic logic fits(logic signed [17:0] value, logic sticky);
    logic upper_equal;
    logic edge_value;
    upper_equal = (value[17:7] == '0) || (value[17:7] == '1);
    edge_value = value[17] && value[6:0] == '0 && !sticky;
    return upper_equal && !edge_value;
  endfunction

  // sample_valid is a broadcast, so a beat is taken only while a request of this unit is outstanding
  assign request_taken = read_request && read_accept;
  assign beat = sample_valid && received_count != issued_count;

  // phase control and requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      delay <= '0;
      odd_sample <= 1'b0;
      read_request <= 1'b0;
      read_offset <= '0;
      issued_count <= '0;
      received_count <= '0;
      request_tap <= '0;
      receive_tap <= '0;
      receive_symbol <= '0;
      exponent <= '0;
      job <= '0;
    end else begin
      if (request_taken)
        issued_count <= issued_count + 8'd1;
      if (beat)
        received_count <= received_count + 8'd1;

      case (phase)
        IDLE: begin
          if (candidate_start) begin
            phase <= TAPS;
            delay <= candidate_hypothesis[8:1];
            odd_sample <= candidate_hypothesis[0];
            read_request <= 1'b1;
            read_offset <= {1'b0, candidate_hypothesis[8:1]} + 9'd6;
            issued_count <= '0;
            received_count <= '0;
            exponent <= '0;
          end
        end

        TAPS: begin
          if (request_taken) begin
            read_offset <= read_offset + 9'd1;
            if (issued_count == 8'(TAP_WORDS - 1))
              read_request <= 1'b0;
          end
          if (received_count == 8'(TAP_WORDS) && !sample_stage)
            phase <= SHIFT;
        end

        SHIFT: begin
          if (&tap_fits) begin
            phase <= AUTOCORRELATION;
            job <= '0;
          end else begin
            exponent <= exponent + 4'd1;
          end
        end

        AUTOCORRELATION: begin
          job <= job + 4'd1;
          if (job == 4'(JOBS - 1)) begin
            phase <= FILTER;
            read_request <= 1'b1;
            read_offset <= {1'b0, delay} + 9'd47;
            issued_count <= '0;
            received_count <= '0;
            request_tap <= '0;
            receive_tap <= '0;
            receive_symbol <= 7'd49;
          end
        end

        // matched filter, the last phase code
        default: begin
          if (request_taken) begin
            if (request_tap == 3'd4) begin
              request_tap <= '0;
              read_offset <= read_offset - 9'd3;
            end else begin
              request_tap <= request_tap + 3'd1;
              read_offset <= read_offset + 9'd1;
            end
            if (issued_count == 8'(FILTER_WORDS - 1))
              read_request <= 1'b0;
          end
          if (beat) begin
            if (receive_tap == 3'd4) begin
              receive_tap <= '0;
              receive_symbol <= receive_symbol + 7'd1;
            end else begin
              receive_tap <= receive_tap + 3'd1;
            end
          end
          if (scale_stage && scale_filter && filter_count == 6'(FILTER_OUTPUTS - 1))
            phase <= IDLE;
        end
      endcase
    end
  end

  // sample register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      sample_stage <= 1'b0;
    else
      sample_stage <= beat;
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      sample_real[0] <= odd_sample ? sample_branch0[35:24] : sample_branch0[11:0];
      sample_imag[0] <= odd_sample ? sample_branch0[47:36] : sample_branch0[23:12];
      sample_real[1] <= odd_sample ? sample_branch1[35:24] : sample_branch1[11:0];
      sample_imag[1] <= odd_sample ? sample_branch1[47:36] : sample_branch1[23:12];
      sample_is_tap <= phase == TAPS;
      for (int t = 0; t < 5; t++) begin
        sample_rotation[t] <= rotation(6'(received_count - 8'(t)));
        sample_enable[t] <= received_count >= 8'(t) && received_count <= 8'(t + 40);
      end
      sample_tap <= receive_tap;
      sample_first <= receive_tap == 3'd0;
      sample_last <= receive_tap == 3'd4;
      sample_symbol <= receive_symbol[1:0];
    end
  end

  // tap accumulators, then shifted in place to the 8-bit taps
  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 5; t++) begin
        tap_fits[10 * b + 2 * t] = fits(tap_real[b][t], tap_sticky[10 * b + 2 * t]);
        tap_fits[10 * b + 2 * t + 1] = fits(tap_imag[b][t], tap_sticky[10 * b + 2 * t + 1]);
      end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && candidate_start) begin
      tap_sticky <= '0;
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < 5; t++) begin
          tap_real[b][t] <= '0;
          tap_imag[b][t] <= '0;
        end
    end else if (sample_stage && sample_is_tap) begin
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < 5; t++)
          if (sample_enable[t]) begin
            logic signed [17:0] real_term;
            logic signed [17:0] imag_term;
            real_term = sample_rotation[t][0] ? 18'(sample_imag[b]) : 18'(sample_real[b]);
            imag_term = sample_rotation[t][0] ? 18'(sample_real[b]) : 18'(sample_imag[b]);
            tap_real[b][t] <= sample_rotation[t][1] ? tap_real[b][t] - real_term : tap_real[b][t] + real_term;
            tap_imag[b][t] <= ^sample_rotation[t] ? tap_imag[b][t] - imag_term : tap_imag[b][t] + imag_term;
          end
    end else if (phase == SHIFT && !(&tap_fits)) begin
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < 5; t++) begin
          tap_real[b][t] <= tap_real[b][t] >>> 1;
          tap_imag[b][t] <= tap_imag[b][t] >>> 1;
          tap_sticky[10 * b + 2 * t] <= tap_sticky[10 * b + 2 * t] | tap_real[b][t][0];
          tap_sticky[10 * b + 2 * t + 1] <= tap_sticky[10 * b + 2 * t + 1] | tap_imag[b][t][0];
        end
    end
  end

  // autocorrelation products conj(g(first)) g(second)
  always_comb begin
    case (job)
      4'd0: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd0, 3'd1, 1'b1, 1'b0};
      4'd1: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd1, 3'd2, 1'b1, 1'b0};
      4'd2: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd2, 3'd3, 1'b1, 1'b0};
      4'd3: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd3, 3'd4, 1'b1, 1'b0};
      4'd4: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd0, 3'd2, 1'b0, 1'b1};
      4'd5: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd1, 3'd3, 1'b0, 1'b1};
      4'd6: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd2, 3'd4, 1'b0, 1'b1};
      4'd7: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd0, 3'd3, 1'b1, 1'b1};
      4'd8: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd1, 3'd4, 1'b1, 1'b1};
      default: {job_first_tap, job_second_tap, job_imag, job_negate} = {3'd0, 3'd4, 1'b0, 1'b0};
    endcase
    job_first = job_first_tap == 3'd0;
    job_last = job_second_tap == 3'd4;
  end

  // operands of Re or Im of conj(a) b
  // tap numbers never pass 4, and the clamps only keep the reads in range
  assign second_tap_read = (job_second_tap < 3'd5) ? job_second_tap : 3'd4;
  assign sample_tap_read = (sample_tap < 3'd5) ? sample_tap : 3'd4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      operand_stage <= 1'b0;
    else
      operand_stage <= phase == AUTOCORRELATION || (sample_stage && !sample_is_tap);
  end

  always_ff @(posedge clk) begin
    if (phase == AUTOCORRELATION) begin
      operand_first <= job_first;
      operand_last <= job_last;
      operand_imag <= job_imag;
      operand_negate <= job_negate;
      operand_filter <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        operand_tap_real[b] <= tap_real[b][job_first_tap][7:0];
        operand_tap_imag[b] <= tap_imag[b][job_first_tap][7:0];
        operand_direct[b] <= 12'(signed'(job_imag ? tap_imag[b][second_tap_read][7:0] : tap_real[b][second_tap_read][7:0]));
        operand_cross[b] <= 12'(signed'(job_imag ? tap_real[b][second_tap_read][7:0] : tap_imag[b][second_tap_read][7:0]));
      end
    end else begin
      operand_first <= sample_first;
      operand_last <= sample_last;
      operand_imag <= sample_symbol[0];
      operand_negate <= sample_symbol[1];
      operand_filter <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        operand_tap_real[b] <= tap_real[b][sample_tap_read][7:0];
        operand_tap_imag[b] <= tap_imag[b][sample_tap_read][7:0];
        operand_direct[b] <= sample_symbol[0] ? sample_imag[b] : sample_real[b];
        operand_cross[b] <= sample_symbol[0] ? sample_real[b] : sample_imag[b];
      end
    end
  end

  // products
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      product_stage <= 1'b0;
    else
      product_stage <= operand_stage;
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_imag <= operand_imag;
    product_negate <= operand_negate;
    product_filter <= operand_filter;
    for (int b = 0; b < 2; b++) begin
      product_direct[b] <= operand_tap_real[b] * operand_direct[b];
      product_cross[b] <= operand_tap_imag[b] * operand_cross[b];
    end
  end

  // signed sum of the two products
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      term_stage <= 1'b0;
    else
      term_stage <= product_stage;
  end

  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_last <= product_last;
    term_filter <= product_filter;
    for (int b = 0; b < 2; b++) begin
      logic negate_direct;
      logic negate_cross;
      negate_direct = product_negate;
      negate_cross = product_negate ^ product_imag;
      term[b] <= (21'(product_direct[b]) ^ {21{negate_direct}})
                 + (21'(product_cross[b]) ^ {21{negate_cross}})
                 + {20'd0, negate_direct}
                 + {20'd0, negate_cross};
    end
  end

  always_ff @(posedge clk) begin
    if (term_stage) begin
      for (int b = 0; b < 2; b++)
        accumulator[b] <= (term_first ? 24'd0 : accumulator[b]) + {{3{term[b][20]}}, term[b]};
    end
  end

  // branch sum, then scaling
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulate_done <= 1'b0;
      sum_stage <= 1'b0;
      scale_stage <= 1'b0;
    end else begin
      accumulate_done <= term_stage && term_last;
      sum_stage <= accumulate_done;
      scale_stage <= sum_stage;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_filter <= term_filter;
    sum_filter <= accumulate_filter;
    scale_filter <= sum_filter;
    branch_sum <= accumulator[0] + accumulator[1];
    if (sum_filter)
      scaled <= 29'(branch_sum) >>> (exponent + 4'd1);
    else
      scaled <= 29'(branch_sum) * 29'sd25;
  end

  assign coefficient_raw = scaled[28:11];

  // saturated outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_valid <= 1'b0;
      coefficient_index <= '0;
      coefficient_value <= '0;
      filter_valid <= 1'b0;
      filter_value <= '0;
      filter_count <= '0;
    end else begin
      coefficient_valid <= 1'b0;
      filter_valid <= 1'b0;
      // the index wraps to 0 with c(1)
      if (phase == IDLE && candidate_start) begin
        coefficient_index <= 2'd3;
        filter_count <= '0;
      end else if (scale_stage && !scale_filter) begin
        coefficient_valid <= 1'b1;
        coefficient_index <= coefficient_index + 2'd1;
        if (coefficient_raw > 18'sd255)
          coefficient_value <= 9'sd255;
        else if (coefficient_raw < -18'sd255)
          coefficient_value <= -9'sd255;
        else
          coefficient_value <= 9'(coefficient_raw);
      end else if (scale_stage && scale_filter) begin
        filter_count <= filter_count + 6'd1;
        filter_valid <= 1'b1;
        if (scaled > 29'sd1023)
          filter_value <= 11'sd1023;
        else if (scaled < -29'sd1023)
          filter_value <= -11'sd1023;
        else
          filter_value <= 11'(scaled);
      end
    end
  end

endmodule
