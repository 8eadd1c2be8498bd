// One part of the MAC lane's complex product, real (PART 0) or imaginary (PART 1): its own
// stage-1 registers, its radix-4 Booth rows and the first four full-adder levels.
//   real part:      a_re * b_re - a_im * b_im   (a_re * b_re + a_im * b_im when conjugated)
//   imaginary part: a_im * b_re + a_re * b_im   (a_im * b_re - a_re * b_im when conjugated)
module cfp_booth_part
  import cfp_pkg::*;
#(
  parameter int PART = 0
) (
  input  logic                  clk,
  input  logic                  op_conj,
  input  logic [OPA_W-1:0]      a_re,
  input  logic [OPA_W-1:0]      a_im,
  input  logic [OPB_W-1:0]      b_re,
  input  logic [OPB_W-1:0]      b_im,
  output logic [3:0][ACC_W-1:0] rows
);

  localparam int DIGITS = OPB_W / 2;
  localparam int ROWS = 2 * DIGITS + 1;

  // Every Booth row has its sign bit inverted, so no row is sign extended. This constant
  // subtracts the inverted sign weights 2^(OPA_W + 2k) of all sixteen rows of one part.
  localparam logic [ACC_W-1:0] SIGN_CONSTANT = 42'h355_5600_0000;

  // BOOTH ROW
  function automatic logic [ACC_W-1:0] booth_row(
    input logic [OPA_W-1:0] multiplicand,
    input logic             times_one,
    input logic             times_two,
    input logic             negative,
    input int               digit
  );
    logic [OPA_W:0] single;
    logic [OPA_W:0] double;
    logic [OPA_W:0] selected;
    single = {multiplicand[OPA_W-1], multiplicand};
    double = {multiplicand, 1'b0};
    selected = ({(OPA_W + 1){times_one}} & single) | ({(OPA_W + 1){times_two}} & double);
    selected = selected ^ {(OPA_W + 1){negative}};
    selected[OPA_W] = ~selected[OPA_W];
    return ACC_W'(selected) << (2 * digit);
  endfunction

  // A negated row still needs +1 at 4^k. The two products of a part give 0, 1 or 2 there,
  // which takes two bits below the next digit and fits in the empty low bits of the constant.
  function automatic logic [ACC_W-1:0] correction_row(
    input logic [DIGITS-1:0] first_negative,
    input logic [DIGITS-1:0] second_negative
  );
    logic [ACC_W-1:0] row;
    row = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[2*digit] = first_negative[digit] ^ second_negative[digit];
      row[2*digit+1] = first_negative[digit] & second_negative[digit];
    end
    return row;
  endfunction

  // BOOTH RECODING
  // The recoding sits ahead of the stage-1 registers, so that each registered digit drives
  // its rows directly.
  logic [OPB_W:0]    padded_re;
  logic [OPB_W:0]    padded_im;
  logic [DIGITS-1:0] re_times_one;
  logic [DIGITS-1:0] re_times_two;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_times_one;
  logic [DIGITS-1:0] im_times_two;
  logic [DIGITS-1:0] im_negative;

  assign padded_re = {b_re, 1'b0};
  assign padded_im = {b_im, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    assign re_times_one[digit] = padded_re[2*digit+1] ^ padded_re[2*digit];
    assign re_times_two[digit] = (padded_re[2*digit+2] ^ padded_re[2*digit+1]) & ~re_times_one[digit];
    assign re_negative[digit] = padded_re[2*digit+2];
    assign im_times_one[digit] = padded_im[2*digit+1] ^ padded_im[2*digit];
    assign im_times_two[digit] = (padded_im[2*digit+2] ^ padded_im[2*digit+1]) & ~im_times_one[digit];
    assign im_negative[digit] = padded_im[2*digit+2];
  end

  // STAGE 1 REGISTERS
  // The first operand multiplies b_re, the second b_im. The sign of the b_im product is
  // applied by inverting the sign of every b_im digit; negating b_im before recoding would
  // overflow at -2^15.
  logic [OPA_W-1:0]  first_q;
  logic [OPA_W-1:0]  second_q;
  logic [DIGITS-1:0] first_one_q;
  logic [DIGITS-1:0] first_two_q;
  logic [DIGITS-1:0] first_negative_q;
  logic [DIGITS-1:0] second_one_q;
  logic [DIGITS-1:0] second_two_q;
  logic [DIGITS-1:0] second_negative_q;

  always_ff @(posedge clk) begin
    first_q <= (PART == 0) ? a_re : a_im;
    second_q <= (PART == 0) ? a_im : a_re;
    first_one_q <= re_times_one;
    first_two_q <= re_times_two;
    first_negative_q <= re_negative;
    second_one_q <= im_times_one;
    second_two_q <= im_times_two;
    second_negative_q <= im_negative ^ {DIGITS{(PART == 0) ? ~op_conj : op_conj}};
  end

  // PARTIAL PRODUCTS
  logic [ACC_W-1:0] level0 [ROWS];
  logic [ACC_W-1:0] level1 [12];
  logic [ACC_W-1:0] level2 [8];
  logic [ACC_W-1:0] level3 [6];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : row
    assign level0[2*digit] = booth_row(first_q, first_one_q[digit], first_two_q[digit], first_negative_q[digit], digit);
    assign level0[2*digit+1] = booth_row(second_q, second_one_q[digit], second_two_q[digit], second_negative_q[digit], digit);
  end
  assign level0[ROWS-1] = correction_row(first_negative_q, second_negative_q);

  // FIRST COMPRESSION
  for (genvar group = 0; group < 5; group++) begin : compress1
    assign level1[2*group] = csa_sum(level0[3*group], level0[3*group+1], level0[3*group+2]);
    assign level1[2*group+1] = csa_carry(level0[3*group], level0[3*group+1], level0[3*group+2]);
  end
  assign level1[10] = level0[15];
  assign level1[11] = level0[16];

  for (genvar group = 0; group < 4; group++) begin : compress2
    assign level2[2*group] = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : compress3
    assign level3[2*group] = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar group = 0; group < 2; group++) begin : compress4
    assign rows[2*group] = csa_sum(level3[3*group], level3[3*group+1], level3[3*group+2]);
    assign rows[2*group+1] = csa_carry(level3[3*group], level3[3*group+1], level3[3*group+2]);
  end

endmodule
