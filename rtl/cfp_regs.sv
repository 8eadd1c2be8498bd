// Register port on cfg_clk with the configuration fetch and status read crossings.
module cfp_regs
  import cfp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        fetch_start,
  output logic        fetch_done,
  output logic [1:0]  fetch_rank,
  input  logic [31:0] status
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_ID = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [31:0] ID_WORD = {16'hCFD0, 8'(LANES), 8'h02};

  // HANDSHAKE LEVELS
  logic        fetch_req_q;
  logic        fetch_req_sync;
  logic        fetch_ack_q;
  logic        fetch_ack_sync;
  logic        status_req_q;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        status_ack_sync;
  logic [1:0]  fetch_hold_q;   // rank with 3 already mapped to 2
  logic [31:0] status_hold_q;

  // CFG PORT REGISTERS
  logic       req_q;
  logic       we_q;
  logic [7:0] addr_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
    end else begin
      req_q <= cfg_req;
      we_q <= cfg_we;
      addr_q <= cfg_addr;
    end
  end

  // ACCESS DECODE
  logic ack_q;
  logic take_q;
  logic access;
  logic read_status;
  logic read_local;
  logic write_ctrl;
  logic write_scratch;
  logic status_raise;
  logic status_seen;

  assign access = req_q & ~ack_q & ~status_req_q & ~take_q;
  assign read_status = access & ~we_q & (addr_q == ADDR_STATUS);
  assign read_local = access & ~we_q & (addr_q != ADDR_STATUS);
  assign write_ctrl = access & we_q & (addr_q == ADDR_CTRL);
  assign write_scratch = access & we_q & (addr_q == ADDR_SCRATCH);

  // A status request may go out in the first cycle after a cfg reset. The cfg
  // reset synchronizer holds this side for two cfg cycles, and the core drops
  // its acknowledge within four core cycles of the request falling, so no
  // acknowledge from before the reset is left to be mistaken for a new one.
  assign status_raise = read_status & ~status_ack_sync;
  assign status_seen = status_req_q & status_ack_sync;

  // REGISTER FILE
  // The registers load cfg_wdata straight from the port, which the host holds
  // still while cfg_req is high.
  logic       ctrl_clk;
  logic       scratch_clk;
  logic [1:0] rank_q;
  logic [31:0] scratch_q;

  cfp_clock_gate u_gate_ctrl (
    .clk       (cfg_clk),
    .enable    (write_ctrl),
    .scan_en   (scan_en),
    .gclk      (ctrl_clk)
  );

  cfp_clock_gate u_gate_scratch (
    .clk       (cfg_clk),
    .enable    (write_scratch),
    .scan_en   (scan_en),
    .gclk      (scratch_clk)
  );

  always_ff @(posedge ctrl_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rank_q <= '0;
    end else begin
      rank_q <= cfg_wdata[1:0];
    end
  end

  always_ff @(posedge scratch_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= cfg_wdata;
    end
  end

  // LOCAL READ MUX
  logic [31:0] local_data;

  always_comb begin
    case (addr_q)
      ADDR_CTRL:    local_data = {30'd0, rank_q};
      ADDR_SCRATCH: local_data = scratch_q;
      ADDR_ID:      local_data = ID_WORD;
      default:      local_data = '0;
    endcase
  end

  // ACKNOWLEDGE AND READ DATA
  logic [31:0] rdata_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
      status_req_q <= 1'b0;
      take_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if ((access & ~read_status) | take_q) begin
        ack_q <= 1'b1;
      end else if (!req_q) begin
        ack_q <= 1'b0;
      end

      if (status_raise) begin
        status_req_q <= 1'b1;
      end else if (status_seen) begin
        status_req_q <= 1'b0;
      end

      // The status word is taken one cycle after the request falls. A core
      // reset can make the core load it again until the core sees the fall,
      // which takes at most three core cycles (26 ns), well inside 40 ns.
      take_q <= status_seen;

      if (take_q) begin
        rdata_q <= status_hold_q;
      end else if (read_local) begin
        rdata_q <= local_data;
      end
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  // FETCH ANSWER
  logic fetch_load;

  cfp_sync u_sync_fetch_req (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (fetch_req_q),
    .q     (fetch_req_sync)
  );

  // The holding registers have no reset and are read after a reset of their
  // own domain, so a reset must never raise their load. Each load is the AND
  // of two flip-flops that the reset clears to 0: the synchronised request
  // and an armed flag, which is the inverse of the acknowledge but clears to
  // 0. Clearing either can only lower the load, in whatever order the clears
  // complete.
  logic fetch_armed_q;

  assign fetch_load = fetch_req_sync & fetch_armed_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      fetch_ack_q <= 1'b0;
      fetch_armed_q <= 1'b0;
    end else begin
      fetch_ack_q <= fetch_req_sync;
      fetch_armed_q <= ~fetch_req_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (fetch_load) begin
      fetch_hold_q <= {rank_q[1], rank_q[0] & ~rank_q[1]};
    end
  end

  cfp_sync u_sync_status_ack (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  // FETCH REQUEST
  logic       fetch_pend_q;
  logic       fetch_done_q;
  logic [1:0] fetch_rank_q;
  logic [1:0] core_settle_q;
  logic       fetch_raise;
  logic       fetch_take;

  cfp_sync u_sync_fetch_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fetch_ack_q),
    .q     (fetch_ack_sync)
  );

  // A new fetch waits until the acknowledge synchronizer holds a sample taken
  // after reset. Its reset value could hide an acknowledge that the cfg side
  // still holds from before the reset, which would then pass the old word.
  assign fetch_raise = fetch_pend_q & core_settle_q[1] & ~fetch_ack_sync;
  assign fetch_take = fetch_req_q & fetch_ack_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle_q <= '0;
      fetch_pend_q <= 1'b0;
      fetch_req_q <= 1'b0;
      fetch_done_q <= 1'b0;
      fetch_rank_q <= '0;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};

      if (fetch_start) begin
        fetch_pend_q <= 1'b1;
      end else if (fetch_raise) begin
        fetch_pend_q <= 1'b0;
      end

      if (fetch_raise) begin
        fetch_req_q <= 1'b1;
      end else if (fetch_take) begin
        fetch_req_q <= 1'b0;
      end

      if (fetch_start) begin
        fetch_done_q <= 1'b0;
      end else if (fetch_take) begin
        fetch_done_q <= 1'b1;
      end

      if (fetch_take) begin
        fetch_rank_q <= fetch_hold_q;
      end
    end
  end

  assign fetch_done = fetch_done_q;
  assign fetch_rank = fetch_rank_q;

  // STATUS ANSWER
  logic status_load;

  cfp_sync u_sync_status_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  // The same form as the fetch answer's load: a core reset can lower it but
  // never raise it.
  logic status_armed_q;

  assign status_load = status_req_sync & status_armed_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_ack_q <= 1'b0;
      status_armed_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
      status_armed_q <= ~status_req_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_hold_q <= status;
    end
  end

endmodule
