// -----------------------------------------------------------------------------
// ilex_wb_buffer.sv : write-back slots of one die half
// -----------------------------------------------------------------------------

module ilex_wb_buffer
  import ilex_pkg::*;
#(
  parameter logic HALF = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Victim words of the four banks of this half
  input  logic [3:0]                      evict_valid,
  input  logic [3:0][WORD_W-1:0]          evict_word,
  input  logic [3:0][DATA_W-1:0]          evict_data,
  input  logic [3:0]                      evict_last,
  input  logic [3:0]                      evict_none,
  output logic [3:0]                      evict_take,

  // Slot reservation by the miss tracker
  output logic                            free_avail,
  output logic [3:0]                      victim_busy,
  input  logic                            reserve_valid,
  input  logic [1:0]                      reserve_bank,
  input  logic [TAG_W-1:0]                reserve_tag,
  input  logic [SET_W-1:0]                reserve_set,
  input  logic                            reserve_cancel,

  // Hold check of the next L2 read
  input  logic [WORD_ADDR_W-1:0]          query_addr,
  output logic                            hold,

  // Drain beat, data straight from the macro output
  output logic                            beat_valid,
  output logic [WORD_ADDR_W-1:0]          beat_addr,
  output logic [DATA_W-1:0]               beat_data,
  output logic [$clog2(WB_SLOTS)-1:0]     beat_slot,
  output logic                            beat_last,
  input  logic                            beat_take,

  // Last beat of a slot accepted by L2
  input  logic                            release_valid,
  input  logic [$clog2(WB_SLOTS)-1:0]     release_slot
);

  localparam int SLOT_W = $clog2(WB_SLOTS);

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic [WB_SLOTS-1:0]                 slot_valid_q;
  logic [WB_SLOTS-1:0]                 slot_complete_q;
  logic [WB_SLOTS-1:0][WORDS-1:0]      slot_present_q;
  logic [WB_SLOTS-1:0][1:0]            slot_bank_q;
  logic [WB_SLOTS-1:0][SET_W-1:0]      slot_set_q;
  logic [WB_SLOTS-1:0][TAG_W-1:0]      slot_tag_q;

  logic [3:0][SLOT_W-1:0]              drain_slot_q;
  logic [3:0]                          victim_busy_q;

  assign victim_busy = victim_busy_q;

  // ===========================================================================
  // Reservation into a free slot chosen a cycle ahead
  // ===========================================================================

  // The choice is registered, so a reservation only enables registers. It is
  // made from the slots free now, less the one being reserved, so a slot that
  // frees in this cycle is offered one cycle later.
  logic [WB_SLOTS-1:0]   choice_q;
  logic [SLOT_W-1:0]     choice_slot;
  logic                  choice_valid_q;
  logic [WB_SLOTS-1:0]   idle_slots;
  logic [WB_SLOTS-1:0]   idle_after;
  logic [WB_SLOTS-1:0]   first_idle;
  logic [WB_SLOTS-1:0]   first_idle_after;
  logic [WB_SLOTS-1:0]   reserve_slot;
  logic [WB_SLOTS-1:0]   reserved_q;
  logic [1:0]            reserved_bank_q;

  always_comb begin
    idle_slots = ~slot_valid_q;
    idle_after = idle_slots & ~choice_q;
    for (int s = 0; s < WB_SLOTS; s++) begin
      first_idle[s]       = idle_slots[s] && !(|(idle_slots & ((WB_SLOTS'(1) << s) - 1'b1)));
      first_idle_after[s] = idle_after[s] && !(|(idle_after & ((WB_SLOTS'(1) << s) - 1'b1)));
    end
    choice_slot = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      choice_slot = choice_slot | ({SLOT_W{choice_q[s]}} & SLOT_W'(s));
    end
    reserve_slot = reserve_valid ? choice_q : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_q        <= '0;
      choice_valid_q  <= 1'b0;
      reserved_q      <= '0;
      reserved_bank_q <= '0;
    end else begin
      choice_q        <= reserve_valid ? first_idle_after : first_idle;
      choice_valid_q  <= reserve_valid ? (|idle_after) : (|idle_slots);
      reserved_q      <= reserve_slot;
      reserved_bank_q <= reserve_bank;
    end
  end

  assign free_avail = choice_valid_q;

  // ===========================================================================
  // Write port: round robin over the four banks
  // ===========================================================================

  logic [1:0]   evict_pointer_q;
  logic [3:0]   evict_pick;
  logic [3:0]   evict_take_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int j = 0; j < 4; j++) begin
        if (evict_valid[j] && ((2'(j) - evict_pointer_q) < (2'(b) - evict_pointer_q))) begin
          ahead = ahead + 1'b1;
        end
      end
      evict_pick[b] = evict_valid[b] && (ahead == 2'd0);
    end
  end

  logic [1:0]          evict_bank;
  logic [SLOT_W-1:0]   evict_slot;
  logic [WORD_W-1:0]   evict_word_sel;
  logic [DATA_W-1:0]   evict_data_sel;
  logic                evict_last_sel;
  logic                evict_none_sel;
  logic                evict_any;

  always_comb begin
    evict_bank     = '0;
    evict_slot     = '0;
    evict_word_sel = '0;
    evict_data_sel = '0;
    evict_last_sel = 1'b0;
    evict_none_sel = 1'b0;
    for (int b = 0; b < 4; b++) begin
      evict_bank     = evict_bank     | ({2{evict_pick[b]}}      & 2'(b));
      evict_slot     = evict_slot     | ({SLOT_W{evict_pick[b]}} & drain_slot_q[b]);
      evict_word_sel = evict_word_sel | ({WORD_W{evict_pick[b]}} & evict_word[b]);
      evict_data_sel = evict_data_sel | ({DATA_W{evict_pick[b]}} & evict_data[b]);
      evict_last_sel = evict_last_sel | (evict_pick[b] && evict_last[b]);
      evict_none_sel = evict_none_sel | (evict_pick[b] && evict_none[b]);
    end
    evict_any = |evict_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pointer_q <= '0;
      evict_take_q    <= '0;
    end else begin
      evict_take_q <= evict_pick;
      if (evict_any) begin
        evict_pointer_q <= evict_bank + 1'b1;
      end
    end
  end

  assign evict_take = evict_take_q;

  // ===========================================================================
  // Drain: complete slots in the order they completed, one word per beat
  // ===========================================================================

  // Two victims of one sector hold the same word, and L2 must see the older
  // copy first. The bank drains one victim at a time, so completion order is
  // age order. A slot stays reserved until L2 has taken its last beat.
  logic [WB_SLOTS-1:0][SLOT_W-1:0] order_q;
  logic [SLOT_W:0]       order_head_q;
  logic [SLOT_W:0]       order_tail_q;
  logic                  order_empty;
  logic                  order_push;
  logic                  order_pop;
  logic [WB_SLOTS-1:0]   drain_onehot;
  logic [SLOT_W-1:0]     drain_slot;
  logic [WORDS-1:0]      drain_present;
  logic [WORD_W-1:0]     drain_word;
  logic [WORDS-1:0]      drain_word_onehot;
  logic [1:0]            drain_bank;
  logic [SET_W-1:0]      drain_set;
  logic [TAG_W-1:0]      drain_tag;
  logic                  drain_go;
  logic                  drain_last;
  logic                  beat_valid_q;
  logic [WORD_ADDR_W-1:0] beat_addr_q;
  logic [SLOT_W-1:0]     beat_slot_q;
  logic                  beat_last_q;

  always_comb begin
    drain_slot    = order_q[order_head_q[SLOT_W-1:0]];
    drain_onehot  = '0;
    drain_onehot[drain_slot] = 1'b1;
    drain_present = '0;
    drain_bank    = '0;
    drain_set     = '0;
    drain_tag     = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      drain_present = drain_present | ({WORDS{drain_onehot[s]}}  & slot_present_q[s]);
      drain_bank    = drain_bank    | ({2{drain_onehot[s]}}      & slot_bank_q[s]);
      drain_set     = drain_set     | ({SET_W{drain_onehot[s]}}  & slot_set_q[s]);
      drain_tag     = drain_tag     | ({TAG_W{drain_onehot[s]}}  & slot_tag_q[s]);
    end
    drain_word_onehot = drain_present & (~drain_present + 1'b1);
    drain_word        = '0;
    for (int w = 0; w < WORDS; w++) begin
      drain_word = drain_word | ({WORD_W{drain_word_onehot[w]}} & WORD_W'(w));
    end
    drain_last = (drain_present == drain_word_onehot);
  end

  // The pointers carry a wrap bit, so equal pointers mean empty. The macro
  // output holds the word of the last read, so the next read waits until the
  // beat on it has been taken.
  assign order_empty = (order_head_q == order_tail_q);
  assign drain_go    = !order_empty && (!beat_valid_q || beat_take);
  assign order_pop   = drain_go && drain_last;
  assign order_push  = evict_any && evict_last_sel && !evict_none_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q  <= '0;
      order_tail_q  <= '0;
      beat_valid_q  <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail_q <= order_tail_q + 1'b1;
      end
      if (order_pop) begin
        order_head_q <= order_head_q + 1'b1;
      end
      if (drain_go) begin
        beat_valid_q <= 1'b1;
      end else if (beat_take) begin
        beat_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_tail_q[SLOT_W-1:0]] <= evict_slot;
    end
  end

  // The beat's address reaches the read hold compare and its slot and last
  // bit the slot release, so they are reset. The data come from the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_addr_q <= '0;
      beat_slot_q <= '0;
      beat_last_q <= 1'b0;
    end else if (drain_go) begin
      beat_addr_q <= {drain_tag, drain_set, drain_word, HALF, drain_bank};
      beat_slot_q <= drain_slot;
      beat_last_q <= drain_last;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_addr  = beat_addr_q;
  assign beat_slot  = beat_slot_q;
  assign beat_last  = beat_last_q;

  // ===========================================================================
  // Slot and bank state update
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q    <= '0;
      slot_complete_q <= '0;
      slot_present_q  <= '0;
      victim_busy_q   <= '0;
    end else begin
      for (int s = 0; s < WB_SLOTS; s++) begin
        logic written;
        logic drained;
        written = evict_any && (evict_slot == SLOT_W'(s));
        drained = drain_go && drain_onehot[s];
        if (reserve_cancel && reserved_q[s]) begin
          slot_valid_q[s]    <= 1'b0;
        end else if (reserve_slot[s]) begin
          slot_valid_q[s]    <= 1'b1;
          slot_complete_q[s] <= 1'b0;
          slot_present_q[s]  <= '0;
        end else if (written) begin
          if (evict_none_sel) begin
            slot_valid_q[s] <= 1'b0;
          end else begin
            slot_present_q[s][evict_word_sel] <= 1'b1;
          end
          if (evict_last_sel) begin
            slot_complete_q[s] <= 1'b1;
          end
        end else if (drained) begin
          slot_present_q[s] <= slot_present_q[s] & ~drain_word_onehot;
        end else if (release_valid && (release_slot == SLOT_W'(s))) begin
          slot_valid_q[s] <= 1'b0;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (reserve_cancel && (reserved_bank_q == 2'(b))) begin
          victim_busy_q[b] <= 1'b0;
        end
        if (reserve_valid && (reserve_bank == 2'(b))) begin
          victim_busy_q[b] <= 1'b1;
        end
        if (evict_pick[b] && evict_last[b]) begin
          victim_busy_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_slot_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (reserve_valid && (reserve_bank == 2'(b))) begin
          drain_slot_q[b] <= choice_slot;
        end
      end
    end
  end

  // Sector of each slot. A free slot loads every cycle and holds once reserved.
  for (genvar s = 0; s < WB_SLOTS; s++) begin : g_slot
    logic sector_clk;

    ilex_clock_gate u_sector_gate (
      .clk       (clk),
      .enable    (!slot_valid_q[s]),
      .scan_en   (scan_en),
      .gated_clk (sector_clk)
    );

    logic [1:0]        bank_q;
    logic [SET_W-1:0]  set_q;
    logic [TAG_W-1:0]  tag_q;

    always_ff @(posedge sector_clk) begin
      bank_q <= reserve_bank;
      set_q  <= reserve_set;
      tag_q  <= reserve_tag;
    end

    assign slot_bank_q[s] = bank_q;
    assign slot_set_q[s]  = set_q;
    assign slot_tag_q[s]  = tag_q;
  end

  // ===========================================================================
  // Hold: the word may still be, or still arrive, in this half
  // ===========================================================================

  logic [TAG_W-1:0]   query_tag;
  logic [SET_W-1:0]   query_set;
  logic [WORD_W-1:0]  query_word;
  logic [BANK_W-1:0]  query_bank;
  logic [WB_SLOTS-1:0] slot_holds;

  assign {query_tag, query_set, query_word, query_bank} = query_addr;

  always_comb begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      slot_holds[s] = slot_valid_q[s]
                   && (slot_tag_q[s] == query_tag)
                   && (slot_set_q[s] == query_set)
                   && (slot_bank_q[s] == query_bank[1:0])
                   && (!slot_complete_q[s] || slot_present_q[s][query_word]);
    end
  end

  assign hold = (query_bank[2] == HALF)
             && ((|slot_holds) || (beat_valid_q && (beat_addr_q == query_addr)));

  // ===========================================================================
  // Macro
  // ===========================================================================

  ilex_wb_ram u_ram (
    .clk          (clk),
    .write_enable (evict_any && !evict_none_sel),
    .write_addr   ({evict_slot, evict_word_sel}),
    .write_data   (evict_data_sel),
    .read_enable  (drain_go),
    .read_addr    ({drain_slot, drain_word}),
    .read_data    (beat_data)
  );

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

  evict_into_reserved_slot : assert property (
    @(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
    !evict_any || victim_busy_q[evict_bank]);

endmodule
