// -----------------------------------------------------------------------------
// ilex_ref_model.sv : reference model and checker at the cache ports
// -----------------------------------------------------------------------------

module ilex_ref_model #(
  parameter int TAG_W        = 8,
  parameter int MISS_ENTRIES = 16
) (
  input logic              clk,
  input logic              rst_n,
  input logic              ring_clk,
  input logic              ring_rst_n,

  input logic              ls_ld0_valid,
  input logic              ls_ld0_ready,
  input logic [36:0]       ls_ld0_addr,
  input logic [7:0]        ls_ld0_id,
  input logic              ls_ld1_valid,
  input logic              ls_ld1_ready,
  input logic [36:0]       ls_ld1_addr,
  input logic [7:0]        ls_ld1_id,
  input logic              ls_st_valid,
  input logic              ls_st_ready,
  input logic [36:0]       ls_st_addr,
  input logic [7:0]        ls_st_be,
  input logic [63:0]       ls_st_data,
  input logic [7:0]        ls_st_id,
  input logic              ls_rsp0_valid,
  input logic [63:0]       ls_rsp0_data,
  input logic [7:0]        ls_rsp0_id,
  input logic              ls_rsp1_valid,
  input logic [63:0]       ls_rsp1_data,
  input logic [7:0]        ls_rsp1_id,

  input logic              l2_req_valid,
  input logic              l2_req_ready,
  input logic [36:0]       l2_req_addr,
  input logic [TAG_W-1:0]  l2_req_tag,
  input logic              l2_req_idle,
  input logic              l2_fill_valid,
  input logic              l2_fill_ready,
  input logic [TAG_W-1:0]  l2_fill_tag,
  input logic [127:0]      l2_fill_data,
  input logic              l2_fill_error,
  input logic              l2_wb_valid,
  input logic              l2_wb_ready,
  input logic [35:0]       l2_wb_addr,
  input logic [127:0]      l2_wb_data,
  input logic [15:0]       l2_wb_mask,

  input logic              ring_in_valid,
  input logic              ring_in_ready,
  input logic [40:0]       ring_in_frame,
  input logic              ring_out_valid,
  input logic              ring_out_ready,
  input logic [40:0]       ring_out_frame
);

  import ilex_tb_pkg::*;

  // Cycles of an asserted reset before the logic behind the ports must be in reset
  localparam int CORE_GRACE = 6;
  localparam int RING_GRACE = 6;

  // Sweep of 64 sets after a core reset
  localparam int SWEEP_CYCLES = 64;

  localparam int WB_SLOTS_PER_HALF = 16;

  // ===========================================================================
  // State
  // ===========================================================================

  longint      cycle;
  longint      ring_cycle;
  int          errors;
  int          ring_errors;
  string       section;

  // Memory image: every value a word has taken since the last core reset,
  // entry 0 being the value L2 held then
  logic [63:0] history        [logic [36:0]][$];
  int          l2_version     [logic [36:0]];
  int          seen_version   [logic [36:0]];
  logic [63:0] poison         [logic [36:0]][$];
  bit          touched        [logic [33:0]];

  // Loads in flight, by ID
  bit          live           [256];
  logic [36:0] live_addr      [256];
  logic [63:0] live_data      [256];
  int          live_version   [256];
  bit          live_alt       [256];
  logic [63:0] live_alt_data  [256];
  longint      live_cycle     [256];
  int          live_count;

  // L2 reads by tag, and the core reset generation each was issued in
  logic [36:0] read_addr      [int][$];
  int          read_gen       [int][$];
  int          reads_of_word  [logic [36:0]];

  // Core reset tracking
  int          generation;
  int          reset_cycles;
  bit          in_reset;
  longint      reset_end_cycle;
  bit          idle_seen;
  bit          ports_opened;
  bit          nothing_accepted;
  bit          epoch_known;
  logic        epoch;
  longint      epoch_hold_until;

  // Handshake hold checks
  bit          req_waiting;
  logic [36:0] req_waiting_addr;
  logic [TAG_W-1:0] req_waiting_tag;
  bit          wb_waiting;
  logic [35:0] wb_waiting_addr;
  logic [127:0] wb_waiting_data;
  logic [15:0] wb_waiting_mask;

  // Counters read by the test
  longint      loads_accepted;
  longint      stores_accepted;
  longint      responses;
  longint      wb_beats;
  longint      wb_beats_before_store;
  longint      reads_accepted;
  longint      fills_accepted;
  longint      error_fills;
  longint      stale_fills;
  longint      unsolicited_fills;
  logic [TAG_W-1:0] last_read_tag;
  longint      poison_returned;
  int          last_latency;
  int          min_latency;
  int          max_latency;
  longint      last_response_cycle;

  // Tag words upset by the bench, by bank and set. A parity-only upset
  // leaves the tag and state as written.
  bit          upset_live     [8][64];
  logic [24:0] upset_tag_of   [8][64];
  bit          upset_parity   [8][64];

  // Parity errors predicted at lookups, in order, for the ring side
  int          parity_station [$];
  logic [6:0]  parity_info    [$];
  longint      parity_cycle   [$];
  longint      parity_errors;

  // Ring register model
  logic        top_control;
  logic [1:0]  pair_control   [4];
  logic [1:0]  pair_status    [4];
  logic [6:0]  pair_info      [4];
  logic [6:0]  pair_info_care [4];
  longint      pair_info_at   [4];
  bit          pair_logged    [4];
  int          pair_count     [4];
  int          parity_taken;
  bit          top_clean;
  logic [40:0] ring_expect    [$];
  logic [31:0] ring_care      [$];
  int          ring_reset_cycles;
  bit          ring_window;
  bit          ring_out_waiting;
  logic [40:0] ring_out_waiting_frame;
  longint      ring_frames_checked;

  initial begin
    cycle                 = 0;
    ring_cycle            = 0;
    errors                = 0;
    ring_errors           = 0;
    section               = "power-up";
    live_count            = 0;
    generation            = 0;
    reset_cycles          = 0;
    in_reset              = 1'b1;
    reset_end_cycle       = 0;
    idle_seen             = 1'b0;
    ports_opened          = 1'b0;
    nothing_accepted      = 1'b1;
    epoch_known           = 1'b0;
    epoch                 = 1'b0;
    epoch_hold_until      = 0;
    req_waiting           = 1'b0;
    req_waiting_addr      = '0;
    req_waiting_tag       = '0;
    wb_waiting            = 1'b0;
    wb_waiting_addr       = '0;
    wb_waiting_data       = '0;
    wb_waiting_mask       = '0;
    loads_accepted        = 0;
    stores_accepted       = 0;
    responses             = 0;
    wb_beats              = 0;
    wb_beats_before_store = 0;
    reads_accepted        = 0;
    fills_accepted        = 0;
    error_fills           = 0;
    stale_fills           = 0;
    unsolicited_fills     = 0;
    last_read_tag         = '0;
    poison_returned       = 0;
    last_latency          = 0;
    min_latency           = 1 << 30;
    max_latency           = 0;
    last_response_cycle   = 0;
    top_control           = 1'b1;
    top_clean             = 1'b1;
    ring_reset_cycles     = 0;
    ring_window           = 1'b1;
    ring_out_waiting      = 1'b0;
    ring_out_waiting_frame = '0;
    ring_frames_checked   = 0;
    parity_errors         = 0;
    parity_taken          = 0;
    for (int i = 0; i < 4; i++) begin
      pair_control[i] = 2'b11;
    end
    clear_pair_registers();
    for (int b = 0; b < 8; b++) begin
      for (int set = 0; set < 64; set++) begin
        upset_live[b][set]   = 1'b0;
        upset_tag_of[b][set] = '0;
        upset_parity[b][set] = 1'b0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      live[i]          = 1'b0;
      live_addr[i]     = '0;
      live_data[i]     = '0;
      live_version[i]  = 0;
      live_alt[i]      = 1'b0;
      live_alt_data[i] = '0;
      live_cycle[i]    = 0;
    end
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d [%s] %s", cycle, section, message);
    end
  endtask

  // The ring domain keeps its own count, so no variable has two writers
  task automatic ring_fail(input string message);
    ring_errors = ring_errors + 1;
    if (ring_errors <= 40) begin
      $display("ERROR ring cycle %0d [%s] %s", ring_cycle, section, message);
    end
  endtask

  function automatic int total_errors();
    return errors + ring_errors;
  endfunction

  // ===========================================================================
  // Memory image
  // ===========================================================================

  function automatic int top_version(input logic [36:0] w);
    return history.exists(w) ? history[w].size() - 1 : 0;
  endfunction

  function automatic logic [63:0] version_value(input logic [36:0] w, input int v);
    return history.exists(w) ? history[w][v] : l2_initial(w);
  endfunction

  function automatic logic [63:0] current(input logic [36:0] w);
    return version_value(w, top_version(w));
  endfunction

  function automatic int l2_ver(input logic [36:0] w);
    return l2_version.exists(w) ? l2_version[w] : 0;
  endfunction

  function automatic int seen_ver(input logic [36:0] w);
    return seen_version.exists(w) ? seen_version[w] : 0;
  endfunction

  // What L2 must hold for a word once every dirty copy has been written back
  function automatic bit l2_up_to_date(input logic [36:0] w);
    return l2_ver(w) == top_version(w);
  endfunction

  task automatic apply_store(input logic [36:0] w, input logic [7:0] be, input logic [63:0] data);
    logic [63:0] next_value;
    next_value = merge_bytes(current(w), data, be);
    if (!history.exists(w)) begin
      history[w].push_back(l2_initial(w));
    end
    history[w].push_back(next_value);
    touched[sector_of(w)] = 1'b1;
  endtask

  // Sets and banks that hold stored data, as {set, bank}
  logic [8:0]  flush_targets [$];
  logic [36:0] word_list [$];

  task automatic prepare_flush();
    logic [33:0] sector;
    bit          listed [logic [8:0]];
    flush_targets.delete();
    if (touched.first(sector) != 0) begin
      do begin
        if (!listed.exists(sector[8:0])) begin
          listed[sector[8:0]] = 1'b1;
          flush_targets.push_back(sector[8:0]);
        end
      end while (touched.next(sector) != 0);
    end
    touched.delete();
  endtask

  task automatic list_words();
    logic [36:0] w;
    word_list.delete();
    if (history.first(w) != 0) begin
      do begin
        word_list.push_back(w);
      end while (history.next(w) != 0);
    end
  endtask

  // Dirty data is lost at a core reset: the image falls back to L2
  task automatic resync_to_l2();
    logic [36:0] w;
    logic [63:0] base;
    if (history.first(w) != 0) begin
      do begin
        base = history[w][l2_ver(w)];
        history[w].delete();
        history[w].push_back(base);
      end while (history.next(w) != 0);
    end
    l2_version.delete();
    seen_version.delete();
    reads_of_word.delete();
    poison.delete();
    touched.delete();
    for (int i = 0; i < 256; i++) begin
      live[i] = 1'b0;
    end
    live_count = 0;
  endtask

  // ===========================================================================
  // Tag parity
  // ===========================================================================

  // The bench has flipped one bit of the tag word holding the sector of w
  task automatic note_upset(input logic [36:0] w, input bit parity_only);
    upset_live[w[2:0]][w[11:6]]   = 1'b1;
    upset_tag_of[w[2:0]][w[11:6]] = w[36:12];
    upset_parity[w[2:0]][w[11:6]] = parity_only;
  endtask

  // Words of a sector fall back to what L2 holds
  task automatic drop_sector(input logic [24:0] tag, input logic [5:0] set, input logic [2:0] bank);
    logic [36:0] w;
    for (int word = 0; word < 8; word++) begin
      w = {tag, set, 3'(word), bank};
      if (history.exists(w)) begin
        while (history[w].size() > l2_ver(w) + 1) begin
          void'(history[w].pop_back());
        end
      end
      if (seen_ver(w) > l2_ver(w)) begin
        seen_version[w] = l2_ver(w);
      end
    end
  endtask

  // A request about to look up the set of w. With the bank's check enabled
  // an upset word is logged and taken as invalid: the sector misses with no
  // victim, so its dirty words are lost, and the set takes a good tag word.
  task automatic tag_lookup(input logic [36:0] w);
    int          bank;
    int          set;
    int          station;
    bank    = int'(w[2:0]);
    set     = int'(w[11:6]);
    station = bank / 2 + 1;
    if (!upset_live[bank][set]) begin
      return;
    end
    if (pair_control[station-1][bank%2]) begin
      parity_station.push_back(station);
      parity_info.push_back({w[11:6], w[0]});
      parity_cycle.push_back(cycle);
      parity_errors = parity_errors + 1;
      drop_sector(upset_tag_of[bank][set], w[11:6], w[2:0]);
      upset_live[bank][set] = 1'b0;
    end else if (!upset_parity[bank][set]) begin
      fail($sformatf("bank %0d set %0d looked up with a tag or state bit upset and its check disabled, which this model does not predict",
                     bank, set));
      upset_live[bank][set] = 1'b0;
    end else if (w[36:12] != upset_tag_of[bank][set]) begin
      upset_live[bank][set] = 1'b0;
    end
  endtask

  // ===========================================================================
  // Core clock domain
  // ===========================================================================

  task automatic accept_load(input int port, input logic [36:0] w, input logic [7:0] id);
    if (live[id]) begin
      fail($sformatf("load port %0d accepted ID %02h while that ID is in flight", port, id));
    end
    live[id]          = 1'b1;
    live_addr[id]     = w;
    live_data[id]     = current(w);
    live_version[id]  = top_version(w);
    live_alt[id]      = 1'b0;
    live_alt_data[id] = '0;
    live_cycle[id]    = cycle;
    live_count        = live_count + 1;
    loads_accepted    = loads_accepted + 1;
  endtask

  task automatic check_response(input int port, input logic [7:0] id, input logic [63:0] data);
    logic [36:0] w;
    int          latency;
    bit          matched;
    responses = responses + 1;
    if (^id === 1'bx || !live[id]) begin
      fail($sformatf("ls_rsp%0d gives ID %02h, which no load in flight has", port, id));
      return;
    end
    w       = live_addr[id];
    matched = 1'b0;
    if (data === live_data[id]) begin
      matched = 1'b1;
      if (seen_ver(w) < live_version[id]) begin
        seen_version[w] = live_version[id];
      end
    end else if (live_alt[id] && data === live_alt_data[id]) begin
      matched = 1'b1;
      if (seen_ver(w) < live_version[id] + 1) begin
        seen_version[w] = live_version[id] + 1;
      end
    end else if (poison.exists(w)) begin
      for (int k = 0; k < poison[w].size(); k++) begin
        if (!matched && data === poison[w][k]) begin
          matched = 1'b1;
          poison[w].delete(k);
          poison_returned = poison_returned + 1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("ls_rsp%0d ID %02h word %010h (accepted cycle %0d): expected %016h, seen %016h",
                     port, id, w, live_cycle[id], live_data[id], data));
    end
    latency = int'(cycle - live_cycle[id]);
    last_latency        = latency;
    last_response_cycle = cycle;
    if (latency < min_latency) begin
      min_latency = latency;
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    live[id]   = 1'b0;
    live_count = live_count - 1;
  endtask

  task automatic accept_read(input logic [36:0] w, input logic [TAG_W-1:0] tag);
    int key;
    key = int'(tag);
    reads_accepted = reads_accepted + 1;
    last_read_tag  = tag;
    if (tag[2:0] != w[5:3]) begin
      fail($sformatf("l2_req_tag %0h does not carry the word %0d of address %010h", tag, w[5:3], w));
    end
    if (epoch_known && tag[TAG_W-1] !== epoch) begin
      fail($sformatf("l2_req_tag %0h has epoch %0b, expected %0b", tag, tag[TAG_W-1], epoch));
    end
    if (!epoch_known && cycle > epoch_hold_until) begin
      epoch_known = 1'b1;
      epoch       = tag[TAG_W-1];
    end
    if (l2_ver(w) < seen_ver(w)) begin
      fail($sformatf("read of word %010h while the cache still holds newer data: L2 has version %0d, a load returned version %0d",
                     w, l2_ver(w), seen_ver(w)));
    end
    if (!in_reset) begin
      if (reads_of_word.exists(w) && reads_of_word[w] > 0) begin
        fail($sformatf("word %010h requested from L2 again while its first read is out", w));
      end
      reads_of_word[w] = reads_of_word.exists(w) ? reads_of_word[w] + 1 : 1;
    end
    read_addr[key].push_back(w);
    read_gen[key].push_back(in_reset ? -1 : generation);
  endtask

  task automatic accept_fill(input logic [TAG_W-1:0] tag, input logic [127:0] data, input logic error);
    int          key;
    logic [36:0] w;
    int          issued;
    key = int'(tag);
    fills_accepted = fills_accepted + 1;
    if (!read_addr.exists(key) || read_addr[key].size() == 0) begin
      unsolicited_fills = unsolicited_fills + 1;
      stale_fills       = stale_fills + 1;
      top_clean         = 1'b0;
      return;
    end
    w      = read_addr[key].pop_front();
    issued = read_gen[key].pop_front();
    if (issued != generation || in_reset) begin
      stale_fills = stale_fills + 1;
      top_clean   = 1'b0;
    end else if (reads_of_word.exists(w) && reads_of_word[w] > 0) begin
      reads_of_word[w] = reads_of_word[w] - 1;
    end
    if (error) begin
      error_fills = error_fills + 1;
      top_clean   = 1'b0;
      poison[w].push_back(w[0] ? data[127:64] : data[63:0]);
    end
  endtask

  task automatic accept_wb(input logic [35:0] addr, input logic [127:0] data, input logic [15:0] mask);
    logic [36:0] w;
    logic [63:0] value;
    int          found;
    wb_beats = wb_beats + 1;
    if (stores_accepted == 0) begin
      wb_beats_before_store = wb_beats_before_store + 1;
    end
    if (mask == 16'h00FF) begin
      w     = {addr, 1'b0};
      value = data[63:0];
    end else if (mask == 16'hFF00) begin
      w     = {addr, 1'b1};
      value = data[127:64];
    end else begin
      fail($sformatf("write-back beat to %09h has mask %04h, not one whole word", addr, mask));
      return;
    end
    found = -1;
    for (int v = top_version(w); v > l2_ver(w) && found < 0; v--) begin
      if (history[w][v] === value) begin
        found = v;
      end
    end
    if (found < 0) begin
      fail($sformatf("write-back of word %010h carries %016h, which is no stored value newer than L2's (version %0d of %0d, current %016h)",
                     w, value, l2_ver(w), top_version(w), current(w)));
    end else begin
      l2_version[w] = found;
    end
  endtask

  // Per-cycle checks
  always @(posedge clk) begin
    logic        ports_ready;

    cycle = cycle + 1;

    // Both resets together clear the epoch; a ring reset alone keeps it. The
    // order of clear and toggle under both is not given, so it is learnt again.
    if (ring_rst_n !== 1'b1 && (rst_n !== 1'b1 || in_reset)) begin
      epoch_known      = 1'b0;
      epoch_hold_until = cycle + 16;
    end

    // Core reset
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset   = 1'b1;
        generation = generation + 1;
      end
      reset_cycles = reset_cycles + 1;
      if (reset_cycles == CORE_GRACE) begin
        resync_to_l2();
        if (epoch_known) begin
          epoch = ~epoch;
        end
      end
      if (reset_cycles > CORE_GRACE) begin
        if (ls_ld0_ready !== 1'b0 || ls_ld1_ready !== 1'b0 || ls_st_ready !== 1'b0) begin
          fail("a load-store port is ready during core reset");
        end
        if (ls_rsp0_valid !== 1'b0 || ls_rsp1_valid !== 1'b0) begin
          fail("a load response during core reset");
        end
        if (l2_req_valid !== 1'b0 || l2_wb_valid !== 1'b0) begin
          fail("l2_req_valid or l2_wb_valid high during core reset");
        end
      end
    end else if (in_reset) begin
      in_reset         = 1'b0;
      reset_cycles     = 0;
      reset_end_cycle  = cycle;
      idle_seen        = 1'b0;
      ports_opened     = 1'b0;
      nothing_accepted = 1'b1;
    end

    if (!in_reset && reset_end_cycle > 0) begin
      ports_ready = ls_ld0_ready | ls_ld1_ready | ls_st_ready;

      // Control outputs known once the reset has acted
      if ($isunknown({ls_ld0_ready, ls_ld1_ready, ls_st_ready, ls_rsp0_valid, ls_rsp1_valid,
                      l2_req_valid, l2_fill_ready, l2_wb_valid})) begin
        fail("a control output of the core clock domain is unknown");
      end

      // Ready stays low through the sweep and until l2_req_idle has been high
      if (!ports_opened && ports_ready === 1'b1) begin
        if (cycle - reset_end_cycle < longint'(SWEEP_CYCLES)) begin
          fail($sformatf("a port is ready %0d cycles after the core reset, before the tag sweep can be done",
                         cycle - reset_end_cycle));
        end
        if (!idle_seen) begin
          fail("a port is ready after the core reset before l2_req_idle has been high");
        end
        ports_opened = 1'b1;
      end
      if (l2_req_idle === 1'b1) begin
        idle_seen = 1'b1;
      end

      // Nothing moves to L2 before the first request after a reset
      if (nothing_accepted && (l2_req_valid === 1'b1 || l2_wb_valid === 1'b1)) begin
        fail("L2 request or write-back before any load or store was accepted after the reset");
      end

      // Valid and payload held until the transfer
      if (req_waiting && (l2_req_valid !== 1'b1 || l2_req_addr !== req_waiting_addr || l2_req_tag !== req_waiting_tag)) begin
        fail("l2_req_ changed before it was accepted");
      end
      if (wb_waiting && (l2_wb_valid !== 1'b1 || l2_wb_addr !== wb_waiting_addr ||
                         l2_wb_data !== wb_waiting_data || l2_wb_mask !== wb_waiting_mask)) begin
        fail("l2_wb_ changed before it was accepted");
      end
    end

    // Outputs mean nothing before the first reset has acted
    if (reset_end_cycle > 0 || reset_cycles > CORE_GRACE) begin
      transfers();
    end
  end

  task automatic transfers();
    bit          st_accepted;
    logic [36:0] st_addr;

    // Write-back beats first, as L2 applies them before a read of the same cycle
    if (l2_wb_valid === 1'b1 && l2_wb_ready === 1'b1) begin
      accept_wb(l2_wb_addr, l2_wb_data, l2_wb_mask);
    end

    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      accept_read(l2_req_addr, l2_req_tag);
    end

    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1) begin
      accept_fill(l2_fill_tag, l2_fill_data, l2_fill_error);
    end

    // Responses of this cycle
    if (ls_rsp0_valid === 1'b1) begin
      check_response(0, ls_rsp0_id, ls_rsp0_data);
    end
    if (ls_rsp1_valid === 1'b1) begin
      check_response(1, ls_rsp1_id, ls_rsp1_data);
    end

    // Loads see the memory before a store of the same cycle, or after it
    st_accepted = (ls_st_valid === 1'b1 && ls_st_ready === 1'b1);
    st_addr     = ls_st_addr;

    // Tag parity of this cycle's sets
    if (ls_ld0_valid === 1'b1 && ls_ld0_ready === 1'b1) begin
      tag_lookup(ls_ld0_addr);
    end
    if (ls_ld1_valid === 1'b1 && ls_ld1_ready === 1'b1) begin
      tag_lookup(ls_ld1_addr);
    end
    if (st_accepted) begin
      tag_lookup(st_addr);
    end
    if (ls_ld0_valid === 1'b1 && ls_ld0_ready === 1'b1) begin
      accept_load(0, ls_ld0_addr, ls_ld0_id);
      nothing_accepted = 1'b0;
    end
    if (ls_ld1_valid === 1'b1 && ls_ld1_ready === 1'b1) begin
      accept_load(1, ls_ld1_addr, ls_ld1_id);
      nothing_accepted = 1'b0;
    end
    if (st_accepted) begin
      if (ls_st_be == 8'h00) begin
        fail("store with no byte enable offered by the bench");
      end
      apply_store(st_addr, ls_st_be, ls_st_data);
      stores_accepted  = stores_accepted + 1;
      nothing_accepted = 1'b0;
      for (int p = 0; p < 2; p++) begin
        logic [7:0]  load_id;
        logic [36:0] load_addr;
        bit          load_taken;
        load_taken = (p == 0) ? (ls_ld0_valid === 1'b1 && ls_ld0_ready === 1'b1)
                              : (ls_ld1_valid === 1'b1 && ls_ld1_ready === 1'b1);
        load_id    = (p == 0) ? ls_ld0_id : ls_ld1_id;
        load_addr  = (p == 0) ? ls_ld0_addr : ls_ld1_addr;
        if (load_taken && load_addr == st_addr) begin
          live_alt[load_id]      = 1'b1;
          live_alt_data[load_id] = current(st_addr);
        end
      end
    end

    req_waiting      = (rst_n === 1'b1) && l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    req_waiting_addr = l2_req_addr;
    req_waiting_tag  = l2_req_tag;
    wb_waiting       = (rst_n === 1'b1) && l2_wb_valid === 1'b1 && l2_wb_ready !== 1'b1;
    wb_waiting_addr  = l2_wb_addr;
    wb_waiting_data  = l2_wb_data;
    wb_waiting_mask  = l2_wb_mask;
  endtask

  // ===========================================================================
  // Ring register model
  // ===========================================================================

  task automatic ring_read(input int station, input logic [3:0] register,
                           inout logic [31:0] data, inout logic [31:0] care);
    data = 32'd0;
    if (station == 0) begin
      case (register)
        REG_INFO:      data = {8'h00, 8'h01, 8'(WB_SLOTS_PER_HALF), 8'(MISS_ENTRIES)};
        REG_CONTROL:   data = {31'd0, top_control};
        REG_STATUS,
        REG_ERR_INFO,
        REG_ERR_COUNT: care = top_clean ? 32'hFFFF_FFFF : 32'd0;
        default:       data = 32'd0;
      endcase
    end else begin
      case (register)
        REG_INFO:      data = {16'h0000, 8'h02, 8'h02};
        REG_CONTROL:   data = {30'd0, pair_control[station-1]};
        REG_STATUS:    data = {30'd0, pair_status[station-1]};
        REG_ERR_INFO:  begin
          data = {25'd0, pair_info[station-1]};
          if (pair_status[station-1] != 2'b00) begin
            care = {25'h1FF_FFFF, pair_info_care[station-1]};
          end else if (pair_logged[station-1]) begin
            care = 32'd0;
          end
        end
        REG_ERR_COUNT: data = 32'(pair_count[station-1]);
        default:       data = 32'd0;
      endcase
    end
  endtask

  task automatic clear_pair_registers();
    for (int i = 0; i < 4; i++) begin
      pair_status[i]     = 2'b00;
      pair_info[i]       = '0;
      pair_info_care[i]  = '1;
      pair_info_at[i]    = -1;
      pair_logged[i]     = 1'b0;
      pair_count[i]      = 0;
    end
  endtask

  // Predicted parity errors reach the ring registers. The bench leaves time
  // for the crossing before it reads them.
  task automatic take_parity_errors();
    int         s;
    logic [6:0] info;
    while (parity_taken < parity_station.size()) begin
      s    = parity_station[parity_taken] - 1;
      info = parity_info[parity_taken];
      if (pair_status[s] == 2'b00) begin
        pair_info[s]       = info;
        pair_info_care[s]  = '1;
        pair_info_at[s]    = parity_cycle[parity_taken];
      end else if (pair_info_at[s] == parity_cycle[parity_taken]) begin
        // Lookups of one cycle in both banks: either may be taken first
        pair_info_care[s] = pair_info_care[s] & ~(pair_info[s] ^ info);
      end
      pair_logged[s] = 1'b1;
      pair_status[s] = pair_status[s] | (2'b01 << info[0]);
      if (pair_count[s] < 32'h0000_FFFF) begin
        pair_count[s] = pair_count[s] + 1;
      end
      parity_taken = parity_taken + 1;
    end
  endtask

  task automatic ring_write(input int station, input logic [3:0] register, input logic [31:0] data);
    if (station == 0 && register == REG_CONTROL) begin
      top_control = data[0];
    end
    if (station > 0 && register == REG_CONTROL) begin
      pair_control[station-1] = data[1:0];
    end
    if (station > 0 && register == REG_STATUS) begin
      pair_status[station-1] = pair_status[station-1] & ~data[1:0];
      pair_count[station-1]  = 0;
    end
  endtask

  task automatic ring_walk(input logic [40:0] frame_in, output logic [40:0] frame_out, output logic [31:0] care);
    logic [1:0]  command;
    logic [2:0]  hop;
    logic [3:0]  register;
    logic [31:0] data;
    command  = frame_in[40:39];
    hop      = frame_in[38:36];
    register = frame_in[35:32];
    data     = frame_in[31:0];
    care     = 32'hFFFF_FFFF;
    for (int s = 0; s < STATIONS; s++) begin
      if (command == CMD_READ || command == CMD_WRITE) begin
        if (hop == 3'd0) begin
          if (command == CMD_READ) begin
            ring_read(s, register, data, care);
          end else begin
            ring_write(s, register, data);
          end
          command = CMD_DONE;
        end else begin
          hop = hop - 3'd1;
        end
      end
    end
    frame_out = {command, hop, register, data};
  endtask

  always @(posedge ring_clk) begin
    logic [40:0] expected;
    logic [31:0] care;

    ring_cycle = ring_cycle + 1;

    take_parity_errors();

    if (ring_rst_n !== 1'b1) begin
      ring_reset_cycles = ring_reset_cycles + 1;
      ring_window       = 1'b1;
      ring_expect.delete();
      ring_care.delete();
      top_control = 1'b1;
      for (int i = 0; i < 4; i++) begin
        pair_control[i] = 2'b11;
      end
      clear_pair_registers();
      parity_taken = parity_station.size();
      if (ring_reset_cycles > RING_GRACE && ring_in_ready !== 1'b0) begin
        ring_fail("ring_in_ready is high during ring reset");
      end
    end else begin
      ring_reset_cycles = 0;
      if ($isunknown({ring_in_ready, ring_out_valid}) && !ring_window) begin
        ring_fail("a ring control output is unknown");
      end
      if (ring_out_waiting && (ring_out_valid !== 1'b1 || ring_out_frame !== ring_out_waiting_frame)) begin
        ring_fail("ring_out_ changed before it was accepted");
      end
      if (ring_in_ready === 1'b1) begin
        ring_window = 1'b0;
      end
    end

    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      if (ring_rst_n !== 1'b1) begin
        ring_fail("ring frame accepted during ring reset");
      end
      ring_walk(ring_in_frame, expected, care);
      ring_expect.push_back(expected);
      ring_care.push_back(care);
    end

    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (ring_expect.size() == 0) begin
        if (!ring_window) begin
          ring_fail($sformatf("ring_out gives frame %011h that no sent frame explains", ring_out_frame));
        end
      end else begin
        expected = ring_expect.pop_front();
        care     = ring_care.pop_front();
        ring_frames_checked = ring_frames_checked + 1;
        if (ring_out_frame[40:32] !== expected[40:32] ||
            ((ring_out_frame[31:0] ^ expected[31:0]) & care) !== 32'd0) begin
          ring_fail($sformatf("ring_out frame %011h, expected %011h (data mask %08h)", ring_out_frame, expected, care));
        end
      end
    end

    ring_out_waiting       = (ring_rst_n === 1'b1) && ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
    ring_out_waiting_frame = ring_out_frame;
  end

endmodule
