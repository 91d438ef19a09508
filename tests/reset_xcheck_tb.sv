module reset_xcheck_tb #(
  parameter int LANES = 12
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int SYNCHRONIZER_CYCLES = 4;
  localparam int WATCH_PCLK_CYCLES = 200;
  localparam logic [11:0] STATUS = 12'h010;

  // ports
  logic clk = 0;
  logic rst_n;
  logic pclk = 0;
  logic presetn;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1;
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
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

`ifdef RESET_XCHECK_NETLIST
  epinal_abd dut (
`else
  epinal_abd #(
    .LANES (LANES)
  ) dut (
`endif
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
  // pclk starts off the clk grid
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // checks
  int errors = 0;
  bit core_watch = 0;
  bit apb_watch = 0;
  string reported[$];

  // each output is reported once, at its first unknown value, and counted at every edge
  function automatic void check_known(string name, logic [63:0] value, string clock);
    if (!$isunknown(value)) begin
      return;
    end
    errors++;
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return;
      end
    end
    reported.push_back(name);
    $error("%0t: %s is %0h at a %s edge after reset", $realtime, name, value, clock);
  endfunction

  always @(negedge clk) begin
    if (core_watch) begin
      check_known("s_axis_tready", 64'(s_axis_tready), "clk");
      check_known("m_axis_tvalid", 64'(m_axis_tvalid), "clk");
      check_known("m_axis_tlast", 64'(m_axis_tlast), "clk");
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata", m_axis_tdata, "clk");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      check_known("apb_pready", 64'(apb_pready), "pclk");
      check_known("apb_pslverr", 64'(apb_pslverr), "pclk");
    end
  end

`ifdef RESET_XCHECK_NETLIST
  // registers and clock gates of the netlist
  // registers.svh lists the flops by instance name, those with a reset and those without, and the clock
  // gates by clock. A flop with a reset must be known at every clk fall after the synchronizers release;
  // a flop without one is only counted, since data may stay unknown until it is loaded. A gated clock is
  // read a quarter period after its clock rises, while it follows the gate's latched enable.
  `include "registers.svh"

  localparam int REPORTED_NAMES = 20;

  bit register_watch = 0;
  bit register_unknown [$size(reset_register_q)];
  bit core_gate_unknown [$size(core_gate_clock)];
  bit apb_gate_unknown [$size(apb_gate_clock)];
  int unknown_registers = 0;
  int unknown_gates = 0;

  function automatic void report_unknown(ref int count, input string message);
    count++;
    errors++;
    if (count <= REPORTED_NAMES) begin
      $error("%0t: %s after reset", $realtime, message);
    end
  endfunction

  always @(negedge clk) begin
    if (register_watch && $isunknown(reset_register_q)) begin
      for (int index = 0; index < RESET_REGISTERS; index++) begin
        if ($isunknown(reset_register_q[index]) && !register_unknown[index]) begin
          register_unknown[index] = 1;
          report_unknown(unknown_registers, $sformatf("register %s is %b", RESET_REGISTERS_NAMES[index],
                                                      reset_register_q[index]));
        end
      end
    end
  end

  always @(posedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (register_watch && $isunknown(core_gate_clock)) begin
      for (int index = 0; index < CORE_GATES; index++) begin
        if ($isunknown(core_gate_clock[index]) && !core_gate_unknown[index]) begin
          core_gate_unknown[index] = 1;
          report_unknown(unknown_gates, $sformatf("clock gate %s gives %b on clk", CORE_GATES_NAMES[index],
                                                  core_gate_clock[index]));
        end
      end
    end
  end

  always @(posedge pclk) begin
    #(PCLK_PERIOD_NS / 4.0);
    if (register_watch && $isunknown(apb_gate_clock)) begin
      for (int index = 0; index < APB_GATES; index++) begin
        if ($isunknown(apb_gate_clock[index]) && !apb_gate_unknown[index]) begin
          apb_gate_unknown[index] = 1;
          report_unknown(unknown_gates, $sformatf("clock gate %s gives %b on pclk", APB_GATES_NAMES[index],
                                                  apb_gate_clock[index]));
        end
      end
    end
  end

  function automatic int unknown_unreset_registers();
    int count = 0;
    for (int index = 0; index < UNRESET_REGISTERS; index++) begin
      count += $isunknown(unreset_register_q[index]);
    end
    return count;
  endfunction
`endif

  // apb read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    logic ready;
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    ready = apb_pready;
    data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    if (ready !== 1'b1) begin
      errors++;
      $error("%0t: the read of 0x%03h got no apb_pready", $realtime, address);
    end
  endtask

  // sequence
  logic [31:0] status;
  logic status_error;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // the outputs must start unknown, or the run proves nothing
    #1;
    if (!$isunknown({s_axis_tready, m_axis_tvalid, apb_pready})) begin
      errors++;
      $error("%0t: outputs are known before any reset, the run is not four-state", $realtime);
    end
`ifdef RESET_XCHECK_NETLIST
    if (!$isunknown(reset_register_q)) begin
      errors++;
      $error("%0t: registers are known before any reset, the run is not four-state", $realtime);
    end
`endif

    // both resets for the minimum length
    rst_n = 0;
    presetn = 0;
    #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS);
    $display("reset: both resets low for %0d pclk cycles, released at %0t", RESET_PCLK_CYCLES, $realtime);
    rst_n = 1;
    presetn = 1;

    fork
      begin
        repeat (SYNCHRONIZER_CYCLES + 1) @(posedge clk);
        core_watch = 1;
      end
      begin
        repeat (SYNCHRONIZER_CYCLES + 1) @(posedge pclk);
        apb_watch = 1;
      end
    join
`ifdef RESET_XCHECK_NETLIST
    register_watch = 1;
`endif

    repeat (20) @(posedge pclk);
    apb_read(STATUS, status, status_error);
    $display("apb: STATUS reads 0x%08h, pslverr %b", status, status_error);
    if ($isunknown(status)) begin
      errors++;
      $error("%0t: STATUS reads 0x%08h with unknown bits", $realtime, status);
    end
    if ($isunknown(status_error)) begin
      errors++;
      $error("%0t: apb_pslverr is %b on the STATUS read", $realtime, status_error);
    end

    repeat (WATCH_PCLK_CYCLES) @(posedge pclk);
    $display("outputs: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr);
`ifdef RESET_XCHECK_NETLIST
    $display("registers: %0d with a reset, %0d of them unknown after reset; %0d without, %0d of them unknown",
             RESET_REGISTERS, unknown_registers, UNRESET_REGISTERS, unknown_unreset_registers());
    $display("gates: %0d clock gates, %0d of them unknown after reset", CORE_GATES + APB_GATES, unknown_gates);
`endif
    if (errors == 0) begin
      $display("reset x check: PASS");
    end else begin
      $display("reset x check: FAIL (%0d failed checks)", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog: the run did not end");
    $display("reset x check: FAIL (watchdog)");
    $finish;
  end

endmodule
