// Velocity, power and variance codes of each range gate from its lag sums.
module cfp_est
  import cfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [7:0]              in_gate,
  input  logic [ACC_W-1:0]        in_edge,
  input  logic [ACC_W-1:0]        in_middle,
  input  logic signed [ACC_W-1:0] in_lag_re,
  input  logic signed [ACC_W-1:0] in_lag_im,
  output logic                    space,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [31:0]             res_data
);

  // Widths for 16-bit filtered samples
  localparam int EDGE_W = 33;
  localparam int MIDDLE_W = 35;
  localparam int LAG_W = 36;
  localparam int POWER_W = 35;
  localparam int DENOM_W = 36;
  localparam int ROT_W = 38;
  localparam int ANGLE_W = 18;
  localparam int GAIN_W = ROT_W - 1;
  localparam int PRODUCT_W = 54;
  localparam int REMAINDER_W = 40;

  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_DEPTH = LANES;

  // Mantissa thresholds 2^((2k+1)/16) with 15 fraction bits
  localparam logic [127:0] LOG_THRESHOLD = {
    16'd62757, 16'd57549, 16'd52773, 16'd48393, 16'd44376, 16'd40693, 16'd37316, 16'd34219
  };

  // FINISH STEPS
  localparam logic [3:0] STEP_SUBTRACT = 4'd3;
  localparam logic [3:0] STEP_DIVIDE = 4'd4;
  localparam logic [3:0] STEP_ROUND = 4'd12;
  localparam logic [3:0] STEP_PUSH = 4'd13;

  // HELPERS
  function automatic logic round_bit(
    input logic lsb,
    input logic half,
    input logic rest
  );
    return half && (rest || lsb);
  endfunction

  function automatic logic [PRODUCT_W-1:0] csa_sum(
    input logic [PRODUCT_W-1:0] x,
    input logic [PRODUCT_W-1:0] y,
    input logic [PRODUCT_W-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_W-1:0] csa_carry(
    input logic [PRODUCT_W-1:0] x,
    input logic [PRODUCT_W-1:0] y,
    input logic [PRODUCT_W-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [5:0] leading_zeros(
    input logic [POWER_W-1:0] value
  );
    logic [5:0] count;
    count = 6'(POWER_W);
    for (int i = 0; i < POWER_W; i++) begin
      if (value[i]) begin
        count = 6'(POWER_W - 1 - i);
      end
    end
    return count;
  endfunction

  // INPUT QUEUE
  // Lag sums arrive LANES at a time, one burst per 71-cycle group, and there is no ready.
  // A gate keeps its entry until the finish stage takes it, and a burst of three has left
  // within 63 cycles, so LANES entries are enough. The head is always entry 0.
  logic [7:0]              queue_gate [QUEUE_DEPTH];
  logic [EDGE_W-1:0]       queue_edge [QUEUE_DEPTH];
  logic [MIDDLE_W-1:0]     queue_middle [QUEUE_DEPTH];
  logic signed [LAG_W-1:0] queue_lag_re [QUEUE_DEPTH];
  logic signed [LAG_W-1:0] queue_lag_im [QUEUE_DEPTH];
  logic [1:0]              queue_count;
  logic [1:0]              queue_count_next;
  logic [1:0]              queue_tail;
  logic                    queue_pop;

  assign queue_tail = queue_pop ? queue_count - 2'd1 : queue_count;
  assign queue_count_next = queue_count + 2'(in_valid) - 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue
    logic take_input;
    logic take_next;

    assign take_input = in_valid && (queue_tail == 2'(i));
    if (i < QUEUE_DEPTH - 1) begin : shift
      assign take_next = queue_pop && !take_input;
    end else begin : last
      assign take_next = 1'b0;
    end

    logic entry_clk;

    cfp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take_input || take_next),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    // The last entry has nothing behind it and only ever takes input
    always_ff @(posedge entry_clk) begin
      if (take_input || (i == QUEUE_DEPTH - 1)) begin
        queue_gate[i] <= in_gate;
        queue_edge[i] <= in_edge[EDGE_W-1:0];
        queue_middle[i] <= in_middle[MIDDLE_W-1:0];
        queue_lag_re[i] <= in_lag_re[LAG_W-1:0];
        queue_lag_im[i] <= in_lag_im[LAG_W-1:0];
      end else begin
        queue_gate[i] <= queue_gate[(i+1)%QUEUE_DEPTH];
        queue_edge[i] <= queue_edge[(i+1)%QUEUE_DEPTH];
        queue_middle[i] <= queue_middle[(i+1)%QUEUE_DEPTH];
        queue_lag_re[i] <= queue_lag_re[(i+1)%QUEUE_DEPTH];
        queue_lag_im[i] <= queue_lag_im[(i+1)%QUEUE_DEPTH];
      end
    end
  end

  // ROTATION
  logic                      rotate_accept;
  logic                      rotate_load;
  logic                      rotate_ready;
  logic                      rotate_take;
  logic                      b_free;
  logic [1:0]                rotating;
  logic signed [ANGLE_W-1:0] rotate_angle;
  logic [GAIN_W-1:0]         rotate_gain;

  assign rotate_load = rotate_accept && (rotating < queue_count);
  assign rotate_take = rotate_ready && b_free;
  assign queue_pop = rotate_take;

  // Entries 0 to rotating - 1 are in the CORDIC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= '0;
    end else begin
      rotating <= rotating + 2'(rotate_load) - 2'(rotate_take);
    end
  end

  cfp_cordic #(
    .IN_W    (LAG_W),
    .ROT_W   (ROT_W),
    .ANGLE_W (ANGLE_W)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .busy_next (queue_count_next != '0),
    .accept    (rotate_accept),
    .load      (rotate_load),
    .in_re     (queue_lag_re[rotating]),
    .in_im     (queue_lag_im[rotating]),
    .ready     (rotate_ready),
    .take      (rotate_take),
    .angle     (rotate_angle),
    .magnitude (rotate_gain)
  );

  // FINISH STAGE
  logic                      b_full;
  logic [3:0]                b_step;
  logic [7:0]                b_gate;
  logic [7:0]                b_velocity;
  logic [POWER_W-1:0]        b_power_sum;
  logic                      b_none;
  logic                      b_round;
  logic [GAIN_W-1:0]         b_gain;
  logic [DENOM_W-1:0]        b_denominator;
  logic [PRODUCT_W-1:0]      b_work;
  logic [7:0]                b_quotient;

  logic                      step_clk;

  assign b_free = !b_full || (b_step == STEP_PUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_full <= 1'b0;
    end else if (rotate_take) begin
      b_full <= 1'b1;
    end else if (b_full && (b_step == STEP_PUSH)) begin
      b_full <= 1'b0;
    end
  end

  // The step holds at STEP_PUSH while the stage is empty
  cfp_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (rotate_take || (b_full && (b_step != STEP_PUSH))),
    .scan_en   (scan_en),
    .gclk      (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_step <= STEP_PUSH;
    end else if (rotate_take) begin
      b_step <= '0;
    end else begin
      b_step <= b_step + 4'd1;
    end
  end

  // VELOCITY
  // A zero lag-one sum has no phase, so it reads as zero velocity.
  logic [7:0] velocity;
  logic       lag_zero;

  assign lag_zero = (queue_lag_re[0] == '0) && (queue_lag_im[0] == '0);

  assign velocity = rotate_angle[16:9] + 8'(round_bit(rotate_angle[9], rotate_angle[8], rotate_angle[7:0] != '0));

  // MAGNITUDE PRODUCT
  // gain * 79594 = gain * (2^16 + 2^14 + 2^3 + 2^1 - 2^11 - 2^8 - 2^5). The take loads
  // the first pair and each of steps 0 to 2 adds one more pair through a carry-save row.
  logic [PRODUCT_W-1:0] gain_wide;
  logic [PRODUCT_W-1:0] product_start;
  logic [PRODUCT_W-1:0] plus_term;
  logic [PRODUCT_W-1:0] minus_term;
  logic [PRODUCT_W-1:0] row_sum;
  logic [PRODUCT_W-1:0] row_carry;
  logic [PRODUCT_W-1:0] product_next;
  logic [PRODUCT_W:0]   start_total;

  cfp_prefix_add #(
    .WIDTH (PRODUCT_W + 1)
  ) u_product_start (
    .a   ({PRODUCT_W'(rotate_gain) << 16, 1'b1}),
    .b   ({~(PRODUCT_W'(rotate_gain) << 11), 1'b1}),
    .sum (start_total)
  );

  assign product_start = start_total[PRODUCT_W:1];
  assign gain_wide = PRODUCT_W'(b_gain);

  // One-hot copy of steps 0 to 2, which keeps the step decode out of the adder path
  logic [2:0] b_multiply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_multiply <= '0;
    end else begin
      b_multiply <= {b_multiply[1:0], rotate_take};
    end
  end

  assign plus_term = ({PRODUCT_W{b_multiply[0]}} & (gain_wide << 14))
                   | ({PRODUCT_W{b_multiply[1]}} & (gain_wide << 3))
                   | ({PRODUCT_W{b_multiply[2]}} & (gain_wide << 1));
  assign minus_term = ({PRODUCT_W{b_multiply[0]}} & (gain_wide << 8))
                    | ({PRODUCT_W{b_multiply[1]}} & (gain_wide << 5));

  // The +1 of the two's complement goes into the free carry bit
  assign row_sum = csa_sum(b_work, plus_term, ~minus_term);
  assign row_carry = csa_carry(b_work, plus_term, ~minus_term) | PRODUCT_W'(1);

  cfp_prefix_add #(
    .WIDTH (PRODUCT_W)
  ) u_product_add (
    .a   (row_sum),
    .b   (row_carry),
    .sum (product_next)
  );

  // POWER CODE
  // These registers follow b_power_sum, which changes only on a take, and settle in the three
  // cycles after it. Their clock runs for just those cycles (b_multiply set), which is enough
  // for the values the result push reads.
  logic [5:0]         b_lead_zeros;
  logic               b_zero;
  logic [15:0]        b_mantissa;
  logic [7:0]         b_power;
  logic [POWER_W-1:0] normalized;
  logic [5:0]         lead;
  logic [3:0]         fraction;
  logic [9:0]         power_full;

  assign normalized = b_power_sum << b_lead_zeros;
  assign lead = 6'(POWER_W - 1) - b_lead_zeros;

  always_comb begin
    fraction = '0;
    for (int k = 0; k < 8; k++) begin
      fraction = fraction + 4'(b_mantissa >= LOG_THRESHOLD[k * 16 +: 16]);
    end
  end

  assign power_full = {1'b0, lead, 3'b000} + 10'(fraction);

  logic power_phase;
  logic power_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_phase <= 1'b0;
    end else begin
      power_phase <= rotate_take || (b_multiply[1:0] != '0);
    end
  end

  cfp_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (power_phase),
    .scan_en   (scan_en),
    .gclk      (power_clk)
  );

  always_ff @(posedge power_clk) begin
    b_lead_zeros <= leading_zeros(b_power_sum);
    b_zero <= (b_power_sum == '0);
    b_mantissa <= normalized[POWER_W-1 -: 16];
    b_power <= (power_full > 10'd255) ? 8'd255 : power_full[7:0];
  end

  // VARIANCE DIVIDER
  // m2 = rhe_shift(product, 16) and the remainder D - m2 come from one adder.
  logic                          m2_round;
  logic [REMAINDER_W:0]          difference_total;
  logic signed [REMAINDER_W-1:0] difference;
  logic signed [REMAINDER_W-1:0] remainder;
  logic signed [REMAINDER_W-1:0] doubled;
  logic [REMAINDER_W:0]          trial_total;
  logic signed [REMAINDER_W-1:0] trial;
  logic                          trial_fits;

  assign m2_round = round_bit(b_work[16], b_work[15], b_work[14:0] != '0);

  cfp_prefix_add #(
    .WIDTH (REMAINDER_W + 1)
  ) u_difference (
    .a   ({REMAINDER_W'(b_denominator), 1'b1}),
    .b   ({~REMAINDER_W'(b_work[PRODUCT_W-1:16]), !m2_round}),
    .sum (difference_total)
  );

  assign difference = difference_total[REMAINDER_W:1];

  assign remainder = b_work[REMAINDER_W-1:0];
  assign doubled = remainder <<< 1;

  cfp_prefix_add #(
    .WIDTH (REMAINDER_W + 1)
  ) u_trial (
    .a   ({doubled, 1'b1}),
    .b   ({~REMAINDER_W'(b_denominator), 1'b1}),
    .sum (trial_total)
  );

  assign trial = trial_total[REMAINDER_W:1];
  assign trial_fits = !trial[REMAINDER_W-1];

  // TAKE REGISTERS
  logic take_clk;
  logic work_clk;
  logic quotient_clk;
  logic work_load;
  logic quotient_load;

  cfp_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (rotate_take),
    .scan_en   (scan_en),
    .gclk      (take_clk)
  );

  always_ff @(posedge take_clk) begin
    b_gate <= queue_gate[0];
    b_velocity <= lag_zero ? 8'd0 : velocity;
    b_power_sum <= POWER_W'(queue_edge[0]) + POWER_W'(queue_middle[0]);
    b_denominator <= DENOM_W'(queue_edge[0]) + {queue_middle[0], 1'b0};
    b_gain <= rotate_gain;
  end

  // WORK REGISTER
  assign work_load = rotate_take || (b_multiply != '0) || (b_step < STEP_ROUND);

  cfp_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_load),
    .scan_en   (scan_en),
    .gclk      (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (rotate_take) begin
      b_work <= product_start;
    end else if (b_multiply != '0) begin
      b_work <= product_next;
    end else if (b_step == STEP_SUBTRACT) begin
      b_work <= PRODUCT_W'(difference);
    end else begin
      b_work <= trial_fits ? PRODUCT_W'(trial) : PRODUCT_W'(doubled);
    end
  end

  // QUOTIENT
  assign quotient_load = (b_step >= STEP_DIVIDE) && (b_step < STEP_ROUND);

  cfp_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (quotient_load),
    .scan_en   (scan_en),
    .gclk      (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    b_quotient <= {b_quotient[6:0], trial_fits};
  end

  // m2 >= D gives variance 0, seen as a remainder <= 0 in the first divide step
  always_ff @(posedge clk) begin
    if (b_step == STEP_DIVIDE) begin
      b_none <= remainder[REMAINDER_W-1] || (remainder == '0);
    end
    if (b_step == STEP_ROUND) begin
      b_round <= trial_fits && ((trial != '0) || b_quotient[0]);
    end
  end

  // RESULT
  logic        result_push;
  logic [7:0]  variance;
  logic [31:0] result_word;

  assign result_push = b_full && (b_step == STEP_PUSH);
  assign variance = (b_zero || b_none) ? 8'd0 : (b_quotient == 8'd255) ? 8'd255 : b_quotient + 8'(b_round);
  assign result_word = b_zero ? {b_gate, 24'd0} : {b_gate, variance, b_power, b_velocity};

  cfp_result_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_word),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // SPACE
  // Every gate from acceptance to its pop holds a FIFO entry, so the FIFO never fills.
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  assign in_flight_next = in_flight + 4'(in_valid) - 4'(res_valid && res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      space <= 1'b1;
    end else begin
      in_flight <= in_flight_next;
      space <= (in_flight_next <= 4'(FIFO_DEPTH - LANES));
    end
  end

endmodule
