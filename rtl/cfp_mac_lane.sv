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

  // STAGE 1 CONTROL REGISTERS
  logic                    s1_valid;
  logic                    s1_clear;
  logic                    s1_last;
  logic [TAG_W-1:0]        s1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_clear <= op_clear;
    s1_last <= op_last;
    s1_tag <= op_tag;
  end

  // PARTIAL PRODUCTS
  // Each part registers its own copy of the operands, already Booth recoded, so that no
  // stage-1 register drives both parts' rows, and compresses its rows to four.
  logic [1:0][3:0][ACC_W-1:0] level4;

  for (genvar part = 0; part < 2; part++) begin : product
    cfp_booth_part #(
      .PART (part)
    ) u_part (
      .clk     (clk),
      .op_conj (op_conj),
      .a_re    (a_re),
      .a_im    (a_im),
      .b_re    (b_re),
      .b_im    (b_im),
      .rows    (level4[part])
    );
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
