// Vectoring CORDIC on two interleaved sums, giving phase and gain-scaled magnitude.
module cfp_cordic #(
  parameter int IN_W = 36,
  parameter int ROT_W = 38,
  parameter int ANGLE_W = 18
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      busy_next,  // a sum is queued or rotating next cycle
  output logic                      accept,
  input  logic                      load,
  input  logic signed [IN_W-1:0]    in_re,
  input  logic signed [IN_W-1:0]    in_im,
  output logic                      ready,
  input  logic                      take,
  output logic signed [ANGLE_W-1:0] angle,
  output logic [ROT_W-2:0]          magnitude
);

  // Each iteration takes a shift stage and an add stage. Two sums circulate between the
  // stage registers, so the loop does one iteration per cycle in all.
  localparam logic [3:0] STEP_DONE = 4'd14;
  localparam logic [3:0] STEP_PRE = 4'd15;

  // Angles in units of pi / 2^16
  localparam logic signed [ANGLE_W-1:0] HALF_TURN = ANGLE_W'(65536);
  // Arctangent of 2^-i for step i, step 0 in the lowest 15 bits
  localparam logic [239:0] ARCTANGENT = {
    15'd0, 15'd0, 15'd3, 15'd5, 15'd10, 15'd20, 15'd41, 15'd81,
    15'd163, 15'd326, 15'd652, 15'd1302, 15'd2594, 15'd5110, 15'd9672, 15'd16384
  };

  // ADD STAGE REGISTERS
  logic                      add_valid;
  logic                      add_order;
  logic [3:0]                add_step;
  logic signed [ROT_W-1:0]   add_re;
  logic signed [ROT_W-1:0]   add_im;
  logic signed [ANGLE_W-1:0] add_angle;

  // SHIFT STAGE REGISTERS
  // The terms are stored already inverted for a subtraction, with the +1 kept apart, so
  // the add stage is a bare adder.
  logic                      shift_valid;
  logic                      shift_order;
  logic [3:0]                shift_step;
  logic [ROT_W-1:0]          re_base;
  logic [ROT_W-1:0]          re_term;
  logic                      re_carry;
  logic [ROT_W-1:0]          im_base;
  logic [ROT_W-1:0]          im_term;
  logic                      im_carry;
  logic signed [ANGLE_W-1:0] shift_angle;
  logic signed [ANGLE_W-1:0] angle_delta;

  // ORDER
  // Sums leave in the order they came, so a finished sum waits for the older one.
  logic load_order;
  logic take_order;

  assign accept = !add_valid || take;
  assign ready = add_valid && (add_step == STEP_DONE) && (add_order == take_order);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_order <= 1'b0;
      take_order <= 1'b0;
      add_valid <= 1'b0;
      add_order <= 1'b0;
      add_step <= STEP_DONE;
      shift_valid <= 1'b0;
      shift_order <= 1'b0;
      shift_step <= STEP_DONE;
    end else begin
      load_order <= load_order ^ load;
      take_order <= take_order ^ take;
      add_valid <= shift_valid;
      add_order <= shift_order;
      add_step <= (shift_step == STEP_DONE) ? STEP_DONE : shift_step + 4'd1;
      if (load) begin
        shift_valid <= 1'b1;
        shift_order <= load_order;
        shift_step <= STEP_PRE;
      end else begin
        shift_valid <= add_valid && !take;
        shift_order <= add_order;
        shift_step <= add_step;
      end
    end
  end

  // DATA CLOCK
  // The stage registers stop while the input queue is empty. A sum keeps its queue entry from
  // its load until it is taken, so the clock runs on every edge that moves a valid sum. A
  // stopped register is read only through a stage whose valid bit is low.
  logic busy;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  cfp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gclk      (data_clk)
  );

  // SHIFT STAGE
  // A new sum enters here with its pre-rotation: a vector with re < 0 is negated (a turn
  // by pi, +pi for im >= 0) by the adders. A finished sum passes unchanged.
  logic                      left;
  logic                      done;
  logic                      im_positive;
  logic signed [ROT_W-1:0]   wide_re;
  logic signed [ROT_W-1:0]   wide_im;
  logic signed [ROT_W-1:0]   re_shifted;
  logic signed [ROT_W-1:0]   im_shifted;
  logic signed [ANGLE_W-1:0] arctangent;

  assign left = in_re[IN_W-1];
  assign done = (add_step == STEP_DONE);
  assign im_positive = !add_im[ROT_W-1] && (add_im != '0);
  assign wide_re = ROT_W'(in_re);
  assign wide_im = ROT_W'(in_im);
  assign re_shifted = add_re >>> add_step;
  assign im_shifted = add_im >>> add_step;
  assign arctangent = ANGLE_W'(ARCTANGENT[add_step * 15 +: 15]);

  always_ff @(posedge data_clk) begin
    if (load) begin
      re_base <= '0;
      re_term <= wide_re ^ {ROT_W{left}};
      re_carry <= left;
      im_base <= '0;
      im_term <= wide_im ^ {ROT_W{left}};
      im_carry <= left;
      shift_angle <= '0;
      angle_delta <= !left ? '0 : in_im[IN_W-1] ? -HALF_TURN : HALF_TURN;
    end else if (done) begin
      re_base <= add_re;
      re_term <= '0;
      re_carry <= 1'b0;
      im_base <= add_im;
      im_term <= '0;
      im_carry <= 1'b0;
      shift_angle <= add_angle;
      angle_delta <= '0;
    end else begin
      re_base <= add_re;
      re_term <= im_shifted ^ {ROT_W{!im_positive}};
      re_carry <= !im_positive;
      im_base <= add_im;
      im_term <= re_shifted ^ {ROT_W{im_positive}};
      im_carry <= im_positive;
      shift_angle <= add_angle;
      angle_delta <= im_positive ? arctangent : -arctangent;
    end
  end

  // ADD STAGE
  // The carry-in goes in through an extra low bit
  logic [ROT_W:0] re_total;
  logic [ROT_W:0] im_total;

  cfp_prefix_add #(
    .WIDTH (ROT_W + 1)
  ) u_re_add (
    .a   ({re_base, 1'b1}),
    .b   ({re_term, re_carry}),
    .sum (re_total)
  );

  cfp_prefix_add #(
    .WIDTH (ROT_W + 1)
  ) u_im_add (
    .a   ({im_base, 1'b1}),
    .b   ({im_term, im_carry}),
    .sum (im_total)
  );

  always_ff @(posedge data_clk) begin
    add_re <= re_total[ROT_W:1];
    add_im <= im_total[ROT_W:1];
    add_angle <= shift_angle + angle_delta;
  end

  assign angle = add_angle;
  assign magnitude = add_re[ROT_W-2:0];

endmodule
