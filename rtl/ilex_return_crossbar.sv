// -----------------------------------------------------------------------------
// ilex_return_crossbar.sv : load responses onto the two response ports
// -----------------------------------------------------------------------------

module ilex_return_crossbar
  import ilex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Hit results offered by the banks
  input  logic [BANKS-1:0]              rsp_valid,
  input  logic [BANKS-1:0][DATA_W-1:0]  rsp_data,
  input  logic [BANKS-1:0][ID_W-1:0]    rsp_id,
  output logic [BANKS-1:0]              rsp_take,

  // Fill response, always taken
  input  logic                          fill_rsp_valid,
  input  logic [ID_W-1:0]               fill_rsp_id,
  input  logic [DATA_W-1:0]             fill_rsp_data,

  output logic [1:0]                    ls_rsp_valid,
  output logic [1:0][DATA_W-1:0]        ls_rsp_data,
  output logic [1:0][ID_W-1:0]          ls_rsp_id
);

  localparam int ITEM_W = DATA_W + ID_W;
  localparam int ORDER  = 2 * BANKS;

  // ===========================================================================
  // First and second offer in round robin order
  // ===========================================================================

  // The pointer is kept as a mask of the banks at or after it. The offers are
  // laid out twice, masked banks first, so that round robin order becomes
  // plain index order and every choice is a prefix OR with no adder.
  logic [BANKS-1:0]      mask_q;
  logic [ORDER-1:0]      ordered;
  logic [ORDER-1:0]      one_below;
  logic [ORDER-1:0]      two_below;
  logic [BANKS-1:0]      first;
  logic [BANKS-1:0]      second;

  assign ordered = {rsp_valid & ~mask_q, rsp_valid & mask_q};

  always_comb begin
    for (int i = 0; i < ORDER; i++) begin
      logic [ORDER-1:0] below;
      logic [ORDER-1:0] pair_below;
      below      = ordered & ((ORDER'(1) << i) - 1'b1);
      pair_below = '0;
      for (int j = 1; j < i; j++) begin
        pair_below[j] = ordered[j] && (|(ordered & ((ORDER'(1) << j) - 1'b1)));
      end
      one_below[i] = |below;
      two_below[i] = |pair_below;
    end
    for (int b = 0; b < BANKS; b++) begin
      first[b]  = (ordered[b] && !one_below[b])
               || (ordered[b+BANKS] && !one_below[b+BANKS]);
      second[b] = (ordered[b] && one_below[b] && !two_below[b])
               || (ordered[b+BANKS] && one_below[b+BANKS] && !two_below[b+BANKS]);
    end
  end

  // With a fill response, the first offer moves to port 1 and the second
  // waits, so port 1 selects between banks only.
  logic [BANKS-1:0]    port1_pick;
  logic [BANKS-1:0]    take;
  logic [BANKS-1:0]    last_taken;
  logic [ITEM_W-1:0]   first_item;
  logic [ITEM_W-1:0]   port1_item;

  assign port1_pick = fill_rsp_valid ? first : second;
  assign take       = first | (fill_rsp_valid ? '0 : second);
  assign last_taken = (|second && !fill_rsp_valid) ? second : first;

  always_comb begin
    first_item = '0;
    port1_item = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_item = first_item | ({ITEM_W{first[b]}}      & {rsp_data[b], rsp_id[b]});
      port1_item = port1_item | ({ITEM_W{port1_pick[b]}} & {rsp_data[b], rsp_id[b]});
    end
  end

  // ===========================================================================
  // Response and take registers
  // ===========================================================================

  logic [BANKS-1:0]           take_q;
  logic [1:0]                 out_valid_q;
  logic [1:0][ITEM_W-1:0]     out_item_q;

  // Pointer moves past the last bank taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q      <= '0;
      mask_q      <= '1;
      out_valid_q <= '0;
    end else begin
      take_q <= take;
      if (|first) begin
        for (int b = 0; b < BANKS; b++) begin
          mask_q[b] <= |(last_taken & ((BANKS'(1) << b) - 1'b1));
        end
      end
      out_valid_q[0] <= fill_rsp_valid || (|first);
      out_valid_q[1] <= |port1_pick;
    end
  end

  always_ff @(posedge clk) begin
    out_item_q[0] <= fill_rsp_valid ? {fill_rsp_data, fill_rsp_id} : first_item;
    out_item_q[1] <= port1_item;
  end

  assign rsp_take = take_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ls_rsp_valid[r]                  = out_valid_q[r];
      {ls_rsp_data[r], ls_rsp_id[r]}   = out_item_q[r];
    end
  end

endmodule
