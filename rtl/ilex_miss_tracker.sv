// -----------------------------------------------------------------------------
// ilex_miss_tracker.sv : miss entries, L2 request issue, fill decode
// -----------------------------------------------------------------------------

module ilex_miss_tracker
  import ilex_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  parameter int ENTRY_W      = $clog2(MISS_ENTRIES),
  parameter int L2_TAG_W     = ENTRY_W + 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               epoch,
  input  logic                               log_stale_enable,

  // Miss offers and answers
  input  logic [BANKS-1:0]                   miss_valid,
  input  logic [BANKS-1:0][1:0]              miss_kind,
  input  logic [BANKS-1:0]                   miss_replace,
  input  logic [BANKS-1:0][TAG_W-1:0]        miss_tag,
  input  logic [BANKS-1:0][SET_W-1:0]        miss_set,
  input  logic [BANKS-1:0][WORD_W-1:0]       miss_word,
  input  logic [BANKS-1:0][ID_W-1:0]         miss_id,
  input  logic [BANKS-1:0]                   miss_victim_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]        miss_victim_tag,
  output logic [BANKS-1:0]                   miss_take,
  output logic [BANKS-1:0]                   grant_accept,
  output logic [BANKS-1:0]                   grant_lock,

  // Write-back slot reservation
  input  logic [1:0]                         wb_free,
  input  logic [BANKS-1:0]                   wb_victim_busy,
  output logic [1:0]                         wb_reserve_valid,
  output logic [1:0][1:0]                    wb_reserve_bank,
  output logic [1:0][TAG_W-1:0]              wb_reserve_tag,
  output logic [1:0][SET_W-1:0]              wb_reserve_set,
  output logic [1:0]                         wb_reserve_cancel,

  // Fill beat at the head of the fill buffer
  input  logic                               fill_head_valid,
  input  logic [L2_TAG_W-1:0]                fill_head_tag,
  input  logic [BEAT_W-1:0]                  fill_head_data,
  input  logic                               fill_head_error,
  output logic                               fill_head_pop,

  // Fills to the banks
  input  logic [BANKS-1:0][1:0]              fill_credit,
  output logic [BANKS-1:0]                   fill_valid,
  output logic [SET_W-1:0]                   fill_set,
  output logic [WORD_W-1:0]                  fill_word,
  output logic [DATA_W-1:0]                  fill_data,
  output logic                               fill_error,
  output logic                               fill_last,

  // Load response of a fill
  output logic                               fill_rsp_valid,
  output logic [ID_W-1:0]                    fill_rsp_id,
  output logic [DATA_W-1:0]                  fill_rsp_data,

  // L2 word request
  output logic                               req_valid,
  output logic [WORD_ADDR_W-1:0]             req_addr,
  output logic [L2_TAG_W-1:0]                req_tag,
  input  logic                               req_ready,
  input  logic                               req_hold,

  // Error log events
  output logic                               log_valid,
  output logic                               log_stale,
  output logic [20:0]                        log_info
);

  localparam int SLOTS = 3;

  // ===========================================================================
  // Entry state
  // ===========================================================================

  logic [MISS_ENTRIES-1:0]                        entry_valid_q;
  logic [MISS_ENTRIES-1:0][BANK_W-1:0]            entry_bank_q;
  logic [MISS_ENTRIES-1:0][SET_W-1:0]             entry_set_q;
  logic [MISS_ENTRIES-1:0][TAG_W-1:0]             entry_tag_q;
  logic [MISS_ENTRIES-1:0][WORDS-1:0]             pending_q;
  logic [MISS_ENTRIES-1:0][WORDS-1:0]             issued_q;
  logic [MISS_ENTRIES-1:0][WORDS-1:0]             id_valid_q;
  logic [MISS_ENTRIES-1:0][WORDS-1:0][ID_W-1:0]   id_q;

  // ===========================================================================
  // Offer selection: up to three banks, round robin
  // ===========================================================================

  // The pointer is kept as a mask of the banks at or after it, and the offers
  // are laid out twice, masked banks first. Round robin order is then index
  // order, and an offer's place is the number of offers below it, found by
  // prefix ORs without an adder.
  localparam int ORDER = 2 * BANKS;

  logic [BANKS-1:0]                  miss_mask_q;
  logic [ORDER-1:0]                  ordered;
  logic [SLOTS:0][ORDER-1:0]         ordered_below;   // [n][i]: at least n offers below place i
  logic [SLOTS-1:0][BANKS-1:0]       slot_sel;
  logic [BANKS-1:0]                  taken;

  assign ordered = {miss_valid & ~miss_mask_q, miss_valid & miss_mask_q};

  always_comb begin
    ordered_below[0] = '1;
    for (int n = 1; n <= SLOTS; n++) begin
      for (int i = 0; i < ORDER; i++) begin
        ordered_below[n][i] = |(ordered & ordered_below[n-1] & ((ORDER'(1) << i) - 1'b1));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_sel[k][b] = (ordered[b] && ordered_below[k][b] && !ordered_below[k+1][b])
                      || (ordered[b+BANKS] && ordered_below[k][b+BANKS] && !ordered_below[k+1][b+BANKS]);
      end
      taken[b] = (ordered[b] && !ordered_below[SLOTS][b])
              || (ordered[b+BANKS] && !ordered_below[SLOTS][b+BANKS]);
    end
  end

  // Slot buses
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][BANK_W-1:0]      slot_bank;
  logic [SLOTS-1:0][1:0]             slot_kind;
  logic [SLOTS-1:0][TAG_W-1:0]       slot_tag;
  logic [SLOTS-1:0][SET_W-1:0]       slot_set;
  logic [SLOTS-1:0][WORD_W-1:0]      slot_word;
  logic [SLOTS-1:0][ID_W-1:0]        slot_id;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid[k]      = |slot_sel[k];
      slot_bank[k]       = '0;
      slot_kind[k]       = '0;
      slot_tag[k]        = '0;
      slot_set[k]        = '0;
      slot_word[k]       = '0;
      slot_id[k]         = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_bank[k]       = slot_bank[k]       | ({BANK_W{slot_sel[k][b]}} & BANK_W'(b));
        slot_kind[k]       = slot_kind[k]       | ({2{slot_sel[k][b]}} & miss_kind[b]);
        slot_tag[k]        = slot_tag[k]        | ({TAG_W{slot_sel[k][b]}} & miss_tag[b]);
        slot_set[k]        = slot_set[k]        | ({SET_W{slot_sel[k][b]}} & miss_set[b]);
        slot_word[k]       = slot_word[k]       | ({WORD_W{slot_sel[k][b]}} & miss_word[b]);
        slot_id[k]         = slot_id[k]         | ({ID_W{slot_sel[k][b]}} & miss_id[b]);
      end
    end
  end

  // ===========================================================================
  // Fill head decode
  // ===========================================================================

  logic [ENTRY_W-1:0]          fill_entry;
  logic [WORD_W-1:0]           fill_word_index;
  logic [WORDS-1:0]            fill_word_onehot;
  logic                        fill_in_range;
  logic [MISS_ENTRIES-1:0]     fill_entry_onehot;

  assign fill_entry      = fill_head_tag[WORD_W +: ENTRY_W];
  assign fill_word_index = fill_head_tag[WORD_W-1:0];
  assign fill_in_range   = (32'(fill_entry) < MISS_ENTRIES);

  always_comb begin
    fill_word_onehot = '0;
    fill_word_onehot[fill_word_index] = 1'b1;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      fill_entry_onehot[e] = fill_head_valid && (fill_entry == ENTRY_W'(e));
    end
  end

  // ===========================================================================
  // Lookup: each entry against the offer of its own bank
  // ===========================================================================

  // At most one entry exists per bank and set, because the bank locks the set
  // while the entry has pending words, so bank and set identify the sector.
  logic [MISS_ENTRIES-1:0]     hit;
  logic [MISS_ENTRIES-1:0]     merge_ok;
  logic [BANKS-1:0]            matched;
  logic [BANKS-1:0]            merge_fine;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic [WORDS-1:0] offer_word_onehot;
      logic             offer_load;
      offer_word_onehot = '0;
      offer_word_onehot[miss_word[entry_bank_q[e]]] = 1'b1;
      offer_load  = (miss_kind[entry_bank_q[e]] == MISS_LOAD);
      hit[e]      = entry_valid_q[e]
                 && miss_valid[entry_bank_q[e]]
                 && (entry_set_q[e] == miss_set[entry_bank_q[e]]);
      // A fill being decoded for this entry this cycle would race the merge
      merge_ok[e] = !fill_entry_onehot[e]
                 && !(offer_load && |(id_valid_q[e] & offer_word_onehot));
    end
    for (int b = 0; b < BANKS; b++) begin
      matched[b]    = 1'b0;
      merge_fine[b] = 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_bank_q[e] == BANK_W'(b)) begin
          matched[b]    = matched[b]    | hit[e];
          merge_fine[b] = merge_fine[b] | (hit[e] && merge_ok[e]);
        end
      end
    end
  end

  // ===========================================================================
  // Resources: first three free entries
  // ===========================================================================

  logic [SLOTS-1:0][MISS_ENTRIES-1:0]  free_onehot;
  logic [SLOTS-1:0]                    free_avail;

  logic [SLOTS:0][MISS_ENTRIES-1:0]    free_below;   // [n][e]: at least n free entries below e

  always_comb begin
    free_below[0] = '1;
    for (int n = 1; n <= SLOTS; n++) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        free_below[n][e] = |(~entry_valid_q & free_below[n-1] & ((MISS_ENTRIES'(1) << e) - 1'b1));
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      free_onehot[k] = ~entry_valid_q & free_below[k] & ~free_below[k+1];
      free_avail[k]  = |free_onehot[k];
    end
  end

  // ===========================================================================
  // Answers
  // ===========================================================================

  logic [BANKS-1:0]      need_entry;
  logic [BANKS-1:0]      need_wb;
  logic [ORDER-1:0]      wb_ordered;
  logic [BANKS-1:0]      wb_lead;
  logic [BANKS-1:0]      wb_first;
  logic [BANKS-1:0]      entry_ok;
  logic [BANKS-1:0]      wb_ok;
  logic [BANKS-1:0]      accept;
  logic [BANKS-1:0]      lock;

  // One write-back reservation per half and cycle: the first bank in round
  // robin order that needs one gets it, and a later one in that half is
  // refused. An offer ahead of a taken one is taken too, so the lead among
  // the offers of a half is found without waiting for the selection.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need_wb[b] = miss_replace[b] && miss_victim_valid[b];
    end
    wb_ordered = {miss_valid & need_wb & ~miss_mask_q, miss_valid & need_wb & miss_mask_q};
    for (int b = 0; b < BANKS; b++) begin
      logic [ORDER-1:0] same_half;
      same_half = '0;
      for (int i = 0; i < ORDER; i++) begin
        same_half[i] = ((i % BANKS) / 4) == (b / 4);
      end
      wb_lead[b] = (wb_ordered[b] && !(|(wb_ordered & same_half & ((ORDER'(1) << b) - 1'b1))))
                || (wb_ordered[b+BANKS] && !(|(wb_ordered & same_half & ((ORDER'(1) << (b + BANKS)) - 1'b1))));
    end
    for (int b = 0; b < BANKS; b++) begin
      need_entry[b] = (miss_kind[b] != MISS_STORE_FULL) && !matched[b];
      entry_ok[b]   = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        entry_ok[b] = entry_ok[b] | (slot_sel[k][b] && free_avail[k]);
      end
      wb_first[b] = taken[b] && wb_lead[b];
      wb_ok[b]    = wb_first[b] && wb_free[b / 4] && !wb_victim_busy[b];
      accept[b]   = taken[b]
                 && (matched[b] ? merge_fine[b] : (!need_entry[b] || entry_ok[b]))
                 && (!need_wb[b] || wb_ok[b]);
      lock[b]     = accept[b] && ((miss_kind[b] != MISS_STORE_FULL) || matched[b]);
    end
  end

  logic [BANKS-1:0]  miss_take_q;
  logic [BANKS-1:0]  grant_accept_q;
  logic [BANKS-1:0]  grant_lock_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_take_q    <= '0;
      grant_accept_q <= '0;
      grant_lock_q   <= '0;
    end else begin
      miss_take_q    <= taken;
      grant_accept_q <= accept;
      grant_lock_q   <= lock;
    end
  end

  assign miss_take    = miss_take_q;
  assign grant_accept = grant_accept_q;
  assign grant_lock   = grant_lock_q;

  // Pointer moves past the last bank taken
  logic [BANKS-1:0]  last_taken;

  assign last_taken = slot_valid[2] ? slot_sel[2] : (slot_valid[1] ? slot_sel[1] : slot_sel[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_mask_q <= '1;
    end else if (slot_valid[0]) begin
      for (int b = 0; b < BANKS; b++) begin
        miss_mask_q[b] <= |(last_taken & ((BANKS'(1) << b) - 1'b1));
      end
    end
  end

  // ===========================================================================
  // Slot results: allocation and write-back reservation
  // ===========================================================================

  logic [SLOTS-1:0]  slot_alloc;

  // Equal to taking accept and need_entry, but the lookup result comes in
  // last: a hit entry is the only one of its bank and set, so it merges
  // exactly when its own check passes and the bank's other checks do.
  logic [BANKS-1:0]  answer_ok;
  logic [BANKS-1:0]  alloc_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      answer_ok[b] = taken[b] && (!need_wb[b] || wb_ok[b]);
      alloc_ok[b]  = answer_ok[b] && (miss_kind[b] != MISS_STORE_FULL);
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_alloc[k] = free_avail[k] && |(slot_sel[k] & alloc_ok & ~matched);
    end
  end

  // The slot is reserved as soon as the bank leads its half, before the
  // lookup has settled, which keeps the lookup off the write-back buffer's
  // state. A reservation whose miss was refused is cancelled next cycle.
  logic [1:0]  wb_confirm;
  logic [1:0]  wb_cancel_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      wb_reserve_valid[h] = 1'b0;
      wb_confirm[h]       = 1'b0;
      wb_reserve_bank[h]  = '0;
      wb_reserve_tag[h]   = '0;
      wb_reserve_set[h]   = '0;
      for (int i = 0; i < 4; i++) begin
        wb_reserve_valid[h] = wb_reserve_valid[h] | wb_ok[4*h+i];
        wb_confirm[h]       = wb_confirm[h] | (wb_ok[4*h+i] && accept[4*h+i]);
        wb_reserve_bank[h]  = wb_reserve_bank[h] | ({2{wb_first[4*h+i]}}     & 2'(i));
        wb_reserve_tag[h]   = wb_reserve_tag[h]  | ({TAG_W{wb_first[4*h+i]}} & miss_victim_tag[4*h+i]);
        wb_reserve_set[h]   = wb_reserve_set[h]  | ({SET_W{wb_first[4*h+i]}} & miss_set[4*h+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_cancel_q <= '0;
    end else begin
      wb_cancel_q <= wb_reserve_valid & ~wb_confirm;
    end
  end

  assign wb_reserve_cancel = wb_cancel_q;

  // Per entry: which slot writes it, and what
  logic [MISS_ENTRIES-1:0][SLOTS-1:0]   alloc_source;
  logic [MISS_ENTRIES-1:0][SLOTS-1:0]   write_source;
  logic [MISS_ENTRIES-1:0]              allocate;
  logic [MISS_ENTRIES-1:0][WORDS-1:0]   write_words;
  logic [MISS_ENTRIES-1:0][WORDS-1:0]   write_ids;
  logic [MISS_ENTRIES-1:0][ID_W-1:0]    write_id;
  logic [MISS_ENTRIES-1:0][BANK_W-1:0]  write_bank;
  logic [MISS_ENTRIES-1:0][SET_W-1:0]   write_set;
  logic [MISS_ENTRIES-1:0][TAG_W-1:0]   write_tag;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic merge;
      logic load;
      logic id_source;
      merge       = hit[e] && merge_ok[e] && answer_ok[entry_bank_q[e]];
      write_words[e] = '0;
      write_id[e]    = '0;
      write_bank[e]  = '0;
      write_set[e]   = '0;
      write_tag[e]   = '0;
      load           = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        alloc_source[e][k] = free_onehot[k][e] && slot_alloc[k];
        write_source[e][k] = alloc_source[e][k] || (merge && slot_sel[k][entry_bank_q[e]]);
        // The ID only counts where its valid bit is set, so it is taken from
        // the entry's slot without waiting for the answer.
        id_source = entry_valid_q[e] ? slot_sel[k][entry_bank_q[e]] : free_onehot[k][e];
        write_words[e][slot_word[k]] = write_words[e][slot_word[k]] | write_source[e][k];
        load        = load | (write_source[e][k] && (slot_kind[k] == MISS_LOAD));
        write_id[e] = write_id[e] | ({ID_W{id_source}} & slot_id[k]);
        write_bank[e] = write_bank[e] | ({BANK_W{free_onehot[k][e]}} & slot_bank[k]);
        write_set[e]  = write_set[e]  | ({SET_W{free_onehot[k][e]}}  & slot_set[k]);
        write_tag[e]  = write_tag[e]  | ({TAG_W{free_onehot[k][e]}}  & slot_tag[k]);
      end
      allocate[e]  = |alloc_source[e];
      write_ids[e] = load ? write_words[e] : '0;
    end
  end

  // ===========================================================================
  // Fill decision
  // ===========================================================================

  logic                  fill_entry_valid;
  logic [BANK_W-1:0]     fill_entry_bank;
  logic [SET_W-1:0]      fill_entry_set;
  logic [WORDS-1:0]      fill_entry_pending;
  logic [WORDS-1:0]      fill_entry_issued;
  logic [WORDS-1:0]      fill_entry_id_valid;
  logic [ID_W-1:0]       fill_entry_id;

  always_comb begin
    fill_entry_valid    = 1'b0;
    fill_entry_bank     = '0;
    fill_entry_set      = '0;
    fill_entry_pending  = '0;
    fill_entry_issued   = '0;
    fill_entry_id_valid = '0;
    fill_entry_id       = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (fill_entry == ENTRY_W'(e)) begin
        fill_entry_valid    = entry_valid_q[e];
        fill_entry_bank     = entry_bank_q[e];
        fill_entry_set      = entry_set_q[e];
        fill_entry_pending  = pending_q[e];
        fill_entry_issued   = issued_q[e];
        fill_entry_id_valid = id_valid_q[e];
        fill_entry_id       = id_q[e][fill_word_index];
      end
    end
  end

  logic [BANKS-1:0][1:0] fill_credit_q;
  logic                  fill_match;
  logic                  fill_credit_ok;
  logic                  fill_go;
  logic                  fill_drop;
  logic                  fill_is_last;
  logic                  fill_has_id;

  assign fill_match = fill_head_valid
                   && (fill_head_tag[L2_TAG_W-1] == epoch)
                   && fill_in_range
                   && fill_entry_valid
                   && |(fill_entry_pending & fill_entry_issued & fill_word_onehot);

  assign fill_credit_ok = fill_credit_q[fill_entry_bank][fill_word_index[2]];
  assign fill_go        = fill_match && fill_credit_ok;
  assign fill_drop      = fill_head_valid && !fill_match;
  assign fill_head_pop  = fill_go || fill_drop;
  assign fill_is_last   = ~|(fill_entry_pending & ~fill_word_onehot);
  assign fill_has_id    = |(fill_entry_id_valid & fill_word_onehot);

  // One fill slot per bank half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_q <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int h = 0; h < 2; h++) begin
          if (fill_credit[b][h]) begin
            fill_credit_q[b][h] <= 1'b1;
          end else if (fill_go && (fill_entry_bank == BANK_W'(b)) && (fill_word_index[2] == 1'(h))) begin
            fill_credit_q[b][h] <= 1'b0;
          end
        end
      end
    end
  end

  // Fill and response registers
  logic [BANKS-1:0]    fill_valid_q;
  logic [SET_W-1:0]    fill_set_q;
  logic [WORD_W-1:0]   fill_word_q;
  logic [DATA_W-1:0]   fill_data_q;
  logic                fill_error_q;
  logic                fill_last_q;
  logic                fill_rsp_valid_q;
  logic [ID_W-1:0]     fill_rsp_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q     <= '0;
      fill_rsp_valid_q <= 1'b0;
      fill_error_q     <= 1'b0;
      fill_last_q      <= 1'b0;
    end else begin
      fill_error_q     <= fill_head_error;
      fill_last_q      <= fill_is_last;
      for (int b = 0; b < BANKS; b++) begin
        fill_valid_q[b] <= fill_go && (fill_entry_bank == BANK_W'(b));
      end
      fill_rsp_valid_q <= fill_go && fill_has_id;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q    <= fill_entry_set;
    fill_word_q   <= fill_word_index;
    fill_data_q   <= fill_entry_bank[0] ? fill_head_data[BEAT_W-1:DATA_W] : fill_head_data[DATA_W-1:0];
    fill_rsp_id_q <= fill_entry_id;
  end

  assign fill_valid     = fill_valid_q;
  assign fill_set       = fill_set_q;
  assign fill_word      = fill_word_q;
  assign fill_data      = fill_data_q;
  assign fill_error     = fill_error_q;
  assign fill_last      = fill_last_q;
  assign fill_rsp_valid = fill_rsp_valid_q;
  assign fill_rsp_id    = fill_rsp_id_q;
  assign fill_rsp_data  = fill_data_q;

  // Error log
  logic fill_info_valid;

  assign fill_info_valid = fill_in_range && fill_entry_valid;
  assign log_stale = fill_drop;
  assign log_valid = (fill_go && fill_head_error) || (fill_drop && log_stale_enable);
  assign log_info  = {fill_drop,
                      fill_word_index,
                      fill_info_valid ? fill_entry_set  : SET_W'(0),
                      fill_info_valid ? fill_entry_bank : BANK_W'(0),
                      (fill_match && fill_has_id) ? fill_entry_id : ID_W'(0)};

  // ===========================================================================
  // L2 request: select, then check against the write-back buffer
  // ===========================================================================

  logic [ENTRY_W-1:0]        req_pointer_q;
  logic [MISS_ENTRIES-1:0]   candidate;
  logic [MISS_ENTRIES-1:0]   candidate_ahead;
  logic [MISS_ENTRIES-1:0]   chosen_onehot;
  logic [ENTRY_W-1:0]        chosen_entry;
  logic [WORDS-1:0]          chosen_open;
  logic [WORD_W-1:0]         chosen_word;
  logic [BANK_W-1:0]         chosen_bank;
  logic [SET_W-1:0]          chosen_set;
  logic [TAG_W-1:0]          chosen_tag;

  always_comb begin
    logic [MISS_ENTRIES-1:0] pick;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      candidate[e]       = entry_valid_q[e] && |(pending_q[e] & ~issued_q[e]);
      candidate_ahead[e] = candidate[e] && (ENTRY_W'(e) >= req_pointer_q);
    end
    pick          = (|candidate_ahead) ? candidate_ahead : candidate;
    chosen_onehot = pick & (~pick + 1'b1);
    chosen_entry  = '0;
    chosen_open   = '0;
    chosen_bank   = '0;
    chosen_set    = '0;
    chosen_tag    = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      chosen_entry = chosen_entry | ({ENTRY_W{chosen_onehot[e]}} & ENTRY_W'(e));
      chosen_open  = chosen_open  | ({WORDS{chosen_onehot[e]}}   & pending_q[e] & ~issued_q[e]);
      chosen_bank  = chosen_bank  | ({BANK_W{chosen_onehot[e]}}  & entry_bank_q[e]);
      chosen_set   = chosen_set   | ({SET_W{chosen_onehot[e]}}   & entry_set_q[e]);
      chosen_tag   = chosen_tag   | ({TAG_W{chosen_onehot[e]}}   & entry_tag_q[e]);
    end
    chosen_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (chosen_open[w]) begin
        chosen_word = WORD_W'(w);
      end
    end
  end

  logic                      check_valid_q;
  logic [ENTRY_W-1:0]        check_entry_q;
  logic [WORD_W-1:0]         check_word_q;
  logic [WORD_ADDR_W-1:0]    check_addr_q;
  logic                      check_advance;
  logic                      select;

  assign check_advance = !check_valid_q || req_hold || req_ready;
  assign select        = (|candidate) && check_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      req_pointer_q <= '0;
    end else if (check_advance) begin
      check_valid_q <= select;
      if (select) begin
        req_pointer_q <= (32'(chosen_entry) == MISS_ENTRIES - 1) ? '0 : chosen_entry + 1'b1;
      end
    end
  end

  // The check address is reset because it drives the write-back hold
  // compare, whose result picks the request register's next value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_entry_q <= '0;
      check_word_q  <= '0;
      check_addr_q  <= '0;
    end else if (select) begin
      check_entry_q <= chosen_entry;
      check_word_q  <= chosen_word;
      check_addr_q  <= {chosen_tag, chosen_set, chosen_word, chosen_bank};
    end
  end

  assign req_valid = check_valid_q && !req_hold;
  assign req_addr  = check_addr_q;
  assign req_tag   = {epoch, check_entry_q, check_word_q};

  // ===========================================================================
  // Entry state update
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      pending_q     <= '0;
      issued_q      <= '0;
      id_valid_q    <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        logic [WORDS-1:0] pending_next;
        logic [WORDS-1:0] issued_next;
        logic [WORDS-1:0] id_valid_next;
        logic [WORDS-1:0] filled;
        logic [WORDS-1:0] selected;
        logic [WORDS-1:0] held;

        filled   = (fill_go && fill_entry_onehot[e]) ? fill_word_onehot : '0;
        selected = '0;
        held     = '0;
        if (select && chosen_onehot[e]) begin
          selected[chosen_word] = 1'b1;
        end
        if (check_valid_q && req_hold && (check_entry_q == ENTRY_W'(e))) begin
          held[check_word_q] = 1'b1;
        end

        if (allocate[e]) begin
          pending_next  = write_words[e];
          issued_next   = '0;
          id_valid_next = write_ids[e];
        end else begin
          pending_next  = pending_q[e] | write_words[e];
          issued_next   = issued_q[e];
          id_valid_next = id_valid_q[e] | write_ids[e];
        end

        pending_q[e]  <= pending_next & ~filled;
        issued_q[e]   <= (issued_next & ~filled & ~held) | selected;
        id_valid_q[e] <= id_valid_next & ~filled;

        if (allocate[e]) begin
          entry_valid_q[e] <= 1'b1;
        end else if (fill_go && fill_entry_onehot[e] && fill_is_last) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // Sector and return IDs. A free entry or an unused ID loads every cycle and
  // holds once its valid bit is set, which keeps the late answer logic off the
  // clock gate enables.
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic sector_clk;

    ilex_clock_gate u_sector_gate (
      .clk       (clk),
      .enable    (!entry_valid_q[e]),
      .scan_en   (scan_en),
      .gated_clk (sector_clk)
    );

    logic [BANK_W-1:0]  bank_q;
    logic [SET_W-1:0]   set_q;
    logic [TAG_W-1:0]   tag_q;

    always_ff @(posedge sector_clk) begin
      bank_q <= write_bank[e];
      set_q  <= write_set[e];
      tag_q  <= write_tag[e];
    end

    assign entry_bank_q[e] = bank_q;
    assign entry_set_q[e]  = set_q;
    assign entry_tag_q[e]  = tag_q;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic id_clk;

      ilex_clock_gate u_id_gate (
        .clk       (clk),
        .enable    (!id_valid_q[e][w]),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
      );

      logic [ID_W-1:0] word_id_q;

      always_ff @(posedge id_clk) begin
        word_id_q <= write_id[e];
      end

      assign id_q[e][w] = word_id_q;
    end
  end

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
    logic [MISS_ENTRIES-1:0] bank_hits;
    logic                    tag_agrees;

    always_comb begin
      tag_agrees = 1'b1;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        bank_hits[e] = hit[e] && (entry_bank_q[e] == BANK_W'(b));
        if (bank_hits[e] && (entry_tag_q[e] != miss_tag[b])) begin
          tag_agrees = 1'b0;
        end
      end
    end

    one_entry_per_set : assert property (
      @(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
      (bank_hits & (bank_hits - 1'b1)) == '0);

    entry_holds_offered_sector : assert property (
      @(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
      !taken[b] || tag_agrees);

    full_store_never_merges : assert property (
      @(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1))
      !(matched[b] && taken[b] && (miss_kind[b] == MISS_STORE_FULL)));
  end

endmodule
