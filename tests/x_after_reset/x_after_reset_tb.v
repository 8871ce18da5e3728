`timescale 1ns/1ps
module x_after_reset_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ev0_valid = 1'b0;
  reg  [31:0]  ev0_data = 32'd0;
  reg          ev1_valid = 1'b0;
  reg  [31:0]  ev1_data = 32'd0;
  reg          wr_ready = 1'b0;
  reg          cfg_valid = 1'b0;
  reg  [63:0]  cfg_data = 64'd0;
  reg          cfg_last = 1'b0;
  reg          rsp_ready = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  reg          mbist_mode = 1'b0;

  wire         ev0_ready;
  wire         ev1_ready;
  wire         wr_valid;
  wire [127:0] wr_data;
  wire         cfg_ready;
  wire         rsp_valid;
  wire [63:0]  rsp_data;
  wire         rsp_last;
  wire [15:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  coe_array dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev0_valid  (ev0_valid),
    .ev0_data   (ev0_data),
    .ev0_ready  (ev0_ready),
    .ev1_valid  (ev1_valid),
    .ev1_data   (ev1_data),
    .ev1_ready  (ev1_ready),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_last   (cfg_last),
    .cfg_ready  (cfg_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_last   (rsp_last),
    .rsp_ready  (rsp_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // 800 MHz
  always #0.625 clk = ~clk;

  // SETTINGS
  reg [8*16-1:0] label;
  integer        cycles;
  integer        reset_cycles;

  initial begin
    if (!$value$plusargs("label=%s", label))
      label = "rtl";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 6;
    mbist_mode = $test$plusargs("mbist");
  end

  // CONTROL OUTPUTS
  // The outputs that steer the adapter's logic: the ready and valid outputs,
  // rsp_last, mbist_done and mbist_fail. These are judged. wr_data, rsp_data
  // and scan_out are data. Outside shift, scan_out[k] shows the last flop of
  // chain k, which can be unknown after reset, so its bits are only reported.
  localparam SIGNALS = 8;
  localparam SCAN    = 16;

  wire [SIGNALS-1:0] control = {mbist_fail, mbist_done, rsp_last, rsp_valid,
                                cfg_ready, wr_valid, ev1_ready, ev0_ready};

  function [8*12-1:0] signal_name(input integer index);
    case (index)
      0: signal_name = "ev0_ready";
      1: signal_name = "ev1_ready";
      2: signal_name = "wr_valid";
      3: signal_name = "cfg_ready";
      4: signal_name = "rsp_valid";
      5: signal_name = "rsp_last";
      6: signal_name = "mbist_done";
      default: signal_name = "mbist_fail";
    endcase
  endfunction

  // X MONITOR
  // Outputs are sampled on the falling edge, half a cycle after the
  // registers move, with inputs also changed on the falling edge.
  integer cycle = -1;
  integer x_count [0:SIGNALS-1];
  integer x_first [0:SIGNALS-1];
  integer scan_count [0:SCAN-1];
  integer scan_first [0:SCAN-1];
  integer index;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      x_count[index] = 0;
      x_first[index] = -1;
    end
    for (index = 0; index < SCAN; index = index + 1) begin
      scan_count[index] = 0;
      scan_first[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (cycle >= 0) begin
      for (index = 0; index < SIGNALS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (x_count[index] == 0)
            x_first[index] = cycle;
          x_count[index] = x_count[index] + 1;
        end
      end
      for (index = 0; index < SCAN; index = index + 1) begin
        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin
          if (scan_count[index] == 0)
            scan_first[index] = cycle;
          scan_count[index] = scan_count[index] + 1;
        end
      end
      cycle = cycle + 1;
    end
  end

  // TRANSFERS
  integer cfg_cycle = -1;
  integer event_cycle = -1;
  integer response_cycle = -1;
  integer done_cycle = -1;

  always @(negedge clk) begin
    if (cycle >= 0 && rsp_valid === 1'b1 && rsp_ready && rsp_last === 1'b1 && response_cycle < 0)
      response_cycle = cycle;
    if (cycle >= 0 && mbist_done === 1'b1 && done_cycle < 0)
      done_cycle = cycle;
  end

  task send_cfg(input [63:0] word, input last);
    begin
      cfg_valid = 1'b1;
      cfg_data  = word;
      cfg_last  = last;
      while (cfg_ready !== 1'b1 && cycle < cycles)
        @(negedge clk);
      @(negedge clk);
      cfg_valid = 1'b0;
      cfg_last  = 1'b0;
    end
  endtask

  initial begin
    // Reset with every input at 0
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    rsp_ready = 1'b1;
    wr_ready = 1'b1;

    // One packet once cfg opens: SET_COUNTER of counter 5 to 7, or the MBIST
    // word by READ_STATUS in MBIST mode
    while (cfg_ready !== 1'b1 && cycle < cycles)
      @(negedge clk);
    cfg_cycle = cycle;
    if (mbist_mode) begin
      send_cfg({4'd5, 4'd0, 3'd0, 1'b1, 36'd0, 16'h00a5}, 1'b1);
    end else begin
      send_cfg({4'd2, 30'd0, 10'd5, 4'd0, 16'h005a}, 1'b0);
      send_cfg(64'd7, 1'b1);
    end

    // One event on stream 0 (counter 5, add 1)
    if (!mbist_mode) begin
      while (ev0_ready !== 1'b1 && cycle < cycles)
        @(negedge clk);
      event_cycle = cycle;
      ev0_valid = 1'b1;
      ev0_data  = {22'd1, 10'd5};
      @(negedge clk);
      ev0_valid = 1'b0;
      ev0_data  = 32'd0;
    end
  end

  // VERDICT
  integer failures;
  integer scan_x;
  integer signal;

  initial begin
    wait (cycle == cycles);
    failures = 0;
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (x_count[signal] == 0) begin
        $display("PASS  %0s  %0s  known in all %0d cycles", label, signal_name(signal), cycles);
      end else begin
        $display("FAIL  %0s  %0s  X or Z in %0d of %0d cycles, first at cycle %0d",
                 label, signal_name(signal), x_count[signal], cycles, x_first[signal]);
        failures = failures + 1;
      end
    end
    scan_x = 0;
    for (signal = 0; signal < SCAN; signal = signal + 1) begin
      if (scan_count[signal] != 0) begin
        $display("INFO  %0s  scan_out[%0d]  X or Z in %0d of %0d cycles, first at cycle %0d (scan data, not judged)",
                 label, signal, scan_count[signal], cycles, scan_first[signal]);
        scan_x = scan_x + 1;
      end
    end
    if (scan_x == 0)
      $display("INFO  %0s  scan_out  known in all %0d cycles (scan data, not judged)", label, cycles);
    else
      $display("INFO  %0s  scan_out  %0d of %0d bits X or Z (scan data, not judged)", label, scan_x, SCAN);

    // The ports must open and the transfers must go, or the run proves little
    if (cfg_cycle < 0 || cfg_cycle >= cycles) begin
      $display("FAIL  %0s  cfg_ready  never rose in %0d cycles", label, cycles);
      failures = failures + 1;
    end else begin
      $display("INFO  %0s  cfg_ready rose at cycle %0d", label, cfg_cycle);
    end
    if (response_cycle < 0) begin
      $display("FAIL  %0s  response  no response packet in %0d cycles", label, cycles);
      failures = failures + 1;
    end else begin
      $display("INFO  %0s  response ended at cycle %0d", label, response_cycle);
    end
    if (mbist_mode) begin
      if (done_cycle < 0) begin
        $display("FAIL  %0s  mbist_done  not set in %0d cycles", label, cycles);
        failures = failures + 1;
      end else begin
        $display("INFO  %0s  mbist_done set at cycle %0d, mbist_fail %b", label, done_cycle, mbist_fail);
      end
    end else if (event_cycle < 0 || event_cycle >= cycles) begin
      $display("FAIL  %0s  event  ev0_ready never rose in %0d cycles", label, cycles);
      failures = failures + 1;
    end else begin
      $display("INFO  %0s  event taken at cycle %0d", label, event_cycle);
    end

    if (failures == 0)
      $display("RESULT PASS  %0s  %0d cycles after reset", label, cycles);
    else
      $display("RESULT FAIL  %0s  %0d failures", label, failures);
    $finish;
  end

endmodule
