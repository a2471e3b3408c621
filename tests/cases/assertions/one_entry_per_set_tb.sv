// -----------------------------------------------------------------------------
// one_entry_per_set_tb.sv : bad case for one_entry_per_set
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module one_entry_per_set_tb;

  import ilex_pkg::*;

  localparam int MISS_ENTRIES = 16;
  localparam int L2_TAG_W     = $clog2(MISS_ENTRIES) + 4;

  logic                              clk;
  logic                              rst_n;
  logic [BANKS-1:0]                  miss_valid;
  logic [BANKS-1:0][1:0]             miss_kind;
  logic [BANKS-1:0]                  miss_replace;
  logic [BANKS-1:0][TAG_W-1:0]       miss_tag;
  logic [BANKS-1:0][SET_W-1:0]       miss_set;
  logic [BANKS-1:0][WORD_W-1:0]      miss_word;
  logic [BANKS-1:0]                  miss_take;
  logic [BANKS-1:0]                  grant_accept;
  logic [BANKS-1:0]                  grant_lock;
  logic [1:0]                        wb_reserve_valid;
  logic [1:0][1:0]                   wb_reserve_bank;
  logic [1:0][TAG_W-1:0]             wb_reserve_tag;
  logic [1:0][SET_W-1:0]             wb_reserve_set;
  logic [1:0]                        wb_reserve_cancel;
  logic                              fill_head_pop;
  logic [BANKS-1:0]                  fill_valid;
  logic [SET_W-1:0]                  fill_set;
  logic [WORD_W-1:0]                 fill_word;
  logic [DATA_W-1:0]                 fill_data;
  logic                              fill_error;
  logic                              fill_last;
  logic                              fill_rsp_valid;
  logic [ID_W-1:0]                   fill_rsp_id;
  logic [DATA_W-1:0]                 fill_rsp_data;
  logic                              req_valid;
  logic [WORD_ADDR_W-1:0]            req_addr;
  logic [L2_TAG_W-1:0]               req_tag;
  logic                              log_valid;
  logic                              log_stale;
  logic [20:0]                       log_info;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  ilex_miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .epoch             (1'b0),
    .log_stale_enable  (1'b0),
    .miss_valid        (miss_valid),
    .miss_kind         (miss_kind),
    .miss_replace      (miss_replace),
    .miss_tag          (miss_tag),
    .miss_set          (miss_set),
    .miss_word         (miss_word),
    .miss_id           ('0),
    .miss_victim_valid ('0),
    .miss_victim_tag   ('0),
    .miss_take         (miss_take),
    .grant_accept      (grant_accept),
    .grant_lock        (grant_lock),
    .wb_free           (2'b11),
    .wb_victim_busy    ('0),
    .wb_reserve_valid  (wb_reserve_valid),
    .wb_reserve_bank   (wb_reserve_bank),
    .wb_reserve_tag    (wb_reserve_tag),
    .wb_reserve_set    (wb_reserve_set),
    .wb_reserve_cancel (wb_reserve_cancel),
    .fill_head_valid   (1'b0),
    .fill_head_tag     ('0),
    .fill_head_data    ('0),
    .fill_head_error   (1'b0),
    .fill_head_pop     (fill_head_pop),
    .fill_credit       ('1),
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
    .req_ready         (1'b0),
    .req_hold          (1'b0),
    .log_valid         (log_valid),
    .log_stale         (log_stale),
    .log_info          (log_info)
  );

  // One offer of bank 0 for one cycle
  task automatic offer(input logic [1:0] kind, input logic replace, input logic [TAG_W-1:0] tag,
                       input logic [SET_W-1:0] set, input logic [WORD_W-1:0] word);
    @(posedge clk);
    miss_valid[0]   <= 1'b1;
    miss_kind[0]    <= kind;
    miss_replace[0] <= replace;
    miss_tag[0]     <= tag;
    miss_set[0]     <= set;
    miss_word[0]    <= word;
    @(posedge clk);
    miss_valid[0]   <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // The reset as a synchronizer can show it from a random start: high, low
  // at one edge, high again, then low. Every entry holds a valid start value
  // with an unknown sector until the reset is low for good.
  initial begin
    rst_n        = 1'b1;
    miss_valid   = '0;
    miss_kind    = '0;
    miss_replace = '0;
    miss_tag     = '0;
    miss_set     = '0;
    miss_word    = '0;
    force u_dut.entry_valid_q = '1;
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    release u_dut.entry_valid_q;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("CASE reset released");

    // Two entries of bank 0, then the second is made to hold the first's set
    offer(MISS_LOAD, 1'b1, 25'h0_0100, 6'd5, 3'd1);
    offer(MISS_LOAD, 1'b1, 25'h0_0100, 6'd6, 3'd1);
    force u_dut.g_entry[1].set_q = 6'd5;
    offer(MISS_LOAD, 1'b0, 25'h0_0100, 6'd5, 3'd2);
    repeat (4) @(posedge clk);
    $display("CASE end");
    $finish;
  end

endmodule
