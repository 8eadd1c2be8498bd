`timescale 1ns/1ps

// Unit bench of the eigen step's reciprocal divider. For every exponent n from 0 to 31 it
// divides by the ends of the divisor's range [2^n, 2^(n+1)), by points next to them and
// next to 2^n + 2^(n-1), and by random divisors in the range. Each quotient must equal
// 2^(n+16) / N rounded to nearest, done must pulse once per division, and the quotient must
// stay unchanged between divisions. The reference is worked out here in 64-bit integers:
// round(2^(n+16) / N) = floor((2^(n+17) / N + 1) / 2).
module divider_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int  RANDOM_PER_EXPONENT = 40;
  localparam int  DONE_LIMIT = 40;        // cycles from start to done

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        start;
  logic [4:0]  exponent;
  logic [31:0] divisor;
  logic        done;
  logic [16:0] quotient;

  cfp_divider dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .exponent (exponent),
    .divisor  (divisor),
    .done     (done),
    .quotient (quotient)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int errors = 0;
  int divisions = 0;
  int latency = -1;
  int seed = 11;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("DIVIDER ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [16:0] reference(input int n, input logic [31:0] n_value);
    logic [63:0] scaled;
    scaled = (64'd1 << (n + 17)) / {32'd0, n_value};
    return 17'((scaled + 64'd1) >> 1);
  endfunction

  // One division: start for one cycle, then wait for done and compare.
  task automatic divide(input int n, input logic [31:0] value);
    int cycles;
    logic [16:0] expected;
    logic [16:0] held;

    expected = reference(n, value);
    @(posedge clk);
    #1.0;
    start = 1'b1;
    exponent = 5'(n);
    divisor = value;
    @(posedge clk);
    #1.0;
    start = 1'b0;
    exponent = 5'($random(seed));
    divisor = $random(seed);
    cycles = 1;
    while (done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(posedge clk);
      #1.0;
      cycles++;
    end
    divisions++;
    if (done !== 1'b1) begin
      fail($sformatf("no done within %0d cycles for n %0d, N %h", DONE_LIMIT, n, value));
      return;
    end
    if (latency < 0) begin
      latency = cycles;
    end else if (cycles != latency) begin
      fail($sformatf("done after %0d cycles for n %0d, N %h, %0d before", cycles, n, value, latency));
    end
    if (quotient !== expected) begin
      fail($sformatf("n %0d, N %h: quotient %h, expected %h", n, value, quotient, expected));
    end
    held = quotient;
    @(posedge clk);
    #1.0;
    if (done !== 1'b0) fail($sformatf("done stays high after n %0d, N %h", n, value));
    repeat (2) begin
      @(posedge clk);
      #1.0;
      if (quotient !== held) fail($sformatf("quotient changes after done for n %0d, N %h", n, value));
    end
  endtask

  initial begin
    logic [32:0] low;
    logic [32:0] high;
    logic [32:0] span;
    logic [32:0] value;

    rst_n = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    exponent = '0;
    divisor = '0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    if (done !== 1'b0) fail("done is not 0 after reset");

    for (int n = 0; n < 32; n++) begin
      low = 33'd1 << n;
      high = (33'd1 << (n + 1)) - 33'd1;
      span = high - low + 33'd1;
      divide(n, 32'(low));
      divide(n, 32'(high));
      if (n >= 1) begin
        divide(n, 32'(low + 33'd1));
        divide(n, 32'(high - 33'd1));
        divide(n, 32'(low + (low >> 1)));
      end
      if (n >= 2) begin
        divide(n, 32'(low + (low >> 1) - 33'd1));
        divide(n, 32'(low + (low >> 1) + 33'd1));
      end
      for (int index = 0; index < RANDOM_PER_EXPONENT; index++) begin
        value = low + ({1'b0, 32'($random(seed))} % span);
        divide(n, 32'(value));
      end
    end

    $display("DIVIDER %0d divisions, exponents 0 to 31, done %0d cycles after start, %0d errors",
             divisions, latency, errors);
    if (errors == 0) begin
      $display("DIVIDER PASS");
      $finish;
    end
    $display("DIVIDER FAIL: %0d errors", errors);
    $fatal(1, "divider bench failed");
  end

  initial begin
    #(10_000_000.0);
    $display("DIVIDER FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "divider bench timed out");
  end

endmodule
