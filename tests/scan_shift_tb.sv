module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real PCLK_OFFSET_NS = 10.0;
  localparam real DRIVE_OFFSET_NS = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_LENGTH = 4096;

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
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
  // Chains 0 to 6 shift on clk and chain 7 on pclk. Both run at the shift period, pclk a quarter
  // period later, and the inputs change and the outputs are read halfway between the clk edges.
  initial forever begin
    clk = 1;
    #(SHIFT_PERIOD_NS / 2.0);
    clk = 0;
    #(SHIFT_PERIOD_NS / 2.0);
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1;
      #(SHIFT_PERIOD_NS / 2.0);
      pclk = 0;
      #(SHIFT_PERIOD_NS / 2.0);
    end
  end

  // one shift: read the outputs left by the last edges, then drive the next inputs
  longint shifts = 0;

  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    seen = scan_out;
    scan_in = bits;
    #(SHIFT_PERIOD_NS);
    shifts++;
  endtask

  // pattern source
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int errors = 0;
  int expected [CHAINS];
  int length [CHAINS];
  logic [CHAINS-1:0] seen;

  initial begin
    logic [CHAINS-1:0] found;
    logic [CHAINS-1:0] bits;
    logic [31:0] state [CHAINS];
    bit history [CHAINS][$];
    int longest;
    int mismatches [CHAINS];
    int compared [CHAINS];
    int failed;

    $timeformat(-9, 1, " ns", 12);

    // lengths traced in the netlist, 0 where the trace failed
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected[chain])) begin
        expected[chain] = 0;
      end
    end
    #(DRIVE_OFFSET_NS);

    // reset in test mode, then release
    repeat (RESET_CYCLES) shift('0, seen);
    rst_n = 1;
    presetn = 1;

    // flush every chain with zeros
    repeat (MAX_LENGTH) shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        errors++;
        $error("chain %0d: scan_out is %b after %0d zeros", chain, seen[chain], MAX_LENGTH);
      end
    end

    // single one: the shift in which it leaves gives the length
    found = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    shift('1, seen);
    for (int count = 1; count <= MAX_LENGTH && found != '1; count++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && seen[chain] !== 1'b0) begin
          found[chain] = 1;
          if (seen[chain] === 1'b1) begin
            length[chain] = count;
          end else begin
            errors++;
            $error("chain %0d: scan_out is %b after %0d shifts of the single one", chain, seen[chain], count);
          end
        end else if (found[chain] && length[chain] > 0 && seen[chain] !== 1'b0) begin
          errors++;
          $error("chain %0d: scan_out is %b %0d shifts after the single one left", chain, seen[chain],
                 count - length[chain]);
          length[chain] = 0;
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 && !found[chain]) begin
        errors++;
        $error("chain %0d: the single one did not come out within %0d shifts", chain, MAX_LENGTH);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // pseudo-random pattern, its own seed a chain, twice the longest chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (int count = 0; count < 2 * longest + 1; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        bits[chain] = state[chain][0];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && history[chain].size() >= length[chain]) begin
          compared[chain]++;
          if (seen[chain] !== history[chain][$ - length[chain] + 1]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d: shift %0d of the pattern reads %b, %b expected", chain, count, seen[chain],
                     history[chain][$ - length[chain] + 1]);
            end
          end
        end
        history[chain].push_back(bits[chain]);
      end
    end

    // results
    failed = 0;
    $display("chain  clock  netlist  measured  pattern bits  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = length[chain] > 0 && length[chain] == expected[chain] && mismatches[chain] == 0 &&
             compared[chain] > length[chain];
      failed += !good;
      $display("%5d  %s  %7d  %8d  %12d  %10d  %s", chain, chain == CHAINS - 1 ? "pclk " : "clk  ", expected[chain],
               length[chain], compared[chain], mismatches[chain], good ? "PASS" : "FAIL");
    end
    $display("%0d shifts, %0t", shifts, $realtime);
    if (errors == 0 && failed == 0) begin
      $display("scan shift check: PASS");
    end else begin
      $display("scan shift check: FAIL (%0d of %0d chains)", failed, CHAINS);
    end
    $finish;
  end

endmodule
