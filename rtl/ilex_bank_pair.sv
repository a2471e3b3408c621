// -----------------------------------------------------------------------------
// ilex_bank_pair.sv : bank-pair partition, two banks and a ring station
// -----------------------------------------------------------------------------

module ilex_bank_pair
  import ilex_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     ring_clk,
  input  logic                                     ring_rst_n,

  input  logic                                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAIR_SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PAIR_SCAN_CHAINS-1:0]              scan_out,

  // Requests and queue credits
  input  logic [1:0][1:0]                          req_ld_valid,
  input  logic [1:0][1:0][BANK_ADDR_W-1:0]         req_ld_addr,
  input  logic [1:0][1:0][ID_W-1:0]                req_ld_id,
  input  logic [1:0]                               req_st_valid,
  input  logic [1:0][BANK_ADDR_W-1:0]              req_st_addr,
  input  logic [1:0][BE_W-1:0]                     req_st_be,
  input  logic [1:0][DATA_W-1:0]                   req_st_data,
  input  logic [1:0][ID_W-1:0]                     req_st_id,
  output logic [1:0]                               credit,

  // Hit results
  output logic [1:0]                               rsp_valid,
  output logic [1:0][DATA_W-1:0]                   rsp_data,
  output logic [1:0][ID_W-1:0]                     rsp_id,
  input  logic [1:0]                               rsp_take,

  // Misses and tracker answers
  output logic [1:0]                               miss_valid,
  output logic [1:0][1:0]                          miss_kind,
  output logic [1:0]                               miss_replace,
  output logic [1:0][TAG_W-1:0]                    miss_tag,
  output logic [1:0][SET_W-1:0]                    miss_set,
  output logic [1:0][WORD_W-1:0]                   miss_word,
  output logic [1:0][ID_W-1:0]                     miss_id,
  output logic [1:0]                               miss_victim_valid,
  output logic [1:0][TAG_W-1:0]                    miss_victim_tag,
  input  logic [1:0]                               miss_take,
  input  logic [1:0]                               grant_accept,
  input  logic [1:0]                               grant_lock,

  // Fills
  input  logic [1:0]                               fill_valid,
  input  logic [1:0][SET_W-1:0]                    fill_set,
  input  logic [1:0][WORD_W-1:0]                   fill_word,
  input  logic [1:0][DATA_W-1:0]                   fill_data,
  input  logic [1:0]                               fill_error,
  input  logic [1:0]                               fill_last,
  output logic [1:0][1:0]                          fill_credit,

  // Victim words
  output logic [1:0]                               evict_valid,
  output logic [1:0][WORD_W-1:0]                   evict_word,
  output logic [1:0][DATA_W-1:0]                   evict_data,
  output logic [1:0]                               evict_last,
  output logic [1:0]                               evict_none,
  input  logic [1:0]                               evict_take,

  // Register ring
  input  logic                                     ring_in_valid,
  output logic                                     ring_in_ready,
  input  logic [RING_FRAME_W-1:0]                  ring_in_frame,
  output logic                                     ring_out_valid,
  input  logic                                     ring_out_ready,
  output logic [RING_FRAME_W-1:0]                  ring_out_frame
);

  // Boundary reset registers
  logic rst_n_q;
  logic ring_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Banks
  logic [1:0]             parity_enable;
  logic [1:0]             parity_error;
  logic [1:0][SET_W-1:0]  parity_error_set;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ilex_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n_q),
      .scan_en           (scan_en),
      .parity_enable     (parity_enable[b]),
      .parity_error      (parity_error[b]),
      .parity_error_set  (parity_error_set[b]),
      .req_ld_valid      (req_ld_valid[b]),
      .req_ld_addr       (req_ld_addr[b]),
      .req_ld_id         (req_ld_id[b]),
      .req_st_valid      (req_st_valid[b]),
      .req_st_addr       (req_st_addr[b]),
      .req_st_be         (req_st_be[b]),
      .req_st_data       (req_st_data[b]),
      .req_st_id         (req_st_id[b]),
      .credit            (credit[b]),
      .rsp_valid         (rsp_valid[b]),
      .rsp_data          (rsp_data[b]),
      .rsp_id            (rsp_id[b]),
      .rsp_take          (rsp_take[b]),
      .miss_valid        (miss_valid[b]),
      .miss_kind         (miss_kind[b]),
      .miss_replace      (miss_replace[b]),
      .miss_tag          (miss_tag[b]),
      .miss_set          (miss_set[b]),
      .miss_word         (miss_word[b]),
      .miss_id           (miss_id[b]),
      .miss_victim_valid (miss_victim_valid[b]),
      .miss_victim_tag   (miss_victim_tag[b]),
      .miss_take         (miss_take[b]),
      .grant_accept      (grant_accept[b]),
      .grant_lock        (grant_lock[b]),
      .fill_valid        (fill_valid[b]),
      .fill_set          (fill_set[b]),
      .fill_word         (fill_word[b]),
      .fill_data         (fill_data[b]),
      .fill_error        (fill_error[b]),
      .fill_last         (fill_last[b]),
      .fill_credit       (fill_credit[b]),
      .evict_valid       (evict_valid[b]),
      .evict_word        (evict_word[b]),
      .evict_data        (evict_data[b]),
      .evict_last        (evict_last[b]),
      .evict_none        (evict_none[b]),
      .evict_take        (evict_take[b])
    );
  end

  // Ring registers
  ilex_pair_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_q),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_frame   (ring_out_frame),
    .parity_enable    (parity_enable),
    .parity_error     (parity_error),
    .parity_error_set (parity_error_set)
  );

endmodule
