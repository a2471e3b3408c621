// -----------------------------------------------------------------------------
// fill_last_before_later_grant_tb.sv : bad case for fill_last_before_later_grant
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fill_last_before_later_grant_tb;

  import ilex_pkg::*;

  localparam int MISS_ENTRIES = 24;
  localparam int L2_TAG_W     = $clog2(MISS_ENTRIES) + 4;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Top level with every port idle
  // ===========================================================================

  logic [SCAN_CHAINS-1:0]   scan_out;
  logic                     ls_ld0_ready;
  logic                     ls_ld1_ready;
  logic                     ls_st_ready;
  logic                     ls_rsp0_valid;
  logic [DATA_W-1:0]        ls_rsp0_data;
  logic [ID_W-1:0]          ls_rsp0_id;
  logic                     ls_rsp1_valid;
  logic [DATA_W-1:0]        ls_rsp1_data;
  logic [ID_W-1:0]          ls_rsp1_id;
  logic                     l2_req_valid;
  logic [WORD_ADDR_W-1:0]   l2_req_addr;
  logic [L2_TAG_W-1:0]      l2_req_tag;
  logic                     l2_fill_ready;
  logic                     l2_wb_valid;
  logic [ADDR_W-1:4]        l2_wb_addr;
  logic [BEAT_W-1:0]        l2_wb_data;
  logic [15:0]              l2_wb_mask;
  logic                     ring_in_ready;
  logic                     ring_out_valid;
  logic [RING_FRAME_W-1:0]  ring_out_frame;

  ilex_l1d #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ls_ld0_valid   (1'b0),
    .ls_ld0_ready   (ls_ld0_ready),
    .ls_ld0_addr    ('0),
    .ls_ld0_id      ('0),
    .ls_ld1_valid   (1'b0),
    .ls_ld1_ready   (ls_ld1_ready),
    .ls_ld1_addr    ('0),
    .ls_ld1_id      ('0),
    .ls_st_valid    (1'b0),
    .ls_st_ready    (ls_st_ready),
    .ls_st_addr     ('0),
    .ls_st_be       ('0),
    .ls_st_data     ('0),
    .ls_st_id       ('0),
    .ls_rsp0_valid  (ls_rsp0_valid),
    .ls_rsp0_data   (ls_rsp0_data),
    .ls_rsp0_id     (ls_rsp0_id),
    .ls_rsp1_valid  (ls_rsp1_valid),
    .ls_rsp1_data   (ls_rsp1_data),
    .ls_rsp1_id     (ls_rsp1_id),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b0),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_idle    (1'b1),
    .l2_fill_valid  (1'b0),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_tag    ('0),
    .l2_fill_data   ('0),
    .l2_fill_error  (1'b0),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_ready    (1'b0),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_mask     (l2_wb_mask),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_frame (ring_out_frame)
  );

  // ===========================================================================
  // Race at the pins of bank 0, set 5
  // ===========================================================================

  // The synchronized reset as it can start from a random state: high, low at
  // one edge, high again, then following the pin. A fill for a word that no
  // grant owes stands at bank 0 until the reset is low for good.
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    force u_dut.core_rst_n = 1'b1;
    force u_dut.fill_valid = BANKS'(1);
    force u_dut.fill_last  = 1'b1;
    @(posedge clk);
    force u_dut.core_rst_n = 1'b0;
    @(posedge clk);
    force u_dut.core_rst_n = 1'b1;
    @(posedge clk);
    release u_dut.core_rst_n;
    release u_dut.fill_valid;
    release u_dut.fill_last;
    repeat (8) @(posedge clk);
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    $display("CASE reset released");
    repeat (80) @(posedge clk);

    // Entry A owes word 1. A grant for a new entry B (word 2) reaches the
    // bank before A's fill_last, which then arrives with word 2 still owed.
    force u_dut.miss_set  = {BANKS{6'd5}};
    force u_dut.miss_word = {BANKS{3'd1}};
    @(posedge clk);
    force u_dut.miss_take    = BANKS'(1);
    force u_dut.grant_accept = BANKS'(1);
    force u_dut.grant_lock   = BANKS'(1);
    force u_dut.miss_word    = {BANKS{3'd2}};
    repeat (2) @(posedge clk);
    release u_dut.miss_take;
    release u_dut.grant_accept;
    release u_dut.grant_lock;
    force u_dut.fill_valid = BANKS'(1);
    force u_dut.fill_set   = 6'd5;
    force u_dut.fill_word  = 3'd1;
    force u_dut.fill_last  = 1'b1;
    @(posedge clk);
    release u_dut.fill_valid;
    release u_dut.fill_set;
    release u_dut.fill_word;
    release u_dut.fill_last;
    release u_dut.miss_set;
    release u_dut.miss_word;
    repeat (4) @(posedge clk);
    $display("CASE end");
    $finish;
  end

endmodule
