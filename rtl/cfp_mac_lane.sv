// Complex multiply-accumulate lane with a single-cycle accumulate loop.
module cfp_mac_lane
  import cfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_valid,
  input  logic                    op_clear,
  input  logic                    op_conj,
  input  logic                    op_last,
  input  logic [TAG_W-1:0]        op_tag,
  input  logic signed [OPA_W-1:0] a_re,
  input  logic signed [OPA_W-1:0] a_im,
  input  logic signed [OPB_W-1:0] b_re,
  input  logic signed [OPB_W-1:0] b_im,
  output logic                    res_valid,
  output logic [TAG_W-1:0]        res_tag,
  output logic signed [ACC_W-1:0] res_re,
  output logic signed [ACC_W-1:0] res_im
);

  localparam int DIGITS = OPB_W / 2;
  localparam int ROWS = 2 * DIGITS + 1;

  // Every Booth row has its sign bit inverted, so no row is sign extended. This constant
  // subtracts the inverted sign weights 2^(OPA_W + 2k) of all sixteen rows of one part.
  localparam logic [ACC_W-1:0] SIGN_CONSTANT = 42'h355_5600_0000;

  // FULL-ADDER ARRAYS
  function automatic logic [ACC_W-1:0] csa_sum(
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic [ACC_W-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [ACC_W-1:0] csa_carry(
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic [ACC_W-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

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

  // STAGE 1 INPUT REGISTERS
  logic                    s1_valid;
  logic                    s1_clear;
  logic                    s1_conj;
  logic                    s1_last;
  logic [TAG_W-1:0]        s1_tag;
  logic [OPA_W-1:0]        s1_a_re;
  logic [OPA_W-1:0]        s1_a_im;
  logic [OPB_W-1:0]        s1_b_re;
  logic [OPB_W-1:0]        s1_b_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_clear <= op_clear;
    s1_conj <= op_conj;
    s1_last <= op_last;
    s1_tag <= op_tag;
    s1_a_re <= a_re;
    s1_a_im <= a_im;
    s1_b_re <= b_re;
    s1_b_im <= b_im;
  end

  // BOOTH RECODING
  logic [OPB_W:0]          padded_re;
  logic [OPB_W:0]          padded_im;
  logic [DIGITS-1:0]       re_times_one;
  logic [DIGITS-1:0]       re_times_two;
  logic [DIGITS-1:0]       re_negative;
  logic [DIGITS-1:0]       im_times_one;
  logic [DIGITS-1:0]       im_times_two;
  logic [DIGITS-1:0]       im_negative;

  assign padded_re = {s1_b_re, 1'b0};
  assign padded_im = {s1_b_im, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    assign re_times_one[digit] = padded_re[2*digit+1] ^ padded_re[2*digit];
    assign re_times_two[digit] = (padded_re[2*digit+2] ^ padded_re[2*digit+1]) & ~re_times_one[digit];
    assign re_negative[digit] = padded_re[2*digit+2];
    assign im_times_one[digit] = padded_im[2*digit+1] ^ padded_im[2*digit];
    assign im_times_two[digit] = (padded_im[2*digit+2] ^ padded_im[2*digit+1]) & ~im_times_one[digit];
    assign im_negative[digit] = padded_im[2*digit+2];
  end

  // OPERANDS PER PART
  logic [OPA_W-1:0]        first_operand [2];          // times b_re
  logic [OPA_W-1:0]        second_operand [2];         // times b_im
  logic [DIGITS-1:0]       second_negative [2];

  assign first_operand[0] = s1_a_re;
  assign first_operand[1] = s1_a_im;
  assign second_operand[0] = s1_a_im;
  assign second_operand[1] = s1_a_re;

  // The sign of the b_im product is applied by inverting the sign of every b_im digit.
  // Negating b_im before recoding would overflow at -2^15.
  assign second_negative[0] = im_negative ^ {DIGITS{~s1_conj}};
  assign second_negative[1] = im_negative ^ {DIGITS{s1_conj}};

  // PARTIAL PRODUCTS
  logic [ACC_W-1:0]        level0 [2][ROWS];           // real, imaginary
  logic [ACC_W-1:0]        level1 [2][12];
  logic [ACC_W-1:0]        level2 [2][8];
  logic [ACC_W-1:0]        level3 [2][6];
  logic [ACC_W-1:0]        level4 [2][4];

  for (genvar part = 0; part < 2; part++) begin : product
    for (genvar digit = 0; digit < DIGITS; digit++) begin : row
      assign level0[part][2*digit] = booth_row(first_operand[part], re_times_one[digit], re_times_two[digit], re_negative[digit], digit);
      assign level0[part][2*digit+1] = booth_row(second_operand[part], im_times_one[digit], im_times_two[digit], second_negative[part][digit], digit);
    end
    assign level0[part][ROWS-1] = correction_row(re_negative, second_negative[part]);

    // FIRST COMPRESSION
    for (genvar group = 0; group < 5; group++) begin : compress1
      assign level1[part][2*group] = csa_sum(level0[part][3*group], level0[part][3*group+1], level0[part][3*group+2]);
      assign level1[part][2*group+1] = csa_carry(level0[part][3*group], level0[part][3*group+1], level0[part][3*group+2]);
    end
    assign level1[part][10] = level0[part][15];
    assign level1[part][11] = level0[part][16];

    for (genvar group = 0; group < 4; group++) begin : compress2
      assign level2[part][2*group] = csa_sum(level1[part][3*group], level1[part][3*group+1], level1[part][3*group+2]);
      assign level2[part][2*group+1] = csa_carry(level1[part][3*group], level1[part][3*group+1], level1[part][3*group+2]);
    end

    for (genvar group = 0; group < 2; group++) begin : compress3
      assign level3[part][2*group] = csa_sum(level2[part][3*group], level2[part][3*group+1], level2[part][3*group+2]);
      assign level3[part][2*group+1] = csa_carry(level2[part][3*group], level2[part][3*group+1], level2[part][3*group+2]);
    end
    assign level3[part][4] = level2[part][6];
    assign level3[part][5] = level2[part][7];

    for (genvar group = 0; group < 2; group++) begin : compress4
      assign level4[part][2*group] = csa_sum(level3[part][3*group], level3[part][3*group+1], level3[part][3*group+2]);
      assign level4[part][2*group+1] = csa_carry(level3[part][3*group], level3[part][3*group+1], level3[part][3*group+2]);
    end
  end

  // STAGE 2 REGISTERS
  logic                    s2_valid;
  logic                    s2_clear;
  logic                    s2_last;
  logic [TAG_W-1:0]        s2_tag;
  logic [1:0][3:0][ACC_W-1:0] s2_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_clear <= s1_clear;
    s2_last <= s1_last;
    s2_tag <= s1_tag;
    s2_row[0][0] <= level4[0][0];
    s2_row[0][1] <= level4[0][1];
    s2_row[0][2] <= level4[0][2];
    s2_row[0][3] <= level4[0][3];
    s2_row[1][0] <= level4[1][0];
    s2_row[1][1] <= level4[1][1];
    s2_row[1][2] <= level4[1][2];
    s2_row[1][3] <= level4[1][3];
  end

  // SECOND COMPRESSION
  logic [ACC_W-1:0]        level5 [2][3];
  logic [ACC_W-1:0]        level6 [2][2];

  for (genvar part = 0; part < 2; part++) begin : carry_save
    assign level5[part][0] = csa_sum(s2_row[part][0], s2_row[part][1], s2_row[part][2]);
    assign level5[part][1] = csa_carry(s2_row[part][0], s2_row[part][1], s2_row[part][2]);
    assign level5[part][2] = s2_row[part][3];
    assign level6[part][0] = csa_sum(level5[part][0], level5[part][1], level5[part][2]);
    assign level6[part][1] = csa_carry(level5[part][0], level5[part][1], level5[part][2]);
  end

  // STAGE 3 REGISTERS
  logic                    s3_valid;
  logic                    s3_clear;
  logic                    s3_last;
  logic [TAG_W-1:0]        s3_tag;
  logic [ACC_W-1:0]        s3_sum_re;
  logic [ACC_W-1:0]        s3_carry_re;
  logic [ACC_W-1:0]        s3_sum_im;
  logic [ACC_W-1:0]        s3_carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_clear <= s2_clear;
    s3_last <= s2_last;
    s3_tag <= s2_tag;
    s3_sum_re <= level6[0][0];
    s3_carry_re <= level6[0][1];
    s3_sum_im <= level6[1][0];
    s3_carry_im <= level6[1][1];
  end

  // ACCUMULATE LOOP
  logic signed [ACC_W-1:0] acc_re_q;
  logic signed [ACC_W-1:0] acc_im_q;
  logic [ACC_W-1:0]        base_re;
  logic [ACC_W-1:0]        base_im;
  logic [ACC_W-1:0]        merge_sum_re;
  logic [ACC_W-1:0]        merge_carry_re;
  logic [ACC_W-1:0]        merge_sum_im;
  logic [ACC_W-1:0]        merge_carry_im;
  logic [ACC_W-1:0]        total_re;
  logic [ACC_W-1:0]        total_im;

  assign base_re = s3_clear ? '0 : acc_re_q;
  assign base_im = s3_clear ? '0 : acc_im_q;

  assign merge_sum_re = csa_sum(base_re, s3_sum_re, s3_carry_re);
  assign merge_carry_re = csa_carry(base_re, s3_sum_re, s3_carry_re);
  assign merge_sum_im = csa_sum(base_im, s3_sum_im, s3_carry_im);
  assign merge_carry_im = csa_carry(base_im, s3_sum_im, s3_carry_im);

  cfp_prefix_add #(
    .WIDTH (ACC_W)
  ) adder_re (
    .a   (merge_sum_re),
    .b   (merge_carry_re),
    .sum (total_re)
  );

  cfp_prefix_add #(
    .WIDTH (ACC_W)
  ) adder_im (
    .a   (merge_sum_im),
    .b   (merge_carry_im),
    .sum (total_im)
  );

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      acc_re_q <= total_re;
      acc_im_q <= total_im;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s3_valid & s3_last;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= s3_tag;
  end

  assign res_re = acc_re_q;
  assign res_im = acc_im_q;

endmodule
