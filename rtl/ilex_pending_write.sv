// -----------------------------------------------------------------------------
// ilex_pending_write.sv : pending-write register of one data half
// -----------------------------------------------------------------------------

module ilex_pending_write
  import ilex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // New write from the lookup stage
  input  logic                  write_valid,
  input  logic [SET_W-1:0]      write_set,
  input  logic [WORD_W-2:0]     write_word,
  input  logic [DATA_W-1:0]     write_data,

  // Drain into the macro in a cycle that does not read it
  input  logic                  drain,

  // Held write
  output logic                  valid,
  output logic [SET_W-1:0]      set,
  output logic [WORD_W-2:0]     word,
  output logic [DATA_W-1:0]     data,

  // Forwarding to the lookup stage
  input  logic [SET_W-1:0]      lookup_set,
  input  logic [WORD_W-2:0]     lookup_word,
  output logic                  forward
);

  logic                  valid_q;
  logic [SET_W-1:0]      set_q;
  logic [WORD_W-2:0]     word_q;
  logic [DATA_W-1:0]     data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (write_valid) begin
      valid_q <= 1'b1;
    end else if (drain) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      set_q  <= write_set;
      word_q <= write_word;
      data_q <= write_data;
    end
  end

  assign valid = valid_q;
  assign set   = set_q;
  assign word  = word_q;
  assign data  = data_q;

  assign forward = valid_q && (set_q == lookup_set) && (word_q == lookup_word);

endmodule
