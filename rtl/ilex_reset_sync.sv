// -----------------------------------------------------------------------------
// ilex_reset_sync.sv : active-low reset synchronizer
// -----------------------------------------------------------------------------

module ilex_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assertion and release both take two clock edges, since the kit's
  // scan flops have no asynchronous clear.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
