// Sequential restoring divider for the rounded reciprocal 2^(n+16) / N, one bit per cycle.
module cfp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  exponent,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [16:0] quotient
);

  // The divisor lies in [2^n, 2^(n+1)), so the quotient has 17 bits, and one more bit is
  // developed for the half. A tie would need N times an odd number to equal 2^(n+17), which
  // no such N allows, so the half bit alone decides the rounding.
  localparam int STEPS = 18;

  logic             busy_q;
  logic [4:0]       count_q;
  logic [32:0]      remainder_q;
  logic [31:0]      divisor_q;
  logic [STEPS-1:0] bits_q;
  logic [33:0]      difference;
  logic             take;
  logic [32:0]      kept;
  logic             finish;
  logic             step;
  logic             step_clk;
  logic             shift_clk;
  logic             divisor_clk;
  logic             quotient_clk;

  // ONE QUOTIENT BIT
  assign difference = {1'b0, remainder_q} - {2'b00, divisor_q};
  assign take = ~difference[33];
  assign kept = take ? difference[32:0] : remainder_q;

  // LAST STEP
  assign finish = busy_q & (count_q == 5'd0);

  // STEP CONTROL
  assign step = start | (busy_q & ~finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  cfp_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gclk      (step_clk)
  );

  cfp_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (step & ~start),
    .scan_en   (scan_en),
    .gclk      (shift_clk)
  );

  cfp_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gclk      (divisor_clk)
  );

  cfp_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gclk      (quotient_clk)
  );

  // DATAPATH
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= start ? 5'(STEPS) : count_q - 5'd1;
    end
  end

  always_ff @(posedge step_clk) begin
    remainder_q <= start ? 33'd1 << exponent : {kept[31:0], 1'b0};
  end

  always_ff @(posedge shift_clk) begin
    bits_q <= {bits_q[STEPS-2:0], take};
  end

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor;
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= bits_q[STEPS-1:1] + 17'(bits_q[0]);
  end

endmodule
