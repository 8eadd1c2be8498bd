// Ensemble buffer: I/Q loader, six firing-pair banks in two halves, read capture.
module cfp_ens_buf
  import cfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   iq_valid,
  input  logic                   iq_first,
  input  logic [31:0]            iq_data,
  output logic                   iq_ready,
  output logic                   line_ready,
  input  logic                   line_take,
  input  logic                   line_release,
  input  logic [BANKS-1:0]       rd_en,
  input  logic [7:0]             rd_gate,
  output logic [BANKS-1:0][63:0] rd_data,
  output logic                   frame_error
);

  // INPUT REGISTER
  logic        ready_q;
  logic        in_valid_q;
  logic        in_first_q;
  logic [31:0] in_data_q;
  logic        consume;

  // The register loads whenever iq_ready is high. iq_ready is only high when
  // the sample already held is certain to be consumed in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else if (ready_q) begin
      in_valid_q <= iq_valid;
      in_first_q <= iq_first;
    end else if (consume) begin
      in_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data_q <= iq_data;
    end
  end

  assign iq_ready = ready_q;

  // LOADER STATE
  logic             wait_first_q;  // dropping samples until iq_first
  logic [3:0]       firing_q;
  logic [7:0]       gate_q;
  logic             load_half_q;
  logic [1:0]       busy_q;        // half holds a line not yet released
  logic             take_half_q;   // next full half to hand over
  logic [BANKS-1:0] wbuf_sel_q;    // bank of the waiting word, zero when empty
  logic [8:0]       wbuf_addr_q;
  logic             wbuf_last_q;
  logic [63:0]      wbuf_data_q;
  logic [31:0]      pair_q;

  logic             proc_half;
  logic             at_start;
  logic             line_end;
  logic             wbuf_stall;
  logic             word_blocked;
  logic             half_blocked;
  logic             hold;
  logic             restart;
  logic             advance;
  logic             word_done;
  logic [BANKS-1:0] bank_write;
  logic             line_written;

  assign proc_half = ~take_half_q;
  assign at_start = (firing_q == 4'd0) & (gate_q == 8'd0);
  assign line_end = (firing_q == 4'(FIRINGS - 1)) & (gate_q == 8'(GATES - 1));

  // PROCESSING READS WIN
  assign wbuf_stall = |(wbuf_sel_q & rd_en);
  assign bank_write = wbuf_sel_q & ~rd_en;
  assign line_written = wbuf_last_q & |bank_write;

  // SAMPLE ACCEPTANCE
  assign word_blocked = firing_q[0] & ~in_first_q & wbuf_stall;
  assign half_blocked = at_start & busy_q[load_half_q];
  assign hold = ~wait_first_q & (word_blocked | half_blocked);
  assign consume = in_valid_q & ~hold;
  assign restart = consume & in_first_q;
  assign advance = consume & ~in_first_q & ~wait_first_q;
  assign word_done = advance & firing_q[0];
  assign frame_error = restart & ~wait_first_q & ~at_start;

  // NEXT STATE
  logic             in_valid_d;
  logic             wait_first_d;
  logic [3:0]       firing_d;
  logic [7:0]       gate_d;
  logic             load_half_d;
  logic [1:0]       busy_d;
  logic [BANKS-1:0] wbuf_sel_d;
  logic             start_d;
  logic             stall_d;
  logic             ready_d;

  always_comb begin
    wait_first_d = wait_first_q & ~restart;
    firing_d = firing_q;
    gate_d = gate_q;
    load_half_d = load_half_q;

    if (restart) begin
      firing_d = 4'd1;
      gate_d = 8'd0;
    end else if (advance) begin
      if (firing_q == 4'(FIRINGS - 1)) begin
        firing_d = 4'd0;
        gate_d = gate_q + 8'd1;
        load_half_d = load_half_q ^ line_end;
      end else begin
        firing_d = firing_q + 4'd1;
      end
    end

    busy_d = busy_q;
    if (line_release) begin
      busy_d[proc_half] = 1'b0;
    end
    if (line_written) begin
      busy_d[wbuf_addr_q[8]] = 1'b1;
    end

    wbuf_sel_d = wbuf_stall ? wbuf_sel_q : '0;
    if (word_done) begin
      for (int b = 0; b < BANKS; b++) begin
        wbuf_sel_d[b] = (firing_q[3:1] == 3'(b));
      end
    end
  end

  // Readiness is decided a cycle ahead, so it assumes that a sample arrives
  // whenever iq_ready is high and that the waiting word stays blocked.
  always_comb begin
    in_valid_d = ready_q | (in_valid_q & ~consume);
    start_d = (firing_d == 4'd0) & (gate_d == 8'd0);
    stall_d = ~wait_first_d & ((firing_d[0] & |wbuf_sel_d) | (start_d & busy_d[load_half_d]));
    ready_d = ~(in_valid_d & stall_d);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wait_first_q <= 1'b1;
      firing_q <= '0;
      gate_q <= '0;
      load_half_q <= 1'b0;
      busy_q <= '0;
      take_half_q <= 1'b0;
      wbuf_sel_q <= '0;
    end else begin
      ready_q <= ready_d;
      wait_first_q <= wait_first_d;
      firing_q <= firing_d;
      gate_q <= gate_d;
      load_half_q <= load_half_d;
      busy_q <= busy_d;
      take_half_q <= take_half_q ^ line_take;
      wbuf_sel_q <= wbuf_sel_d;
    end
  end

  // PAIR REGISTER
  // Every consumed sample passes through the pair register. Only an even one
  // is still needed there, and its partner is the next sample consumed.
  logic pair_clk;

  cfp_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gclk      (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= in_data_q;
  end

  // WRITE BUFFER
  logic word_clk;

  cfp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_done),
    .scan_en   (scan_en),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_addr_q <= '0;
      wbuf_last_q <= 1'b0;
    end else begin
      wbuf_addr_q <= {load_half_q, gate_q};
      wbuf_last_q <= line_end;
    end
  end

  always_ff @(posedge word_clk) begin
    wbuf_data_q <= {in_data_q, pair_q};
  end

  assign line_ready = busy_q[take_half_q];

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        bank_en;
    logic [8:0]  bank_addr;
    logic [63:0] bank_dout;
    logic [63:0] capture_q;

    assign bank_en = rd_en[b] | wbuf_sel_q[b];
    assign bank_addr = rd_en[b] ? {proc_half, rd_gate} : wbuf_addr_q;

    cfp_sram_512x64 u_bank (
      .clk   (clk),
      .en    (bank_en),
      .we    (bank_write[b]),
      .addr  (bank_addr),
      .wdata (wbuf_data_q),
      .rdata (bank_dout)
    );

    // READ CAPTURE
    // A_DOUT changes only in the cycle after a read, so the capture is clocked only then
    logic read_q;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= 1'b0;
      end else begin
        read_q <= rd_en[b];
      end
    end

    cfp_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_q),
      .scan_en   (scan_en),
      .gclk      (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= bank_dout;
    end

    assign rd_data[b] = capture_q;
  end

endmodule
