// -----------------------------------------------------------------------------
// credits_within_queue_tb.sv : bad case for credits_within_queue
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module credits_within_queue_tb;

  import ilex_pkg::*;

  logic                    clk;
  logic                    rst_n;
  logic [2:0]              head_valid;
  logic [2:0][BANK_W-1:0]  head_bank;
  logic [2:0]              head_blocked;
  logic [2:0]              head_go;
  logic [BANKS-1:0]        credit;
  logic [BANKS-1:0][2:0]   bank_req;
  logic                    credits_seen;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  ilex_request_crossbar u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_blocked (head_blocked),
    .head_go      (head_go),
    .credit       (credit),
    .bank_req     (bank_req),
    .credits_seen (credits_seen)
  );

  // The reset as a synchronizer can show it from a random start: high, low
  // at one edge, high again, then low. The counters hold a start value above
  // the queue depth until the reset is low for good.
  initial begin
    rst_n        = 1'b1;
    head_valid   = '0;
    head_bank    = '0;
    head_blocked = '0;
    credit       = '0;
    force u_dut.credit_count_q = '1;
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    release u_dut.credit_count_q;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("CASE reset released");

    // Five credits of bank 3 with no request: one more than its queue holds
    repeat (QUEUE_DEPTH + 1) begin
      @(posedge clk);
      credit <= BANKS'(1) << 3;
    end
    @(posedge clk);
    credit <= '0;
    repeat (4) @(posedge clk);
    $display("CASE end");
    $finish;
  end

endmodule
