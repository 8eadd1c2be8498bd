// Result FIFO whose head sits in the output registers.
module cfp_result_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // One entry is the output register itself
  localparam int STORE = DEPTH - 1;

  logic [WIDTH-1:0] store [STORE];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       stored;
  logic             head_load;
  logic             store_empty;
  logic             store_read;

  // Every push is written into the store, also when it passes straight to an empty head, so
  // that the store's registers do not depend on out_ready. A bypassed word is read in the same
  // cycle, which moves both pointers and leaves the count as it was.
  assign head_load = !out_valid || out_ready;
  assign store_empty = (stored == '0);
  assign store_read = head_load && (!store_empty || push);

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
    end else begin
      if (head_load) begin
        out_valid <= !store_empty || push;
      end
      stored <= stored + 4'(push) - 4'(store_read);
    end
  end

  // POINTERS
  logic write_clk;
  logic read_clk;

  cfp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= (write_pointer == 4'(STORE - 1)) ? '0 : write_pointer + 4'd1;
    end
  end

  cfp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (store_read),
    .scan_en   (scan_en),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= (read_pointer == 4'(STORE - 1)) ? '0 : read_pointer + 4'd1;
    end
  end

  // STORAGE
  for (genvar k = 0; k < STORE; k++) begin : entry
    logic entry_clk;

    cfp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 4'(k))),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    // A register per entry, since one array written on seven clocks would be
    // taken for a memory by synthesis.
    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= push_data;
    end

    assign store[k] = word_q;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= store_empty ? push_data : store[read_pointer];
    end
  end

endmodule
