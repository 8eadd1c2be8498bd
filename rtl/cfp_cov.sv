// Covariance phase: entry schedule on the lanes, line exponent and the mantissa store.
module cfp_cov
  import cfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  output logic                   done,
  output logic [BANKS-1:0]       rd_en,
  output logic [7:0]             rd_gate,
  input  logic [BANKS-1:0][63:0] rd_data,
  output mac_op_t                mac_op [LANES],
  input  mac_res_t               mac_res [LANES],
  output logic [4:0]             exponent,
  input  logic                   mat_rd,
  input  logic [6:0]             mat_index,
  output cplx24_t                mat_data
);

  localparam int PASSES = (ENTRIES + LANES - 1) / LANES;
  localparam int PASS_W = 7;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // ENTRY ORDER
  // Diagonals first, then the upper triangle row by row. Returns {row, column}.
  function automatic logic [7:0] entry_pair(input logic [6:0] entry);
    logic [7:0] pair;
    int index;
    pair = {entry[3:0], entry[3:0]};
    index = FIRINGS;
    for (int row = 0; row < FIRINGS; row++) begin
      for (int col = row + 1; col < FIRINGS; col++) begin
        if (entry == 7'(index)) begin
          pair = {4'(row), 4'(col)};
        end
        index++;
      end
    end
    return pair;
  endfunction

  function automatic logic [6:0] lane_entry(input logic [PASS_W-1:0] pass, input int lane);
    return 7'(int'(pass) * LANES + lane);
  endfunction

  function automatic logic [BANKS-1:0] pass_banks(input logic [PASS_W-1:0] pass);
    logic [BANKS-1:0] banks;
    logic [7:0]       pair;
    logic [6:0]       entry;
    banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry = lane_entry(pass, lane);
      pair = entry_pair(entry);
      if (entry < 7'(ENTRIES)) begin
        banks[pair[7:5]] = 1'b1;
        banks[pair[3:1]] = 1'b1;
      end
    end
    return banks;
  endfunction

  function automatic cplx16_t firing_sample(input logic [BANKS-1:0][63:0] data, input logic [3:0] firing);
    logic [63:0] word;
    word = data[firing[3:1]];
    return firing[0] ? word[63:32] : word[31:0];
  endfunction

  // PASS AND GATE COUNTERS
  logic                    running_q;
  logic                    issue_q;
  logic [PASS_W-1:0]       pass_q;
  logic [7:0]              gate_q;
  logic                    pass_end;
  logic                    gate_count_clk;
  logic                    pass_clk;

  assign pass_end = issue_q & (gate_q == 8'(GATES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else if (start) begin
      issue_q <= 1'b1;
    end else if (pass_end & (pass_q == PASS_W'(PASSES - 1))) begin
      issue_q <= 1'b0;
    end
  end

  cfp_clock_gate u_gate_count_gate (
    .clk       (clk),
    .enable    (start | issue_q),
    .scan_en   (scan_en),
    .gclk      (gate_count_clk)
  );

  always_ff @(posedge gate_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= '0;
    end else if (start) begin
      gate_q <= '0;
    end else begin
      gate_q <= gate_q + 8'd1;
    end
  end

  cfp_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (start | pass_end),
    .scan_en   (scan_en),
    .gclk      (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
    end else if (start) begin
      pass_q <= '0;
    end else begin
      pass_q <= pass_q + PASS_W'(1);
    end
  end

  // PIPELINE CLOCK
  // The request, select and operation data registers run from the cycle after start until
  // the last request reaches the operation stage, and hold otherwise. A held value is never
  // read, because rd_gate is used only under rd_en and every later stage only under its valid.
  logic                    request_valid_q;
  logic                    wait_valid_q;
  logic                    select_valid_q;
  logic                    pipe_on_q;
  logic                    pipe_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_on_q <= 1'b0;
    end else begin
      pipe_on_q <= start | issue_q | request_valid_q | wait_valid_q;
    end
  end

  cfp_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_on_q),
    .scan_en   (scan_en),
    .gclk      (pipe_clk)
  );

  // BANK READ REQUEST
  logic                    request_first_q;
  logic                    request_last_q;
  logic [PASS_W-1:0]       request_pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      request_valid_q <= 1'b0;
    end else begin
      rd_en <= issue_q ? pass_banks(pass_q) : '0;
      request_valid_q <= issue_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    rd_gate <= gate_q;
    request_first_q <= (gate_q == 8'd0);
    request_last_q <= (gate_q == 8'(GATES - 1));
    request_pass_q <= pass_q;
  end

  // ENTRY SELECT, ALIGNED WITH THE BANK DATA
  logic                    wait_first_q;
  logic                    wait_last_q;
  logic [7:0]              wait_pair_q [LANES];
  logic [6:0]              wait_entry_q [LANES];
  logic [LANES-1:0]        wait_lane_q;
  logic                    select_first_q;
  logic                    select_last_q;
  logic [7:0]              select_pair_q [LANES];
  logic [6:0]              select_entry_q [LANES];
  logic [LANES-1:0]        select_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      wait_valid_q <= request_valid_q;
      select_valid_q <= wait_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    wait_first_q <= request_first_q;
    wait_last_q <= request_last_q;
    select_first_q <= wait_first_q;
    select_last_q <= wait_last_q;
    select_lane_q <= wait_lane_q;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_entry_q[lane] <= lane_entry(request_pass_q, lane);
      wait_pair_q[lane] <= entry_pair(lane_entry(request_pass_q, lane));
      wait_lane_q[lane] <= (lane_entry(request_pass_q, lane) < 7'(ENTRIES));
      select_entry_q[lane] <= wait_entry_q[lane];
      select_pair_q[lane] <= wait_pair_q[lane];
    end
  end

  // MAC OPERATIONS
  logic [LANES-1:0]        op_valid_q;
  logic                    op_clear_q;
  logic                    op_last_q;
  logic [TAG_W-1:0]        op_tag_q [LANES];
  cplx16_t                 op_row_q [LANES];
  cplx16_t                 op_col_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= {LANES{select_valid_q}} & select_lane_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    op_clear_q <= select_first_q;
    op_last_q <= select_last_q;
    for (int lane = 0; lane < LANES; lane++) begin
      op_tag_q[lane] <= {1'b0, select_entry_q[lane]};
      op_row_q[lane] <= firing_sample(rd_data, select_pair_q[lane][7:4]);
      op_col_q[lane] <= firing_sample(rd_data, select_pair_q[lane][3:0]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_op
    mac_op_t lane_op;
    cplx16_t row;
    cplx16_t col;

    assign row = op_row_q[lane];
    assign col = op_col_q[lane];

    assign lane_op.valid = op_valid_q[lane];
    assign lane_op.clear = op_clear_q;
    assign lane_op.conj = 1'b1;
    assign lane_op.last = op_last_q;
    assign lane_op.tag = op_tag_q[lane];
    assign lane_op.a_re = OPA_W'(row.re);
    assign lane_op.a_im = OPA_W'(row.im);
    assign lane_op.b_re = col.re;
    assign lane_op.b_im = col.im;
    assign mac_op[lane] = lane_op;
  end

  // RESULT HOLD
  // Every lane finishes its entry in the same cycle, and the accumulator is cleared by the
  // next pass right after, so all lanes are held here and written one after the other.
  logic [LANES-1:0]        result_valid;
  logic [6:0]              result_entry [LANES];
  logic signed [ACC_W-1:0] result_re [LANES];
  logic signed [ACC_W-1:0] result_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_result
    mac_res_t lane_result;

    assign lane_result = mac_res[lane];
    assign result_valid[lane] = lane_result.valid;
    assign result_entry[lane] = lane_result.tag[6:0];
    assign result_re[lane] = lane_result.re;
    assign result_im[lane] = lane_result.im;
  end

  logic [PASS_W-1:0]       result_count_q;
  logic [LANES-1:0]        hold_valid_q;
  logic [6:0]              hold_entry_q [LANES];
  logic signed [ACC_W-1:0] hold_re_q [LANES];
  logic signed [ACC_W-1:0] hold_im_q [LANES];
  logic [LANES-1:0]        hold_take;
  logic                    result_load;
  logic                    count_clk;
  logic                    hold_clk;

  assign result_load = running_q & result_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_load) begin
          hold_valid_q[lane] <= result_valid[lane];
        end else if (hold_take[lane]) begin
          hold_valid_q[lane] <= 1'b0;
        end
      end
    end
  end

  cfp_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (start | result_load),
    .scan_en   (scan_en),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count_q <= '0;
    end else if (start) begin
      result_count_q <= '0;
    end else begin
      result_count_q <= result_count_q + PASS_W'(1);
    end
  end

  cfp_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_entry_q[lane] <= result_entry[lane];
      hold_re_q[lane] <= result_re[lane];
      hold_im_q[lane] <= result_im[lane];
    end
  end

  // EXPONENT SEARCH STATE
  typedef enum logic [1:0] {
    SEARCH_WAIT,
    SEARCH_RUN,
    SEARCH_DONE
  } search_state_t;

  search_state_t           search_state_q;
  logic [4:0]              search_exponent_q;
  logic [ACC_W+1:0]        threshold_q;
  logic [ACC_W-1:0]        largest_q;
  logic [3:0]              diagonal_count_q;

  // WRITE SELECT
  // Lane results go to the store through one narrower behind an input register, the real
  // part two cycles after the take and the imaginary part in the next. A diagonal result is stored unrounded, an
  // off-diagonal one only after the exponent is known.
  logic [3:0]              sweep_step_q;
  logic [3:0]              sweep_entry_q;
  logic                    sweep_done_q;
  logic                    writer_idle;
  logic                    take_any;
  logic [LANE_W-1:0]       take_lane;
  logic                    write_a_q;
  logic                    write_b_q;
  logic                    write_c_q;
  logic                    write_diagonal_q;
  logic [LANE_W-1:0]       write_lane_q;
  logic [6:0]              write_entry_q;
  logic                    write_clk;

  always_comb begin
    hold_take = '0;
    take_any = 1'b0;
    take_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (hold_valid_q[lane] & ((hold_entry_q[lane] < 7'(FIRINGS)) | (search_state_q == SEARCH_DONE))) begin
        take_any = 1'b1;
        take_lane = LANE_W'(lane);
      end
    end
    if ((sweep_step_q != 4'd0) | write_a_q | write_b_q) begin
      take_any = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hold_take[lane] = take_any & (take_lane == LANE_W'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
      write_c_q <= 1'b0;
    end else begin
      write_a_q <= take_any;
      write_b_q <= write_a_q;
      write_c_q <= write_b_q;
    end
  end

  cfp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (take_any),
    .scan_en   (scan_en),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_lane_q <= take_lane;
    write_entry_q <= hold_entry_q[take_lane];
    write_diagonal_q <= (hold_entry_q[take_lane] < 7'(FIRINGS));
  end

  // NARROWER
  // The input register keeps the select's fan-out out of the narrower's shift stage.
  logic signed [ACC_W-1:0] narrow_in;
  logic signed [ACC_W-1:0] narrow_in_q;
  logic signed [OPA_W-1:0] narrow_out;
  logic                    narrow_load;
  logic                    narrow_load_q;
  logic [47:0]             capture_q;
  logic                    narrow_clk;

  assign narrow_load = take_any | write_a_q | (sweep_step_q == 4'd3);

  always_comb begin
    if (sweep_step_q == 4'd3) begin
      narrow_in = capture_q[ACC_W-1:0];
    end else if (write_a_q) begin
      narrow_in = hold_im_q[write_lane_q];
    end else begin
      narrow_in = hold_re_q[take_lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_load_q <= 1'b0;
    end else begin
      narrow_load_q <= narrow_load;
    end
  end

  always_ff @(posedge clk) begin
    narrow_in_q <= narrow_in;
  end

  // The narrower is shared with the eigen unit, so its stage is gated here and its own
  // load is tied high, which leaves no hold path in front of its registers.
  cfp_clock_gate u_narrow_gate (
    .clk       (clk),
    .enable    (narrow_load_q),
    .scan_en   (scan_en),
    .gclk      (narrow_clk)
  );

  cfp_narrow #(
    .IN_W    (ACC_W),
    .OUT_W   (OPA_W),
    .LEFT    (0),
    .SHIFT_W (6)
  ) u_narrow (
    .clk    (narrow_clk),
    .load   (1'b1),
    .value  (narrow_in_q),
    .shift  ({1'b0, search_exponent_q}),
    .result (narrow_out)
  );

  // STORE PORT
  logic                    port_en_q;
  logic                    port_we_q;
  logic [7:0]              port_addr_q;
  logic [23:0]             port_wdata_high_q;
  logic [23:0]             port_wdata_low_q;
  logic [47:0]             port_wdata;
  logic signed [ACC_W-1:0] diagonal_sum;
  logic [47:0]             diagonal_word;
  logic                    diagonal_write;
  logic                    sweep_read;
  logic                    sweep_write;
  logic                    wdata_high_clk;
  logic                    wdata_low_clk;

  assign diagonal_sum = hold_re_q[write_lane_q];
  assign diagonal_word = 48'(diagonal_sum);
  assign diagonal_write = write_c_q & write_diagonal_q;
  assign sweep_write = (sweep_step_q == 4'd5);
  assign sweep_read = (sweep_step_q == 4'd0) & ~sweep_done_q & (search_state_q == SEARCH_DONE) & writer_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_q <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      port_en_q <= write_c_q | sweep_read | sweep_write;
      port_we_q <= write_c_q | sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    port_addr_q <= write_c_q ? {1'b0, write_entry_q} : {4'd0, sweep_entry_q};
  end

  // Write data
  // The upper half takes the narrowed real part on write_b and is left alone by an
  // off-diagonal write_c, so each half has its own gate.
  cfp_clock_gate u_wdata_high_gate (
    .clk       (clk),
    .enable    (write_b_q | diagonal_write | (~write_c_q & sweep_write)),
    .scan_en   (scan_en),
    .gclk      (wdata_high_clk)
  );

  always_ff @(posedge wdata_high_clk) begin
    port_wdata_high_q <= diagonal_write ? diagonal_word[47:24] : narrow_out;
  end

  cfp_clock_gate u_wdata_low_gate (
    .clk       (clk),
    .enable    (write_c_q | sweep_write),
    .scan_en   (scan_en),
    .gclk      (wdata_low_clk)
  );

  always_ff @(posedge wdata_low_clk) begin
    if (diagonal_write) begin
      port_wdata_low_q <= diagonal_word[23:0];
    end else if (write_c_q) begin
      port_wdata_low_q <= narrow_out;
    end else begin
      port_wdata_low_q <= '0;
    end
  end

  assign port_wdata = {port_wdata_high_q, port_wdata_low_q};

  // EXPONENT
  // The exponent is the smallest e for which the largest diagonal rounds below 2^23. For
  // e > 0 that holds exactly when the diagonal is below (2^24 - 1) * 2^(e-1), the tie
  // 2^23 - 1/2 rounding up to the even 2^23.
  logic                    diagonal_seen;
  logic                    below_threshold;
  logic                    search_step;
  logic                    largest_load;
  logic                    diagonal_clk;
  logic                    largest_clk;
  logic                    search_clk;

  assign diagonal_seen = write_b_q & write_diagonal_q;
  assign below_threshold = ((ACC_W + 2)'(largest_q) < threshold_q);
  assign search_step = (search_state_q == SEARCH_RUN) & ~below_threshold;
  assign largest_load = diagonal_seen & ($unsigned(diagonal_sum) > largest_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state_q <= SEARCH_WAIT;
    end else if (start) begin
      search_state_q <= SEARCH_WAIT;
    end else begin
      case (search_state_q)
        SEARCH_WAIT: begin
          if (diagonal_count_q == 4'(FIRINGS)) begin
            search_state_q <= SEARCH_RUN;
          end
        end
        SEARCH_RUN: begin
          if (below_threshold) begin
            search_state_q <= SEARCH_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Diagonal count
  cfp_clock_gate u_diagonal_gate (
    .clk       (clk),
    .enable    (start | diagonal_seen),
    .scan_en   (scan_en),
    .gclk      (diagonal_clk)
  );

  always_ff @(posedge diagonal_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_count_q <= '0;
    end else if (start) begin
      diagonal_count_q <= '0;
    end else begin
      diagonal_count_q <= diagonal_count_q + 4'd1;
    end
  end

  // Largest diagonal
  cfp_clock_gate u_largest_gate (
    .clk       (clk),
    .enable    (start | largest_load),
    .scan_en   (scan_en),
    .gclk      (largest_clk)
  );

  always_ff @(posedge largest_clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_q <= '0;
    end else if (start) begin
      largest_q <= '0;
    end else begin
      largest_q <= diagonal_sum;
    end
  end

  // Exponent and threshold
  cfp_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (start | search_step),
    .scan_en   (scan_en),
    .gclk      (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_exponent_q <= '0;
      threshold_q <= '0;
    end else if (start) begin
      search_exponent_q <= '0;
      threshold_q <= (ACC_W + 2)'(1) << 23;
    end else begin
      search_exponent_q <= search_exponent_q + 5'd1;
      if (search_exponent_q == 5'd0) begin
        threshold_q <= (ACC_W + 2)'(24'hFF_FFFF);
      end else begin
        threshold_q <= threshold_q << 1;
      end
    end
  end

  // DIAGONAL SWEEP
  // Once the exponent is known the diagonals are read back, narrowed and rewritten in the
  // idle store cycles between passes. Steps: 0 issue read, 1 read, 2 capture, 3 select,
  // 4 narrow, 5 issue write.
  logic                    sweep_step_clk;
  logic                    sweep_entry_clk;

  assign writer_idle = ~(|hold_valid_q) & ~write_a_q & ~write_b_q & ~write_c_q;

  cfp_clock_gate u_sweep_step_gate (
    .clk       (clk),
    .enable    (start | (sweep_step_q != 4'd0) | sweep_read),
    .scan_en   (scan_en),
    .gclk      (sweep_step_clk)
  );

  always_ff @(posedge sweep_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_step_q <= '0;
    end else if (start | sweep_write) begin
      sweep_step_q <= '0;
    end else begin
      sweep_step_q <= sweep_step_q + 4'd1;
    end
  end

  cfp_clock_gate u_sweep_entry_gate (
    .clk       (clk),
    .enable    (start | sweep_write),
    .scan_en   (scan_en),
    .gclk      (sweep_entry_clk)
  );

  always_ff @(posedge sweep_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_entry_q <= '0;
      sweep_done_q <= 1'b0;
    end else if (start) begin
      sweep_entry_q <= '0;
      sweep_done_q <= 1'b0;
    end else begin
      sweep_entry_q <= sweep_entry_q + 4'd1;
      sweep_done_q <= (sweep_entry_q == 4'(FIRINGS - 1));
    end
  end

  // COVARIANCE STORE
  logic                    sram_en;
  logic                    sram_we;
  logic [7:0]              sram_addr;
  logic [47:0]             sram_rdata;

  assign sram_en = port_en_q | mat_rd;
  assign sram_we = port_en_q & port_we_q;
  assign sram_addr = port_en_q ? port_addr_q : {1'b0, mat_index};

  cfp_sram_256x48 u_cov_sram (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (port_wdata),
    .rdata (sram_rdata)
  );

  // The output register of the memory holds the last word read, so the capture flops load
  // every cycle and sit at the pins with no logic in front.
  always_ff @(posedge clk) begin
    capture_q <= sram_rdata;
  end

  assign mat_data.re = capture_q[47:24];
  assign mat_data.im = capture_q[23:0];

  // COMPLETION
  logic                    finish;
  logic                    exponent_clk;

  // The last write may still sit in the port register, since it completes on the edge that
  // raises done.
  assign finish = running_q & ~issue_q & (result_count_q == PASS_W'(PASSES)) & writer_idle & sweep_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end
    end
  end

  cfp_clock_gate u_exponent_gate (
    .clk       (clk),
    .enable    (~start & finish),
    .scan_en   (scan_en),
    .gclk      (exponent_clk)
  );

  always_ff @(posedge exponent_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else begin
      exponent <= search_exponent_q;
    end
  end

endmodule
