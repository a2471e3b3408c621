// -----------------------------------------------------------------------------
// ilex_l1d.sv : Ilex-L1D top level
// -----------------------------------------------------------------------------

module ilex_l1d
  import ilex_pkg::*;
#(
  parameter int MISS_ENTRIES = 24,
  parameter int L2_TAG_W     = $clog2(MISS_ENTRIES) + 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,

  // Load-store ports
  input  logic                         ls_ld0_valid,
  output logic                         ls_ld0_ready,
  input  logic [WORD_ADDR_W-1:0]       ls_ld0_addr,
  input  logic [ID_W-1:0]              ls_ld0_id,
  input  logic                         ls_ld1_valid,
  output logic                         ls_ld1_ready,
  input  logic [WORD_ADDR_W-1:0]       ls_ld1_addr,
  input  logic [ID_W-1:0]              ls_ld1_id,
  input  logic                         ls_st_valid,
  output logic                         ls_st_ready,
  input  logic [WORD_ADDR_W-1:0]       ls_st_addr,
  input  logic [BE_W-1:0]              ls_st_be,
  input  logic [DATA_W-1:0]            ls_st_data,
  input  logic [ID_W-1:0]              ls_st_id,
  output logic                         ls_rsp0_valid,
  output logic [DATA_W-1:0]            ls_rsp0_data,
  output logic [ID_W-1:0]              ls_rsp0_id,
  output logic                         ls_rsp1_valid,
  output logic [DATA_W-1:0]            ls_rsp1_data,
  output logic [ID_W-1:0]              ls_rsp1_id,

  // L2 ports
  output logic                         l2_req_valid,
  input  logic                         l2_req_ready,
  output logic [WORD_ADDR_W-1:0]       l2_req_addr,
  output logic [L2_TAG_W-1:0]          l2_req_tag,
  input  logic                         l2_req_idle,
  input  logic                         l2_fill_valid,
  output logic                         l2_fill_ready,
  input  logic [L2_TAG_W-1:0]          l2_fill_tag,
  input  logic [BEAT_W-1:0]            l2_fill_data,
  input  logic                         l2_fill_error,
  output logic                         l2_wb_valid,
  input  logic                         l2_wb_ready,
  output logic [ADDR_W-1:4]            l2_wb_addr,
  output logic [BEAT_W-1:0]            l2_wb_data,
  output logic [15:0]                  l2_wb_mask,

  // Ring ports
  input  logic                         ring_in_valid,
  output logic                         ring_in_ready,
  input  logic [RING_FRAME_W-1:0]      ring_in_frame,
  output logic                         ring_out_valid,
  input  logic                         ring_out_ready,
  output logic [RING_FRAME_W-1:0]      ring_out_frame
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ring_domain_rst_n;
  logic ring_rst_clk_n;

  ilex_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ilex_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_domain_rst_n)
  );

  // Ring reset in clk, for the epoch bit and the control synchronizer, which
  // both survive a core reset alone
  ilex_reset_sync u_ring_reset_clk_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_clk_n)
  );

  // ===========================================================================
  // Per-bank signals of the partitions
  // ===========================================================================

  logic [BANKS-1:0][1:0]                  req_ld_valid;
  logic [BANKS-1:0][1:0][BANK_ADDR_W-1:0] req_ld_addr;
  logic [BANKS-1:0][1:0][ID_W-1:0]        req_ld_id;
  logic [BANKS-1:0]                       req_st_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]      req_st_addr;
  logic [BANKS-1:0][BE_W-1:0]             req_st_be;
  logic [BANKS-1:0][DATA_W-1:0]           req_st_data;
  logic [BANKS-1:0][ID_W-1:0]             req_st_id;
  logic [BANKS-1:0]                       credit;

  logic [BANKS-1:0]                       rsp_valid;
  logic [BANKS-1:0][DATA_W-1:0]           rsp_data;
  logic [BANKS-1:0][ID_W-1:0]             rsp_id;
  logic [BANKS-1:0]                       rsp_take;

  logic [BANKS-1:0]                       miss_valid;
  logic [BANKS-1:0][1:0]                  miss_kind;
  logic [BANKS-1:0]                       miss_replace;
  logic [BANKS-1:0][TAG_W-1:0]            miss_tag;
  logic [BANKS-1:0][SET_W-1:0]            miss_set;
  logic [BANKS-1:0][WORD_W-1:0]           miss_word;
  logic [BANKS-1:0][ID_W-1:0]             miss_id;
  logic [BANKS-1:0]                       miss_victim_valid;
  logic [BANKS-1:0][TAG_W-1:0]            miss_victim_tag;
  logic [BANKS-1:0]                       miss_take;
  logic [BANKS-1:0]                       grant_accept;
  logic [BANKS-1:0]                       grant_lock;

  logic [BANKS-1:0]                       fill_valid;
  logic [SET_W-1:0]                       fill_set;
  logic [WORD_W-1:0]                      fill_word;
  logic [DATA_W-1:0]                      fill_data;
  logic                                   fill_error;
  logic                                   fill_last;
  logic [BANKS-1:0][1:0]                  fill_credit;

  logic [BANKS-1:0]                       evict_valid;
  logic [BANKS-1:0][WORD_W-1:0]           evict_word;
  logic [BANKS-1:0][DATA_W-1:0]           evict_data;
  logic [BANKS-1:0]                       evict_last;
  logic [BANKS-1:0]                       evict_none;
  logic [BANKS-1:0]                       evict_take;

  // ===========================================================================
  // Port buffers and request crossbar
  // ===========================================================================

  logic                                   ports_open;
  logic                                   credits_seen;
  logic                                   idle_seen;
  logic [2:0]                             head_valid;
  logic [2:0][BANK_W-1:0]                 head_bank;
  logic [2:0]                             head_blocked;
  logic [2:0]                             head_go;
  logic [1:0][BANK_ADDR_W-1:0]            head_ld_addr;
  logic [1:0][ID_W-1:0]                   head_ld_id;
  logic [BANK_ADDR_W-1:0]                 head_st_addr;
  logic [BE_W-1:0]                        head_st_be;
  logic [DATA_W-1:0]                      head_st_data;
  logic [ID_W-1:0]                        head_st_id;
  logic [BANKS-1:0][2:0]                  bank_req;

  assign ports_open = credits_seen && idle_seen;

  ilex_port_buffer u_port_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .open         (ports_open),
    .ls_ld_valid  ({ls_ld1_valid, ls_ld0_valid}),
    .ls_ld_ready  ({ls_ld1_ready, ls_ld0_ready}),
    .ls_ld_addr   ({ls_ld1_addr, ls_ld0_addr}),
    .ls_ld_id     ({ls_ld1_id, ls_ld0_id}),
    .ls_st_valid  (ls_st_valid),
    .ls_st_ready  (ls_st_ready),
    .ls_st_addr   (ls_st_addr),
    .ls_st_be     (ls_st_be),
    .ls_st_data   (ls_st_data),
    .ls_st_id     (ls_st_id),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_blocked (head_blocked),
    .head_go      (head_go),
    .head_ld_addr (head_ld_addr),
    .head_ld_id   (head_ld_id),
    .head_st_addr (head_st_addr),
    .head_st_be   (head_st_be),
    .head_st_data (head_st_data),
    .head_st_id   (head_st_id)
  );

  ilex_request_crossbar u_request_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_blocked (head_blocked),
    .head_go      (head_go),
    .credit       (credit),
    .bank_req     (bank_req),
    .credits_seen (credits_seen)
  );

  // Every bank sees every head, so the payload fans out without a mux
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        req_ld_valid[b][p] = bank_req[b][p];
        req_ld_addr[b][p]  = head_ld_addr[p];
        req_ld_id[b][p]    = head_ld_id[p];
      end
      req_st_valid[b] = bank_req[b][2];
      req_st_addr[b]  = head_st_addr;
      req_st_be[b]    = head_st_be;
      req_st_data[b]  = head_st_data;
      req_st_id[b]    = head_st_id;
    end
  end

  // ===========================================================================
  // Return crossbar
  // ===========================================================================

  logic                  fill_rsp_valid;
  logic [ID_W-1:0]       fill_rsp_id;
  logic [DATA_W-1:0]     fill_rsp_data;
  logic [1:0]            ls_rsp_valid;
  logic [1:0][DATA_W-1:0] ls_rsp_data;
  logic [1:0][ID_W-1:0]  ls_rsp_id;

  ilex_return_crossbar u_return_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_id         (rsp_id),
    .rsp_take       (rsp_take),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data),
    .ls_rsp_valid   (ls_rsp_valid),
    .ls_rsp_data    (ls_rsp_data),
    .ls_rsp_id      (ls_rsp_id)
  );

  assign ls_rsp0_valid = ls_rsp_valid[0];
  assign ls_rsp0_data  = ls_rsp_data[0];
  assign ls_rsp0_id    = ls_rsp_id[0];
  assign ls_rsp1_valid = ls_rsp_valid[1];
  assign ls_rsp1_data  = ls_rsp_data[1];
  assign ls_rsp1_id    = ls_rsp_id[1];

  // ===========================================================================
  // Miss tracker
  // ===========================================================================

  logic                      epoch;
  logic                      log_stale_enable;
  logic [1:0]                wb_free;
  logic [BANKS-1:0]          wb_victim_busy;
  logic [1:0]                wb_reserve_valid;
  logic [1:0][1:0]           wb_reserve_bank;
  logic [1:0][TAG_W-1:0]     wb_reserve_tag;
  logic [1:0][SET_W-1:0]     wb_reserve_set;
  logic [1:0]                wb_reserve_cancel;
  logic                      fill_head_valid;
  logic [L2_TAG_W-1:0]       fill_head_tag;
  logic [BEAT_W-1:0]         fill_head_data;
  logic                      fill_head_error;
  logic                      fill_head_pop;
  logic                      req_valid;
  logic [WORD_ADDR_W-1:0]    req_addr;
  logic [L2_TAG_W-1:0]       req_tag;
  logic                      req_ready;
  logic                      req_hold;
  logic [1:0]                wb_hold;
  logic                      out_hold;
  logic                      log_valid;
  logic                      log_stale;
  logic [20:0]               log_info;

  ilex_miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .epoch             (epoch),
    .log_stale_enable  (log_stale_enable),
    .miss_valid        (miss_valid),
    .miss_kind         (miss_kind),
    .miss_replace      (miss_replace),
    .miss_tag          (miss_tag),
    .miss_set          (miss_set),
    .miss_word         (miss_word),
    .miss_id           (miss_id),
    .miss_victim_valid (miss_victim_valid),
    .miss_victim_tag   (miss_victim_tag),
    .miss_take         (miss_take),
    .grant_accept      (grant_accept),
    .grant_lock        (grant_lock),
    .wb_free           (wb_free),
    .wb_victim_busy    (wb_victim_busy),
    .wb_reserve_valid  (wb_reserve_valid),
    .wb_reserve_bank   (wb_reserve_bank),
    .wb_reserve_tag    (wb_reserve_tag),
    .wb_reserve_set    (wb_reserve_set),
    .wb_reserve_cancel (wb_reserve_cancel),
    .fill_head_valid   (fill_head_valid),
    .fill_head_tag     (fill_head_tag),
    .fill_head_data    (fill_head_data),
    .fill_head_error   (fill_head_error),
    .fill_head_pop     (fill_head_pop),
    .fill_credit       (fill_credit),
    .fill_valid        (fill_valid),
    .fill_set          (fill_set),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .fill_last         (fill_last),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_id       (fill_rsp_id),
    .fill_rsp_data     (fill_rsp_data),
    .req_valid         (req_valid),
    .req_addr          (req_addr),
    .req_tag           (req_tag),
    .req_ready         (req_ready),
    .req_hold          (req_hold),
    .log_valid         (log_valid),
    .log_stale         (log_stale),
    .log_info          (log_info)
  );

  assign req_hold = (|wb_hold) || out_hold;

  // ===========================================================================
  // Write-back buffer, one per die half
  // ===========================================================================

  logic [1:0]                    beat_valid;
  logic [1:0][WORD_ADDR_W-1:0]   beat_addr;
  logic [1:0][DATA_W-1:0]        beat_data;
  logic [1:0][$clog2(WB_SLOTS)-1:0] beat_slot;
  logic [1:0]                    beat_last;
  logic [1:0]                    beat_take;
  logic [1:0]                    release_valid;
  logic [$clog2(WB_SLOTS)-1:0]   release_slot;

  for (genvar h = 0; h < 2; h++) begin : g_wb
    ilex_wb_buffer #(
      .HALF (1'(h))
    ) u_wb_buffer (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .evict_valid    (evict_valid[4*h +: 4]),
      .evict_word     (evict_word[4*h +: 4]),
      .evict_data     (evict_data[4*h +: 4]),
      .evict_last     (evict_last[4*h +: 4]),
      .evict_none     (evict_none[4*h +: 4]),
      .evict_take     (evict_take[4*h +: 4]),
      .free_avail     (wb_free[h]),
      .victim_busy    (wb_victim_busy[4*h +: 4]),
      .reserve_valid  (wb_reserve_valid[h]),
      .reserve_bank   (wb_reserve_bank[h]),
      .reserve_tag    (wb_reserve_tag[h]),
      .reserve_set    (wb_reserve_set[h]),
      .reserve_cancel (wb_reserve_cancel[h]),
      .query_addr     (req_addr),
      .hold           (wb_hold[h]),
      .beat_valid     (beat_valid[h]),
      .beat_addr      (beat_addr[h]),
      .beat_data      (beat_data[h]),
      .beat_slot      (beat_slot[h]),
      .beat_last      (beat_last[h]),
      .beat_take      (beat_take[h]),
      .release_valid  (release_valid[h]),
      .release_slot   (release_slot)
    );
  end

  // ===========================================================================
  // L2 interface
  // ===========================================================================

  ilex_l2_interface #(
    .L2_TAG_W (L2_TAG_W)
  ) u_l2_interface (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_rst_n      (ring_rst_clk_n),
    .scan_en         (scan_en),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_tag      (l2_req_tag),
    .l2_req_idle     (l2_req_idle),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_tag     (l2_fill_tag),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_error   (l2_fill_error),
    .l2_wb_valid     (l2_wb_valid),
    .l2_wb_ready     (l2_wb_ready),
    .l2_wb_addr      (l2_wb_addr),
    .l2_wb_data      (l2_wb_data),
    .l2_wb_mask      (l2_wb_mask),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_ready       (req_ready),
    .fill_head_valid (fill_head_valid),
    .fill_head_tag   (fill_head_tag),
    .fill_head_data  (fill_head_data),
    .fill_head_error (fill_head_error),
    .fill_head_pop   (fill_head_pop),
    .beat_valid      (beat_valid),
    .beat_addr       (beat_addr),
    .beat_data       (beat_data),
    .beat_slot       (beat_slot),
    .beat_last       (beat_last),
    .beat_take       (beat_take),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .query_addr      (req_addr),
    .out_hold        (out_hold),
    .idle_seen       (idle_seen),
    .epoch           (epoch)
  );

  // ===========================================================================
  // Ring: top station, then the partitions in order
  // ===========================================================================

  logic [PAIRS:0]                     chain_valid;
  logic [PAIRS:0]                     chain_ready;
  logic [PAIRS:0][RING_FRAME_W-1:0]   chain_frame;

  ilex_top_registers #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_top_registers (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_rst_clk_n   (ring_rst_clk_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (chain_valid[0]),
    .ring_out_ready   (chain_ready[0]),
    .ring_out_frame   (chain_frame[0]),
    .log_valid        (log_valid),
    .log_stale        (log_stale),
    .log_info         (log_info),
    .log_stale_enable (log_stale_enable)
  );

  assign ring_out_valid     = chain_valid[PAIRS];
  assign chain_ready[PAIRS] = ring_out_ready;
  assign ring_out_frame     = chain_frame[PAIRS];

  // ===========================================================================
  // Partitions
  // ===========================================================================

  ilex_bank_pair u_pair0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0]),
    .req_ld_valid      (req_ld_valid[1:0]),
    .req_ld_addr       (req_ld_addr[1:0]),
    .req_ld_id         (req_ld_id[1:0]),
    .req_st_valid      (req_st_valid[1:0]),
    .req_st_addr       (req_st_addr[1:0]),
    .req_st_be         (req_st_be[1:0]),
    .req_st_data       (req_st_data[1:0]),
    .req_st_id         (req_st_id[1:0]),
    .credit            (credit[1:0]),
    .rsp_valid         (rsp_valid[1:0]),
    .rsp_data          (rsp_data[1:0]),
    .rsp_id            (rsp_id[1:0]),
    .rsp_take          (rsp_take[1:0]),
    .miss_valid        (miss_valid[1:0]),
    .miss_kind         (miss_kind[1:0]),
    .miss_replace      (miss_replace[1:0]),
    .miss_tag          (miss_tag[1:0]),
    .miss_set          (miss_set[1:0]),
    .miss_word         (miss_word[1:0]),
    .miss_id           (miss_id[1:0]),
    .miss_victim_valid (miss_victim_valid[1:0]),
    .miss_victim_tag   (miss_victim_tag[1:0]),
    .miss_take         (miss_take[1:0]),
    .grant_accept      (grant_accept[1:0]),
    .grant_lock        (grant_lock[1:0]),
    .fill_valid        (fill_valid[1:0]),
    .fill_set          ({2{fill_set}}),
    .fill_word         ({2{fill_word}}),
    .fill_data         ({2{fill_data}}),
    .fill_error        ({2{fill_error}}),
    .fill_last         ({2{fill_last}}),
    .fill_credit       (fill_credit[1:0]),
    .evict_valid       (evict_valid[1:0]),
    .evict_word        (evict_word[1:0]),
    .evict_data        (evict_data[1:0]),
    .evict_last        (evict_last[1:0]),
    .evict_none        (evict_none[1:0]),
    .evict_take        (evict_take[1:0]),
    .ring_in_valid     (chain_valid[0]),
    .ring_in_ready     (chain_ready[0]),
    .ring_in_frame     (chain_frame[0]),
    .ring_out_valid    (chain_valid[1]),
    .ring_out_ready    (chain_ready[1]),
    .ring_out_frame    (chain_frame[1])
  );

  ilex_bank_pair u_pair1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .req_ld_valid      (req_ld_valid[3:2]),
    .req_ld_addr       (req_ld_addr[3:2]),
    .req_ld_id         (req_ld_id[3:2]),
    .req_st_valid      (req_st_valid[3:2]),
    .req_st_addr       (req_st_addr[3:2]),
    .req_st_be         (req_st_be[3:2]),
    .req_st_data       (req_st_data[3:2]),
    .req_st_id         (req_st_id[3:2]),
    .credit            (credit[3:2]),
    .rsp_valid         (rsp_valid[3:2]),
    .rsp_data          (rsp_data[3:2]),
    .rsp_id            (rsp_id[3:2]),
    .rsp_take          (rsp_take[3:2]),
    .miss_valid        (miss_valid[3:2]),
    .miss_kind         (miss_kind[3:2]),
    .miss_replace      (miss_replace[3:2]),
    .miss_tag          (miss_tag[3:2]),
    .miss_set          (miss_set[3:2]),
    .miss_word         (miss_word[3:2]),
    .miss_id           (miss_id[3:2]),
    .miss_victim_valid (miss_victim_valid[3:2]),
    .miss_victim_tag   (miss_victim_tag[3:2]),
    .miss_take         (miss_take[3:2]),
    .grant_accept      (grant_accept[3:2]),
    .grant_lock        (grant_lock[3:2]),
    .fill_valid        (fill_valid[3:2]),
    .fill_set          ({2{fill_set}}),
    .fill_word         ({2{fill_word}}),
    .fill_data         ({2{fill_data}}),
    .fill_error        ({2{fill_error}}),
    .fill_last         ({2{fill_last}}),
    .fill_credit       (fill_credit[3:2]),
    .evict_valid       (evict_valid[3:2]),
    .evict_word        (evict_word[3:2]),
    .evict_data        (evict_data[3:2]),
    .evict_last        (evict_last[3:2]),
    .evict_none        (evict_none[3:2]),
    .evict_take        (evict_take[3:2]),
    .ring_in_valid     (chain_valid[1]),
    .ring_in_ready     (chain_ready[1]),
    .ring_in_frame     (chain_frame[1]),
    .ring_out_valid    (chain_valid[2]),
    .ring_out_ready    (chain_ready[2]),
    .ring_out_frame    (chain_frame[2])
  );

  ilex_bank_pair u_pair2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .req_ld_valid      (req_ld_valid[5:4]),
    .req_ld_addr       (req_ld_addr[5:4]),
    .req_ld_id         (req_ld_id[5:4]),
    .req_st_valid      (req_st_valid[5:4]),
    .req_st_addr       (req_st_addr[5:4]),
    .req_st_be         (req_st_be[5:4]),
    .req_st_data       (req_st_data[5:4]),
    .req_st_id         (req_st_id[5:4]),
    .credit            (credit[5:4]),
    .rsp_valid         (rsp_valid[5:4]),
    .rsp_data          (rsp_data[5:4]),
    .rsp_id            (rsp_id[5:4]),
    .rsp_take          (rsp_take[5:4]),
    .miss_valid        (miss_valid[5:4]),
    .miss_kind         (miss_kind[5:4]),
    .miss_replace      (miss_replace[5:4]),
    .miss_tag          (miss_tag[5:4]),
    .miss_set          (miss_set[5:4]),
    .miss_word         (miss_word[5:4]),
    .miss_id           (miss_id[5:4]),
    .miss_victim_valid (miss_victim_valid[5:4]),
    .miss_victim_tag   (miss_victim_tag[5:4]),
    .miss_take         (miss_take[5:4]),
    .grant_accept      (grant_accept[5:4]),
    .grant_lock        (grant_lock[5:4]),
    .fill_valid        (fill_valid[5:4]),
    .fill_set          ({2{fill_set}}),
    .fill_word         ({2{fill_word}}),
    .fill_data         ({2{fill_data}}),
    .fill_error        ({2{fill_error}}),
    .fill_last         ({2{fill_last}}),
    .fill_credit       (fill_credit[5:4]),
    .evict_valid       (evict_valid[5:4]),
    .evict_word        (evict_word[5:4]),
    .evict_data        (evict_data[5:4]),
    .evict_last        (evict_last[5:4]),
    .evict_none        (evict_none[5:4]),
    .evict_take        (evict_take[5:4]),
    .ring_in_valid     (chain_valid[2]),
    .ring_in_ready     (chain_ready[2]),
    .ring_in_frame     (chain_frame[2]),
    .ring_out_valid    (chain_valid[3]),
    .ring_out_ready    (chain_ready[3]),
    .ring_out_frame    (chain_frame[3])
  );

  ilex_bank_pair u_pair3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .req_ld_valid      (req_ld_valid[7:6]),
    .req_ld_addr       (req_ld_addr[7:6]),
    .req_ld_id         (req_ld_id[7:6]),
    .req_st_valid      (req_st_valid[7:6]),
    .req_st_addr       (req_st_addr[7:6]),
    .req_st_be         (req_st_be[7:6]),
    .req_st_data       (req_st_data[7:6]),
    .req_st_id         (req_st_id[7:6]),
    .credit            (credit[7:6]),
    .rsp_valid         (rsp_valid[7:6]),
    .rsp_data          (rsp_data[7:6]),
    .rsp_id            (rsp_id[7:6]),
    .rsp_take          (rsp_take[7:6]),
    .miss_valid        (miss_valid[7:6]),
    .miss_kind         (miss_kind[7:6]),
    .miss_replace      (miss_replace[7:6]),
    .miss_tag          (miss_tag[7:6]),
    .miss_set          (miss_set[7:6]),
    .miss_word         (miss_word[7:6]),
    .miss_id           (miss_id[7:6]),
    .miss_victim_valid (miss_victim_valid[7:6]),
    .miss_victim_tag   (miss_victim_tag[7:6]),
    .miss_take         (miss_take[7:6]),
    .grant_accept      (grant_accept[7:6]),
    .grant_lock        (grant_lock[7:6]),
    .fill_valid        (fill_valid[7:6]),
    .fill_set          ({2{fill_set}}),
    .fill_word         ({2{fill_word}}),
    .fill_data         ({2{fill_data}}),
    .fill_error        ({2{fill_error}}),
    .fill_last         ({2{fill_last}}),
    .fill_credit       (fill_credit[7:6]),
    .evict_valid       (evict_valid[7:6]),
    .evict_word        (evict_word[7:6]),
    .evict_data        (evict_data[7:6]),
    .evict_last        (evict_last[7:6]),
    .evict_none        (evict_none[7:6]),
    .evict_take        (evict_take[7:6]),
    .ring_in_valid     (chain_valid[3]),
    .ring_in_ready     (chain_ready[3]),
    .ring_in_frame     (chain_frame[3]),
    .ring_out_valid    (chain_valid[4]),
    .ring_out_ready    (chain_ready[4]),
    .ring_out_frame    (chain_frame[4])
  );

  // The flow stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:PAIRS*PAIR_SCAN_CHAINS] = '0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks wait until core_rst_n has been low at two edges in a row. From
  // a random start the synchronizer can show a single low edge between high
  // ones, and the partitions, which register the reset once more, are not
  // reset by it. Only the checks read the registers below, so synthesis
  // drops them, and the flags' start values are for simulation alone.
  bit reset_low  = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !core_rst_n;
    if (!core_rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Words owed to each set at the partition pins. A locked grant owes a fill
  // of the word offered the cycle before, and a fill pays one.
  logic [BANKS-1:0][SET_W-1:0]            offer_set_q;
  logic [BANKS-1:0][WORD_W-1:0]           offer_word_q;
  logic [BANKS-1:0][SETS-1:0][WORDS-1:0]  owed_q;
  logic [WORDS-1:0]                       fill_word_onehot;

  always_comb begin
    fill_word_onehot = '0;
    fill_word_onehot[fill_word] = 1'b1;
  end

  always_ff @(posedge clk) begin
    offer_set_q  <= miss_set;
    offer_word_q <= miss_word;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      owed_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (fill_valid[b]) begin
          owed_q[b][fill_set] <= owed_q[b][fill_set] & ~fill_word_onehot;
        end
        if (miss_take[b] && grant_accept[b] && grant_lock[b]) begin
          owed_q[b][offer_set_q[b]][offer_word_q[b]] <= 1'b1;
        end
      end
    end
  end

  // A grant for a new entry that reaches the bank before the fill_last of
  // the set's last entry shows here as a word still owed when that
  // fill_last arrives, or as a fill of a word that is no longer owed.
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic word_owed;
    logic other_owed;

    assign word_owed  = |(owed_q[b][fill_set] & fill_word_onehot);
    assign other_owed = |(owed_q[b][fill_set] & ~fill_word_onehot);

    fill_last_before_later_grant : assert property (
      @(posedge clk) disable iff (!reset_seen || (core_rst_n !== 1'b1))
      !fill_valid[b] || (word_owed && (fill_last == !other_owed)));
  end

endmodule
