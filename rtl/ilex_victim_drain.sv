// -----------------------------------------------------------------------------
// ilex_victim_drain.sv : dirty victim word reads and evict offers
// -----------------------------------------------------------------------------

module ilex_victim_drain
  import ilex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // New victim after an accepted replacement
  input  logic                  start,
  input  logic [SET_W-1:0]      start_set,
  input  logic [WORDS-1:0]      start_dirty,

  // Word reads through the slot and lookup stages
  output logic                  read_request,
  output logic [WORD_W-1:0]     read_word,
  input  logic                  read_grant,
  input  logic                  lookup_valid,
  input  logic [DATA_W-1:0]     lookup_data,

  // State seen by the rest of the bank
  output logic                  busy,
  output logic                  unread,
  output logic [SET_W-1:0]      set,

  // Offer and take
  output logic                  evict_valid,
  output logic [WORD_W-1:0]     evict_word,
  output logic [DATA_W-1:0]     evict_data,
  output logic                  evict_last,
  output logic                  evict_none,
  input  logic                  evict_take
);

  logic                  busy_q;
  logic [SET_W-1:0]      set_q;
  logic [WORDS-1:0]      mask_q;
  logic                  waiting_q;
  logic [WORD_W-1:0]     read_word_q;
  logic                  read_last_q;

  logic                  offer_q;
  logic                  offered_q;
  logic                  answer_q;
  logic [WORD_W-1:0]     word_q;
  logic [DATA_W-1:0]     data_q;
  logic                  last_q;
  logic                  none_q;

  logic                  answered;
  logic                  retaken;
  logic                  clean;
  logic [WORDS-1:0]      remaining;

  // Lowest unread dirty word
  always_comb begin
    read_word = '0;
    for (int w = WORDS-1; w >= 0; w--) begin
      if (mask_q[w]) begin
        read_word = WORD_W'(w);
      end
    end
  end

  // A victim without dirty words gives one offer with none and last
  assign clean     = start && (start_dirty == '0);
  assign remaining = mask_q & ~(WORDS'(1) << read_word);

  // One word at a time: a read waits until the last offer was taken
  assign answered     = answer_q && evict_take;
  assign retaken      = answer_q && !evict_take;
  assign read_request = busy_q && (|mask_q) && (!waiting_q || answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      mask_q    <= '0;
      waiting_q <= 1'b0;
    end else if (start) begin
      busy_q    <= 1'b1;
      mask_q    <= start_dirty;
      waiting_q <= ~|start_dirty;
    end else begin
      if (read_grant) begin
        mask_q    <= remaining;
        waiting_q <= 1'b1;
      end else if (answered) begin
        waiting_q <= 1'b0;
      end
      if (answered && last_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      set_q <= start_set;
    end
    if (read_grant) begin
      read_word_q <= read_word;
      read_last_q <= ~|remaining;
    end
  end

  // Offer register; an untaken offer goes out again after its answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q   <= 1'b0;
      offered_q <= 1'b0;
      answer_q  <= 1'b0;
      word_q    <= '0;
      data_q    <= '0;
      last_q    <= 1'b0;
      none_q    <= 1'b0;
    end else begin
      offer_q   <= clean || lookup_valid || retaken;
      offered_q <= offer_q;
      answer_q  <= offered_q;
      if (clean) begin
        word_q <= '0;
        data_q <= '0;
        last_q <= 1'b1;
        none_q <= 1'b1;
      end else if (lookup_valid) begin
        word_q <= read_word_q;
        data_q <= lookup_data;
        last_q <= read_last_q;
        none_q <= 1'b0;
      end
    end
  end

  assign busy   = busy_q;
  assign unread = busy_q && (|mask_q);
  assign set    = set_q;

  assign evict_valid = offer_q;
  assign evict_word  = word_q;
  assign evict_data  = data_q;
  assign evict_last  = last_q;
  assign evict_none  = none_q;

endmodule
