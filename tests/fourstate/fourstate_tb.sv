`timescale 1ns/1ps

module fourstate_tb;
  import cfp_pkg::*;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real CORE_DRIVE_NS = 2.0;
  localparam real CFG_DRIVE_NS = 10.0;
  localparam int  RUN_CYCLES = 700;       // core cycles after the core reset ends
  localparam int  SAMPLES = 40;
  localparam int  BEATS = 24;
  localparam int  ACK_TIMEOUT = 200;      // cfg cycles
  localparam logic [31:0] ID_WORD = {16'hCFD0, 8'(LANES), 8'h02};

  // PORTS
  `include "chickadee_ports.svh"

  // CLOCKS
  // Both clocks stay X for the first few nanoseconds, like every other input.
  logic clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    cfg_clk = 1'b0;
    #3.1;
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
    end
  end

  // FAILURES
  // A repeat of the message just before is counted but not printed.
  int    errors = 0;
  int    printed = 0;
  string last_message = "";

  task automatic fail(input string message);
    errors++;
    if (message != last_message && printed < 20) begin
      $display("FOURSTATE ERROR at %0.3f ns: %s", $realtime, message);
      printed++;
    end
    last_message = message;
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their clock, half a cycle
  // after the flip-flops behind them have switched.
  logic core_check = 1'b0;
  logic cfg_check = 1'b0;
  logic core_in_reset = 1'b0;
  logic cfg_in_reset = 1'b0;
  logic reading = 1'b0;
  int   core_samples = 0;
  int   cfg_samples = 0;
  int   result_words = 0;
  int   read_words = 0;
  int   beat_edges = -1;        // core edges since the first valid beat

  always @(posedge core_clk) begin
    if (beat_edges >= 0) begin
      beat_edges++;
    end else if (bm_in_valid === 1'b1) begin
      beat_edges = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_check) begin
      core_samples++;
      if ($isunknown(iq_ready)) fail($sformatf("iq_ready is %b", iq_ready));
      if ($isunknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(bm_out_valid)) fail($sformatf("bm_out_valid is %b", bm_out_valid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (core_in_reset && iq_ready !== 1'b0) fail("iq_ready is not 0 during core reset");
      if (core_in_reset && res_valid !== 1'b0) fail("res_valid is not 0 during core reset");

      // bm_out_data is known from the second edge after the first valid beat
      if (beat_edges >= 2 && $isunknown(bm_out_data)) begin
        fail($sformatf("bm_out_data is %h", bm_out_data));
      end

      // res_data carries meaning only with res_valid
      if (res_valid === 1'b1) begin
        result_words++;
        if ($isunknown(res_data)) fail($sformatf("res_data is %h with res_valid", res_data));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_check) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (cfg_in_reset && cfg_ack !== 1'b0) fail("cfg_ack is not 0 during cfg reset");

      // cfg_rdata carries meaning only while cfg_ack is high after a read
      if (reading && cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata is %h with cfg_ack after a read", cfg_rdata));
      end
    end
  end

  // REGISTER PORT HOST
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;

    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    reading = !write;

    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h within %0d cfg cycles", address, ACK_TIMEOUT));
    end
    value = cfg_rdata;
    if (!write) begin
      read_words++;
    end

    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_req = 1'b0;

    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays high after address %h", address));
    end
    reading = 1'b0;
  endtask

  task automatic register_traffic();
    logic [31:0] value;

    cfg_access(1'b1, 8'h00, 32'd2, value);
    cfg_access(1'b0, 8'h00, 32'd0, value);
    if (value !== 32'd2) fail($sformatf("CTRL reads %h after a write of 2", value));
    cfg_access(1'b0, 8'h02, 32'd0, value);
    if (value !== ID_WORD) fail($sformatf("ID reads %h, expected %h", value, ID_WORD));
    cfg_access(1'b0, 8'h10, 32'd0, value);
    if ($isunknown(value)) fail($sformatf("STATUS reads %h", value));
  endtask

  // STREAM TRAFFIC
  int seed = 7;
  int accepted = 0;
  int beats_sent = 0;

  task automatic iq_traffic();
    logic taken;

    while (accepted < SAMPLES) begin
      @(posedge core_clk);
      taken = (iq_valid === 1'b1 && iq_ready === 1'b1);
      if (taken) begin
        accepted++;
      end
      #(CORE_DRIVE_NS);

      // An offered sample stays until iq_ready takes it
      if (iq_valid === 1'b1 && !taken) begin
        continue;
      end
      if (accepted < SAMPLES && ($random(seed) & 3) != 0) begin
        iq_valid = 1'b1;
        iq_first = (accepted == 0);
        iq_data = $random(seed);
      end else begin
        iq_valid = 1'b0;
        iq_first = 1'b0;
      end
    end
  endtask

  task automatic bm_traffic();
    repeat (BEATS) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      bm_in_valid = ($random(seed) & 1);
      bm_in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      if (bm_in_valid) begin
        beats_sent++;
      end
    end
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    bm_in_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    // Every input stays X for a moment
    #5.0;

    // Known inputs, both resets asserted
    drive_reset_state();
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    clocks_on = 1'b1;

    // bm_in_valid stays low until the core clock has run in reset
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_check = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_check = 1'b1;
      end
    join
    repeat (16) @(posedge core_clk);

    // Releases, each in its own domain
    fork
      begin
        #(0.37 * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        @(posedge cfg_clk);
        #(CFG_DRIVE_NS + 1.3);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
      end
    join

    fork
      begin
        repeat (8) @(posedge core_clk);
        fork
          iq_traffic();
          bm_traffic();
        join
      end
      begin
        repeat (3) @(posedge cfg_clk);
        register_traffic();
      end
      begin
        repeat (RUN_CYCLES) @(posedge core_clk);
      end
    join

    @(negedge core_clk);

    // VERDICT
    if (accepted < SAMPLES) fail($sformatf("only %0d of %0d I/Q samples taken", accepted, SAMPLES));
    if (beats_sent == 0 || beat_edges < 2) fail("no B-mode beat passed");
    if (read_words < 3) fail($sformatf("only %0d register reads answered", read_words));
    $display("FOURSTATE checked %0d core and %0d cfg cycles, %0d samples taken, %0d beats, %0d reads, %0d result words",
             core_samples, cfg_samples, accepted, beats_sent, read_words, result_words);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL: %0d errors", errors);
    $fatal(1, "four-state check failed");
  end

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("FOURSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "four-state check timed out");
  end

endmodule
