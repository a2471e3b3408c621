// -----------------------------------------------------------------------------
// ilex_l2_model.sv : L2 memory with random latency and backpressure
// -----------------------------------------------------------------------------

module ilex_l2_model #(
  parameter int TAG_W = 8
) (
  input  logic              clk,
  input  logic              quiet,
  input  logic              l2_req_valid,
  output logic              l2_req_ready,
  input  logic [36:0]       l2_req_addr,
  input  logic [TAG_W-1:0]  l2_req_tag,
  output logic              l2_req_idle,
  output logic              l2_fill_valid,
  input  logic              l2_fill_ready,
  output logic [TAG_W-1:0]  l2_fill_tag,
  output logic [127:0]      l2_fill_data,
  output logic              l2_fill_error,
  input  logic              l2_wb_valid,
  output logic              l2_wb_ready,
  input  logic [35:0]       l2_wb_addr,
  input  logic [127:0]      l2_wb_data,
  input  logic [15:0]       l2_wb_mask
);

  import ilex_tb_pkg::*;

  localparam int SLOTS = 64;

  // Knobs, set by the test
  int          req_ready_percent;
  int          wb_ready_percent;
  int          fill_gap_percent;
  int          latency_min;
  int          latency_max;
  int          error_percent;
  bit          reorder;
  bit          hold_fills;
  bit          wb_stall;
  bit          req_hold;
  logic [63:0] seed;

  // Words that always fail, and words that fail once
  bit          poison_always [logic [36:0]];
  bit          poison_once   [logic [36:0]];

  // Memory image
  logic [63:0] memory [logic [36:0]];

  // Reads not yet returned
  bit           slot_busy  [SLOTS];
  logic [TAG_W-1:0] slot_tag [SLOTS];
  logic [36:0]  slot_addr  [SLOTS];
  logic [127:0] slot_data  [SLOTS];
  bit           slot_error [SLOTS];
  longint       slot_due   [SLOTS];
  longint       slot_order [SLOTS];
  int           offered_slot;

  longint       cycle;
  longint       order_count;
  int           outstanding;
  longint       reads_accepted;
  longint       fills_returned;
  longint       errors_returned;
  longint       wb_beats;
  longint       last_wb_cycle;
  int           error_serial;

  // Cycles with valid high while ready is held low
  longint       req_valid_held;
  longint       wb_valid_held;

  initial begin
    req_ready_percent = 100;
    wb_ready_percent  = 100;
    fill_gap_percent  = 0;
    latency_min       = 4;
    latency_max       = 12;
    error_percent     = 0;
    reorder           = 1'b1;
    hold_fills        = 1'b0;
    wb_stall          = 1'b0;
    req_hold          = 1'b0;
    req_valid_held    = 0;
    wb_valid_held     = 0;
    seed              = 64'h0BAD_5EED_0000_0001;
    l2_req_ready      = 1'b0;
    l2_req_idle       = 1'b1;
    l2_fill_valid     = 1'b0;
    l2_fill_tag       = '0;
    l2_fill_data      = '0;
    l2_fill_error     = 1'b0;
    l2_wb_ready       = 1'b0;
    offered_slot      = -1;
    cycle             = 0;
    order_count       = 0;
    outstanding       = 0;
    reads_accepted    = 0;
    fills_returned    = 0;
    errors_returned   = 0;
    wb_beats          = 0;
    last_wb_cycle     = 0;
    error_serial      = 0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_busy[i]  = 1'b0;
      slot_tag[i]   = '0;
      slot_addr[i]  = '0;
      slot_data[i]  = '0;
      slot_error[i] = 1'b0;
      slot_due[i]   = 0;
      slot_order[i] = 0;
    end
  end

  function automatic logic [63:0] read_word(input logic [36:0] w);
    return memory.exists(w) ? memory[w] : l2_initial(w);
  endfunction

  // Data of an erroneous fill: never a value the cache could hold
  function automatic logic [63:0] poison_word(input logic [36:0] w, input int serial);
    return {16'hDEAD, serial[15:0], w[31:0]};
  endfunction

  // Fills that a test still waits for
  function automatic int reads_pending();
    return outstanding;
  endfunction

  // Push every outstanding fill out by at least the given number of cycles
  task automatic delay_all(input int cycles);
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_busy[i] && i != offered_slot) begin
        slot_due[i] = cycle + longint'(cycles);
      end
    end
  endtask

  // A fill that no read asked for
  task automatic inject(input logic [TAG_W-1:0] tag, input logic [127:0] data);
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_busy[i]) begin
        slot_busy[i]  = 1'b1;
        slot_tag[i]   = tag;
        slot_addr[i]  = '1;
        slot_data[i]  = data;
        slot_error[i] = 1'b0;
        slot_due[i]   = cycle;
        slot_order[i] = order_count;
        order_count   = order_count + 1;
        outstanding   = outstanding + 1;
        return;
      end
    end
  endtask

  function automatic bit eligible(input int i);
    if (!slot_busy[i] || slot_due[i] > cycle) begin
      return 1'b0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_busy[j] && j != i && slot_addr[j] == slot_addr[i] && slot_order[j] < slot_order[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [36:0]  w;
    logic [63:0]  low_word;
    logic [63:0]  high_word;
    int           free_slot;
    int           candidates [$];
    int           pick;
    int           latency;

    cycle = cycle + 1;

    if (req_hold && l2_req_valid === 1'b1) begin
      req_valid_held = req_valid_held + 1;
    end
    if (wb_stall && l2_wb_valid === 1'b1) begin
      wb_valid_held = wb_valid_held + 1;
    end

    // Write-back beats go in first, so a read in the same cycle sees them
    if (l2_wb_valid === 1'b1 && l2_wb_ready) begin
      for (int half = 0; half < 2; half++) begin
        w = {l2_wb_addr, half[0]};
        low_word = read_word(w);
        for (int b = 0; b < 8; b++) begin
          if (l2_wb_mask[8*half + b]) begin
            low_word[8*b +: 8] = l2_wb_data[64*half + 8*b +: 8];
          end
        end
        if (l2_wb_mask[8*half +: 8] != 8'h00) begin
          memory[w] = low_word;
        end
      end
      wb_beats      = wb_beats + 1;
      last_wb_cycle = cycle;
    end

    // Fill taken
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      slot_busy[offered_slot] = 1'b0;
      outstanding             = outstanding - 1;
      fills_returned          = fills_returned + 1;
      if (l2_fill_error) begin
        errors_returned = errors_returned + 1;
      end
      offered_slot = -1;
    end

    // Read accepted: the data is taken now
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      free_slot = -1;
      for (int i = 0; i < SLOTS; i++) begin
        if (!slot_busy[i] && free_slot < 0) begin
          free_slot = i;
        end
      end
      w         = l2_req_addr;
      low_word  = read_word({w[36:1], 1'b0});
      high_word = read_word({w[36:1], 1'b1});
      latency   = latency_min + int'(rng_below(seed, latency_max - latency_min + 1));
      slot_busy[free_slot]  = 1'b1;
      slot_tag[free_slot]   = l2_req_tag;
      slot_addr[free_slot]  = w;
      slot_data[free_slot]  = {high_word, low_word};
      slot_error[free_slot] = 1'b0;
      slot_due[free_slot]   = cycle + longint'(latency);
      slot_order[free_slot] = order_count;
      order_count           = order_count + 1;
      outstanding           = outstanding + 1;
      reads_accepted        = reads_accepted + 1;
      if (poison_always.exists(w) || poison_once.exists(w) ||
          (error_percent > 0 && int'(rng_below(seed, 100)) < error_percent)) begin
        slot_error[free_slot] = 1'b1;
        slot_data[free_slot]  = {poison_word({w[36:1], 1'b1}, error_serial),
                                 poison_word({w[36:1], 1'b0}, error_serial)};
        error_serial          = error_serial + 1;
        if (poison_once.exists(w)) begin
          poison_once.delete(w);
        end
      end
    end

    // Next fill offer, held until taken
    if (offered_slot < 0 && !hold_fills && !quiet && int'(rng_below(seed, 100)) >= fill_gap_percent) begin
      candidates.delete();
      for (int i = 0; i < SLOTS; i++) begin
        if (eligible(i)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        pick = 0;
        if (reorder) begin
          pick = int'(rng_below(seed, candidates.size()));
        end else begin
          for (int k = 1; k < candidates.size(); k++) begin
            if (slot_order[candidates[k]] < slot_order[candidates[pick]]) begin
              pick = k;
            end
          end
        end
        offered_slot = candidates[pick];
      end
    end
    l2_fill_valid <= (offered_slot >= 0);
    if (offered_slot >= 0) begin
      l2_fill_tag   <= slot_tag[offered_slot];
      l2_fill_data  <= slot_data[offered_slot];
      l2_fill_error <= slot_error[offered_slot];
    end

    // Ready and idle; nothing is taken while the cache has not yet been reset
    l2_req_ready <= !quiet && !req_hold && (outstanding < SLOTS - 1) && int'(rng_below(seed, 100)) < req_ready_percent;
    l2_wb_ready  <= !quiet && !wb_stall && int'(rng_below(seed, 100)) < wb_ready_percent;
    l2_req_idle  <= (outstanding == 0);
  end

endmodule
