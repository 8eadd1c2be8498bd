// Chickadee-CFP color-flow Doppler processor, flat top level.
module chickadee
  import cfp_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         iq_valid,
  input  logic         iq_first,
  input  logic [31:0]  iq_data,
  output logic         iq_ready,
  input  logic         bm_in_valid,
  input  logic [127:0] bm_in_data,
  output logic         bm_out_valid,
  output logic [127:0] bm_out_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Scan chains are stitched by the flow; the ports stand here unconnected.
  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  cfp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  cfp_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // B-MODE PASS-THROUGH
  cfp_bm_pipe u_bm_pipe (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (bm_in_valid),
    .in_data   (bm_in_data),
    .out_valid (bm_out_valid),
    .out_data  (bm_out_data)
  );

  // REGISTER PORT
  logic        fetch_start;
  logic        fetch_done;
  logic [1:0]  fetch_rank;
  logic [31:0] status;

  cfp_regs u_regs (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .fetch_start(fetch_start),
    .fetch_done (fetch_done),
    .fetch_rank (fetch_rank),
    .status     (status)
  );

  // ENSEMBLE BUFFER
  logic                  line_ready;
  logic                  line_take;
  logic                  line_release;
  logic [BANKS-1:0]      rd_en;
  logic [7:0]            rd_gate;
  logic [BANKS-1:0][63:0] rd_data;
  logic                  frame_error;

  cfp_ens_buf u_ens_buf (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .iq_valid     (iq_valid),
    .iq_first     (iq_first),
    .iq_data      (iq_data),
    .iq_ready     (iq_ready),
    .line_ready   (line_ready),
    .line_take    (line_take),
    .line_release (line_release),
    .rd_en        (rd_en),
    .rd_gate      (rd_gate),
    .rd_data      (rd_data),
    .frame_error  (frame_error)
  );

  // SEQUENCER
  mac_op_t  lane_op [LANES];
  mac_res_t lane_res [LANES];
  mac_op_t  cov_op [LANES];
  mac_op_t  eigen_op [LANES];
  mac_op_t  proj_op [LANES];
  logic [BANKS-1:0] cov_rd_en;
  logic [7:0]       cov_rd_gate;
  logic [BANKS-1:0] proj_rd_en;
  logic [7:0]       proj_rd_gate;
  logic       cov_start;
  logic       cov_done;
  logic       eigen_start;
  logic [1:0] eigen_rank;
  logic       eigen_done;
  logic       proj_start;
  logic       proj_done;
  logic       busy;
  logic [15:0] lines_done;
  logic [1:0] line_rank;

  cfp_seq u_seq (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .line_ready   (line_ready),
    .line_take    (line_take),
    .line_release (line_release),
    .fetch_start  (fetch_start),
    .fetch_done   (fetch_done),
    .fetch_rank   (fetch_rank),
    .cov_start    (cov_start),
    .cov_done     (cov_done),
    .eigen_start  (eigen_start),
    .eigen_rank   (eigen_rank),
    .eigen_done   (eigen_done),
    .proj_start   (proj_start),
    .proj_done    (proj_done),
    .cov_op       (cov_op),
    .eigen_op     (eigen_op),
    .proj_op      (proj_op),
    .lane_op      (lane_op),
    .cov_rd_en    (cov_rd_en),
    .cov_rd_gate  (cov_rd_gate),
    .proj_rd_en   (proj_rd_en),
    .proj_rd_gate (proj_rd_gate),
    .rd_en        (rd_en),
    .rd_gate      (rd_gate),
    .busy         (busy),
    .lines_done   (lines_done),
    .line_rank    (line_rank)
  );

  // MAC ARRAY
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mac_op_t op;

    assign op = lane_op[lane];

    cfp_mac_lane u_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .op_valid  (op.valid),
      .op_clear  (op.clear),
      .op_conj   (op.conj),
      .op_last   (op.last),
      .op_tag    (op.tag),
      .a_re      (op.a_re),
      .a_im      (op.a_im),
      .b_re      (op.b_re),
      .b_im      (op.b_im),
      .res_valid (lane_res[lane].valid),
      .res_tag   (lane_res[lane].tag),
      .res_re    (lane_res[lane].re),
      .res_im    (lane_res[lane].im)
    );
  end

  // COVARIANCE
  logic       mat_rd;
  logic [6:0] mat_index;
  cplx24_t    mat_data;
  logic [4:0] exponent;

  cfp_cov u_cov (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .start     (cov_start),
    .done      (cov_done),
    .rd_en     (cov_rd_en),
    .rd_gate   (cov_rd_gate),
    .rd_data   (rd_data),
    .mac_op    (cov_op),
    .mac_res   (lane_res),
    .exponent  (exponent),
    .mat_rd    (mat_rd),
    .mat_index (mat_index),
    .mat_data  (mat_data)
  );

  // EIGEN
  cplx16_t    v1 [FIRINGS];
  cplx16_t    w1 [FIRINGS];
  cplx16_t    v2 [FIRINGS];
  cplx16_t    w2 [FIRINGS];
  logic [4:0] n1;
  logic [4:0] n2;

  cfp_eigen u_eigen (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .start     (eigen_start),
    .rank      (eigen_rank),
    .done      (eigen_done),
    .mat_rd    (mat_rd),
    .mat_index (mat_index),
    .mat_data  (mat_data),
    .mac_op    (eigen_op),
    .mac_res   (lane_res),
    .v1        (v1),
    .w1        (w1),
    .n1        (n1),
    .v2        (v2),
    .w2        (w2),
    .n2        (n2)
  );

  // PROJECTION
  logic        est_valid;
  logic [7:0]  est_gate;
  logic [41:0] est_edge;
  logic [41:0] est_middle;
  logic [41:0] est_lag_re;
  logic [41:0] est_lag_im;
  logic        est_space;

  cfp_proj u_proj (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (proj_start),
    .done       (proj_done),
    .rd_en      (proj_rd_en),
    .rd_gate    (proj_rd_gate),
    .rd_data    (rd_data),
    .v1         (v1),
    .w1         (w1),
    .n1         (n1),
    .v2         (v2),
    .w2         (w2),
    .n2         (n2),
    .mac_op     (proj_op),
    .mac_res    (lane_res),
    .est_valid  (est_valid),
    .est_gate   (est_gate),
    .est_edge   (est_edge),
    .est_middle (est_middle),
    .est_lag_re (est_lag_re),
    .est_lag_im (est_lag_im),
    .est_space  (est_space)
  );

  // ESTIMATOR
  cfp_est u_est (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (est_valid),
    .in_gate   (est_gate),
    .in_edge   (est_edge),
    .in_middle (est_middle),
    .in_lag_re (est_lag_re),
    .in_lag_im (est_lag_im),
    .space     (est_space),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // STATUS
  // The loader sits at the west edge and the count is read at the register port, so the
  // pulse is registered before it is counted.
  logic       frame_error_q;
  logic [7:0] frame_errors;
  logic       frame_count;
  logic       frame_count_clk;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= frame_error;
    end
  end

  assign frame_count = frame_error_q && (frame_errors != 8'hff);

  cfp_clock_gate u_frame_count_gate (
    .clk       (core_clk),
    .enable    (frame_count),
    .scan_en   (scan_en),
    .gclk      (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      frame_errors <= '0;
    end else begin
      frame_errors <= frame_errors + 8'd1;
    end
  end

  assign status = {busy, line_rank, exponent, frame_errors, lines_done};

endmodule
