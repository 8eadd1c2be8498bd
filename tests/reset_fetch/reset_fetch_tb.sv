`timescale 1ns/1ps

// A core reset that meets the start of a line's processing. The interface says that the core
// raises its fetch request when a line's processing starts, that a core reset aborts the line
// being processed and drops the request, and that the line's remaining results never appear.
// So after the reset, with no new line loaded, the request must stay low and res_valid at 0.
//
// Each case loads one line and pulls core_rst_n low 2 ns after the core_clk edge that is
// OFFSET edges after the one that took the line's last sample, for OFFSET from 0 to
// LAST_OFFSET. In this RTL the sequencer raises its fetch strobe at offset 3, so the window
// covers three edges either side of that one. Each case holds the reset for two cycles,
// releases it and watches the core's fetch request (u_regs.fetch_req_q, the level that crosses
// to cfg_clk) for QUIET_CYCLES. The bench fails unless at least one case pulls the reset while
// the sequencer's fetch strobe (u_seq.fetch_start) is high, and unless a last line, loaded
// with no reset, raises the request, so that the probe is seen to work. The request is
// internal: a fetch that goes out after the reset copies CTRL once more, which no port shows in
// the sequences worked through in runs/mutant_tests.rst, so the bench reads the request by its
// hierarchical name and runs on the RTL only. It ends with
// RESET_FETCH PASS or RESET_FETCH FAIL, and +period_ns sets the core_clk period.
module reset_fetch_tb;
  import cfp_pkg::*;

  localparam real CFG_PERIOD_NS = 40.0;
  localparam real CORE_DRIVE_NS = 2.0;
  localparam int  LINE_SAMPLES = FIRINGS * GATES;
  localparam int  LAST_OFFSET = 6;
  localparam int  QUIET_CYCLES = 300;
  localparam int  REQUEST_LIMIT = 20;     // core cycles from the last sample to the request

  `include "chickadee_ports.svh"

  real core_period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.1;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  int errors = 0;
  int seed = 5;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("RESET_FETCH ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Offers LINE_SAMPLES samples, the first with iq_first, and returns after the edge that
  // takes the last one.
  task automatic load_line();
    int taken;

    taken = 0;
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    iq_valid = 1'b1;
    iq_first = 1'b1;
    iq_data = $random(seed);
    while (taken < LINE_SAMPLES) begin
      @(posedge core_clk);
      if (iq_ready === 1'b1) begin
        taken++;
        #(CORE_DRIVE_NS);
        iq_first = 1'b0;
        iq_data = $random(seed);
        if (taken == LINE_SAMPLES) iq_valid = 1'b0;
      end
    end
  endtask

  task automatic release_core();
    int waited;

    @(posedge core_clk);
    #(0.37 * core_period_ns);
    core_rst_n = 1'b1;
    waited = 0;
    while (iq_ready !== 1'b1 && waited < 10) begin
      @(posedge core_clk);
      #0.1;
      waited++;
    end
    if (iq_ready !== 1'b1) fail("iq_ready does not rise after the core reset");
  endtask

  int strobe_cases = 0;

  task automatic reset_case(input int offset);
    logic strobe;

    load_line();
    repeat (offset) @(posedge core_clk);
    #2.0;
    strobe = dut.u_seq.fetch_start;
    core_rst_n = 1'b0;
    if (strobe === 1'b1) strobe_cases++;
    repeat (2) @(posedge core_clk);
    release_core();
    repeat (QUIET_CYCLES) begin
      @(negedge core_clk);
      if (dut.u_regs.fetch_req_q !== 1'b0) begin
        fail($sformatf("offset %0d (fetch strobe %b at the reset): fetch request is %b after the reset with no line loaded",
                       offset, strobe, dut.u_regs.fetch_req_q));
        break;
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("offset %0d: res_valid is %b after the reset", offset, res_valid));
        break;
      end
    end
  endtask

  initial begin
    int waited;

    drive_reset_state();
    repeat (4) @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b1;
    release_core();

    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      reset_case(offset);
    end
    if (strobe_cases == 0) fail("no case pulled the reset while the fetch strobe was high");

    // The probe: a line loaded with no reset raises the request.
    load_line();
    waited = 0;
    while (dut.u_regs.fetch_req_q !== 1'b1 && waited < REQUEST_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (dut.u_regs.fetch_req_q !== 1'b1) fail($sformatf("no fetch request within %0d cycles of a line", REQUEST_LIMIT));

    $display("RESET_FETCH %0d cases, offsets 0 to %0d, %0d with the fetch strobe high at the reset, request %0d cycles after the last line, %0d errors",
             LAST_OFFSET + 1, LAST_OFFSET, strobe_cases, waited, errors);
    if (errors == 0) begin
      $display("RESET_FETCH PASS");
    end else begin
      $display("RESET_FETCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("RESET_FETCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
