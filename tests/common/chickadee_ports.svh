// The ports of the top as bench signals, and the design as dut. Included inside a bench
// module: inputs are variables for the bench to drive, outputs are wires.
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         iq_valid;
  logic         iq_first;
  logic [31:0]  iq_data;
  wire          iq_ready;
  logic         bm_in_valid;
  logic [127:0] bm_in_data;
  wire          bm_out_valid;
  wire  [127:0] bm_out_data;
  wire          res_valid;
  logic         res_ready;
  wire  [31:0]  res_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  chickadee dut (.*);

  // Every input at a known idle value, res_ready high, both resets asserted. The clocks are
  // the bench's own.
  task automatic drive_reset_state();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    iq_valid = 1'b0;
    iq_first = 1'b0;
    iq_data = '0;
    bm_in_valid = 1'b0;
    bm_in_data = '0;
    res_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  endtask
