// Line phase control with the lane operation and bank read selects.
module cfp_seq
  import cfp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             line_ready,
  output logic             line_take,
  output logic             line_release,
  output logic             fetch_start,
  input  logic             fetch_done,
  input  logic [1:0]       fetch_rank,
  output logic             cov_start,
  input  logic             cov_done,
  output logic             eigen_start,
  output logic [1:0]       eigen_rank,
  input  logic             eigen_done,
  output logic             proj_start,
  input  logic             proj_done,
  input  mac_op_t          cov_op [LANES],
  input  mac_op_t          eigen_op [LANES],
  input  mac_op_t          proj_op [LANES],
  output mac_op_t          lane_op [LANES],
  input  logic [BANKS-1:0] cov_rd_en,
  input  logic [7:0]       cov_rd_gate,
  input  logic [BANKS-1:0] proj_rd_en,
  input  logic [7:0]       proj_rd_gate,
  output logic [BANKS-1:0] rd_en,
  output logic [7:0]       rd_gate,
  output logic             busy,
  output logic [15:0]      lines_done,
  output logic [1:0]       line_rank
);

  // PHASE STATE
  typedef enum logic [4:0] {
    PHASE_IDLE  = 5'b00001,
    PHASE_COV   = 5'b00010,
    PHASE_FETCH = 5'b00100,
    PHASE_EIGEN = 5'b01000,
    PHASE_PROJ  = 5'b10000
  } phase_t;

  phase_t phase_q;
  phase_t phase_d;
  logic   phase_load;
  logic   phase_clk;

  always_comb begin
    phase_d = PHASE_IDLE;
    phase_load = 1'b1;
    case (phase_q)
      PHASE_IDLE: begin
        phase_d = PHASE_COV;
        phase_load = line_ready;
      end
      PHASE_COV: begin
        if (fetch_done) begin
          phase_d = PHASE_EIGEN;
        end else begin
          phase_d = PHASE_FETCH;
        end
        phase_load = cov_done;
      end
      PHASE_FETCH: begin
        phase_d = PHASE_EIGEN;
        phase_load = fetch_done;
      end
      PHASE_EIGEN: begin
        phase_d = PHASE_PROJ;
        phase_load = eigen_done;
      end
      PHASE_PROJ: begin
        phase_d = PHASE_IDLE;
        phase_load = proj_done;
      end
      default: begin
      end
    endcase
  end

  cfp_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_load),
    .scan_en   (scan_en),
    .gclk      (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
    end else begin
      phase_q <= phase_d;
    end
  end

  // PHASE STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_take <= 1'b0;
      line_release <= 1'b0;
      fetch_start <= 1'b0;
      cov_start <= 1'b0;
      eigen_start <= 1'b0;
      eigen_rank <= '0;
      proj_start <= 1'b0;
    end else begin
      line_take <= 1'b0;
      line_release <= 1'b0;
      fetch_start <= 1'b0;
      cov_start <= 1'b0;
      eigen_start <= 1'b0;
      proj_start <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (line_ready) begin
            line_take <= 1'b1;
            fetch_start <= 1'b1;
            cov_start <= 1'b1;
          end
        end
        PHASE_COV: begin
          if (cov_done & fetch_done) begin
            eigen_start <= 1'b1;
            eigen_rank <= fetch_rank;
          end
        end
        PHASE_FETCH: begin
          if (fetch_done) begin
            eigen_start <= 1'b1;
            eigen_rank <= fetch_rank;
          end
        end
        PHASE_EIGEN: begin
          if (eigen_done) begin
            proj_start <= 1'b1;
          end
        end
        PHASE_PROJ: begin
          if (proj_done) begin
            line_release <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // LINE COUNT
  logic line_end;
  logic line_clk;

  assign line_end = (phase_q == PHASE_PROJ) & proj_done;

  cfp_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_end),
    .scan_en   (scan_en),
    .gclk      (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
      line_rank <= '0;
    end else begin
      lines_done <= lines_done + 16'd1;
      line_rank <= {eigen_rank[1], eigen_rank[0] & ~eigen_rank[1]};
    end
  end

  assign busy = ~phase_q[0];

  // LANE OPERATION SELECT
  // The one-hot phase register gates each unit's operations, so the path into the lane input
  // registers is a single AND-OR level.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_op[lane] = (cov_op[lane] & {$bits(mac_op_t){phase_q[1]}})
                         | (eigen_op[lane] & {$bits(mac_op_t){phase_q[3]}})
                         | (proj_op[lane] & {$bits(mac_op_t){phase_q[4]}});
  end

  // BANK READ SELECT
  assign rd_en = (cov_rd_en & {BANKS{phase_q[1]}}) | (proj_rd_en & {BANKS{phase_q[4]}});
  assign rd_gate = (cov_rd_gate & {8{phase_q[1]}}) | (proj_rd_gate & {8{phase_q[4]}});

endmodule
