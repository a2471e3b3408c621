// -----------------------------------------------------------------------------
// ilex_l2_interface.sv : L2 request, fill and write-back registers
// -----------------------------------------------------------------------------

module ilex_l2_interface
  import ilex_pkg::*;
#(
  parameter int L2_TAG_W = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_rst_n,
  input  logic                            scan_en,

  // L2 pins
  output logic                            l2_req_valid,
  input  logic                            l2_req_ready,
  output logic [WORD_ADDR_W-1:0]          l2_req_addr,
  output logic [L2_TAG_W-1:0]             l2_req_tag,
  input  logic                            l2_req_idle,
  input  logic                            l2_fill_valid,
  output logic                            l2_fill_ready,
  input  logic [L2_TAG_W-1:0]             l2_fill_tag,
  input  logic [BEAT_W-1:0]               l2_fill_data,
  input  logic                            l2_fill_error,
  output logic                            l2_wb_valid,
  input  logic                            l2_wb_ready,
  output logic [ADDR_W-1:4]               l2_wb_addr,
  output logic [BEAT_W-1:0]               l2_wb_data,
  output logic [15:0]                     l2_wb_mask,

  // Request from the miss tracker
  input  logic                            req_valid,
  input  logic [WORD_ADDR_W-1:0]          req_addr,
  input  logic [L2_TAG_W-1:0]             req_tag,
  output logic                            req_ready,

  // Fill buffer head
  output logic                            fill_head_valid,
  output logic [L2_TAG_W-1:0]             fill_head_tag,
  output logic [BEAT_W-1:0]               fill_head_data,
  output logic                            fill_head_error,
  input  logic                            fill_head_pop,

  // Write-back beats of the two halves
  input  logic [1:0]                      beat_valid,
  input  logic [1:0][WORD_ADDR_W-1:0]     beat_addr,
  input  logic [1:0][DATA_W-1:0]          beat_data,
  input  logic [1:0][$clog2(WB_SLOTS)-1:0] beat_slot,
  input  logic [1:0]                      beat_last,
  output logic [1:0]                      beat_take,
  output logic [1:0]                      release_valid,
  output logic [$clog2(WB_SLOTS)-1:0]     release_slot,

  // Hold check against the beat on the pins
  input  logic [WORD_ADDR_W-1:0]          query_addr,
  output logic                            out_hold,

  output logic                            idle_seen,
  output logic                            epoch
);

  // ===========================================================================
  // Epoch: cleared while both resets are asserted, toggled at each core reset
  // ===========================================================================

  logic epoch_q;
  logic core_reset_prev_q;

  always_ff @(posedge clk) begin
    core_reset_prev_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!ring_rst_n && !rst_n) begin
      epoch_q <= 1'b0;
    end else if (core_reset_prev_q && !rst_n) begin
      epoch_q <= !epoch_q;
    end
  end

  assign epoch = epoch_q;

  // ===========================================================================
  // L2 idle after reset
  // ===========================================================================

  logic idle_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen_q <= 1'b0;
    end else if (l2_req_idle) begin
      idle_seen_q <= 1'b1;
    end
  end

  assign idle_seen = idle_seen_q;

  // ===========================================================================
  // Request register
  // ===========================================================================

  logic                     req_valid_q;
  logic [WORD_ADDR_W-1:0]   req_addr_q;
  logic [L2_TAG_W-1:0]      req_tag_q;

  assign req_ready = !req_valid_q || l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_addr_q  <= '0;
      req_tag_q   <= '0;
    end else if (req_ready) begin
      req_valid_q <= req_valid;
      if (req_valid) begin
        req_addr_q <= req_addr;
        req_tag_q  <= req_tag;
      end
    end
  end

  assign l2_req_valid = req_valid_q;
  assign l2_req_addr  = req_addr_q;
  assign l2_req_tag   = req_tag_q;

  // ===========================================================================
  // Fill buffer: two beats, ready from a register
  // ===========================================================================

  localparam int FILL_W = L2_TAG_W + BEAT_W + 1;

  logic [1:0]               fill_full_q;
  logic                     fill_head_q;
  logic                     fill_ready_q;
  logic                     fill_push;
  logic                     fill_tail;
  logic [1:0][FILL_W-1:0]   fill_entry_q;
  logic [1:0]               fill_full_next;

  assign fill_push = l2_fill_valid && fill_ready_q;
  assign fill_tail = fill_full_q[fill_head_q] ? !fill_head_q : fill_head_q;

  always_comb begin
    fill_full_next = fill_full_q;
    if (fill_head_pop) begin
      fill_full_next[fill_head_q] = 1'b0;
    end
    if (fill_push) begin
      fill_full_next[fill_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_full_q  <= '0;
      fill_head_q  <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      fill_full_q  <= fill_full_next;
      fill_ready_q <= !(&fill_full_next);
      if (fill_head_pop) begin
        fill_head_q <= !fill_head_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_fill
    logic fill_clk;

    ilex_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (!fill_full_q[i]),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    logic [FILL_W-1:0] entry_q;

    always_ff @(posedge fill_clk) begin
      entry_q <= {l2_fill_tag, l2_fill_error, l2_fill_data};
    end

    assign fill_entry_q[i] = entry_q;
  end

  assign l2_fill_ready   = fill_ready_q;
  assign fill_head_valid = fill_full_q[fill_head_q];
  assign {fill_head_tag, fill_head_error, fill_head_data} = fill_entry_q[fill_head_q];

  // ===========================================================================
  // Write-back beat registers, halves in round robin
  // ===========================================================================

  // A skid register stands behind the output register, so the take of a beat
  // depends on registers alone and l2_wb_ready only enables registers. The
  // halves are offered a beat whenever the skid register is empty. The skid
  // register copies every beat taken, and its valid bit says whether the copy
  // is still needed, which keeps l2_wb_ready off its enables.
  localparam int SLOT_W = $clog2(WB_SLOTS);
  localparam int CTRL_W = WORD_ADDR_W + SLOT_W + 1;

  logic                      wb_valid_q;
  logic [CTRL_W-1:0]         wb_ctrl_q;
  logic [DATA_W-1:0]         wb_data_q;
  logic                      skid_valid_q;
  logic [CTRL_W-1:0]         skid_ctrl_q;
  logic [DATA_W-1:0]         skid_data_q;
  logic                      wb_turn_q;
  logic                      wb_open;
  logic                      wb_half;
  logic                      wb_in_valid;
  logic [CTRL_W-1:0]         wb_in_ctrl;
  logic                      wb_advance;
  logic                      wb_load;

  logic [WORD_ADDR_W-1:0]    wb_addr_q;
  logic [SLOT_W-1:0]         wb_slot_q;
  logic                      wb_last_q;
  logic [WORD_ADDR_W-1:0]    skid_addr_q;

  assign wb_open     = !skid_valid_q;
  assign wb_half     = (beat_valid[0] && beat_valid[1]) ? wb_turn_q : beat_valid[1];
  assign wb_in_valid = wb_open && (|beat_valid);
  assign wb_in_ctrl  = {beat_addr[wb_half], beat_slot[wb_half], beat_last[wb_half]};
  assign wb_advance  = !wb_valid_q || l2_wb_ready;
  assign wb_load     = wb_advance && (skid_valid_q || wb_in_valid);

  assign beat_take[0] = wb_open && beat_valid[0] && !wb_half;
  assign beat_take[1] = wb_open && beat_valid[1] && wb_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      wb_turn_q    <= 1'b0;
    end else begin
      if (wb_advance) begin
        wb_valid_q   <= skid_valid_q || wb_in_valid;
        skid_valid_q <= 1'b0;
      end else if (wb_in_valid) begin
        skid_valid_q <= 1'b1;
      end
      if (wb_in_valid) begin
        wb_turn_q <= !wb_half;
      end
    end
  end

  // Address, slot and last are reset, because they reach the read hold
  // compare and the slot release. The data are not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ctrl_q   <= '0;
      skid_ctrl_q <= '0;
    end else begin
      if (wb_load) begin
        wb_ctrl_q <= skid_valid_q ? skid_ctrl_q : wb_in_ctrl;
      end
      if (wb_in_valid) begin
        skid_ctrl_q <= wb_in_ctrl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_data_q <= skid_valid_q ? skid_data_q : beat_data[wb_half];
    end
    if (wb_in_valid) begin
      skid_data_q <= beat_data[wb_half];
    end
  end

  assign {wb_addr_q, wb_slot_q, wb_last_q} = wb_ctrl_q;
  assign skid_addr_q = skid_ctrl_q[CTRL_W-1 -: WORD_ADDR_W];

  // A slot is released one cycle after L2 takes its last beat. The half is
  // address bit 5, the top bit of the bank.
  logic [1:0]                    release_valid_q;
  logic [SLOT_W-1:0]             release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      release_slot_q  <= '0;
    end else begin
      release_slot_q     <= wb_slot_q;
      release_valid_q[0] <= wb_valid_q && l2_wb_ready && wb_last_q && !wb_addr_q[2];
      release_valid_q[1] <= wb_valid_q && l2_wb_ready && wb_last_q && wb_addr_q[2];
    end
  end

  assign release_valid = release_valid_q;
  assign release_slot  = release_slot_q;

  // The word goes out in both halves of the beat, and the mask selects the
  // half given by address bit 3
  assign l2_wb_valid = wb_valid_q;
  assign l2_wb_addr  = wb_addr_q[WORD_ADDR_W-1:1];
  assign l2_wb_data  = {wb_data_q, wb_data_q};
  assign l2_wb_mask  = wb_addr_q[0] ? 16'hFF00 : 16'h00FF;

  // A word in either beat register has left its slot but not yet reached L2
  assign out_hold = (wb_valid_q && (wb_addr_q == query_addr))
                 || (skid_valid_q && (skid_addr_q == query_addr));

endmodule
