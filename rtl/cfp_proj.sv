// Clutter projection and lag sums of every range gate, all lanes in lockstep.
module cfp_proj
  import cfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  output logic                    done,
  output logic [BANKS-1:0]        rd_en,
  output logic [7:0]              rd_gate,
  input  logic [BANKS-1:0][63:0]  rd_data,
  input  cplx16_t                 v1 [FIRINGS],
  input  cplx16_t                 w1 [FIRINGS],
  input  logic [4:0]              n1,
  input  cplx16_t                 v2 [FIRINGS],
  input  cplx16_t                 w2 [FIRINGS],
  input  logic [4:0]              n2,
  output mac_op_t                 mac_op [LANES],
  input  mac_res_t                mac_res [LANES],
  output logic                    est_valid,
  output logic [7:0]              est_gate,
  output logic [ACC_W-1:0]        est_edge,
  output logic [ACC_W-1:0]        est_middle,
  output logic signed [ACC_W-1:0] est_lag_re,
  output logic signed [ACC_W-1:0] est_lag_im,
  input  logic                    est_space
);

  // SCHEDULE
  localparam int GROUPS = (GATES + LANES - 1) / LANES;
  localparam int LAST_SLOT = 70;
  localparam int C2_SLOT = 12;
  localparam int EDGE_SLOT = 24;
  localparam int MIDDLE_SLOT = 26;
  localparam int LAG_SLOT = 36;
  localparam int Y_SLOT = 47;

  // Lane l reads its next gate in slot READ_SLOT + l, so the last lane's samples reach its
  // x buffer just in time for slot 0 of the next group.
  localparam int READ_SLOT = 68 - LANES;

  // The final group's last y sample is written six cycles after its slot 70. The tail
  // starts at slot 18 so that its first lag product at slot 24 sees that sample.
  localparam int TAIL_SLOT = 18;
  localparam int DONE_SLOT = 51 + LANES;

  // The next gate overwrites the x buffer as early as slot 69 (at three lanes), while the
  // narrowing still needs x_8 to x_11 up to slot 75. Those four are copied to late_x at slot 24.
  localparam int LATE_FIRST = 8;
  localparam int LATE_COUNT = FIRINGS - LATE_FIRST;

  // RESULT TAGS
  localparam logic [3:0] KIND_C1 = 4'd1;
  localparam logic [3:0] KIND_C2 = 4'd2;
  localparam logic [3:0] KIND_EDGE = 4'd3;
  localparam logic [3:0] KIND_MIDDLE = 4'd4;
  localparam logic [3:0] KIND_LAG = 4'd5;
  localparam logic [3:0] KIND_Y = 4'd6;

  // Sum widths for 16-bit samples and weights
  localparam int C_W = 36;
  localparam int EDGE_W = 33;
  localparam int MIDDLE_W = 35;
  localparam int LAG_W = 36;
  localparam int REMOVED_W = ACC_W - 16;

  // HELPERS
  function automatic logic round_bit(
    input logic lsb,
    input logic half,
    input logic rest
  );
    return half && (rest || lsb);
  endfunction

  // x - floor - round with the borrow folded into one adder, then saturated to 16 bits
  function automatic logic signed [SAMPLE_W-1:0] narrow_sample(
    input logic signed [SAMPLE_W-1:0]  sample,
    input logic signed [REMOVED_W-1:0] removed,
    input logic                        round
  );
    logic [REMOVED_W+1:0]       total;
    logic signed [REMOVED_W:0]  difference;
    total = {{(REMOVED_W - SAMPLE_W + 1){sample[SAMPLE_W-1]}}, sample, 1'b1} + {~{removed[REMOVED_W-1], removed}, ~round};
    difference = total[REMOVED_W+1:1];
    if (difference > (REMOVED_W+1)'(32767)) begin
      return 16'sd32767;
    end
    if (difference < -(REMOVED_W+1)'(32768)) begin
      return -16'sd32768;
    end
    return difference[SAMPLE_W-1:0];
  endfunction

  // rhe_shift(sum, amount + 1) in 24 bits, split into floor and round-up bit
  function automatic logic [OPA_W:0] scale_coefficient(
    input logic signed [C_W-1:0] sum,
    input logic [3:0]            amount
  );
    logic signed [C_W+15:0] widened;
    logic signed [C_W+15:0] shifted;
    widened = {sum, 16'b0};
    shifted = (widened >>> 1) >>> amount;
    return {shifted[16 +: OPA_W], round_bit(shifted[16], shifted[15], shifted[14:0] != '0)};
  endfunction

  // PHASE CONTROL
  typedef enum logic [2:0] {
    IDLE,
    PRE,
    RUN,
    WAIT,
    TAIL
  } phase_t;

  phase_t     phase;
  logic [6:0] slot;
  logic [7:0] group;
  logic       active;
  logic       read_first;
  logic       pre_end;
  logic       group_end;
  logic       last_group;
  logic       tail_end;

  assign active = (phase != IDLE);
  assign read_first = (phase == IDLE) && start;
  assign pre_end = (phase == PRE) && (slot == 7'(LAST_SLOT));
  assign group_end = ((phase == RUN) && (slot == 7'(LAST_SLOT))) || (phase == WAIT);
  assign last_group = (group == 8'(GROUPS - 1));
  assign tail_end = (phase == TAIL) && (slot == 7'(DONE_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (read_first) begin
      phase <= PRE;
    end else if (pre_end) begin
      phase <= RUN;
    end else if (group_end && !est_space) begin
      phase <= WAIT;
    end else if (group_end && last_group) begin
      phase <= TAIL;
    end else if (group_end) begin
      phase <= RUN;
    end else if (tail_end) begin
      phase <= IDLE;
    end
  end

  // SLOT COUNTER
  // The slot holds while the group waits for estimator space and once the tail is done
  logic slot_load;
  logic slot_clk;

  assign slot_load = read_first || (active && !(group_end && !est_space) && !tail_end);

  cfp_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gclk      (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (read_first) begin
      slot <= 7'(READ_SLOT + 1);
    end else if (pre_end) begin
      slot <= '0;
    end else if (group_end && last_group) begin
      slot <= 7'(TAIL_SLOT);
    end else if (group_end) begin
      slot <= '0;
    end else begin
      slot <= slot + 7'd1;
    end
  end

  // GROUP COUNTER
  logic group_load;
  logic group_clk;

  assign group_load = read_first || (group_end && est_space && !last_group);

  cfp_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_load),
    .scan_en   (scan_en),
    .gclk      (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (read_first) begin
      group <= '0;
    end else begin
      group <= group + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (phase == TAIL) && (slot == 7'(DONE_SLOT));
    end
  end

  // SLOT DECODE
  logic       run;
  logic       lag_phase;
  logic       c_slot;
  logic       second_c;
  logic       edge_slot;
  logic       middle_slot;
  logic       lag_slot;
  logic       y_slot;
  logic       y_first;
  logic       rotate;
  logic       late_copy;
  logic [3:0] x_index;
  logic [3:0] y_index;
  logic [3:0] kind;
  logic       op_valid_next;
  logic       op_clear_next;
  logic       op_last_next;

  assign run = (phase == RUN);
  assign lag_phase = (run && (group != '0)) || (phase == TAIL);
  assign c_slot = run && (slot < 7'(EDGE_SLOT));
  assign second_c = (slot >= 7'(C2_SLOT));
  assign edge_slot = lag_phase && (slot >= 7'(EDGE_SLOT)) && (slot < 7'(MIDDLE_SLOT));
  assign middle_slot = lag_phase && (slot >= 7'(MIDDLE_SLOT)) && (slot < 7'(LAG_SLOT));
  assign lag_slot = lag_phase && (slot >= 7'(LAG_SLOT)) && (slot < 7'(Y_SLOT));
  assign y_slot = run && (slot >= 7'(Y_SLOT));

  // The y pairs start at odd slot 47, so the V1 product is in the odd slot
  assign y_first = slot[0];

  assign x_index = (slot < 7'(C2_SLOT)) ? slot[3:0] : (slot < 7'(EDGE_SLOT)) ? 4'(slot - 7'(C2_SLOT)) : 4'd0;
  assign y_index = y_slot ? 4'((slot - 7'(Y_SLOT)) >> 1) : 4'd0;
  assign kind = c_slot ? (second_c ? KIND_C2 : KIND_C1) : edge_slot ? KIND_EDGE : middle_slot ? KIND_MIDDLE : lag_slot ? KIND_LAG : KIND_Y;

  assign op_valid_next = c_slot || edge_slot || middle_slot || lag_slot || y_slot;
  assign op_clear_next = (c_slot && ((slot == 7'd0) || (slot == 7'(C2_SLOT))))
                      || (lag_phase && ((slot == 7'(EDGE_SLOT)) || (slot == 7'(MIDDLE_SLOT)) || (slot == 7'(LAG_SLOT))))
                      || (y_slot && y_first);
  assign op_last_next = (c_slot && ((slot == 7'(C2_SLOT - 1)) || (slot == 7'(EDGE_SLOT - 1))))
                     || (lag_phase && ((slot == 7'(MIDDLE_SLOT - 1)) || (slot == 7'(LAG_SLOT - 1)) || (slot == 7'(Y_SLOT - 1))))
                     || (y_slot && !y_first);

  // Every lag slot but the last rotates the y buffers by one entry
  assign rotate = lag_phase && (slot >= 7'(EDGE_SLOT)) && (slot < 7'(Y_SLOT - 1));
  assign late_copy = run && (slot == 7'(EDGE_SLOT));

  // SHARED OPERAND
  cplx16_t b_shared;

  assign b_shared = c_slot ? (second_c ? w2[x_index] : w1[x_index]) : (y_first ? v1[y_index] : v2[y_index]);

  // DATAPATH CLOCK
  // The flop resets to 1 so that the datapath still loads its idle values during reset.
  // Between lines the registers keep their last values, which reach the lanes only in the
  // start cycle and the one after it, both with op_valid low.
  logic datapath_on_q;
  logic datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_on_q <= 1'b1;
    end else begin
      datapath_on_q <= read_first || (active && !tail_end);
    end
  end

  cfp_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_on_q),
    .scan_en   (scan_en),
    .gclk      (datapath_clk)
  );

  // OPERATION CONTROL REGISTERS
  logic             op_valid;
  logic             op_clear;
  logic             op_conj;
  logic             op_last;
  logic [TAG_W-1:0] op_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    op_clear <= op_clear_next;
    op_conj <= !y_slot;
    op_last <= op_last_next;
    op_tag <= {kind, y_slot ? y_index : x_index};
  end

  // BANK READS
  logic       read_slot;
  logic       read_issue;
  logic [8:0] read_gate;
  logic [1:0] read_lane;
  logic [1:0] fetch_lane;
  logic [1:0] load_lane;
  logic       fetch_valid;
  logic       load_valid;

  assign read_slot = ((phase == PRE) || run) && (slot >= 7'(READ_SLOT)) && (slot < 7'(READ_SLOT + LANES)) && (read_gate < 9'(LANES * GROUPS));
  assign read_issue = read_first || read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      rd_en <= {BANKS{read_issue}};
      fetch_valid <= rd_en[0];
      load_valid <= fetch_valid;
    end
  end

  // READ COUNT
  logic read_clk;

  cfp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issue),
    .scan_en   (scan_en),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gate <= '0;
    end else begin
      read_gate <= read_first ? 9'd1 : read_gate + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    rd_gate <= read_first ? 8'd0 : read_gate[7:0];
    read_lane <= read_first ? 2'd0 : 2'(slot - 7'(READ_SLOT));
    fetch_lane <= read_lane;
    load_lane <= fetch_lane;
  end

  // LATE SAMPLE CLOCK
  logic late_clk;

  cfp_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (late_copy),
    .scan_en   (scan_en),
    .gclk      (late_clk)
  );

  // LANES
  logic [EDGE_W-1:0]       edge_lanes [LANES];
  logic [MIDDLE_W-1:0]     middle_lanes [LANES];
  logic signed [LAG_W-1:0] lag_re_lanes [LANES];
  logic signed [LAG_W-1:0] lag_im_lanes [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    mac_res_t lane_result;
    assign lane_result = mac_res[l];
    logic                    hit;
    logic [3:0]              hit_kind;
    logic                    c_hit;
    logic                    y_hit;
    logic                    y_early;
    logic                    edge_hit;
    logic                    middle_hit;
    logic                    lag_hit;

    assign hit = active && lane_result.valid;
    assign hit_kind = lane_result.tag[7:4];
    assign c_hit = hit && ((hit_kind == KIND_C1) || (hit_kind == KIND_C2));
    assign y_hit = hit && (hit_kind == KIND_Y);
    assign y_early = y_hit && !lane_result.tag[3];
    assign edge_hit = hit && (hit_kind == KIND_EDGE);
    assign middle_hit = hit && (hit_kind == KIND_MIDDLE);
    assign lag_hit = hit && (hit_kind == KIND_LAG);

    // X BUFFER
    cplx16_t    x_buffer [FIRINGS];
    cplx16_t    late_x [LATE_COUNT];
    cplx16_t    x_port;
    logic [3:0] x_port_index;
    logic       x_load;
    logic       x_clk;

    assign x_load = load_valid && (load_lane == 2'(l));

    cfp_clock_gate u_x_gate (
      .clk       (clk),
      .enable    (x_load),
      .scan_en   (scan_en),
      .gclk      (x_clk)
    );

    for (genvar b = 0; b < BANKS; b++) begin : bank
      always_ff @(posedge x_clk) begin
        x_buffer[2*b] <= rd_data[b][31:0];
        x_buffer[2*b+1] <= rd_data[b][63:32];
      end
    end

    always_ff @(posedge late_clk) begin
      for (int i = 0; i < LATE_COUNT; i++) begin
        late_x[i] <= x_buffer[LATE_FIRST+i];
      end
    end

    // The narrowing of y_0 to y_7 borrows the read port during the y slots
    assign x_port_index = y_early ? lane_result.tag[3:0] : x_index;
    assign x_port = x_buffer[x_port_index];

    // COEFFICIENT NARROWING
    logic [4:0]         c_exponent;
    logic [OPA_W:0]     c_scaled_re;
    logic [OPA_W:0]     c_scaled_im;
    logic               cn_valid;
    logic               cn_second;
    logic               cn_zero;
    logic [OPA_W-1:0]   cn_floor_re;
    logic [OPA_W-1:0]   cn_floor_im;
    logic               cn_round_re;
    logic               cn_round_im;
    cplx24_t            c_value;
    cplx24_t            c1;
    cplx24_t            c2;

    assign c_exponent = (hit_kind == KIND_C2) ? n2 : n1;
    assign c_scaled_re = scale_coefficient(lane_result.re[C_W-1:0], c_exponent[3:0]);
    assign c_scaled_im = scale_coefficient(lane_result.im[C_W-1:0], c_exponent[3:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cn_valid <= 1'b0;
      end else begin
        cn_valid <= c_hit;
      end
    end

    // A zero vector has n = 0, which must give c = 0 rather than a left shift
    always_ff @(posedge datapath_clk) begin
      cn_second <= (hit_kind == KIND_C2);
      cn_zero <= !c_exponent[4];
      cn_floor_re <= c_scaled_re[OPA_W:1];
      cn_floor_im <= c_scaled_im[OPA_W:1];
      cn_round_re <= c_scaled_re[0];
      cn_round_im <= c_scaled_im[0];
    end

    assign c_value.re = cn_zero ? '0 : cn_floor_re + OPA_W'(cn_round_re);
    assign c_value.im = cn_zero ? '0 : cn_floor_im + OPA_W'(cn_round_im);

    logic c1_clk;
    logic c2_clk;

    cfp_clock_gate u_c1_gate (
      .clk       (clk),
      .enable    (cn_valid && !cn_second),
      .scan_en   (scan_en),
      .gclk      (c1_clk)
    );

    cfp_clock_gate u_c2_gate (
      .clk       (clk),
      .enable    (cn_valid && cn_second),
      .scan_en   (scan_en),
      .gclk      (c2_clk)
    );

    always_ff @(posedge c1_clk) begin
      c1 <= c_value;
    end

    always_ff @(posedge c2_clk) begin
      c2 <= c_value;
    end

    // Y NARROWING
    logic                        y1_valid;
    logic signed [REMOVED_W-1:0] y1_removed_re;
    logic signed [REMOVED_W-1:0] y1_removed_im;
    logic                        y1_round_re;
    logic                        y1_round_im;
    cplx16_t                     y1_sample;
    cplx16_t                     y_new;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y1_valid <= 1'b0;
      end else begin
        y1_valid <= y_hit;
      end
    end

    always_ff @(posedge datapath_clk) begin
      y1_removed_re <= lane_result.re[ACC_W-1:16];
      y1_removed_im <= lane_result.im[ACC_W-1:16];
      y1_round_re <= round_bit(lane_result.re[16], lane_result.re[15], lane_result.re[14:0] != '0);
      y1_round_im <= round_bit(lane_result.im[16], lane_result.im[15], lane_result.im[14:0] != '0);
      y1_sample <= lane_result.tag[3] ? late_x[lane_result.tag[1:0]] : x_port;
    end

    assign y_new.re = narrow_sample(y1_sample.re, y1_removed_re, y1_round_re);
    assign y_new.im = narrow_sample(y1_sample.im, y1_removed_im, y1_round_im);

    // Y BUFFER
    // A shift register: y_0 to y_11 are shifted in at entry 11, and each lag slot
    // rotates it once, so the taps at entries 11, 1 and 0 give every product in turn.
    cplx16_t [FIRINGS-1:0] y_buffer;
    logic    y_clk;

    cfp_clock_gate u_y_gate (
      .clk       (clk),
      .enable    (y1_valid || rotate),
      .scan_en   (scan_en),
      .gclk      (y_clk)
    );

    always_ff @(posedge y_clk) begin
      for (int i = 0; i < FIRINGS - 1; i++) begin
        y_buffer[i] <= y_buffer[i+1];
      end
      y_buffer[FIRINGS-1] <= y1_valid ? y_new : y_buffer[0];
    end

    // OPERAND REGISTERS
    cplx16_t                 a_sample;
    cplx16_t                 b_next;
    logic signed [OPA_W-1:0] a_re;
    logic signed [OPA_W-1:0] a_im;
    logic signed [OPB_W-1:0] b_re;
    logic signed [OPB_W-1:0] b_im;

    assign a_sample = c_slot ? x_port : lag_slot ? y_buffer[1] : y_buffer[FIRINGS-1];
    assign b_next = (c_slot || y_slot) ? b_shared : lag_slot ? y_buffer[0] : y_buffer[FIRINGS-1];

    always_ff @(posedge datapath_clk) begin
      if (y_slot) begin
        a_re <= y_first ? c1.re : c2.re;
        a_im <= y_first ? c1.im : c2.im;
      end else begin
        a_re <= {{(OPA_W - SAMPLE_W){a_sample.re[SAMPLE_W-1]}}, a_sample.re};
        a_im <= {{(OPA_W - SAMPLE_W){a_sample.im[SAMPLE_W-1]}}, a_sample.im};
      end
      b_re <= b_next.re;
      b_im <= b_next.im;
    end

    assign mac_op[l].valid = op_valid;
    assign mac_op[l].clear = op_clear;
    assign mac_op[l].conj = op_conj;
    assign mac_op[l].last = op_last;
    assign mac_op[l].tag = op_tag;
    assign mac_op[l].a_re = a_re;
    assign mac_op[l].a_im = a_im;
    assign mac_op[l].b_re = b_re;
    assign mac_op[l].b_im = b_im;

    // LAG SUMS
    logic [EDGE_W-1:0]       edge_sum;
    logic [MIDDLE_W-1:0]     middle_sum;
    logic signed [LAG_W-1:0] lag_re;
    logic signed [LAG_W-1:0] lag_im;

    logic                    edge_clk;
    logic                    middle_clk;
    logic                    lag_clk;

    cfp_clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (edge_hit),
      .scan_en   (scan_en),
      .gclk      (edge_clk)
    );

    cfp_clock_gate u_middle_gate (
      .clk       (clk),
      .enable    (middle_hit),
      .scan_en   (scan_en),
      .gclk      (middle_clk)
    );

    cfp_clock_gate u_lag_gate (
      .clk       (clk),
      .enable    (lag_hit),
      .scan_en   (scan_en),
      .gclk      (lag_clk)
    );

    always_ff @(posedge edge_clk) begin
      edge_sum <= lane_result.re[EDGE_W-1:0];
    end

    always_ff @(posedge middle_clk) begin
      middle_sum <= lane_result.re[MIDDLE_W-1:0];
    end

    always_ff @(posedge lag_clk) begin
      lag_re <= lane_result.re[LAG_W-1:0];
      lag_im <= lane_result.im[LAG_W-1:0];
    end

    assign edge_lanes[l] = edge_sum;
    assign middle_lanes[l] = middle_sum;
    assign lag_re_lanes[l] = lag_re;
    assign lag_im_lanes[l] = lag_im;
  end

  // DELIVERY TO THE ESTIMATOR
  logic       lag_done;
  logic       sending;
  logic [1:0] send_lane;
  logic [8:0] send_gate;

  mac_res_t first_result;
  assign first_result = mac_res[0];
  assign lag_done = active && first_result.valid && (first_result.tag[7:4] == KIND_LAG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_lane <= '0;
    end else if (read_first) begin
      sending <= 1'b0;
      send_lane <= '0;
    end else if (lag_done) begin
      sending <= 1'b1;
      send_lane <= '0;
    end else if (sending) begin
      sending <= (send_lane != 2'(LANES - 1));
      send_lane <= (send_lane == 2'(LANES - 1)) ? 2'd0 : send_lane + 2'd1;
    end
  end

  // GATE COUNT
  logic send_load;
  logic send_clk;

  assign send_load = read_first || (sending && !lag_done);

  cfp_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send_load),
    .scan_en   (scan_en),
    .gclk      (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_gate <= '0;
    end else begin
      send_gate <= read_first ? 9'd0 : send_gate + 9'd1;
    end
  end

  // Gates past 255 exist only in the last group at three lanes and are dropped
  assign est_valid = sending && !send_gate[8];
  assign est_gate = send_gate[7:0];
  assign est_edge = ACC_W'(edge_lanes[send_lane]);
  assign est_middle = ACC_W'(middle_lanes[send_lane]);
  assign est_lag_re = ACC_W'(lag_re_lanes[send_lane]);
  assign est_lag_im = ACC_W'(lag_im_lanes[send_lane]);

endmodule
