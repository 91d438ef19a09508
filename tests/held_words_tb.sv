module held_words_tb #(
  parameter int LANES = 10
);

  timeunit 1ns;
  timeprecision 1ps;

  // the bench runs as it stands, with its plusargs
  epinal_abd_tb bench ();

  defparam bench.dut.LANES = LANES;

  // A held word must not change from the rise of its request until the other side has copied it or has seen
  // the request fall. A reset drops the request at once, while the other side's synchronizer can still show it
  // high for two of its edges, so the watch ends only once the request and the first synchronizer stage are
  // both low at an edge of the receiving clock. A change in the time step of the rise is the load itself.

  int changes = 0;

  // configuration, pclk to clk
  bit config_watched = 0;
  realtime config_rise_ns = 0.0;
  logic [33:0] config_word;
  int config_copies = 0;

  always @(posedge bench.dut.u_registers.config_request) begin
    config_watched = 1;
    config_rise_ns = $realtime;
  end

  always @(bench.dut.u_registers.transfer_word) begin
    if (config_watched && $realtime > config_rise_ns) begin
      changes++;
      bench.fail($sformatf("transfer_word changed from %09h to %09h while the core could still copy it %s",
                           config_word, bench.dut.u_registers.transfer_word,
                           $sformatf("(request rose at %0.3f ns)", config_rise_ns)));
    end
    config_word = bench.dut.u_registers.transfer_word;
  end

  always @(posedge bench.clk)
    if (config_watched) begin
      if (bench.dut.u_registers.config_request_seen && !bench.dut.u_registers.config_acknowledge) begin
        config_watched = 0;
        config_copies++;
      end else if (!bench.dut.u_registers.config_request && !bench.dut.u_registers.u_config_request_sync.stage) begin
        config_watched = 0;
      end
    end

  // status, clk to pclk
  bit status_watched = 0;
  realtime status_rise_ns = 0.0;
  logic [36:0] status_word;
  int status_copies = 0;

  always @(posedge bench.dut.u_registers.status_request) begin
    status_watched = 1;
    status_rise_ns = $realtime;
  end

  always @(bench.dut.u_registers.status_word) begin
    if (status_watched && $realtime > status_rise_ns) begin
      changes++;
      bench.fail($sformatf("status_word changed from %010h to %010h while the APB side could still copy it %s",
                           status_word, bench.dut.u_registers.status_word,
                           $sformatf("(request rose at %0.3f ns)", status_rise_ns)));
    end
    status_word = bench.dut.u_registers.status_word;
  end

  always @(posedge bench.pclk)
    if (status_watched) begin
      if (bench.dut.u_registers.status_request_seen && !bench.dut.u_registers.status_acknowledge) begin
        status_watched = 0;
        status_copies++;
      end else if (!bench.dut.u_registers.status_request && !bench.dut.u_registers.u_status_request_sync.stage) begin
        status_watched = 0;
      end
    end

  // a watch that never saw a copy checked nothing
  final begin
    $display("held words: %0d configuration and %0d status copies watched", config_copies, status_copies);
    if (config_copies == 0 || status_copies == 0)
      $display("held words: FAIL (a crossing was never copied, so its held word went unchecked)");
    else if (changes != 0)
      $display("held words: FAIL (%0d changes)", changes);
    else
      $display("held words: PASS");
  end

endmodule
