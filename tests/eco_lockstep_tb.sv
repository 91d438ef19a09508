module eco_lockstep_tb #(
  parameter int LANES = 10
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED_MISMATCHES = 20;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_ID = 12'h018;
  localparam logic [31:0] STATUS_LOCKED = 32'h0000_0070;
  localparam logic [31:0] ID_REVISION = 32'h0000_0001;

  // the locked bench checks release 2.0, so release 2.0 is its dut
  epinal_abd_tb bench ();

  defparam bench.dut.LANES = LANES;

  // release 2.1 beside it, on the same inputs
  logic changed_s_axis_tready;
  logic [63:0] changed_m_axis_tdata;
  logic changed_m_axis_tlast;
  logic changed_m_axis_tvalid;
  logic [31:0] changed_apb_prdata;
  logic changed_apb_pready;
  logic changed_apb_pslverr;
  logic [7:0] changed_scan_out;

  release_2_1_epinal_abd #(
    .LANES (LANES)
  ) changed (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .pclk          (bench.pclk),
    .presetn       (bench.presetn),
    .s_axis_tdata  (bench.s_axis_tdata),
    .s_axis_tuser  (bench.s_axis_tuser),
    .s_axis_tlast  (bench.s_axis_tlast),
    .s_axis_tvalid (bench.s_axis_tvalid),
    .s_axis_tready (changed_s_axis_tready),
    .m_axis_tdata  (changed_m_axis_tdata),
    .m_axis_tlast  (changed_m_axis_tlast),
    .m_axis_tvalid (changed_m_axis_tvalid),
    .m_axis_tready (bench.m_axis_tready),
    .apb_paddr     (bench.apb_paddr),
    .apb_psel      (bench.apb_psel),
    .apb_penable   (bench.apb_penable),
    .apb_pwrite    (bench.apb_pwrite),
    .apb_pwdata    (bench.apb_pwdata),
    .apb_pstrb     (bench.apb_pstrb),
    .apb_pprot     (bench.apb_pprot),
    .apb_prdata    (changed_apb_prdata),
    .apb_pready    (changed_apb_pready),
    .apb_pslverr   (changed_apb_pslverr),
    .test_mode     (bench.test_mode),
    .scan_en       (bench.scan_en),
    .scan_in       (bench.scan_in),
    .scan_out      (changed_scan_out)
  );

  // bits of apb_prdata that may differ
  // They follow the read register, which loads in every setup phase, reads and writes alike, and holds the
  // word until the next one. The inputs change 1 ns after the pclk edge, so the edge sees the settled phase.
  logic [31:0] allowed = '0;

  always @(posedge bench.pclk or negedge bench.presetn) begin
    if (!bench.presetn)
      allowed <= '0;
    else if (bench.apb_psel && !(bench.apb_penable && bench.apb_pready))
      case (bench.apb_paddr)
        ADDRESS_STATUS: allowed <= STATUS_LOCKED;
        ADDRESS_ID: allowed <= ID_REVISION;
        default: allowed <= '0;
      endcase
  end

  // comparison in the middle of every cycle of each clock
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  longint mismatches = 0;
  longint allowed_clk_cycles = 0;
  longint allowed_pclk_cycles = 0;
  longint allowed_status_cycles = 0;
  longint allowed_id_cycles = 0;

  function automatic void compare(string clock_name, string port, logic [63:0] release_2_0_value,
                                  logic [63:0] release_2_1_value, logic [63:0] allowed_bits = '0);
    if ((release_2_0_value & ~allowed_bits) === (release_2_1_value & ~allowed_bits))
      return;
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES)
      $display("lockstep: mismatch at %0.3f ns (%s, run %s): %s is %0h in release 2.0 and %0h in release 2.1",
               $realtime, clock_name, bench.test_name, port, release_2_0_value, release_2_1_value);
  endfunction

  function automatic void compare_outputs(string clock_name);
    compare(clock_name, "s_axis_tready", bench.s_axis_tready, changed_s_axis_tready);
    compare(clock_name, "m_axis_tdata", bench.m_axis_tdata, changed_m_axis_tdata);
    compare(clock_name, "m_axis_tlast", bench.m_axis_tlast, changed_m_axis_tlast);
    compare(clock_name, "m_axis_tvalid", bench.m_axis_tvalid, changed_m_axis_tvalid);
    compare(clock_name, "apb_prdata", bench.apb_prdata, changed_apb_prdata, allowed);
    compare(clock_name, "apb_pready", bench.apb_pready, changed_apb_pready);
    compare(clock_name, "apb_pslverr", bench.apb_pslverr, changed_apb_pslverr);
    compare(clock_name, "scan_out", bench.scan_out, changed_scan_out);
  endfunction

  function automatic bit allowed_difference();
    return bench.apb_prdata !== changed_apb_prdata
        && (bench.apb_prdata & ~allowed) === (changed_apb_prdata & ~allowed);
  endfunction

  always @(negedge bench.clk) begin
    clk_cycles++;
    compare_outputs("clk");
    if (allowed_difference())
      allowed_clk_cycles++;
  end

  always @(negedge bench.pclk) begin
    pclk_cycles++;
    compare_outputs("pclk");
    if (allowed_difference()) begin
      allowed_pclk_cycles++;
      if (allowed == STATUS_LOCKED)
        allowed_status_cycles++;
      else
        allowed_id_cycles++;
    end
  end

  // Every run reads ID after its power-on, so a run without an allowed difference has release 2.0 on both sides.
  final begin
    $display("lockstep: %0d clk and %0d pclk cycles compared", clk_cycles, pclk_cycles);
    $display("lockstep: allowed apb_prdata difference in %0d clk and %0d pclk cycles (STATUS %0d, ID %0d)",
             allowed_clk_cycles, allowed_pclk_cycles, allowed_status_cycles, allowed_id_cycles);
    if (mismatches != 0)
      $display("lockstep: FAIL (%0d mismatches)", mismatches);
    else if (clk_cycles == 0 || pclk_cycles == 0)
      $display("lockstep: FAIL (a clock never ran)");
    else if (allowed_id_cycles == 0)
      $display("lockstep: FAIL (ID reads the same in both releases)");
    else
      $display("lockstep: PASS");
  end

endmodule
