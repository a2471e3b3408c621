// -----------------------------------------------------------------------------
// ilex_request_crossbar.sv : bank credits and request steering
// -----------------------------------------------------------------------------

module ilex_request_crossbar
  import ilex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [2:0]                    head_valid,
  input  logic [2:0][BANK_W-1:0]        head_bank,
  input  logic [2:0]                    head_blocked,
  output logic [2:0]                    head_go,

  input  logic [BANKS-1:0]              credit,
  output logic [BANKS-1:0][2:0]         bank_req,
  output logic                          credits_seen
);

  logic [BANKS-1:0][2:0]    credit_count_q;
  logic [BANKS-1:0][1:0]    priority_q;
  logic [BANKS-1:0]         seen_q;
  logic [BANKS-1:0][2:0]    request;
  logic [BANKS-1:0][2:0]    grant;

  // ===========================================================================
  // Per bank: grant as many heads as there are credits, round robin
  // ===========================================================================

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 3; p++) begin
        request[b][p] = head_valid[p] && !head_blocked[p] && (head_bank[p] == BANK_W'(b));
      end
      for (int p = 0; p < 3; p++) begin
        logic [1:0] ahead;
        logic [1:0] position_p;
        position_p = (2'(p) >= priority_q[b]) ? 2'(p) - priority_q[b] : 2'(p) + 2'd3 - priority_q[b];
        ahead = '0;
        for (int q = 0; q < 3; q++) begin
          logic [1:0] position_q;
          position_q = (2'(q) >= priority_q[b]) ? 2'(q) - priority_q[b] : 2'(q) + 2'd3 - priority_q[b];
          if ((q != p) && request[b][q] && (position_q < position_p)) begin
            ahead = ahead + 1'b1;
          end
        end
        grant[b][p] = request[b][p] && (3'(ahead) < credit_count_q[b]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      head_go[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        head_go[p] = head_go[p] | grant[b][p];
      end
    end
  end

  assign bank_req = grant;

  // ===========================================================================
  // Credits
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
      priority_q     <= '0;
      seen_q         <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit_count_q[b] <= credit_count_q[b]
                           - 3'(grant[b][0]) - 3'(grant[b][1]) - 3'(grant[b][2])
                           + 3'(credit[b]);
        if (request[b] != grant[b]) begin
          priority_q[b] <= (priority_q[b] == 2'd2) ? 2'd0 : priority_q[b] + 1'b1;
        end
        if (credit[b]) begin
          seen_q[b] <= 1'b1;
        end
      end
    end
  end

  assign credits_seen = &seen_q;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks wait until rst_n has been low at two edges in a row. From a
  // random start the synchronizer can show a single low edge between high
  // ones, and the partitions, which register the reset once more, are not
  // reset by it. Only the checks read these flags, so synthesis drops them,
  // and their start values are for simulation alone.
  bit reset_low  = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    credits_within_queue : assert property (
      @(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
      credit_count_q[b] <= 3'(QUEUE_DEPTH));
  end

endmodule
