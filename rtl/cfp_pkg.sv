// Sizes and formats shared by the Chickadee-CFP units.
package cfp_pkg;

  // LANE COUNT
  localparam int LANES = 1;

  // ENSEMBLE
  localparam int FIRINGS = 12;
  localparam int GATES = 256;
  localparam int BANKS = 6;
  localparam int ENTRIES = 78;

  // NUMBER FORMATS
  localparam int SAMPLE_W = 16;
  localparam int OPA_W = 24;
  localparam int OPB_W = 16;
  localparam int ACC_W = 42;
  localparam int TAG_W = 8;

  // MAC INTERFACE
  typedef struct packed {
    logic valid;
    logic clear;
    logic conj;
    logic last;
    logic [TAG_W-1:0] tag;
    logic signed [OPA_W-1:0] a_re;
    logic signed [OPA_W-1:0] a_im;
    logic signed [OPB_W-1:0] b_re;
    logic signed [OPB_W-1:0] b_im;
  } mac_op_t;

  typedef struct packed {
    logic valid;
    logic [TAG_W-1:0] tag;
    logic signed [ACC_W-1:0] re;
    logic signed [ACC_W-1:0] im;
  } mac_res_t;

  typedef struct packed {
    logic signed [SAMPLE_W-1:0] re;
    logic signed [SAMPLE_W-1:0] im;
  } cplx16_t;

  typedef struct packed {
    logic signed [OPA_W-1:0] re;
    logic signed [OPA_W-1:0] im;
  } cplx24_t;

  // CARRY-SAVE ADDITION
  // One level of full adders on three ACC_W-bit rows of the MAC lane: the sum row and the
  // carry row, the latter one bit up.
  function automatic logic [ACC_W-1:0] csa_sum(
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic [ACC_W-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [ACC_W-1:0] csa_carry(
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic [ACC_W-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

endpackage
