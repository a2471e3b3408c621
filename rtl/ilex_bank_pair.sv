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
  input  logic [PAIR_SCAN_CHAINS-1:0]              scan_in,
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

  // Placeholder outputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit            <= '0;
      rsp_valid         <= '0;
      rsp_data          <= '0;
      rsp_id            <= '0;
      miss_valid        <= '0;
      miss_kind         <= '0;
      miss_replace      <= '0;
      miss_tag          <= '0;
      miss_set          <= '0;
      miss_word         <= '0;
      miss_id           <= '0;
      miss_victim_valid <= '0;
      miss_victim_tag   <= '0;
      fill_credit       <= '0;
      evict_valid       <= '0;
      evict_word        <= '0;
      evict_data        <= '0;
      evict_last        <= '0;
      evict_none        <= '0;
    end
  end

  ilex_ring_station u_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame),
    .reg_write      (),
    .reg_addr       (),
    .reg_wdata      (),
    .reg_rdata      ('0)
  );

endmodule
