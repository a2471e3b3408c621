// -----------------------------------------------------------------------------
// fakeram7_64x28.sv : behavioural model of the 64 x 28 tag macro
// -----------------------------------------------------------------------------

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [64];

  // A write returns the old word on rd_out
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // Bench upsets, served on the falling edge clear of the read and write
  int served = 0;

  always @(negedge clk) begin
    logic [27:0] stored;
    if (served != ilex_macro_upset_pkg::upset_request) begin
      served = ilex_macro_upset_pkg::upset_request;
      stored = mem[ilex_macro_upset_pkg::upset_set];
      if (stored[27:3] === ilex_macro_upset_pkg::upset_tag && stored[2:1] === 2'b01) begin
        stored[ilex_macro_upset_pkg::upset_bit] = ~stored[ilex_macro_upset_pkg::upset_bit];
        mem[ilex_macro_upset_pkg::upset_set]    = stored;
        ilex_macro_upset_pkg::upset_hits        = ilex_macro_upset_pkg::upset_hits + 1;
      end
    end
  end

endmodule
