// Pass-through whose second gate takes an enable from a register that is never loaded.
module cfp_bm_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_clk;
  logic         s2_clk;
  logic         stale;

  // VALID STAGES
  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    out_valid <= s1_valid;
    stale <= stale;
  end

  // FIRST DATA STAGE
  cfp_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gclk      (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= in_data;
  end

  // SECOND DATA STAGE
  cfp_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_valid | stale),
    .scan_en   (scan_en),
    .gclk      (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_data <= s1_data;
  end

endmodule
