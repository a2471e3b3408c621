// -----------------------------------------------------------------------------
// ilex_reset_pair_tb.sv : four-state reset check of the partition netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ilex_reset_pair_tb;

  import ilex_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 400;
  localparam int FILL_DELAY   = 6;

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
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Partition, ports flattened as the netlist has them
  // ===========================================================================

  logic [3:0]   req_ld_valid;
  logic [135:0] req_ld_addr;
  logic [31:0]  req_ld_id;
  logic [1:0]   req_st_valid;
  logic [67:0]  req_st_addr;
  logic [15:0]  req_st_be;
  logic [127:0] req_st_data;
  logic [15:0]  req_st_id;
  logic [1:0]   credit;
  logic [1:0]   rsp_valid;
  logic [127:0] rsp_data;
  logic [15:0]  rsp_id;
  logic [1:0]   rsp_take;
  logic [1:0]   miss_valid;
  logic [3:0]   miss_kind;
  logic [1:0]   miss_replace;
  logic [49:0]  miss_tag;
  logic [11:0]  miss_set;
  logic [5:0]   miss_word;
  logic [15:0]  miss_id;
  logic [1:0]   miss_victim_valid;
  logic [49:0]  miss_victim_tag;
  logic [1:0]   miss_take;
  logic [1:0]   grant_accept;
  logic [1:0]   grant_lock;
  logic [1:0]   fill_valid;
  logic [11:0]  fill_set;
  logic [5:0]   fill_word;
  logic [127:0] fill_data;
  logic [1:0]   fill_error;
  logic [1:0]   fill_last;
  logic [3:0]   fill_credit;
  logic [1:0]   evict_valid;
  logic [5:0]   evict_word;
  logic [127:0] evict_data;
  logic [1:0]   evict_last;
  logic [1:0]   evict_none;
  logic [1:0]   evict_take;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [40:0]  ring_in_frame;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [40:0]  ring_out_frame;
  logic [PAIR_SCAN_CHAINS-1:0] scan_out;

  ilex_bank_pair dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .scan_in           ({PAIR_SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_id         (req_ld_id),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_be         (req_st_be),
    .req_st_data       (req_st_data),
    .req_st_id         (req_st_id),
    .credit            (credit),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_id            (rsp_id),
    .rsp_take          (rsp_take),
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
    .fill_valid        (fill_valid),
    .fill_set          (fill_set),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .fill_last         (fill_last),
    .fill_credit       (fill_credit),
    .evict_valid       (evict_valid),
    .evict_word        (evict_word),
    .evict_data        (evict_data),
    .evict_last        (evict_last),
    .evict_none        (evict_none),
    .evict_take        (evict_take),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_frame     (ring_in_frame),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_frame    (ring_out_frame)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  longint unknown_core;
  longint unknown_ring;
  bit     core_checking;
  bit     ring_checking;
  longint core_samples;
  longint ring_samples;
  string  phase;

  initial begin
    unknown_core  = 0;
    unknown_ring  = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_samples  = 0;
    ring_samples  = 0;
    phase         = "reset";
  end

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      if ($isunknown({credit, rsp_valid, miss_valid, evict_valid, fill_credit})) begin
        if (unknown_core == 0) begin
          $display("RESET unknown at %0.3f ns (%s): credit %b rsp_valid %b miss_valid %b evict_valid %b fill_credit %b",
                   $realtime, phase, credit, rsp_valid, miss_valid, evict_valid, fill_credit);
        end
        unknown_core = unknown_core + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples = ring_samples + 1;
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        if (unknown_ring == 0) begin
          $display("RESET unknown at %0.3f ns (%s): ring_in_ready %b ring_out_valid %b", $realtime, phase,
                   ring_in_ready, ring_out_valid);
        end
        unknown_ring = unknown_ring + 1;
      end
    end
  end

  // ===========================================================================
  // The top's side: every offer taken, every miss accepted and filled
  // ===========================================================================

  logic [1:0]  fill_due_valid [FILL_DELAY];
  logic [11:0] fill_due_set [FILL_DELAY];
  logic [5:0]  fill_due_word [FILL_DELAY];
  longint      credits [2];
  longint      responses;
  longint      misses;

  initial begin
    for (int i = 0; i < FILL_DELAY; i++) begin
      fill_due_valid[i] = '0;
      fill_due_set[i]   = '0;
      fill_due_word[i]  = '0;
    end
    credits[0] = 0;
    credits[1] = 0;
    responses  = 0;
    misses     = 0;
    {req_ld_valid, req_ld_addr, req_ld_id} = '0;
    {req_st_valid, req_st_addr, req_st_be, req_st_data, req_st_id} = '0;
    {rsp_take, miss_take, grant_accept, grant_lock} = '0;
    {fill_valid, fill_set, fill_word, fill_data, fill_error, fill_last} = '0;
    evict_take     = '0;
    ring_in_valid  = 1'b0;
    ring_in_frame  = '0;
    ring_out_ready = 1'b1;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      credits[b] = credits[b] + longint'(credit[b] === 1'b1);
      responses  = responses + longint'(rsp_valid[b] === 1'b1);
      misses     = misses + longint'(miss_valid[b] === 1'b1);
    end
    rsp_take     <= rsp_valid & {2{rst_n}};
    evict_take   <= evict_valid & {2{rst_n}};
    miss_take    <= miss_valid & {2{rst_n}};
    grant_accept <= miss_valid & {2{rst_n}};
    grant_lock   <= miss_valid & {2{rst_n}};
    fill_valid   <= fill_due_valid[FILL_DELAY-1];
    fill_set     <= fill_due_set[FILL_DELAY-1];
    fill_word    <= fill_due_word[FILL_DELAY-1];
    fill_data    <= {64'hF111_0000_0000_0001, 64'hF111_0000_0000_0000};
    fill_last    <= fill_due_valid[FILL_DELAY-1];
    for (int i = FILL_DELAY - 1; i > 0; i--) begin
      fill_due_valid[i] = fill_due_valid[i-1];
      fill_due_set[i]   = fill_due_set[i-1];
      fill_due_word[i]  = fill_due_word[i-1];
    end
    fill_due_valid[0] = $isunknown(miss_valid) ? 2'b00 : (miss_valid & {2{rst_n}});
    fill_due_set[0]   = miss_set;
    fill_due_word[0]  = miss_word;
  end

  // One load to each bank at a time, long enough apart for a miss and its fill
  task automatic load(input int bank, input logic [24:0] tag, input int set, input int word, input int id);
    @(negedge clk);
    req_ld_valid[2*bank]              = 1'b1;
    req_ld_addr[68*bank +: 34]        = {tag, 6'(set), 3'(word)};
    req_ld_id[16*bank +: 8]           = 8'(id);
    @(negedge clk);
    req_ld_valid                      = '0;
    repeat (40) @(negedge clk);
  endtask

  bit failed;

  initial begin
    int waited;
    failed     = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    // Self test: checked from time zero, the outputs must show the X start
    if ($test$plusargs("check_from_start")) begin
      core_checking = 1'b1;
      ring_checking = 1'b1;
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    if (credits[0] != 4 || credits[1] != 4) begin
      $display("RESET %0d and %0d queue credits returned after the sweep, expected 4 each", credits[0], credits[1]);
      failed = 1'b1;
    end

    phase = "traffic";
    for (int k = 0; k < 4; k++) begin
      for (int bank = 0; bank < 2; bank++) begin
        load(bank, 25'(k + 1), 3 * k, k, 16 * bank + k);
        load(bank, 25'(k + 1), 3 * k, k, 16 * bank + k + 8);
      end
    end
    if (responses != 8 || misses < 8) begin
      $display("RESET %0d hit responses and %0d misses, expected 8 and at least 8", responses, misses);
      failed = 1'b1;
    end

    phase = "idle after traffic";
    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknown_core != 0 || unknown_ring != 0) begin
      failed = 1'b1;
      $display("RESET control outputs unknown in %0d of %0d core and %0d of %0d ring samples", unknown_core,
               core_samples, unknown_ring, ring_samples);
    end
    $display("RESET %0d core and %0d ring samples, %0d misses, %0d hit responses", core_samples, ring_samples,
             misses, responses);
    if (failed) begin
      $error("RESET FAIL");
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
