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

  // ===========================================================================
  // First and second offer in round robin order
  // ===========================================================================

  logic [BANK_W-1:0]     pointer_q;
  logic [BANKS-1:0]      first;
  logic [BANKS-1:0]      second;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_W-1:0] ahead;
      ahead = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (rsp_valid[j] && ((BANK_W'(j) - pointer_q) < (BANK_W'(b) - pointer_q))) begin
          ahead = ahead + 1'b1;
        end
      end
      first[b]  = rsp_valid[b] && (ahead == BANK_W'(0));
      second[b] = rsp_valid[b] && (ahead == BANK_W'(1));
    end
  end

  // With a fill response, the first offer moves to port 1 and the second
  // waits, so port 1 selects between banks only.
  logic [BANKS-1:0]    port1_pick;
  logic [ITEM_W-1:0]   first_item;
  logic [ITEM_W-1:0]   port1_item;
  logic [BANK_W-1:0]   first_bank;
  logic [BANK_W-1:0]   second_bank;

  assign port1_pick = fill_rsp_valid ? first : second;

  always_comb begin
    first_item  = '0;
    port1_item  = '0;
    first_bank  = '0;
    second_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_item  = first_item  | ({ITEM_W{first[b]}}      & {rsp_data[b], rsp_id[b]});
      port1_item  = port1_item  | ({ITEM_W{port1_pick[b]}} & {rsp_data[b], rsp_id[b]});
      first_bank  = first_bank  | ({BANK_W{first[b]}}  & BANK_W'(b));
      second_bank = second_bank | ({BANK_W{second[b]}} & BANK_W'(b));
    end
  end

  // ===========================================================================
  // Response and take registers
  // ===========================================================================

  logic [BANKS-1:0]           take;
  logic [BANKS-1:0]           take_q;
  logic [1:0]                 out_valid_q;
  logic [1:0][ITEM_W-1:0]     out_item_q;

  assign take = first | (fill_rsp_valid ? '0 : second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q      <= '0;
      pointer_q   <= '0;
      out_valid_q <= '0;
    end else begin
      take_q <= take;
      if (|second && !fill_rsp_valid) begin
        pointer_q <= second_bank + 1'b1;
      end else if (|first) begin
        pointer_q <= first_bank + 1'b1;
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
