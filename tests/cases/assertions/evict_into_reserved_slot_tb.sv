// -----------------------------------------------------------------------------
// evict_into_reserved_slot_tb.sv : bad case for evict_into_reserved_slot
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module evict_into_reserved_slot_tb;

  import ilex_pkg::*;

  localparam int SLOT_W = $clog2(WB_SLOTS);

  logic                        clk;
  logic                        rst_n;
  logic [3:0]                  evict_valid;
  logic [3:0][WORD_W-1:0]      evict_word;
  logic [3:0][DATA_W-1:0]      evict_data;
  logic [3:0]                  evict_last;
  logic [3:0]                  evict_none;
  logic [3:0]                  evict_take;
  logic                        free_avail;
  logic [3:0]                  victim_busy;
  logic                        reserve_valid;
  logic [1:0]                  reserve_bank;
  logic [TAG_W-1:0]            reserve_tag;
  logic [SET_W-1:0]            reserve_set;
  logic                        reserve_cancel;
  logic                        hold;
  logic                        beat_valid;
  logic [WORD_ADDR_W-1:0]      beat_addr;
  logic [DATA_W-1:0]           beat_data;
  logic [SLOT_W-1:0]           beat_slot;
  logic                        beat_last;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  ilex_wb_buffer #(
    .HALF (1'b0)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .evict_valid    (evict_valid),
    .evict_word     (evict_word),
    .evict_data     (evict_data),
    .evict_last     (evict_last),
    .evict_none     (evict_none),
    .evict_take     (evict_take),
    .free_avail     (free_avail),
    .victim_busy    (victim_busy),
    .reserve_valid  (reserve_valid),
    .reserve_bank   (reserve_bank),
    .reserve_tag    (reserve_tag),
    .reserve_set    (reserve_set),
    .reserve_cancel (reserve_cancel),
    .query_addr     ('0),
    .hold           (hold),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data),
    .beat_slot      (beat_slot),
    .beat_last      (beat_last),
    .beat_take      (1'b0),
    .release_valid  (1'b0),
    .release_slot   ('0)
  );

  // The reset as a synchronizer can show it from a random start: high, low
  // at one edge, high again, then low. A partition that the single low edge
  // did not reset offers a victim word until the reset is low for good.
  initial begin
    rst_n          = 1'b1;
    evict_valid    = 4'b0100;
    evict_word     = '0;
    evict_data     = '0;
    evict_last     = '0;
    evict_none     = '0;
    reserve_valid  = 1'b0;
    reserve_bank   = '0;
    reserve_tag    = '0;
    reserve_set    = '0;
    reserve_cancel = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    rst_n       <= 1'b0;
    evict_valid <= '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("CASE reset released");

    // A victim word of bank 2 with no slot reserved for it
    repeat (2) @(posedge clk);
    evict_valid <= 4'b0100;
    evict_word  <= 3'd5;
    evict_data  <= 64'h0123_4567_89ab_cdef;
    @(posedge clk);
    evict_valid <= '0;
    repeat (4) @(posedge clk);
    $display("CASE end");
    $finish;
  end

endmodule
