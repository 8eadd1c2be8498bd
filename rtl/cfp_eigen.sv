// Clutter eigenvectors by power iteration with deflation, and their scaled inverses.
module cfp_eigen
  import cfp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [1:0] rank,
  output logic       done,
  output logic       mat_rd,
  output logic [6:0] mat_index,
  input  cplx24_t    mat_data,
  output mac_op_t    mac_op [LANES],
  input  mac_res_t   mac_res [LANES],
  output cplx16_t    v1 [FIRINGS],
  output cplx16_t    w1 [FIRINGS],
  output logic [4:0] n1,
  output cplx16_t    v2 [FIRINGS],
  output cplx16_t    w2 [FIRINGS],
  output logic [4:0] n2
);

  // Products and weights are issued on two lanes when there are two.
  localparam int PAIR = (LANES >= 2) ? 2 : 1;
  localparam int GROUPS = FIRINGS / PAIR;
  localparam int ITERATIONS = 8;
  localparam int VECTOR_MSB = 12;
  localparam int DEFLATE_MSB = 18;
  localparam int WIDEN = DEFLATE_MSB - VECTOR_MSB;
  localparam int RESIDUE_BITS = 5;
  localparam int PRODUCT_SHIFT = 13;
  localparam int WEIGHT_SHIFT = 15;

  // RESULT TAGS
  localparam logic [3:0] KIND_ROW = 4'h8;
  localparam logic [3:0] KIND_SUM = 4'h9;
  localparam logic [3:0] KIND_PRODUCT = 4'hA;
  localparam logic [3:0] KIND_NORM = 4'hB;
  localparam logic [3:0] KIND_WEIGHT = 4'hC;

  // NARROWER DESTINATIONS
  localparam logic [2:0] DEST_V1 = 3'd0;
  localparam logic [2:0] DEST_V2 = 3'd1;
  localparam logic [2:0] DEST_Z = 3'd2;
  localparam logic [2:0] DEST_WIDE = 3'd3;
  localparam logic [2:0] DEST_SUM = 3'd4;

  // ARITHMETIC HELPERS
  function automatic logic [6:0] entry_index(input logic [3:0] row, input logic [3:0] col);
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] base;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    base = 7'(FIRINGS);
    for (int r = 0; r < FIRINGS - 1; r++) begin
      if (4'(r) < low) begin
        base = base + 7'(FIRINGS - 1 - r);
      end
    end
    return (low == high) ? {3'd0, low} : base + 7'(4'(high - low - 4'd1));
  endfunction

  function automatic logic [5:0] leading_one(input logic [ACC_W-1:0] value);
    logic [5:0] position;
    position = '0;
    for (int k = 0; k < ACC_W; k++) begin
      if (value[k]) begin
        position = 6'(k);
      end
    end
    return position;
  endfunction

  function automatic logic [ACC_W-1:0] magnitude(input logic signed [ACC_W-1:0] value);
    return value[ACC_W-1] ? ACC_W'(-value) : ACC_W'(value);
  endfunction

  // Z minus P / 2^13 rounded half to even, in 24 bits as Z + ~q + ~round with one adder.
  function automatic logic [OPA_W-1:0] deflate_step(input logic [OPA_W-1:0] current, input logic [ACC_W-1:0] product);
    logic [OPA_W-1:0] quotient;
    logic             round_up;
    logic [OPA_W:0]   total;
    quotient = product[PRODUCT_SHIFT +: OPA_W];
    round_up = product[PRODUCT_SHIFT-1] & ((|product[PRODUCT_SHIFT-2:0]) | quotient[0]);
    total = {current, ~round_up} + {~quotient, ~round_up};
    return total[OPA_W:1];
  endfunction

  function automatic logic [OPB_W-1:0] weight_round(input logic [ACC_W-1:0] product);
    logic [OPB_W-1:0] quotient;
    logic             round_up;
    quotient = product[WEIGHT_SHIFT +: OPB_W];
    round_up = product[WEIGHT_SHIFT-1] & ((|product[WEIGHT_SHIFT-2:0]) | quotient[0]);
    return quotient + OPB_W'(round_up);
  endfunction

  // RESULTS
  // Lane results are split into plain arrays, one entry per lane used.
  logic                    busy_q;
  logic [1:0]              result_valid;
  logic [TAG_W-1:0]        result_tag [2];
  logic signed [ACC_W-1:0] result_re [2];
  logic signed [ACC_W-1:0] result_im [2];
  logic                    result_row;
  logic                    result_sum;
  logic                    result_product;
  logic                    result_norm;
  logic [1:0]              result_weight;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_result
    if (lane < LANES) begin : gen_used
      mac_res_t lane_result;

      assign lane_result = mac_res[lane];
      assign result_valid[lane] = lane_result.valid;
      assign result_tag[lane] = lane_result.tag;
      assign result_re[lane] = lane_result.re;
      assign result_im[lane] = lane_result.im;
    end else begin : gen_unused
      assign result_valid[lane] = 1'b0;
      assign result_tag[lane] = '0;
      assign result_re[lane] = '0;
      assign result_im[lane] = '0;
    end
  end

  assign result_row = busy_q & result_valid[0] & (result_tag[0][7:4] == KIND_ROW);
  assign result_sum = busy_q & result_valid[0] & (result_tag[0][7:4] == KIND_SUM);
  assign result_product = busy_q & result_valid[0] & (result_tag[0][7:4] == KIND_PRODUCT);
  assign result_norm = busy_q & result_valid[0] & (result_tag[0][7:4] == KIND_NORM);
  assign result_weight[0] = busy_q & result_valid[0] & (result_tag[0][7:4] == KIND_WEIGHT);
  assign result_weight[1] = busy_q & result_valid[1] & (result_tag[1][7:4] == KIND_WEIGHT);

  // CONTROL STATE
  typedef enum logic [2:0] {
    CTRL_IDLE,
    CTRL_FIRST,
    CTRL_FIRST_NORM,
    CTRL_ORTHO,
    CTRL_MATRIX,
    CTRL_DEFLATE_ONE,
    CTRL_DEFLATE_TWO,
    CTRL_FINAL_NORM
  } ctrl_t;

  // A step that follows a scaling starts a fixed number of cycles after it, so that it meets
  // the scaled elements as they leave the narrower.
  typedef enum logic [2:0] {
    LAUNCH_NONE,
    LAUNCH_MATRIX,
    LAUNCH_DEFLATE,
    LAUNCH_CHAIN,
    LAUNCH_NORM
  } launch_t;

  ctrl_t                   ctrl_q;
  ctrl_t                   ctrl_next;
  logic [3:0]              iteration_q;
  logic                    iteration_clear;
  logic                    iteration_step;
  logic                    second_q;
  launch_t                 launch_q;
  launch_t                 launch_set;
  logic [1:0]              launch_count_q;
  logic                    fire;
  logic                    finish;
  logic                    clear_all;
  logic                    zero_v1;
  logic                    zero_v2;
  logic                    init_z;
  logic                    matrix_first;
  logic                    deflate_direct;
  logic                    scale_go;
  logic [2:0]              scale_dest;
  logic [5:0]              scale_target;
  logic                    matrix_go;
  logic                    matrix_vec;
  logic                    deflate_go;
  logic                    deflate_chain_go;
  logic                    norm_go;
  logic                    norm_vec;

  // Step events, one cycle each
  logic                    matrix_done_q;
  logic                    deflate_free_q;
  logic                    deflate_done_q;
  logic                    norm_chain_q;
  logic                    norm_done_q;

  // Magnitudes of the last matrix product or deflation
  logic [ACC_W-1:0]        peak_q;
  logic                    peak_zero;
  logic                    peak_small;
  logic [5:0]              peak_msb;

  assign peak_zero = (peak_q == '0);
  assign peak_small = (peak_q[ACC_W-1:RESIDUE_BITS] == '0);
  assign peak_msb = leading_one(peak_q);

  always_comb begin
    ctrl_next = ctrl_q;
    iteration_clear = 1'b0;
    iteration_step = 1'b0;
    finish = 1'b0;
    clear_all = 1'b0;
    zero_v1 = 1'b0;
    zero_v2 = 1'b0;
    init_z = 1'b0;
    matrix_first = 1'b0;
    deflate_direct = 1'b0;
    scale_go = 1'b0;
    scale_dest = DEST_V1;
    scale_target = 6'(VECTOR_MSB);
    launch_set = LAUNCH_NONE;
    case (ctrl_q)
      CTRL_IDLE: begin
        if (start) begin
          clear_all = 1'b1;
          iteration_clear = 1'b1;
          if (rank == 2'd0) begin
            finish = 1'b1;
          end else begin
            matrix_first = 1'b1;
            ctrl_next = CTRL_FIRST;
          end
        end
      end
      CTRL_FIRST: begin
        if (matrix_done_q) begin
          if (peak_zero) begin
            zero_v1 = 1'b1;
            if (second_q) begin
              init_z = 1'b1;
              iteration_clear = 1'b1;
              launch_set = LAUNCH_DEFLATE;
              ctrl_next = CTRL_ORTHO;
            end else begin
              finish = 1'b1;
            end
          end else begin
            scale_go = 1'b1;
            iteration_step = 1'b1;
            if (iteration_q == 4'(ITERATIONS - 1)) begin
              launch_set = LAUNCH_NORM;
              ctrl_next = CTRL_FIRST_NORM;
            end else begin
              launch_set = LAUNCH_MATRIX;
            end
          end
        end
      end
      CTRL_FIRST_NORM: begin
        if (second_q) begin
          init_z = result_norm;
          if (norm_chain_q) begin
            deflate_direct = 1'b1;
            iteration_clear = 1'b1;
            ctrl_next = CTRL_ORTHO;
          end
        end else if (norm_done_q) begin
          finish = 1'b1;
        end
      end
      CTRL_ORTHO: begin
        if (deflate_done_q) begin
          if (peak_small) begin
            zero_v2 = 1'b1;
            finish = 1'b1;
          end else begin
            scale_go = 1'b1;
            scale_dest = DEST_V2;
            if (iteration_q == 4'(ITERATIONS)) begin
              launch_set = LAUNCH_NORM;
              ctrl_next = CTRL_FINAL_NORM;
            end else begin
              launch_set = LAUNCH_MATRIX;
              ctrl_next = CTRL_MATRIX;
            end
          end
        end
      end
      CTRL_MATRIX: begin
        if (matrix_done_q) begin
          if (peak_zero) begin
            zero_v2 = 1'b1;
            finish = 1'b1;
          end else begin
            scale_go = 1'b1;
            scale_dest = DEST_Z;
            scale_target = 6'(DEFLATE_MSB);
            launch_set = LAUNCH_CHAIN;
            ctrl_next = CTRL_DEFLATE_ONE;
          end
        end
      end
      CTRL_DEFLATE_ONE: begin
        if (deflate_free_q) begin
          deflate_direct = 1'b1;
          ctrl_next = CTRL_DEFLATE_TWO;
        end
      end
      CTRL_DEFLATE_TWO: begin
        if (deflate_done_q) begin
          if (peak_small) begin
            zero_v2 = 1'b1;
            finish = 1'b1;
          end else begin
            scale_go = 1'b1;
            scale_dest = DEST_WIDE;
            iteration_step = 1'b1;
            launch_set = LAUNCH_CHAIN;
            ctrl_next = CTRL_ORTHO;
          end
        end
      end
      CTRL_FINAL_NORM: begin
        if (norm_done_q) begin
          finish = 1'b1;
        end
      end
      default: begin
        finish = 1'b1;
      end
    endcase
    if (finish) begin
      ctrl_next = CTRL_IDLE;
    end
  end

  // ITERATION COUNT
  logic iteration_clk;

  cfp_clock_gate u_iteration_gate (
    .clk       (clk),
    .enable    (iteration_clear | iteration_step),
    .scan_en   (scan_en),
    .gclk      (iteration_clk)
  );

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_q <= '0;
    end else begin
      iteration_q <= iteration_clear ? 4'd0 : iteration_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= CTRL_IDLE;
      second_q <= 1'b0;
      busy_q <= 1'b0;
      done <= 1'b0;
      launch_q <= LAUNCH_NONE;
      launch_count_q <= '0;
    end else begin
      ctrl_q <= ctrl_next;
      done <= finish;
      if (start & (ctrl_q == CTRL_IDLE)) begin
        second_q <= rank[1];
        busy_q <= (rank != 2'd0);
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      if (launch_set != LAUNCH_NONE) begin
        launch_q <= launch_set;
        case (launch_set)
          LAUNCH_CHAIN: launch_count_q <= 2'd2;
          LAUNCH_NORM: launch_count_q <= 2'd3;
          default: launch_count_q <= 2'd0;
        endcase
      end else if (launch_q != LAUNCH_NONE) begin
        if (launch_count_q == 2'd0) begin
          launch_q <= LAUNCH_NONE;
        end else begin
          launch_count_q <= launch_count_q - 2'd1;
        end
      end
    end
  end

  // DATAPATH CLOCK
  // The phase flop takes the next value of busy_q, and start is added to the enable because
  // the first matrix fetch and the peak clear load in the start cycle. The flop resets to 1 so
  // that the registers without a reset load once after reset, as they did on the free clock.
  // Outside the phase the operation and fetch registers keep stale values, which nothing reads
  // because op_valid_q, mat_rd and fetch_valid_q are low there.
  logic                    datapath_on_q;
  logic                    datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_on_q <= 1'b1;
    end else if (start & (ctrl_q == CTRL_IDLE)) begin
      datapath_on_q <= (rank != 2'd0);
    end else begin
      datapath_on_q <= busy_q & ~finish;
    end
  end

  cfp_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_on_q | start),
    .scan_en   (scan_en),
    .gclk      (datapath_clk)
  );

  // ENGINE STARTS
  assign fire = (launch_q != LAUNCH_NONE) & (launch_count_q == 2'd0);
  assign matrix_go = matrix_first | (fire & (launch_q == LAUNCH_MATRIX));
  assign matrix_vec = (ctrl_q == CTRL_MATRIX);
  assign deflate_go = deflate_direct | (fire & ((launch_q == LAUNCH_DEFLATE) | (launch_q == LAUNCH_CHAIN)));
  assign deflate_chain_go = fire & (launch_q == LAUNCH_CHAIN);
  assign norm_go = fire & (launch_q == LAUNCH_NORM);
  assign norm_vec = (ctrl_q == CTRL_FINAL_NORM);

  // ITERATE STORE
  logic signed [ACC_W-1:0] z_re_q [FIRINGS];
  logic signed [ACC_W-1:0] z_im_q [FIRINGS];

  // SCALING
  logic                    scale_active_q;
  logic [3:0]              scale_count_q;
  logic [2:0]              scale_dest_q;
  logic signed [6:0]       scale_shift_q;

  logic                    scale_active_next;
  logic [3:0]              scale_count_next;

  always_comb begin
    scale_active_next = scale_active_q;
    scale_count_next = scale_count_q;
    if (scale_go) begin
      scale_active_next = 1'b1;
      scale_count_next = '0;
    end else if (scale_active_q) begin
      scale_count_next = scale_count_q + 4'd1;
      scale_active_next = (scale_count_q != 4'(FIRINGS - 1));
    end
  end

  logic                    scale_step_clk;
  logic                    scale_clk;

  cfp_clock_gate u_scale_step_gate (
    .clk       (clk),
    .enable    (scale_go | scale_active_q),
    .scan_en   (scan_en),
    .gclk      (scale_step_clk)
  );

  cfp_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_go),
    .scan_en   (scan_en),
    .gclk      (scale_clk)
  );

  always_ff @(posedge scale_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_active_q <= 1'b0;
      scale_count_q <= '0;
    end else begin
      scale_active_q <= scale_go | (scale_count_q != 4'(FIRINGS - 1));
      scale_count_q <= scale_go ? 4'd0 : scale_count_q + 4'd1;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_dest_q <= DEST_V1;
    end else begin
      scale_dest_q <= scale_dest;
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_shift_q <= 7'(peak_msb) - 7'(scale_target);
  end

  // DEFLATION SUM ISSUE
  logic                    deflate_issue_q;
  logic [3:0]              deflate_count_q;
  logic                    deflate_chain_q;
  logic                    sum_issue;
  logic [3:0]              sum_index;
  logic                    sum_chain;

  assign sum_issue = deflate_go | deflate_issue_q;
  assign sum_index = deflate_issue_q ? deflate_count_q : 4'd0;
  assign sum_chain = deflate_go ? deflate_chain_go : deflate_chain_q;

  logic                    deflate_issue_next;
  logic [3:0]              deflate_count_next;

  assign deflate_issue_next = sum_issue ? (sum_index != 4'(FIRINGS - 1)) : deflate_issue_q;
  assign deflate_count_next = sum_issue ? (sum_index + 4'd1) : deflate_count_q;

  logic                    sum_clk;

  cfp_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_issue),
    .scan_en   (scan_en),
    .gclk      (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      deflate_issue_q <= 1'b0;
      deflate_count_q <= '0;
      deflate_chain_q <= 1'b0;
    end else begin
      deflate_issue_q <= (sum_index != 4'(FIRINGS - 1));
      deflate_count_q <= sum_index + 4'd1;
      deflate_chain_q <= sum_chain;
    end
  end

  // PRODUCT ISSUE AND UPDATE
  logic                    narrow_out_valid_q;
  logic [2:0]              narrow_out_dest_q;
  logic [3:0]              narrow_out_index_q;
  logic                    product_start;
  logic                    product_issue_q;
  logic [3:0]              product_count_q;
  logic                    product_issue;
  logic [3:0]              product_group;
  logic                    product_phase_q;
  logic [3:0]              update_count_q;

  assign product_start = narrow_out_valid_q & (narrow_out_dest_q == DEST_SUM);
  assign product_issue = product_start | product_issue_q;
  assign product_group = product_start ? 4'd0 : product_count_q;

  logic                    product_phase_next;
  logic [3:0]              update_count_next;

  always_comb begin
    product_phase_next = product_phase_q;
    update_count_next = update_count_q;
    if (product_start) begin
      product_phase_next = 1'b1;
      update_count_next = '0;
    end else if (result_product) begin
      update_count_next = update_count_q + 4'd1;
      if (update_count_q == 4'(GROUPS - 1)) begin
        product_phase_next = 1'b0;
      end
    end
  end

  logic                    product_clk;
  logic                    update_count_clk;

  cfp_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_issue),
    .scan_en   (scan_en),
    .gclk      (product_clk)
  );

  cfp_clock_gate u_update_count_gate (
    .clk       (clk),
    .enable    (product_start | result_product),
    .scan_en   (scan_en),
    .gclk      (update_count_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_issue_q <= 1'b0;
      product_count_q <= '0;
    end else begin
      product_issue_q <= (product_group != 4'(GROUPS - 1));
      product_count_q <= product_group + 4'd1;
    end
  end

  always_ff @(posedge update_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count_q <= '0;
    end else begin
      update_count_q <= product_start ? 4'd0 : update_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_phase_q <= 1'b0;
    end else begin
      product_phase_q <= product_phase_next;
    end
  end

  // ITERATE READ PORTS
  // Port A serves the scaling, the deflation sums and the even updates. Port B serves the
  // odd updates of lane 1. The port A index drives a wide multiplexer, so it is registered
  // from the next state of the three engines that use it.
  logic [3:0]              port_a_index_q;
  logic [3:0]              port_b_index;
  logic signed [ACC_W-1:0] port_a_re;
  logic signed [ACC_W-1:0] port_a_im;
  logic signed [OPA_W-1:0] port_b_re;
  logic signed [OPA_W-1:0] port_b_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_index_q <= '0;
    end else if (product_phase_next) begin
      port_a_index_q <= 4'(PAIR * update_count_next);
    end else if (scale_active_next) begin
      port_a_index_q <= scale_count_next;
    end else begin
      port_a_index_q <= deflate_issue_next ? deflate_count_next : 4'd0;
    end
  end

  assign port_b_index = 4'(PAIR * update_count_q + 1);
  assign port_a_re = z_re_q[port_a_index_q];
  assign port_a_im = z_im_q[port_a_index_q];
  assign port_b_re = z_re_q[port_b_index][OPA_W-1:0];
  assign port_b_im = z_im_q[port_b_index][OPA_W-1:0];

  // UPDATE REGISTERS
  logic                    update_valid_q;
  logic                    update_last_q;
  logic [3:0]              update_group_q;
  logic [OPA_W-1:0]        update_re_q [2];
  logic [OPA_W-1:0]        update_im_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_last_q <= 1'b0;
    end else begin
      update_valid_q <= result_product;
      update_last_q <= result_product & (update_count_q == 4'(GROUPS - 1));
    end
  end

  logic                    update_clk;

  cfp_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (result_product),
    .scan_en   (scan_en),
    .gclk      (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_group_q <= update_count_q;
    update_re_q[0] <= deflate_step(port_a_re[OPA_W-1:0], result_re[0]);
    update_im_q[0] <= deflate_step(port_a_im[OPA_W-1:0], result_im[0]);
    update_re_q[1] <= deflate_step(port_b_re, result_re[1]);
    update_im_q[1] <= deflate_step(port_b_im, result_im[1]);
  end

  // NARROWER INPUT
  logic                    narrow_in_valid_q;
  logic [2:0]              narrow_in_dest_q;
  logic [3:0]              narrow_in_index_q;
  logic signed [ACC_W-1:0] narrow_in_re_q;
  logic signed [ACC_W-1:0] narrow_in_im_q;
  logic signed [6:0]       narrow_in_shift_q;
  logic                    narrow_load;

  // The deflation coefficient keeps PRODUCT_SHIFT fraction bits, because W1 carries a scale
  // of 2^(n1 + 1), so the sum is shifted by n1 + 1 - PRODUCT_SHIFT.
  assign narrow_load = scale_active_q | result_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_in_valid_q <= 1'b0;
      narrow_out_valid_q <= 1'b0;
    end else begin
      narrow_in_valid_q <= narrow_load;
      narrow_out_valid_q <= narrow_in_valid_q;
    end
  end

  logic                    narrow_in_clk;
  logic                    narrow_out_clk;

  cfp_clock_gate u_narrow_in_gate (
    .clk       (clk),
    .enable    (narrow_load),
    .scan_en   (scan_en),
    .gclk      (narrow_in_clk)
  );

  cfp_clock_gate u_narrow_out_gate (
    .clk       (clk),
    .enable    (narrow_in_valid_q),
    .scan_en   (scan_en),
    .gclk      (narrow_out_clk)
  );

  always_ff @(posedge narrow_in_clk) begin
    narrow_in_re_q <= result_sum ? result_re[0] : port_a_re;
    narrow_in_im_q <= result_sum ? result_im[0] : port_a_im;
    narrow_in_shift_q <= result_sum ? (7'(n1) - 7'(PRODUCT_SHIFT - 1)) : scale_shift_q;
    narrow_in_dest_q <= result_sum ? DEST_SUM : scale_dest_q;
    narrow_in_index_q <= scale_count_q;
  end

  always_ff @(posedge narrow_out_clk) begin
    narrow_out_dest_q <= narrow_in_dest_q;
    narrow_out_index_q <= narrow_in_index_q;
  end

  // NARROWERS
  // The narrowers run on the output stage clock with their load tied high, so their
  // registers load on exactly the narrow_in_valid_q cycles without a hold multiplexer.
  logic signed [OPA_W-1:0] narrow_re;
  logic signed [OPA_W-1:0] narrow_im;
  logic signed [OPA_W-1:0] scale_z_re;
  logic signed [OPA_W-1:0] scale_z_im;

  cfp_narrow #(
    .IN_W    (ACC_W),
    .OUT_W   (OPA_W),
    .LEFT    (DEFLATE_MSB),
    .SHIFT_W (7)
  ) u_narrow_re (
    .clk    (narrow_out_clk),
    .load   (1'b1),
    .value  (narrow_in_re_q),
    .shift  (narrow_in_shift_q),
    .result (narrow_re)
  );

  cfp_narrow #(
    .IN_W    (ACC_W),
    .OUT_W   (OPA_W),
    .LEFT    (DEFLATE_MSB),
    .SHIFT_W (7)
  ) u_narrow_im (
    .clk    (narrow_out_clk),
    .load   (1'b1),
    .value  (narrow_in_im_q),
    .shift  (narrow_in_shift_q),
    .result (narrow_im)
  );

  assign scale_z_re = (narrow_out_dest_q == DEST_WIDE) ? (narrow_re <<< WIDEN) : narrow_re;
  assign scale_z_im = (narrow_out_dest_q == DEST_WIDE) ? (narrow_im <<< WIDEN) : narrow_im;

  // MATRIX PRODUCT ISSUE
  // Row i takes the stored entry (min(i, j), max(i, j)) and conjugates it below the diagonal.
  // The fetch registers follow each read for the two cycles until its data arrive.
  logic                    matrix_issue_q;
  logic [3:0]              matrix_row_q;
  logic [3:0]              matrix_col_q;
  logic                    matrix_vec_q;
  logic                    matrix_issue;
  logic [3:0]              row_now;
  logic [3:0]              col_now;
  logic [2:0]              fetch_valid_q;
  logic [2:0][3:0]         fetch_row_q;
  logic [2:0][3:0]         fetch_col_q;

  assign matrix_issue = matrix_go | matrix_issue_q;
  assign row_now = matrix_go ? 4'd0 : matrix_row_q;
  assign col_now = matrix_go ? 4'd0 : matrix_col_q;

  logic                    matrix_clk;

  cfp_clock_gate u_matrix_gate (
    .clk       (clk),
    .enable    (matrix_issue),
    .scan_en   (scan_en),
    .gclk      (matrix_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_vec_q <= 1'b0;
      mat_rd <= 1'b0;
      fetch_valid_q <= '0;
    end else begin
      mat_rd <= matrix_issue;
      fetch_valid_q <= {fetch_valid_q[1:0], matrix_issue};
      if (matrix_go) begin
        matrix_vec_q <= matrix_vec;
      end
    end
  end

  always_ff @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_issue_q <= 1'b0;
      matrix_row_q <= '0;
      matrix_col_q <= '0;
    end else begin
      matrix_issue_q <= ~((row_now == 4'(FIRINGS - 1)) & (col_now == 4'(FIRINGS - 1)));
      if (col_now == 4'(FIRINGS - 1)) begin
        matrix_col_q <= '0;
        matrix_row_q <= row_now + 4'd1;
      end else begin
        matrix_col_q <= col_now + 4'd1;
        matrix_row_q <= row_now;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    mat_index <= entry_index(row_now, col_now);
    fetch_row_q[0] <= row_now;
    fetch_col_q[0] <= col_now;
    fetch_row_q[1] <= fetch_row_q[0];
    fetch_col_q[1] <= fetch_col_q[0];
    fetch_row_q[2] <= fetch_row_q[1];
    fetch_col_q[2] <= fetch_col_q[1];
  end

  // NORM AND WEIGHT ISSUE
  logic                    norm_issue_q;
  logic [3:0]              norm_count_q;
  logic                    norm_vec_q;
  logic                    norm_issue;
  logic [3:0]              norm_index;
  logic                    norm_vec_now;
  logic                    weight_issue_q;
  logic [3:0]              weight_count_q;
  logic                    weight_issue;
  logic [3:0]              weight_group;
  logic                    divide_done;
  logic [16:0]             reciprocal;
  logic [4:0]              norm_msb;

  assign norm_issue = norm_go | norm_issue_q;
  assign norm_index = norm_go ? 4'd0 : norm_count_q;
  assign norm_vec_now = norm_go ? norm_vec : norm_vec_q;
  assign weight_issue = divide_done | weight_issue_q;
  assign weight_group = divide_done ? 4'd0 : weight_count_q;
  assign norm_msb = 5'(leading_one(ACC_W'(result_re[0][31:0])));

  logic                    norm_clk;
  logic                    weight_clk;

  cfp_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (norm_issue),
    .scan_en   (scan_en),
    .gclk      (norm_clk)
  );

  cfp_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_issue),
    .scan_en   (scan_en),
    .gclk      (weight_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_vec_q <= 1'b0;
    end else if (norm_go) begin
      norm_vec_q <= norm_vec;
    end
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_issue_q <= 1'b0;
      norm_count_q <= '0;
    end else begin
      norm_issue_q <= (norm_index != 4'(FIRINGS - 1));
      norm_count_q <= norm_index + 4'd1;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_issue_q <= 1'b0;
      weight_count_q <= '0;
    end else begin
      weight_issue_q <= (weight_group != 4'(GROUPS - 1));
      weight_count_q <= weight_group + 4'd1;
    end
  end

  cfp_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (result_norm),
    .exponent (norm_msb),
    .divisor  (result_re[0][31:0]),
    .done     (divide_done),
    .quotient (reciprocal)
  );

  // STEP EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_done_q <= 1'b0;
      deflate_free_q <= 1'b0;
      deflate_done_q <= 1'b0;
      norm_chain_q <= 1'b0;
      norm_done_q <= 1'b0;
    end else begin
      matrix_done_q <= result_row & (result_tag[0][3:0] == 4'(FIRINGS - 1));
      deflate_free_q <= result_product & (update_count_q == 4'(GROUPS - 1));
      deflate_done_q <= update_last_q & update_valid_q & ~deflate_go;
      norm_chain_q <= weight_issue & (weight_group == 4'(GROUPS - 1));
      norm_done_q <= result_weight[PAIR-1] & (result_tag[PAIR-1][3:0] == 4'(FIRINGS - 1));
    end
  end

  // PEAK
  // The OR of the magnitudes has the same leading one as their maximum, and is zero or below
  // 2^5 exactly when the maximum is, so no comparator tree is needed.
  logic [ACC_W-1:0]        row_peak;
  logic [ACC_W-1:0]        update_peak;

  assign row_peak = result_row ? (magnitude(result_re[0]) | magnitude(result_im[0])) : '0;

  always_comb begin
    update_peak = '0;
    if (update_valid_q) begin
      for (int lane = 0; lane < PAIR; lane++) begin
        update_peak = update_peak | magnitude(ACC_W'($signed(update_re_q[lane]))) | magnitude(ACC_W'($signed(update_im_q[lane])));
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q <= '0;
    end else if (matrix_go | deflate_go) begin
      peak_q <= '0;
    end else begin
      peak_q <= peak_q | row_peak | update_peak;
    end
  end

  // LANE OPERATIONS
  // One engine issues at a time. The b operand of lane 0 comes from V1, V2 or W1, that of
  // lane 1 from the odd elements of V1 or V2.
  logic [1:0]              op_valid_q;
  mac_op_t                 lane0_next;
  mac_op_t                 lane1_next;
  logic [1:0]              op_fire;
  mac_op_t                 lane0_op_q;
  mac_op_t                 lane1_op_q;
  logic [1:0]              lane0_source;
  logic [3:0]              lane0_index;
  logic                    lane1_source;
  logic [3:0]              lane1_index;
  cplx16_t                 lane0_b;
  cplx16_t                 lane1_b;

  always_comb begin
    lane0_source = 2'd0;
    lane0_index = '0;
    lane1_source = 1'b0;
    lane1_index = 4'd1;
    if (fetch_valid_q[2]) begin
      lane0_source = {1'b0, matrix_vec_q};
      lane0_index = fetch_col_q[2];
    end else if (sum_issue) begin
      lane0_source = 2'd2;
      lane0_index = sum_index;
    end else if (product_issue) begin
      lane0_index = 4'(PAIR * product_group);
      lane1_index = 4'(PAIR * product_group + 1);
    end else if (norm_issue) begin
      lane0_source = {1'b0, norm_vec_now};
      lane0_index = norm_index;
    end else begin
      lane0_source = {1'b0, norm_vec_q};
      lane0_index = 4'(PAIR * weight_group);
      lane1_source = norm_vec_q;
      lane1_index = 4'(PAIR * weight_group + 1);
    end
  end

  always_comb begin
    case (lane0_source)
      2'd1: lane0_b = v2[lane0_index];
      2'd2: lane0_b = w1[lane0_index];
      default: lane0_b = v1[lane0_index];
    endcase
    lane1_b = lane1_source ? v2[lane1_index] : v1[lane1_index];
  end

  always_comb begin
    lane0_next = '0;
    lane1_next = '0;
    op_fire = '0;
    lane0_next.b_re = lane0_b.re;
    lane0_next.b_im = lane0_b.im;
    lane1_next.b_re = lane1_b.re;
    lane1_next.b_im = lane1_b.im;
    if (fetch_valid_q[2]) begin
      op_fire[0] = 1'b1;
      lane0_next.clear = (fetch_col_q[2] == 4'd0);
      lane0_next.last = (fetch_col_q[2] == 4'(FIRINGS - 1));
      lane0_next.tag = {KIND_ROW, fetch_row_q[2]};
      lane0_next.a_re = mat_data.re;
      lane0_next.a_im = (fetch_col_q[2] < fetch_row_q[2]) ? -mat_data.im : mat_data.im;
    end else if (sum_issue) begin
      op_fire[0] = 1'b1;
      lane0_next.clear = (sum_index == 4'd0);
      lane0_next.last = (sum_index == 4'(FIRINGS - 1));
      lane0_next.conj = 1'b1;
      lane0_next.tag = {KIND_SUM, 4'd0};
      lane0_next.a_re = sum_chain ? scale_z_re : port_a_re[OPA_W-1:0];
      lane0_next.a_im = sum_chain ? scale_z_im : port_a_im[OPA_W-1:0];
    end else if (product_issue) begin
      op_fire = 2'(PAIR == 2 ? 3 : 1);
      lane0_next.clear = 1'b1;
      lane0_next.last = 1'b1;
      lane0_next.tag = {KIND_PRODUCT, 4'(PAIR * product_group)};
      lane0_next.a_re = narrow_re;
      lane0_next.a_im = narrow_im;
      lane1_next.clear = 1'b1;
      lane1_next.last = 1'b1;
      lane1_next.tag = {KIND_PRODUCT, 4'(PAIR * product_group + 1)};
      lane1_next.a_re = narrow_re;
      lane1_next.a_im = narrow_im;
    end else if (norm_issue) begin
      op_fire[0] = 1'b1;
      lane0_next.clear = (norm_index == 4'd0);
      lane0_next.last = (norm_index == 4'(FIRINGS - 1));
      lane0_next.conj = 1'b1;
      lane0_next.tag = {KIND_NORM, 4'd0};
      lane0_next.a_re = OPA_W'(lane0_b.re);
      lane0_next.a_im = OPA_W'(lane0_b.im);
    end else if (weight_issue) begin
      op_fire = 2'(PAIR == 2 ? 3 : 1);
      lane0_next.clear = 1'b1;
      lane0_next.last = 1'b1;
      lane0_next.tag = {KIND_WEIGHT, 4'(PAIR * weight_group)};
      lane0_next.a_re = OPA_W'(reciprocal);
      lane0_next.a_im = '0;
      lane1_next.clear = 1'b1;
      lane1_next.last = 1'b1;
      lane1_next.tag = {KIND_WEIGHT, 4'(PAIR * weight_group + 1)};
      lane1_next.a_re = OPA_W'(reciprocal);
      lane1_next.a_im = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= op_fire;
    end
  end

  always_ff @(posedge datapath_clk) begin
    lane0_op_q <= lane0_next;
    lane1_op_q <= lane1_next;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_op
    if (lane < 2) begin : gen_used
      mac_op_t lane_op;

      always_comb begin
        lane_op = (lane == 0) ? lane0_op_q : lane1_op_q;
        lane_op.valid = op_valid_q[lane];
      end

      assign mac_op[lane] = lane_op;
    end else begin : gen_idle
      assign mac_op[lane] = '0;
    end
  end

  // ELEMENT WRITES
  // Every element register sits behind its own clock gate, whose enable is the write strobe,
  // so no element needs a hold multiplexer.
  logic [FIRINGS-1:0]      z_write;
  logic [FIRINGS-1:0]      v1_write;
  logic [FIRINGS-1:0]      v2_write;
  logic [FIRINGS-1:0]      w1_write;
  logic [FIRINGS-1:0]      w2_write;
  logic                    scale_write;
  logic                    scale_z_write;
  logic signed [ACC_W-1:0] z_data_re [2];
  logic signed [ACC_W-1:0] z_data_im [2];
  cplx16_t                 v1_data;
  cplx16_t                 v2_data;
  cplx16_t                 weight_data [2];

  assign scale_write = narrow_out_valid_q & (narrow_out_dest_q != DEST_SUM);
  assign scale_z_write = scale_write & ((narrow_out_dest_q == DEST_Z) | (narrow_out_dest_q == DEST_WIDE));

  for (genvar j = 0; j < FIRINGS; j++) begin : gen_write
    localparam int LANE = j % PAIR;
    localparam int GROUP = j / PAIR;

    assign z_write[j] = init_z | (result_row & (result_tag[0][3:0] == 4'(j))) | (scale_z_write & (narrow_out_index_q == 4'(j))) | (update_valid_q & (update_group_q == 4'(GROUP)));
    assign v1_write[j] = clear_all | zero_v1 | (scale_write & (narrow_out_dest_q == DEST_V1) & (narrow_out_index_q == 4'(j)));
    assign v2_write[j] = clear_all | zero_v2 | (scale_write & (narrow_out_dest_q == DEST_V2) & (narrow_out_index_q == 4'(j)));
    assign w1_write[j] = clear_all | (result_weight[LANE] & ~norm_vec_q & (result_tag[LANE][3:0] == 4'(j)));
    assign w2_write[j] = clear_all | (result_weight[LANE] & norm_vec_q & (result_tag[LANE][3:0] == 4'(j)));
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_data
    always_comb begin
      if (result_row) begin
        z_data_re[lane] = result_re[0];
        z_data_im[lane] = result_im[0];
      end else if (scale_z_write) begin
        z_data_re[lane] = ACC_W'(scale_z_re);
        z_data_im[lane] = ACC_W'(scale_z_im);
      end else if (update_valid_q) begin
        z_data_re[lane] = ACC_W'($signed(update_re_q[lane]));
        z_data_im[lane] = ACC_W'($signed(update_im_q[lane]));
      end else begin
        z_data_re[lane] = (lane == 0) ? (ACC_W'(1) <<< DEFLATE_MSB) : -(ACC_W'(1) <<< DEFLATE_MSB);
        z_data_im[lane] = '0;
      end
    end

    assign weight_data[lane] = clear_all ? '0 : {weight_round(result_re[lane]), weight_round(result_im[lane])};
  end

  assign v1_data.re = (clear_all | zero_v1) ? ((clear_all & (rank != 2'd0)) ? OPB_W'(1 << VECTOR_MSB) : '0) : narrow_re[OPB_W-1:0];
  assign v1_data.im = (clear_all | zero_v1) ? '0 : narrow_im[OPB_W-1:0];
  assign v2_data.re = (clear_all | zero_v2) ? '0 : narrow_re[OPB_W-1:0];
  assign v2_data.im = (clear_all | zero_v2) ? '0 : narrow_im[OPB_W-1:0];

  // ELEMENT REGISTERS
  for (genvar j = 0; j < FIRINGS; j++) begin : gen_element
    localparam int LANE = j % PAIR;
    localparam int PARITY = j % 2;

    logic z_clk;
    logic v1_clk;
    logic v2_clk;
    logic w1_clk;
    logic w2_clk;

    cfp_clock_gate u_z_gate (
      .clk       (clk),
      .enable    (z_write[j]),
      .scan_en   (scan_en),
      .gclk      (z_clk)
    );

    cfp_clock_gate u_v1_gate (
      .clk       (clk),
      .enable    (v1_write[j]),
      .scan_en   (scan_en),
      .gclk      (v1_clk)
    );

    cfp_clock_gate u_v2_gate (
      .clk       (clk),
      .enable    (v2_write[j]),
      .scan_en   (scan_en),
      .gclk      (v2_clk)
    );

    cfp_clock_gate u_w1_gate (
      .clk       (clk),
      .enable    (w1_write[j]),
      .scan_en   (scan_en),
      .gclk      (w1_clk)
    );

    cfp_clock_gate u_w2_gate (
      .clk       (clk),
      .enable    (w2_write[j]),
      .scan_en   (scan_en),
      .gclk      (w2_clk)
    );

    cplx16_t                 v1_q;
    cplx16_t                 v2_q;
    cplx16_t                 w1_q;
    cplx16_t                 w2_q;
    logic signed [ACC_W-1:0] z_re_element_q;
    logic signed [ACC_W-1:0] z_im_element_q;

    // The start vector of the second iterate alternates in sign, so the fill value of an
    // element depends on its parity, while the update data depend on its lane.
    always_ff @(posedge z_clk) begin
      if (init_z) begin
        z_re_element_q <= z_data_re[PARITY];
        z_im_element_q <= '0;
      end else begin
        z_re_element_q <= z_data_re[LANE];
        z_im_element_q <= z_data_im[LANE];
      end
    end

    always_ff @(posedge v1_clk) begin
      v1_q <= v1_data;
    end

    always_ff @(posedge v2_clk) begin
      v2_q <= v2_data;
    end

    always_ff @(posedge w1_clk) begin
      w1_q <= weight_data[LANE];
    end

    always_ff @(posedge w2_clk) begin
      w2_q <= weight_data[LANE];
    end

    assign z_re_q[j] = z_re_element_q;
    assign z_im_q[j] = z_im_element_q;
    assign v1[j] = v1_q;
    assign v2[j] = v2_q;
    assign w1[j] = w1_q;
    assign w2[j] = w2_q;
  end

  // SCALE EXPONENTS
  logic n1_clk;
  logic n2_clk;

  cfp_clock_gate u_n1_gate (
    .clk       (clk),
    .enable    (clear_all | (result_norm & ~norm_vec_q)),
    .scan_en   (scan_en),
    .gclk      (n1_clk)
  );

  cfp_clock_gate u_n2_gate (
    .clk       (clk),
    .enable    (clear_all | (result_norm & norm_vec_q)),
    .scan_en   (scan_en),
    .gclk      (n2_clk)
  );

  always_ff @(posedge n1_clk or negedge rst_n) begin
    if (!rst_n) begin
      n1 <= '0;
    end else begin
      n1 <= clear_all ? 5'd0 : norm_msb;
    end
  end

  always_ff @(posedge n2_clk or negedge rst_n) begin
    if (!rst_n) begin
      n2 <= '0;
    end else begin
      n2 <= clear_all ? 5'd0 : norm_msb;
    end
  end

endmodule
