// -----------------------------------------------------------------------------
// ilex_tb_pkg.sv : testbench types, address functions and random numbers
// -----------------------------------------------------------------------------

package ilex_tb_pkg;

  // Request for one load-store port
  typedef struct {
    logic [36:0] addr;
    logic [7:0]  be;
    logic [63:0] data;
    int          gap;
    int          id;
  } ls_item_t;

  // Ring frame fields
  localparam logic [1:0] CMD_IDLE  = 2'b00;
  localparam logic [1:0] CMD_READ  = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;
  localparam logic [1:0] CMD_DONE  = 2'b11;

  localparam int STATIONS = 5;

  localparam logic [3:0] REG_INFO      = 4'd0;
  localparam logic [3:0] REG_CONTROL   = 4'd1;
  localparam logic [3:0] REG_STATUS    = 4'd2;
  localparam logic [3:0] REG_ERR_INFO  = 4'd3;
  localparam logic [3:0] REG_ERR_COUNT = 4'd4;

  function automatic logic [40:0] ring_frame(input logic [1:0] command, input logic [2:0] hop,
                                             input logic [3:0] register, input logic [31:0] data);
    return {command, hop, register, data};
  endfunction

  // Word address {tag, set, word, bank}
  function automatic logic [36:0] word_address(input logic [24:0] tag, input logic [5:0] set,
                                               input logic [2:0] word, input logic [2:0] bank);
    return {tag, set, word, bank};
  endfunction

  function automatic logic [2:0] bank_of(input logic [36:0] w);
    return w[2:0];
  endfunction

  function automatic logic [33:0] sector_of(input logic [36:0] w);
    return {w[36:12], w[11:6], w[2:0]};
  endfunction

  function automatic logic [63:0] merge_bytes(input logic [63:0] old_word, input logic [63:0] data,
                                              input logic [7:0] be);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = be[b] ? data[8*b +: 8] : old_word[8*b +: 8];
    end
    return result;
  endfunction

  // Hash for the L2 image and seeds
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] l2_initial(input logic [36:0] w);
    return mix64({27'h2C1_D5A5, w});
  endfunction

  // xorshift64* generator, state never zero
  function automatic logic [63:0] rng_next(inout logic [63:0] state);
    if (state == 64'd0) begin
      state = 64'h1234_5678_9ABC_DEF1;
    end
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned rng_below(inout logic [63:0] state, input int unsigned limit);
    logic [63:0] value;
    value = rng_next(state);
    if (limit == 0) begin
      return 0;
    end
    return int'(value[63:32] % limit);
  endfunction

endpackage
