module gate_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYNCHRONIZER_CYCLES = 4;
  localparam int REPORTED_NAMES = 20;
  // Enables are read this long before each rising edge of their clock, settled from the edge before. At the
  // edge itself, flops on a shorter branch of the tree may already have moved them.
  localparam real ENABLE_LEAD_NS = 0.01;

  epinal_abd_tb bench ();

  // clock gates of the netlist
  // gates.svh gathers the GATE and GCLK pins of the gates of each clock into vectors, and the outputs of the
  // flops whose reset is tied off. A gated clock is read a quarter period after its clock rises.
  `include "gates.svh"

  bit core_watch = 0;
  bit apb_watch = 0;
  int errors = 0;
  int unknown_gates = 0;
  longint core_edges = 0;
  longint apb_edges = 0;
  bit core_enable_unknown [$size(core_gate_enable)];
  bit core_clock_unknown [$size(core_gate_clock)];
  bit apb_enable_unknown [$size(apb_gate_enable)];
  bit apb_clock_unknown [$size(apb_gate_clock)];

  function automatic void report_unknown(string message);
    unknown_gates++;
    errors++;
    if (unknown_gates <= REPORTED_NAMES) begin
      $error("%0.3f ns: %s after reset", $realtime, message);
    end
  endfunction

  // watch windows
  initial begin
    @(posedge bench.rst_n);
    repeat (SYNCHRONIZER_CYCLES + 1) @(posedge bench.clk);
    core_watch = 1;
    $display("gates: watch on clk from %0.3f ns", $realtime);
  end

  initial begin
    @(posedge bench.presetn);
    repeat (SYNCHRONIZER_CYCLES + 1) @(posedge bench.pclk);
    apb_watch = 1;
    $display("gates: watch on pclk from %0.3f ns", $realtime);
  end

  // the registers must start unknown, or the run proves nothing
  initial begin
    #1;
    if (UNRESET_REGISTERS == 0 || !$isunknown(unreset_register_q)) begin
      errors++;
      $error("%0.3f ns: no register without a reset is unknown at the start, the run is not four-state",
             $realtime);
    end
  end

  // core gates
  always @(posedge bench.clk) begin
    #(bench.clk_period_ns - ENABLE_LEAD_NS);
    if (core_watch) begin
      core_edges++;
      if ($isunknown(core_gate_enable)) begin
        for (int index = 0; index < CORE_GATES; index++) begin
          if ($isunknown(core_gate_enable[index]) && !core_enable_unknown[index]) begin
            core_enable_unknown[index] = 1;
            report_unknown($sformatf("GATE of %s is %b at a clk edge", CORE_GATE_NAMES[index],
                                     core_gate_enable[index]));
          end
        end
      end
    end
  end

  always @(posedge bench.clk) begin
    #(bench.clk_period_ns / 4.0);
    if (core_watch && $isunknown(core_gate_clock)) begin
      for (int index = 0; index < CORE_GATES; index++) begin
        if ($isunknown(core_gate_clock[index]) && !core_clock_unknown[index]) begin
          core_clock_unknown[index] = 1;
          report_unknown($sformatf("GCLK of %s is %b after a clk edge", CORE_GATE_NAMES[index],
                                   core_gate_clock[index]));
        end
      end
    end
  end

  // apb gates
  always @(posedge bench.pclk) begin
    #(bench.PCLK_PERIOD_NS - ENABLE_LEAD_NS);
    if (apb_watch) begin
      apb_edges++;
      if ($isunknown(apb_gate_enable)) begin
        for (int index = 0; index < APB_GATES; index++) begin
          if ($isunknown(apb_gate_enable[index]) && !apb_enable_unknown[index]) begin
            apb_enable_unknown[index] = 1;
            report_unknown($sformatf("GATE of %s is %b at a pclk edge", APB_GATE_NAMES[index],
                                     apb_gate_enable[index]));
          end
        end
      end
    end
  end

  always @(posedge bench.pclk) begin
    #(bench.PCLK_PERIOD_NS / 4.0);
    if (apb_watch && $isunknown(apb_gate_clock)) begin
      for (int index = 0; index < APB_GATES; index++) begin
        if ($isunknown(apb_gate_clock[index]) && !apb_clock_unknown[index]) begin
          apb_clock_unknown[index] = 1;
          report_unknown($sformatf("GCLK of %s is %b after a pclk edge", APB_GATE_NAMES[index],
                                   apb_gate_clock[index]));
        end
      end
    end
  end

  // verdict
  final begin
    int unknown_registers;
    unknown_registers = 0;
    for (int index = 0; index < UNRESET_REGISTERS; index++) begin
      unknown_registers += $isunknown(unreset_register_q[index]);
    end
    $display("gates: %0d on clk read at %0d edges, %0d on pclk at %0d edges, %0d pins unknown after reset",
             CORE_GATES, core_edges, APB_GATES, apb_edges, unknown_gates);
    $display("registers: %0d without a reset, %0d of them unknown at the end", UNRESET_REGISTERS,
             unknown_registers);
    if (!core_watch || core_edges == 0 || (APB_GATES > 0 && apb_edges == 0)) begin
      errors++;
      $display("gates: the watch never started");
    end
    if (errors == 0) begin
      $display("gate x check: PASS");
    end else begin
      $display("gate x check: FAIL (%0d failed checks)", errors);
    end
  end

endmodule
