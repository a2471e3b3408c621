// -----------------------------------------------------------------------------
// ilex_bank.sv : one cache bank, queue, pipeline and memories
// -----------------------------------------------------------------------------

module ilex_bank
  import ilex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Ring register link
  input  logic                          parity_enable,
  output logic                          parity_error,
  output logic [SET_W-1:0]              parity_error_set,

  // Requests and queue credits
  input  logic [1:0]                    req_ld_valid,
  input  logic [1:0][BANK_ADDR_W-1:0]   req_ld_addr,
  input  logic [1:0][ID_W-1:0]          req_ld_id,
  input  logic                          req_st_valid,
  input  logic [BANK_ADDR_W-1:0]        req_st_addr,
  input  logic [BE_W-1:0]               req_st_be,
  input  logic [DATA_W-1:0]             req_st_data,
  input  logic [ID_W-1:0]               req_st_id,
  output logic                          credit,

  // Hit results
  output logic                          rsp_valid,
  output logic [DATA_W-1:0]             rsp_data,
  output logic [ID_W-1:0]               rsp_id,
  input  logic                          rsp_take,

  // Misses and tracker answers
  output logic                          miss_valid,
  output logic [1:0]                    miss_kind,
  output logic                          miss_replace,
  output logic [TAG_W-1:0]              miss_tag,
  output logic [SET_W-1:0]              miss_set,
  output logic [WORD_W-1:0]             miss_word,
  output logic [ID_W-1:0]               miss_id,
  output logic                          miss_victim_valid,
  output logic [TAG_W-1:0]              miss_victim_tag,
  input  logic                          miss_take,
  input  logic                          grant_accept,
  input  logic                          grant_lock,

  // Fills
  input  logic                          fill_valid,
  input  logic [SET_W-1:0]              fill_set,
  input  logic [WORD_W-1:0]             fill_word,
  input  logic [DATA_W-1:0]             fill_data,
  input  logic                          fill_error,
  input  logic                          fill_last,
  output logic [1:0]                    fill_credit,

  // Victim words
  output logic                          evict_valid,
  output logic [WORD_W-1:0]             evict_word,
  output logic [DATA_W-1:0]             evict_data,
  output logic                          evict_last,
  output logic                          evict_none,
  input  logic                          evict_take
);

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic [1:0]                   load_valid_q;
  logic [1:0][BANK_ADDR_W-1:0]  load_addr_q;
  logic [1:0][ID_W-1:0]         load_id_q;
  logic                         store_valid_q;
  logic [BANK_ADDR_W-1:0]       store_addr_q;
  logic [BE_W-1:0]              store_be_q;
  logic [DATA_W-1:0]            store_data_q;
  logic [ID_W-1:0]              store_id_q;
  logic                         rsp_take_q;
  logic                         miss_take_q;
  logic                         grant_accept_q;
  logic                         grant_lock_q;
  logic                         evict_take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q   <= '0;
      store_valid_q  <= 1'b0;
      rsp_take_q     <= 1'b0;
      miss_take_q    <= 1'b0;
      grant_accept_q <= 1'b0;
      grant_lock_q   <= 1'b0;
      evict_take_q   <= 1'b0;
    end else begin
      load_valid_q   <= req_ld_valid;
      store_valid_q  <= req_st_valid;
      rsp_take_q     <= rsp_take;
      miss_take_q    <= miss_take;
      grant_accept_q <= grant_accept;
      grant_lock_q   <= grant_lock;
      evict_take_q   <= evict_take;
    end
  end

  always_ff @(posedge clk) begin
    load_addr_q  <= req_ld_addr;
    load_id_q    <= req_ld_id;
    store_addr_q <= req_st_addr;
    store_be_q   <= req_st_be;
    store_data_q <= req_st_data;
    store_id_q   <= req_st_id;
  end

  // ===========================================================================
  // Tag sweep and first credits
  // ===========================================================================

  logic              sweep_q;
  logic [SET_W-1:0]  sweep_set_q;
  logic [2:0]        init_credits_q;
  logic              init_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q        <= 1'b1;
      sweep_set_q    <= '0;
      init_credits_q <= 3'(QUEUE_DEPTH);
    end else if (sweep_q) begin
      sweep_set_q <= sweep_set_q + 1'b1;
      if (sweep_set_q == SET_W'(SETS-1)) begin
        sweep_q <= 1'b0;
      end
    end else if (init_credits_q != '0) begin
      init_credits_q <= init_credits_q - 1'b1;
    end
  end

  assign init_credit = !sweep_q && (init_credits_q != '0);

  // ===========================================================================
  // Declarations shared by the stages
  // ===========================================================================

  typedef enum logic [2:0] {
    HEAD_READY       = 3'd0,
    HEAD_MISS        = 3'd1,
    HEAD_WAIT_LOCK   = 3'd2,
    HEAD_WAIT_VICTIM = 3'd3,
    HEAD_WAIT_FILL   = 3'd4
  } head_state_t;

  head_state_t head_state_q;
  logic        retry_ok_q;

  // Queue
  logic                    candidate_valid;
  logic [1:0]              candidate_kind;
  logic [TAG_W-1:0]        candidate_tag;
  logic [SET_W-1:0]        candidate_set;
  logic [WORD_W-1:0]       candidate_word;
  logic [ID_W-1:0]         head_id;
  logic [BE_W-1:0]         head_be;
  logic [DATA_W-1:0]       head_data;
  logic                    retire;

  // Lookup stage
  logic                    lookup_request_q;
  logic                    lookup_fill_q;
  logic                    lookup_victim_q;
  logic                    lookup_answer_q;
  logic [1:0]              lookup_kind_q;
  logic [TAG_W-1:0]        lookup_tag_q;
  logic [SET_W-1:0]        lookup_set_q;
  logic [WORD_W-1:0]       lookup_word_q;
  logic [2*WORDS-1:0]      lookup_row_q;
  logic                    lookup_locked_q;

  // Miss offer
  logic                    miss_valid_q;
  logic                    miss_offered_q;
  logic                    miss_answer_q;
  logic [1:0]              miss_kind_q;
  logic                    miss_replace_q;
  logic [TAG_W-1:0]        miss_tag_q;
  logic [SET_W-1:0]        miss_set_q;
  logic [WORD_W-1:0]       miss_word_q;
  logic [ID_W-1:0]         miss_id_q;
  logic                    miss_victim_valid_q;
  logic [TAG_W-1:0]        miss_victim_tag_q;
  logic [WORDS-1:0]        victim_dirty_q;

  // Pending writes, per half
  logic [1:0]                    pending_valid;
  logic [1:0][SET_W-1:0]         pending_set;
  logic [1:0][WORD_W-2:0]        pending_word;
  logic [1:0][DATA_W-1:0]        pending_data;
  logic [1:0]                    pending_forward;
  logic [1:0]                    pending_write;
  logic [1:0]                    must_drain;

  // Fill slots
  logic                          arrival_valid;
  logic [SET_W-1:0]              arrival_set;
  logic                          arrival_half;
  logic                          arrival_last;
  logic [1:0]                    slot_valid;
  logic [1:0]                    slot_ready;
  logic [1:0][SET_W-1:0]         slot_set;
  logic [1:0][WORD_W-2:0]        slot_word;
  logic [1:0][DATA_W-1:0]        slot_data;
  logic [1:0]                    slot_error;
  logic [1:0]                    fill_retire;

  // Victim
  logic                    victim_read_request;
  logic [WORD_W-1:0]       victim_read_word;
  logic                    victim_busy;
  logic                    victim_unread;
  logic [SET_W-1:0]        victim_set;
  logic                    victim_start;

  // Valid and dirty rows
  logic                    row_write;
  logic [2*WORDS-1:0]      row_write_value;
  logic [SET_W-1:0]        row_read_set;
  logic [2*WORDS-1:0]      row_read_value;

  // Output buffer
  logic                    place_free;
  logic                    result_valid;

  // Macros
  logic                          tag_enable;
  logic                          tag_write;
  logic [SET_W-1:0]              tag_addr;
  logic [TAG_RAM_W-1:0]          tag_write_data;
  logic [TAG_RAM_W-1:0]          tag_read_data;
  logic [1:0][DATA_W-1:0]        data_read;

  // ===========================================================================
  // Tracker answer
  // ===========================================================================

  logic answer_accept;
  logic answer_refuse;
  logic answer_retry;

  assign answer_accept = miss_answer_q && miss_take_q && grant_accept_q;
  assign answer_refuse = miss_answer_q && miss_take_q && !grant_accept_q;
  assign answer_retry  = miss_answer_q && !miss_take_q;

  // ===========================================================================
  // Slot choice (cycle 2)
  // ===========================================================================

  logic              lookup_store;
  logic [1:0]        lookup_writes;
  logic              slot_block;
  logic              victim_go;
  logic [1:0]        victim_match_q;
  logic [1:0]        fill_pick;
  logic              fill_candidate;
  logic [SET_W-1:0]  fill_pick_set;
  logic [1:0]        fill_go;
  logic              fill_any;
  logic              candidate_reads;
  logic              candidate_locked;
  logic              set_locked_read;
  logic              head_ok;
  logic              request_go;
  logic              head_issue;

  // A fill held anywhere in the bank keeps its set from being replaced
  function automatic logic fill_present(input logic [SET_W-1:0] set_index,
                                        input logic             in_valid,
                                        input logic [SET_W-1:0] in_set,
                                        input logic [1:0]       held,
                                        input logic [1:0][SET_W-1:0] held_set);
    fill_present = (in_valid && (in_set == set_index))
                || (held[0] && (held_set[0] == set_index))
                || (held[1] && (held_set[1] == set_index));
  endfunction

  assign lookup_store = lookup_request_q && (lookup_kind_q != MISS_LOAD);

  // Reads of a half wait while its pending write must make room for the
  // write of the lookup stage
  for (genvar h = 0; h < 2; h++) begin : g_drain
    assign lookup_writes[h] = (lookup_store || lookup_fill_q) && (lookup_word_q[WORD_W-1] == 1'(h));
    assign must_drain[h]    = pending_valid[h] && lookup_writes[h]
                           && !((pending_set[h] == lookup_set_q) && (pending_word[h] == lookup_word_q[WORD_W-2:0]));
  end

  assign slot_block = sweep_q || answer_accept || lookup_answer_q;

  // Victim reads first
  assign victim_go = !slot_block && victim_read_request && !must_drain[victim_read_word[WORD_W-1]];

  // Fills next; a set takes no write until its victim is read. The set
  // compare is made a cycle early from the next slot and victim sets.
  for (genvar h = 0; h < 2; h++) begin : g_victim_match
    logic [SET_W-1:0] slot_set_next;
    logic [SET_W-1:0] victim_set_next;

    assign slot_set_next   = (arrival_valid && (arrival_half == 1'(h))) ? arrival_set : slot_set[h];
    assign victim_set_next = victim_start ? miss_set_q : victim_set;

    always_ff @(posedge clk) begin
      victim_match_q[h] <= (slot_set_next == victim_set_next);
    end
  end

  assign fill_pick[0]   = slot_ready[0] && !(victim_unread && victim_match_q[0]);
  assign fill_pick[1]   = slot_ready[1] && !(victim_unread && victim_match_q[1]) && !fill_pick[0];
  assign fill_candidate = |fill_pick;
  assign fill_pick_set  = fill_pick[0] ? slot_set[0] : slot_set[1];

  assign fill_go  = fill_pick & {2{!slot_block && !victim_go}};
  assign fill_any = |fill_go;

  // Requests last
  assign candidate_reads  = (candidate_kind != MISS_STORE_FULL);
  assign candidate_locked = set_locked_read
                         || (victim_busy && (victim_set == candidate_set))
                         || fill_present(candidate_set, arrival_valid, arrival_set, slot_valid, slot_set);

  always_comb begin
    head_ok = 1'b0;
    if (lookup_request_q) begin
      head_ok = 1'b1;
    end else begin
      case (head_state_q)
        HEAD_READY:       head_ok = 1'b1;
        HEAD_WAIT_LOCK:   head_ok = !candidate_locked;
        HEAD_WAIT_VICTIM: head_ok = !victim_busy;
        HEAD_WAIT_FILL:   head_ok = retry_ok_q;
        default:          head_ok = 1'b0;
      endcase
    end
  end

  assign request_go = !slot_block && !victim_go && !fill_any
                   && candidate_valid && head_ok
                   && ((candidate_kind != MISS_LOAD) || place_free)
                   && (!candidate_reads || !must_drain[candidate_word[WORD_W-1]])
                   && ((candidate_kind == MISS_LOAD) || !(victim_unread && (victim_set == candidate_set)));

  assign head_issue = request_go && !lookup_request_q;

  // Row read for the request or fill entering the lookup stage. A request
  // never goes while a fill is a candidate, so the fill choice alone selects.
  assign row_read_set = fill_candidate ? fill_pick_set : candidate_set;

  // ===========================================================================
  // Lookup (cycle 3)
  // ===========================================================================

  logic                lookup_half;
  logic                parity_bad;
  logic                state_valid;
  logic                sector_hit;
  logic                word_valid;
  logic                set_locked;
  logic                load_hit;
  logic                store_hit;
  logic                lookup_final;
  logic                wait_lock;
  logic                wait_victim;
  logic                lookup_miss;
  logic                lookup_stall;
  logic                install;
  logic [WORDS-1:0]    word_bit;
  logic [DATA_W-1:0]   old_word;
  logic [DATA_W-1:0]   merged_word;
  logic [DATA_W-1:0]   write_word;

  assign lookup_half = lookup_word_q[WORD_W-1];
  assign word_bit    = WORDS'(1) << lookup_word_q;

  // Tag compare, state and parity
  assign parity_bad  = parity_enable && (^tag_read_data);
  assign state_valid = (tag_read_data[2:1] == STATE_VALID) && !parity_bad;
  assign sector_hit  = state_valid && (tag_read_data[TAG_RAM_W-1 -: TAG_W] == lookup_tag_q);
  assign word_valid  = |(lookup_row_q[WORDS-1:0] & word_bit);
  assign set_locked  = lookup_locked_q
                    || fill_present(lookup_set_q, arrival_valid, arrival_set, slot_valid, slot_set);

  // Outcome of a request
  assign load_hit     = sector_hit && word_valid;
  assign store_hit    = sector_hit && (word_valid || (lookup_kind_q == MISS_STORE_FULL));
  assign lookup_final = (lookup_kind_q == MISS_LOAD) ? load_hit : store_hit;
  assign wait_lock    = !lookup_final && !sector_hit && set_locked;
  assign wait_victim  = !lookup_final && !sector_hit && !set_locked && state_valid && victim_busy;
  assign lookup_miss  = !lookup_final && !wait_lock && !wait_victim;
  assign lookup_stall = lookup_request_q && !lookup_final;

  // Half select and forwarding
  assign old_word = pending_forward[lookup_half] ? pending_data[lookup_half] : data_read[lookup_half];

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      merged_word[8*b +: 8] = head_be[b] ? head_data[8*b +: 8] : old_word[8*b +: 8];
    end
  end

  assign install    = lookup_fill_q && !word_valid && !slot_error[lookup_half];
  assign write_word = lookup_fill_q ? slot_data[lookup_half] : merged_word;

  for (genvar h = 0; h < 2; h++) begin : g_pending_write
    assign pending_write[h] = (lookup_half == 1'(h))
                           && ((lookup_store && store_hit) || install);
  end

  // Valid and dirty update of the lookup set. The hit reaches only the
  // set's clock gate, so the row data does not wait for the tag compare.
  assign row_write = (lookup_store && store_hit) || install || (lookup_answer_q && miss_replace_q);

  always_comb begin
    if (lookup_answer_q) begin
      row_write_value = '0;
    end else if (lookup_fill_q) begin
      row_write_value = lookup_row_q | {{WORDS{1'b0}}, word_bit};
    end else begin
      row_write_value = lookup_row_q | {word_bit, word_bit};
    end
  end

  // Load result
  assign result_valid = lookup_request_q && (lookup_kind_q == MISS_LOAD) && load_hit;

  // Parity log
  assign parity_error     = lookup_request_q && parity_bad;
  assign parity_error_set = lookup_set_q;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  logic [2*WORDS-1:0] row_next;
  logic               row_bypass;

  // Bypass the row written this cycle
  assign row_bypass = fill_candidate ? (lookup_set_q == fill_pick_set) : (lookup_set_q == candidate_set);
  assign row_next   = (row_write && row_bypass) ? row_write_value : row_read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_request_q <= 1'b0;
      lookup_fill_q    <= 1'b0;
      lookup_victim_q  <= 1'b0;
      lookup_answer_q  <= 1'b0;
    end else begin
      lookup_request_q <= request_go && !lookup_stall;
      lookup_fill_q    <= fill_any;
      lookup_victim_q  <= victim_go;
      lookup_answer_q  <= answer_accept;
    end
  end

  always_ff @(posedge clk) begin
    lookup_row_q    <= row_next;
    lookup_locked_q <= candidate_locked;
    lookup_kind_q   <= candidate_kind;
    lookup_tag_q    <= candidate_tag;
    if (answer_accept) begin
      lookup_set_q  <= miss_set_q;
      lookup_word_q <= miss_word_q;
    end else if (victim_go) begin
      lookup_set_q  <= victim_set;
      lookup_word_q <= victim_read_word;
    end else if (fill_go[0]) begin
      lookup_set_q  <= slot_set[0];
      lookup_word_q <= {1'b0, slot_word[0]};
    end else if (fill_go[1]) begin
      lookup_set_q  <= slot_set[1];
      lookup_word_q <= {1'b1, slot_word[1]};
    end else begin
      lookup_set_q  <= candidate_set;
      lookup_word_q <= candidate_word;
    end
  end

  // ===========================================================================
  // Head state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state_q <= HEAD_READY;
    end else if (head_issue) begin
      head_state_q <= HEAD_READY;
    end else if (lookup_stall) begin
      if (wait_lock) begin
        head_state_q <= HEAD_WAIT_LOCK;
      end else if (wait_victim) begin
        head_state_q <= HEAD_WAIT_VICTIM;
      end else begin
        head_state_q <= HEAD_MISS;
      end
    end else if (answer_refuse) begin
      head_state_q <= HEAD_READY;
    end else if (lookup_answer_q) begin
      if (miss_kind_q == MISS_STORE_PART) begin
        head_state_q <= HEAD_WAIT_FILL;
      end else begin
        head_state_q <= HEAD_READY;
      end
    end
  end

  // A waiting sub-word store retries after any fill since its last lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_ok_q <= 1'b0;
    end else if (lookup_fill_q) begin
      retry_ok_q <= 1'b1;
    end else if (head_issue) begin
      retry_ok_q <= 1'b0;
    end
  end

  assign retire = (lookup_request_q && lookup_final)
               || (lookup_answer_q && (miss_kind_q == MISS_LOAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= retire || init_credit;
    end
  end

  // ===========================================================================
  // Miss offer
  // ===========================================================================

  logic miss_load;

  assign miss_load = lookup_request_q && lookup_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q        <= 1'b0;
      miss_offered_q      <= 1'b0;
      miss_answer_q       <= 1'b0;
      miss_kind_q         <= '0;
      miss_replace_q      <= 1'b0;
      miss_tag_q          <= '0;
      miss_set_q          <= '0;
      miss_word_q         <= '0;
      miss_id_q           <= '0;
      miss_victim_valid_q <= 1'b0;
      miss_victim_tag_q   <= '0;
    end else begin
      miss_valid_q   <= miss_load || answer_retry;
      miss_offered_q <= miss_valid_q;
      miss_answer_q  <= miss_offered_q;
      // Nothing is looked up while a miss is outstanding, so the fields can
      // load with every request lookup and stay put until the answer
      if (lookup_request_q) begin
        miss_kind_q         <= lookup_kind_q;
        miss_replace_q      <= !sector_hit;
        miss_tag_q          <= lookup_tag_q;
        miss_set_q          <= lookup_set_q;
        miss_word_q         <= lookup_word_q;
        miss_id_q           <= head_id;
        miss_victim_valid_q <= !sector_hit && state_valid;
        miss_victim_tag_q   <= tag_read_data[TAG_RAM_W-1 -: TAG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_request_q) begin
      victim_dirty_q <= lookup_row_q[2*WORDS-1:WORDS];
    end
  end

  assign miss_valid        = miss_valid_q;
  assign miss_kind         = miss_kind_q;
  assign miss_replace      = miss_replace_q;
  assign miss_tag          = miss_tag_q;
  assign miss_set          = miss_set_q;
  assign miss_word         = miss_word_q;
  assign miss_id           = miss_id_q;
  assign miss_victim_valid = miss_victim_valid_q;
  assign miss_victim_tag   = miss_victim_tag_q;

  assign victim_start = lookup_answer_q && miss_replace_q && miss_victim_valid_q;

  // ===========================================================================
  // Macros
  // ===========================================================================

  // Tag: sweep, new sector of an accepted replacement, or lookup read. The
  // read is enabled for any candidate, since a read whose request is held
  // back is never looked at.
  assign tag_enable     = sweep_q || (answer_accept && miss_replace_q) || candidate_valid;
  assign tag_write      = sweep_q || answer_accept;
  assign tag_addr       = sweep_q ? sweep_set_q : (answer_accept ? miss_set_q : candidate_set);
  assign tag_write_data = sweep_q ? '0 : {miss_tag_q, STATE_VALID, ^{miss_tag_q, STATE_VALID}};

  ilex_tag_ram u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .addr       (tag_addr),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // Data halves: a read, else the drain of the pending write. Enable,
  // address and drain follow the wish to read, not the issue decision, so
  // the drain waits while a read is wanted even if the read is held back.
  // A wanted read never stops a drain that must make room.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                       victim_wants;
    logic                       request_wants;
    logic                       wanted;
    logic                       drain;
    logic [SET_W+WORD_W-2:0]    read_addr;

    assign victim_wants  = victim_read_request && (victim_read_word[WORD_W-1] == 1'(h));
    assign request_wants = candidate_valid && candidate_reads && (candidate_word[WORD_W-1] == 1'(h));
    assign wanted        = (victim_wants || request_wants) && !must_drain[h];

    assign drain = pending_valid[h] && !wanted;

    assign read_addr = victim_wants ? {victim_set, victim_read_word[WORD_W-2:0]}
                                    : {candidate_set, candidate_word[WORD_W-2:0]};

    ilex_data_ram u_data_ram (
      .clk        (clk),
      .enable     (wanted || drain),
      .write      (drain),
      .addr       (wanted ? read_addr : {pending_set[h], pending_word[h]}),
      .write_data (pending_data[h]),
      .read_data  (data_read[h])
    );

    ilex_pending_write u_pending (
      .clk         (clk),
      .rst_n       (rst_n),
      .write_valid (pending_write[h]),
      .write_set   (lookup_set_q),
      .write_word  (lookup_word_q[WORD_W-2:0]),
      .write_data  (write_word),
      .drain       (drain),
      .valid       (pending_valid[h]),
      .set         (pending_set[h]),
      .word        (pending_word[h]),
      .data        (pending_data[h]),
      .lookup_set  (lookup_set_q),
      .lookup_word (lookup_word_q[WORD_W-2:0]),
      .forward     (pending_forward[h])
    );
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  ilex_bank_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_valid      (load_valid_q),
    .load_addr       (load_addr_q),
    .load_id         (load_id_q),
    .store_valid     (store_valid_q),
    .store_addr      (store_addr_q),
    .store_be        (store_be_q),
    .store_data      (store_data_q),
    .store_id        (store_id_q),
    .lookup_busy     (lookup_request_q),
    .retire          (retire),
    .candidate_valid (candidate_valid),
    .candidate_kind  (candidate_kind),
    .candidate_tag   (candidate_tag),
    .candidate_set   (candidate_set),
    .candidate_word  (candidate_word),
    .head_id         (head_id),
    .head_be         (head_be),
    .head_data       (head_data)
  );

  ilex_valid_dirty u_valid_dirty (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (row_write),
    .write_set    (lookup_set_q),
    .write_row    (row_write_value),
    .read_set     (row_read_set),
    .read_row     (row_read_value)
  );

  ilex_set_lock u_set_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .lock_valid   (answer_accept && grant_lock_q),
    .lock_set     (miss_set_q),
    .unlock_valid (arrival_valid && arrival_last),
    .unlock_set   (arrival_set),
    .read_set     (candidate_set),
    .read_locked  (set_locked_read)
  );

  for (genvar h = 0; h < 2; h++) begin : g_fill_retire
    assign fill_retire[h] = lookup_fill_q && (lookup_half == 1'(h));
  end

  ilex_fill_slots u_fill_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_error    (fill_error),
    .fill_last     (fill_last),
    .fill_credit   (fill_credit),
    .arrival_valid (arrival_valid),
    .arrival_set   (arrival_set),
    .arrival_half  (arrival_half),
    .arrival_last  (arrival_last),
    .slot_valid    (slot_valid),
    .slot_ready    (slot_ready),
    .slot_set      (slot_set),
    .slot_word     (slot_word),
    .slot_data     (slot_data),
    .slot_error    (slot_error),
    .issue         (fill_go),
    .retire        (fill_retire)
  );

  ilex_victim_drain u_victim (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (victim_start),
    .start_set    (miss_set_q),
    .start_dirty  (victim_dirty_q),
    .read_request (victim_read_request),
    .read_word    (victim_read_word),
    .read_grant   (victim_go),
    .lookup_valid (lookup_victim_q),
    .lookup_data  (old_word),
    .busy         (victim_busy),
    .unread       (victim_unread),
    .set          (victim_set),
    .evict_valid  (evict_valid),
    .evict_word   (evict_word),
    .evict_data   (evict_data),
    .evict_last   (evict_last),
    .evict_none   (evict_none),
    .evict_take   (evict_take_q)
  );

  ilex_output_buffer u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (old_word),
    .result_id    (head_id),
    .lookup_load  (lookup_request_q && (lookup_kind_q == MISS_LOAD)),
    .place_free   (place_free),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_id       (rsp_id),
    .rsp_take     (rsp_take_q)
  );

endmodule
