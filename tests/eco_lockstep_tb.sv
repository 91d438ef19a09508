module eco_lockstep_tb #(
  parameter int LANES = 10
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] ID = 12'h018;
  localparam logic [31:0] ID_RELEASE_10 = 32'h41424401;
  localparam logic [31:0] ID_RELEASE_11 = 32'h41424402;
  localparam logic [31:0] LOCK_BITS = 32'h00070000;
  localparam int REPORTED_MISMATCHES = 20;

  // the release 1.0 bench drives release 1.0 as its dut
  epinal_abd_tb bench ();

  defparam bench.dut.LANES = LANES;

  // patched copy beside it
  // Release 1.0 ignores bits 18:16 of CONTROL, and its bench fills them with noise. They are cleared on
  // the way to the patched copy so that LOCK stays at 0.
  logic [31:0] patched_pwdata;
  logic patched_s_axis_tready;
  logic [63:0] patched_m_axis_tdata;
  logic patched_m_axis_tlast;
  logic patched_m_axis_tvalid;
  logic [31:0] patched_apb_prdata;
  logic patched_apb_pready;
  logic patched_apb_pslverr;
  logic [7:0] patched_scan_out;

  assign patched_pwdata = bench.apb_paddr == CONTROL ? bench.apb_pwdata & ~LOCK_BITS : bench.apb_pwdata;

  patched_epinal_abd #(
    .LANES (LANES)
  ) patched (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .pclk          (bench.pclk),
    .presetn       (bench.presetn),
    .s_axis_tdata  (bench.s_axis_tdata),
    .s_axis_tuser  (bench.s_axis_tuser),
    .s_axis_tlast  (bench.s_axis_tlast),
    .s_axis_tvalid (bench.s_axis_tvalid),
    .s_axis_tready (patched_s_axis_tready),
    .m_axis_tdata  (patched_m_axis_tdata),
    .m_axis_tlast  (patched_m_axis_tlast),
    .m_axis_tvalid (patched_m_axis_tvalid),
    .m_axis_tready (bench.m_axis_tready),
    .apb_paddr     (bench.apb_paddr),
    .apb_psel      (bench.apb_psel),
    .apb_penable   (bench.apb_penable),
    .apb_pwrite    (bench.apb_pwrite),
    .apb_pwdata    (patched_pwdata),
    .apb_pstrb     (bench.apb_pstrb),
    .apb_pprot     (bench.apb_pprot),
    .apb_prdata    (patched_apb_prdata),
    .apb_pready    (patched_apb_pready),
    .apb_pslverr   (patched_apb_pslverr),
    .test_mode     (bench.test_mode),
    .scan_en       (bench.scan_en),
    .scan_in       (bench.scan_in),
    .scan_out      (patched_scan_out)
  );

  // ID exception
  // apb_prdata is loaded in every setup phase, writes included, and holds until the next one. After one at
  // the ID address the two may differ by their ID values alone.
  bit id_held = 0;
  bit id_exception = 1;

  always @(posedge bench.pclk or negedge bench.presetn)
    if (!bench.presetn)
      id_held <= 0;
    else if (bench.apb_psel && !(bench.apb_penable && bench.apb_pready))
      id_held <= bench.apb_paddr == ID;

  // comparison in the middle of every cycle of each clock
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  longint id_cycles = 0;
  longint mismatches = 0;

  function automatic void compare(string clock_name, string port, logic [63:0] release_value,
                                  logic [63:0] patched_value);
    if (release_value === patched_value)
      return;
    mismatches++;
    if (mismatches <= REPORTED_MISMATCHES)
      $display("lockstep: mismatch at %0.3f ns (%s, run %s): %s is %0h in release 1.0 and %0h patched", $realtime,
               clock_name, bench.test_name, port, release_value, patched_value);
  endfunction

  function automatic void compare_outputs(string clock_name);
    compare(clock_name, "s_axis_tready", bench.s_axis_tready, patched_s_axis_tready);
    compare(clock_name, "m_axis_tdata", bench.m_axis_tdata, patched_m_axis_tdata);
    compare(clock_name, "m_axis_tlast", bench.m_axis_tlast, patched_m_axis_tlast);
    compare(clock_name, "m_axis_tvalid", bench.m_axis_tvalid, patched_m_axis_tvalid);
    compare(clock_name, "apb_pready", bench.apb_pready, patched_apb_pready);
    compare(clock_name, "apb_pslverr", bench.apb_pslverr, patched_apb_pslverr);
    compare(clock_name, "scan_out", bench.scan_out, patched_scan_out);
    if (id_exception && id_held && bench.apb_prdata === ID_RELEASE_10 && patched_apb_prdata === ID_RELEASE_11)
      id_cycles++;
    else
      compare(clock_name, "apb_prdata", bench.apb_prdata, patched_apb_prdata);
  endfunction

  always @(negedge bench.clk) begin
    clk_cycles++;
    compare_outputs("clk");
  end

  always @(negedge bench.pclk) begin
    pclk_cycles++;
    compare_outputs("pclk");
  end

  initial
    if ($test$plusargs("no_id_exception"))
      id_exception = 0;

  final begin
    $display("lockstep: %0d clk and %0d pclk cycles compared, %0d of them with the ID on apb_prdata",
             clk_cycles, pclk_cycles, id_cycles);
    if (mismatches != 0)
      $display("lockstep: FAIL (%0d mismatches)", mismatches);
    else if (id_cycles == 0)
      $display("lockstep: FAIL (no read of ID, so the patched copy was never told apart)");
    else
      $display("lockstep: PASS");
  end

endmodule
