module lockstep_tb #(
  parameter int LANES = 10
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED_MISMATCHES = 20;

  // the bench drives the RTL under test as its dut
  epinal_abd_tb bench ();

  defparam bench.dut.LANES = LANES;

  // open-gate copy beside it, on the same inputs
  logic reference_s_axis_tready;
  logic [63:0] reference_m_axis_tdata;
  logic reference_m_axis_tlast;
  logic reference_m_axis_tvalid;
  logic [31:0] reference_apb_prdata;
  logic reference_apb_pready;
  logic reference_apb_pslverr;
  logic [7:0] reference_scan_out;

  reference_epinal_abd #(
    .LANES (LANES)
  ) reference (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .pclk          (bench.pclk),
    .presetn       (bench.presetn),
    .s_axis_tdata  (bench.s_axis_tdata),
    .s_axis_tuser  (bench.s_axis_tuser),
    .s_axis_tlast  (bench.s_axis_tlast),
    .s_axis_tvalid (bench.s_axis_tvalid),
    .s_axis_tready (reference_s_axis_tready),
    .m_axis_tdata  (reference_m_axis_tdata),
    .m_axis_tlast  (reference_m_axis_tlast),
    .m_axis_tvalid (reference_m_axis_tvalid),
    .m_axis_tready (bench.m_axis_tready),
    .apb_paddr     (bench.apb_paddr),
    .apb_psel      (bench.apb_psel),
    .apb_penable   (bench.apb_penable),
    .apb_pwrite    (bench.apb_pwrite),
    .apb_pwdata    (bench.apb_pwdata),
    .apb_pstrb     (bench.apb_pstrb),
    .apb_pprot     (bench.apb_pprot),
    .apb_prdata    (reference_apb_prdata),
    .apb_pready    (reference_apb_pready),
    .apb_pslverr   (reference_apb_pslverr),
    .test_mode     (bench.test_mode),
    .scan_en       (bench.scan_en),
    .scan_in       (bench.scan_in),
    .scan_out      (reference_scan_out)
  );

  // comparison in the middle of every cycle of each clock
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  longint mismatches = 0;

  function automatic void compare(string clock_name, string port, logic [63:0] reference_value,
                                  logic [63:0] rtl_value);
    if (reference_value === rtl_value)
      return;
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES)
      $display("lockstep: mismatch at %0.3f ns (%s, run %s): %s is %0h in the reference and %0h in the RTL",
               $realtime, clock_name, bench.test_name, port, reference_value, rtl_value);
  endfunction

  function automatic void compare_outputs(string clock_name);
    compare(clock_name, "s_axis_tready", reference_s_axis_tready, bench.s_axis_tready);
    compare(clock_name, "m_axis_tdata", reference_m_axis_tdata, bench.m_axis_tdata);
    compare(clock_name, "m_axis_tlast", reference_m_axis_tlast, bench.m_axis_tlast);
    compare(clock_name, "m_axis_tvalid", reference_m_axis_tvalid, bench.m_axis_tvalid);
    compare(clock_name, "apb_prdata", reference_apb_prdata, bench.apb_prdata);
    compare(clock_name, "apb_pready", reference_apb_pready, bench.apb_pready);
    compare(clock_name, "apb_pslverr", reference_apb_pslverr, bench.apb_pslverr);
    compare(clock_name, "scan_out", reference_scan_out, bench.scan_out);
  endfunction

  always @(negedge bench.clk) begin
    clk_cycles++;
    compare_outputs("clk");
  end

  always @(negedge bench.pclk) begin
    pclk_cycles++;
    compare_outputs("pclk");
  end

  final begin
    $display("lockstep: %0d clk and %0d pclk cycles compared", clk_cycles, pclk_cycles);
    if (mismatches != 0)
      $display("lockstep: FAIL (%0d mismatches)", mismatches);
    else if (clk_cycles == 0 || pclk_cycles == 0)
      $display("lockstep: FAIL (a clock never ran)");
    else
      $display("lockstep: PASS");
  end

endmodule
