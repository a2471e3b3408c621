// -----------------------------------------------------------------------------
// ilex_set_lock.sv : per-set lock flops of one bank
// -----------------------------------------------------------------------------

module ilex_set_lock
  import ilex_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lock_valid,
  input  logic [SET_W-1:0]  lock_set,
  input  logic              unlock_valid,
  input  logic [SET_W-1:0]  unlock_set,

  input  logic [SET_W-1:0]  read_set,
  output logic              read_locked
);

  logic [SETS-1:0] locked_q;

  // A lock and an unlock of one set in one cycle leave it locked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= '0;
    end else begin
      if (unlock_valid) begin
        locked_q[unlock_set] <= 1'b0;
      end
      if (lock_valid) begin
        locked_q[lock_set] <= 1'b1;
      end
    end
  end

  assign read_locked = locked_q[read_set];

endmodule
