// -----------------------------------------------------------------------------
// ilex_l1d_tb.sv : self-checking top-level testbench of Ilex-L1D
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ilex_l1d_tb;

  import ilex_pkg::*;
  import ilex_tb_pkg::*;

  localparam int MISS_ENTRIES = 24;
  localparam int TAG_W        = $clog2(MISS_ENTRIES) + 4;
  localparam int CYCLE_LIMIT  = 30000;
  localparam int ERROR_LIMIT  = 60;

  localparam logic [24:0] FLUSH_TAG = 25'h1F0_0001;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic core_run;
  logic ring_run;
  logic l2_quiet;

  initial begin
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock: 10 ns, started off the core clock's grid
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Reset requests take effect at the next edge of their own clock
  initial begin
    core_run   = 1'b0;
    ring_run   = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    l2_quiet   = 1'b1;
  end

  always @(posedge clk) begin
    rst_n <= core_run;
  end

  always @(posedge ring_clk) begin
    ring_rst_n <= ring_run;
  end

  // ===========================================================================
  // Design and bench units
  // ===========================================================================

  logic                   ls_ld0_valid;
  logic                   ls_ld0_ready;
  logic [36:0]            ls_ld0_addr;
  logic [7:0]             ls_ld0_id;
  logic                   ls_ld1_valid;
  logic                   ls_ld1_ready;
  logic [36:0]            ls_ld1_addr;
  logic [7:0]             ls_ld1_id;
  logic                   ls_st_valid;
  logic                   ls_st_ready;
  logic [36:0]            ls_st_addr;
  logic [7:0]             ls_st_be;
  logic [63:0]            ls_st_data;
  logic [7:0]             ls_st_id;
  logic                   ls_rsp0_valid;
  logic [63:0]            ls_rsp0_data;
  logic [7:0]             ls_rsp0_id;
  logic                   ls_rsp1_valid;
  logic [63:0]            ls_rsp1_data;
  logic [7:0]             ls_rsp1_id;
  logic                   l2_req_valid;
  logic                   l2_req_ready;
  logic [36:0]            l2_req_addr;
  logic [TAG_W-1:0]       l2_req_tag;
  logic                   l2_req_idle;
  logic                   l2_fill_valid;
  logic                   l2_fill_ready;
  logic [TAG_W-1:0]       l2_fill_tag;
  logic [127:0]           l2_fill_data;
  logic                   l2_fill_error;
  logic                   l2_wb_valid;
  logic                   l2_wb_ready;
  logic [35:0]            l2_wb_addr;
  logic [127:0]           l2_wb_data;
  logic [15:0]            l2_wb_mask;
  logic                   ring_in_valid;
  logic                   ring_in_ready;
  logic [40:0]            ring_in_frame;
  logic                   ring_out_valid;
  logic                   ring_out_ready;
  logic [40:0]            ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  ilex_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .ls_ld0_valid   (ls_ld0_valid),
    .ls_ld0_ready   (ls_ld0_ready),
    .ls_ld0_addr    (ls_ld0_addr),
    .ls_ld0_id      (ls_ld0_id),
    .ls_ld1_valid   (ls_ld1_valid),
    .ls_ld1_ready   (ls_ld1_ready),
    .ls_ld1_addr    (ls_ld1_addr),
    .ls_ld1_id      (ls_ld1_id),
    .ls_st_valid    (ls_st_valid),
    .ls_st_ready    (ls_st_ready),
    .ls_st_addr     (ls_st_addr),
    .ls_st_be       (ls_st_be),
    .ls_st_data     (ls_st_data),
    .ls_st_id       (ls_st_id),
    .ls_rsp0_valid  (ls_rsp0_valid),
    .ls_rsp0_data   (ls_rsp0_data),
    .ls_rsp0_id     (ls_rsp0_id),
    .ls_rsp1_valid  (ls_rsp1_valid),
    .ls_rsp1_data   (ls_rsp1_data),
    .ls_rsp1_id     (ls_rsp1_id),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_idle    (l2_req_idle),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_error  (l2_fill_error),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_ready    (l2_wb_ready),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_mask     (l2_wb_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame)
  );

  ilex_ls_driver #(.STORE(1'b0), .ID_BASE(0)) u_ld0 (
    .clk        (clk),
    .run        (core_run),
    .valid      (ls_ld0_valid),
    .ready      (ls_ld0_ready),
    .addr       (ls_ld0_addr),
    .be         (),
    .data       (),
    .id         (ls_ld0_id),
    .rsp0_valid (ls_rsp0_valid),
    .rsp0_id    (ls_rsp0_id),
    .rsp1_valid (ls_rsp1_valid),
    .rsp1_id    (ls_rsp1_id)
  );

  ilex_ls_driver #(.STORE(1'b0), .ID_BASE(1)) u_ld1 (
    .clk        (clk),
    .run        (core_run),
    .valid      (ls_ld1_valid),
    .ready      (ls_ld1_ready),
    .addr       (ls_ld1_addr),
    .be         (),
    .data       (),
    .id         (ls_ld1_id),
    .rsp0_valid (ls_rsp0_valid),
    .rsp0_id    (ls_rsp0_id),
    .rsp1_valid (ls_rsp1_valid),
    .rsp1_id    (ls_rsp1_id)
  );

  ilex_ls_driver #(.STORE(1'b1), .ID_BASE(0)) u_st (
    .clk        (clk),
    .run        (core_run),
    .valid      (ls_st_valid),
    .ready      (ls_st_ready),
    .addr       (ls_st_addr),
    .be         (ls_st_be),
    .data       (ls_st_data),
    .id         (ls_st_id),
    .rsp0_valid (1'b0),
    .rsp0_id    (8'd0),
    .rsp1_valid (1'b0),
    .rsp1_id    (8'd0)
  );

  ilex_l2_model #(.TAG_W(TAG_W)) u_l2 (
    .clk           (clk),
    .quiet         (l2_quiet),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_tag    (l2_req_tag),
    .l2_req_idle   (l2_req_idle),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_tag   (l2_fill_tag),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_error (l2_fill_error),
    .l2_wb_valid   (l2_wb_valid),
    .l2_wb_ready   (l2_wb_ready),
    .l2_wb_addr    (l2_wb_addr),
    .l2_wb_data    (l2_wb_data),
    .l2_wb_mask    (l2_wb_mask)
  );

  ilex_ring_master u_ring (
    .ring_clk       (ring_clk),
    .run            (ring_run),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame)
  );

  ilex_ref_model #(.TAG_W(TAG_W), .MISS_ENTRIES(MISS_ENTRIES)) u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ls_ld0_valid   (ls_ld0_valid),
    .ls_ld0_ready   (ls_ld0_ready),
    .ls_ld0_addr    (ls_ld0_addr),
    .ls_ld0_id      (ls_ld0_id),
    .ls_ld1_valid   (ls_ld1_valid),
    .ls_ld1_ready   (ls_ld1_ready),
    .ls_ld1_addr    (ls_ld1_addr),
    .ls_ld1_id      (ls_ld1_id),
    .ls_st_valid    (ls_st_valid),
    .ls_st_ready    (ls_st_ready),
    .ls_st_addr     (ls_st_addr),
    .ls_st_be       (ls_st_be),
    .ls_st_data     (ls_st_data),
    .ls_st_id       (ls_st_id),
    .ls_rsp0_valid  (ls_rsp0_valid),
    .ls_rsp0_data   (ls_rsp0_data),
    .ls_rsp0_id     (ls_rsp0_id),
    .ls_rsp1_valid  (ls_rsp1_valid),
    .ls_rsp1_data   (ls_rsp1_data),
    .ls_rsp1_id     (ls_rsp1_id),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_idle    (l2_req_idle),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_error  (l2_fill_error),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_ready    (l2_wb_ready),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_mask     (l2_wb_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string       test_name;
  int          seed_arg;
  logic [63:0] seed;
  longint      cycle;
  int          tb_errors;
  int          case_start_errors;
  string       case_name;
  int          cases_run;
  int          cases_failed;

  // Gather measurement
  bit          gather_armed;
  longint      gather_first;
  longint      gather_last;
  int          gather_count;

  // Peak of reads outstanding at L2
  int          peak_reads;

  initial begin
    test_name         = "workload";
    seed_arg          = 1;
    cycle             = 0;
    tb_errors         = 0;
    case_start_errors = 0;
    case_name         = "";
    cases_run         = 0;
    cases_failed      = 0;
    gather_armed      = 1'b0;
    gather_first      = -1;
    gather_last       = -1;
    gather_count      = 0;
    peak_reads        = 0;
  end

  always @(posedge clk) begin
    int taken;
    cycle = cycle + 1;
    if (gather_armed) begin
      if (gather_first < 0 && (ls_ld0_valid || ls_ld1_valid)) begin
        gather_first = cycle;
      end
      taken = int'(ls_ld0_valid && ls_ld0_ready === 1'b1) + int'(ls_ld1_valid && ls_ld1_ready === 1'b1);
      if (taken > 0) begin
        gather_count = gather_count + taken;
        gather_last  = cycle;
      end
    end
    if (u_l2.outstanding > peak_reads) begin
      peak_reads = u_l2.outstanding;
    end
  end

  // Watchdog, and an early end once the run has clearly failed
  always @(posedge clk) begin
    if (cycle > longint'(CYCLE_LIMIT)) begin
      $display("ERROR watchdog: run exceeded %0d cycles in case %s", CYCLE_LIMIT, case_name);
      report_stuck();
      $display("BENCH FAIL");
      $finish;
    end
    if (total_errors() > ERROR_LIMIT) begin
      $display("ERROR more than %0d errors, run stopped in case %s", ERROR_LIMIT, case_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Bench tasks
  // ===========================================================================

  function automatic int total_errors();
    return tb_errors + u_ref.total_errors();
  endfunction

  task automatic fail(input string message);
    tb_errors = tb_errors + 1;
    $display("ERROR cycle %0d [%s] %s", cycle, case_name, message);
  endtask

  task automatic case_begin(input string name);
    case_name         = name;
    u_ref.section     = name;
    case_start_errors = total_errors();
  endtask

  task automatic case_end(input string detail);
    int count;
    count     = total_errors() - case_start_errors;
    cases_run = cases_run + 1;
    if (count == 0) begin
      $display("CASE %-40s pass  cycle %6d %s", case_name, cycle, detail);
    end else begin
      cases_failed = cases_failed + 1;
      $display("CASE %-40s FAIL  cycle %6d (%0d errors) %s", case_name, cycle, count, detail);
    end
  endtask

  function automatic logic [63:0] random64();
    return rng_next(seed);
  endfunction

  function automatic int random_below(input int limit);
    return int'(rng_below(seed, limit));
  endfunction

  function automatic logic [36:0] wa(input logic [24:0] tag, input int set, input int word, input int bank);
    return word_address(tag, set[5:0], word[2:0], bank[2:0]);
  endfunction

  task automatic load(input int port, input logic [36:0] w, input int gap = 0, input int id = -1);
    ls_item_t item;
    item.addr = w;
    item.be   = 8'hFF;
    item.data = 64'd0;
    item.gap  = gap;
    item.id   = id;
    if (port == 0) begin
      u_ld0.push(item);
    end else begin
      u_ld1.push(item);
    end
  endtask

  task automatic store(input logic [36:0] w, input logic [63:0] data, input logic [7:0] be = 8'hFF,
                       input int gap = 0, input int id = -1);
    ls_item_t item;
    item.addr = w;
    item.be   = be;
    item.data = data;
    item.gap  = gap;
    item.id   = id;
    u_st.push(item);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int port_work();
    return u_ld0.pending() + u_ld1.pending() + u_st.pending();
  endfunction

  function automatic longint accepted_requests();
    return u_ld0.accepted + u_ld1.accepted + u_st.accepted;
  endfunction

  task automatic report_stuck();
    $display("STATE ports pending %0d/%0d/%0d, loads in flight %0d, L2 reads outstanding %0d, L2 hold %0b, wb stall %0b",
             u_ld0.pending(), u_ld1.pending(), u_st.pending(), u_ref.live_count, u_l2.outstanding,
             u_l2.hold_fills, u_l2.wb_stall);
    $display("STATE ready %0b%0b%0b, l2_fill_ready %0b, l2_req_valid %0b, l2_wb_valid %0b",
             ls_ld0_ready, ls_ld1_ready, ls_st_ready, l2_fill_ready, l2_req_valid, l2_wb_valid);
    for (int i = 0; i < 256; i++) begin
      if (u_ref.live[i]) begin
        $display("STATE load ID %02h word %010h accepted cycle %0d still in flight", i, u_ref.live_addr[i],
                 u_ref.live_cycle[i]);
      end
    end
  endtask

  // Wait until every request has gone and every load has its response
  task automatic wait_quiet(input int limit = 6000);
    int waited;
    waited = 0;
    while ((port_work() > 0 || u_ref.live_count > 0 || u_l2.outstanding > 0) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("requests did not complete within %0d cycles", limit));
      report_stuck();
      $display("BENCH FAIL");
      $finish;
    end
    cycles(24);
  endtask

  // Wait until L2 has seen no write-back beat for a while
  task automatic wait_wb_idle(input int quiet = 120, input int limit = 6000);
    int waited;
    waited = 0;
    while (cycle - u_l2.last_wb_cycle < longint'(quiet) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail("write-back channel never went idle");
    end
  endtask

  task automatic wait_ports_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (!(ls_ld0_ready === 1'b1 && ls_ld1_ready === 1'b1 && ls_st_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail("load-store ports never became ready");
    end
  endtask

  task automatic l2_defaults();
    u_l2.req_ready_percent = 100;
    u_l2.wb_ready_percent  = 100;
    u_l2.fill_gap_percent  = 0;
    u_l2.latency_min       = 4;
    u_l2.latency_max       = 12;
    u_l2.error_percent     = 0;
    u_l2.reorder           = 1'b1;
    u_l2.hold_fills        = 1'b0;
    u_l2.wb_stall          = 1'b0;
    u_l2.req_hold          = 1'b0;
  endtask

  // L2 must hold what the reference holds for these words
  task automatic check_l2_words(input logic [36:0] words [$], input string label);
    int bad;
    bad = 0;
    foreach (words[i]) begin
      if (!u_ref.l2_up_to_date(words[i]) || u_l2.read_word(words[i]) !== u_ref.current(words[i])) begin
        bad = bad + 1;
        if (bad <= 8) begin
          fail($sformatf("%s: L2 word %010h holds %016h, reference %016h (version %0d of %0d)", label,
                         words[i], u_l2.read_word(words[i]), u_ref.current(words[i]),
                         u_ref.l2_ver(words[i]), u_ref.top_version(words[i])));
        end
      end
    end
  endtask

  // Evict every sector that took a store, then compare L2 with the reference word by word
  task automatic flush_and_check(input string label);
    logic [36:0] words [$];
    int          targets;
    wait_quiet();
    l2_defaults();
    u_ref.prepare_flush();
    targets = u_ref.flush_targets.size();
    for (int i = 0; i < targets; i++) begin
      load(i % 2, wa(FLUSH_TAG, int'(u_ref.flush_targets[i][8:3]), 0, int'(u_ref.flush_targets[i][2:0])));
    end
    wait_quiet();
    wait_wb_idle();
    u_ref.list_words();
    words = u_ref.word_list;
    check_l2_words(words, label);
    $display("NOTE %s: %0d sets evicted, %0d words compared at L2", label, targets, words.size());
  endtask

  // ===========================================================================
  // Ring tasks
  // ===========================================================================

  task automatic ring_read(input int hop, input logic [3:0] register, output logic [31:0] value);
    u_ring.read(hop[2:0], register, value);
    if (u_ring.received.size() == 0) begin
      fail($sformatf("ring read of station %0d register %0d got no answer", hop, register));
    end
  endtask

  task automatic ring_write(input int hop, input logic [3:0] register, input logic [31:0] value);
    u_ring.write(hop[2:0], register, value);
    if (u_ring.received.size() == 0) begin
      fail($sformatf("ring write of station %0d register %0d got no answer", hop, register));
    end
  endtask

  task automatic ring_wait_train(input int sent, input string label);
    u_ring.wait_replies(sent, 1500);
    if (u_ring.received.size() != sent) begin
      fail($sformatf("%s: %0d of %0d ring frames answered", label, u_ring.received.size(), sent));
    end
  endtask

  // Every register of every station in one train of frames; the reference checks each answer
  task automatic ring_sweep();
    int sent;
    u_ring.received.delete();
    sent = 0;
    for (int station = 0; station < STATIONS; station++) begin
      for (int index = 0; index < 6; index++) begin
        u_ring.send(ring_frame(CMD_READ, station[2:0], index[3:0], 32'd0));
        sent = sent + 1;
      end
    end
    u_ring.wait_replies(sent, 1500);
    if (u_ring.received.size() != sent) begin
      fail($sformatf("ring sweep answered %0d of %0d frames", u_ring.received.size(), sent));
    end
  endtask

  task automatic expect_top_errors(input logic [31:0] status, input int count, input string label);
    logic [31:0] value;
    ring_read(0, REG_STATUS, value);
    if (value !== status) begin
      fail($sformatf("%s: top STATUS %08h, expected %08h", label, value, status));
    end
    ring_read(0, REG_ERR_COUNT, value);
    if (value !== count) begin
      fail($sformatf("%s: top ERR_COUNT %0d, expected %0d", label, value, count));
    end
  endtask

  task automatic clear_top_errors();
    logic [31:0] value;
    ring_write(0, REG_STATUS, 32'h0000_0003);
    ring_read(0, REG_STATUS, value);
    if (value !== 32'd0) begin
      fail($sformatf("top STATUS %08h after clearing", value));
    end
    ring_read(0, REG_ERR_COUNT, value);
    if (value !== 32'd0) begin
      fail($sformatf("top ERR_COUNT %0d after clearing", value));
    end
  endtask

  // ===========================================================================
  // Power-up
  // ===========================================================================

  task automatic power_up(input bit access_at_release);
    l2_defaults();
    core_run = 1'b0;
    ring_run = 1'b0;
    cycles(80);
    ring_run = 1'b1;
    l2_quiet = 1'b0;
    cycles(4);
    if (access_at_release) begin
      load(0, wa(25'h000_0F00, 63, 7, 7));
      store(wa(25'h000_0F00, 63, 6, 7), random64());
      load(1, wa(25'h000_0F00, 63, 6, 7));
    end
    core_run = 1'b1;
    wait_ports_ready();
    wait_quiet();
  endtask

  // ===========================================================================
  // Core reset with an access offered in the first cycle after it
  // ===========================================================================

  // L2 holds its fills over the reset, so every old fill comes back after it
  task automatic core_reset(input int length, input bit access_at_release, input logic [24:0] tag);
    bit held;
    held = u_l2.hold_fills;
    u_l2.hold_fills = 1'b1;
    for (int waited = 0; waited < 100 && l2_fill_valid === 1'b1; waited++) begin
      @(negedge clk);
    end
    core_run = 1'b0;
    cycles(length);
    u_l2.hold_fills = held;
    u_ld0.drop_queue();
    u_ld1.drop_queue();
    u_st.drop_queue();
    if (access_at_release) begin
      load(0, wa(tag, 62, 1, 6));
      store(wa(tag, 62, 2, 6), random64(), 8'h3C);
      load(1, wa(tag, 62, 2, 6));
    end
    core_run = 1'b1;
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  task automatic random_traffic(input int count, input int tag_count, input int set_count, input int bank_count,
                                input int store_percent, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      logic [36:0] w;
      int          kind;
      int          gap;
      logic [7:0]  be;
      w    = wa(25'h000_0040 + 25'(random_below(tag_count)), random_below(set_count), random_below(8),
                random_below(bank_count));
      gap  = (random_below(100) < gap_percent) ? 1 + random_below(6) : 0;
      kind = random_below(100);
      if (kind < store_percent) begin
        case (random_below(4))
          0:       be = 8'hFF;
          1:       be = 8'hFF;
          2:       be = (random_below(2) == 0) ? 8'h0F : 8'hF0;
          default: be = 8'(random_below(255) + 1);
        endcase
        store(w, random64(), be, gap);
      end else begin
        load(random_below(2), w, gap);
      end
    end
  endtask

  // Background ring reads while other work goes on
  bit ring_background;

  task automatic ring_reads_in_background();
    while (ring_background) begin
      if (!u_ring.busy()) begin
        u_ring.send(ring_frame(CMD_READ, 3'(random_below(STATIONS)), 4'(random_below(5)), 32'd0));
      end
      repeat (20 + random_below(40)) @(posedge ring_clk);
    end
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    logic [24:0] tag;
    longint      start_count;
    longint      end_count;
    longint      fills_before;
    int          figure;
    int          latency;
    longint      window;
    longint      hit_window;
    longint      hit_start;
    longint      hit_fills;
    longint      hit_count;
    int          hit_figure;

    tag = 25'h000_0100;

    // R7: fresh power-up, loads only, then the error registers
    case_begin("R7 power-up: no write-back, no parity error");
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 8; set++) begin
        load(bank % 2, wa(tag, set * 8, bank, bank));
      end
    end
    wait_quiet();
    cycles(100);
    if (u_ref.wb_beats != 0) begin
      fail($sformatf("%0d write-back beats before any store", u_ref.wb_beats));
    end
    ring_sweep();
    case_end($sformatf("(%0d write-back beats, all registers read)", u_ref.wb_beats));

    // Load hit latency on idle banks
    case_begin("load hit latency");
    for (int bank = 0; bank < 8; bank++) begin
      load(0, wa(tag, 1, 0, bank));
    end
    wait_quiet();
    latency = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        load(port, wa(tag, 1, 0, bank));
        wait_quiet(200);
        if (u_ref.last_latency > latency) begin
          latency = u_ref.last_latency;
        end
      end
    end
    $display("FIGURE load_hit_latency_cycles %0d", latency);
    if (latency > 5) begin
      fail($sformatf("load hit latency %0d cycles, more than 5", latency));
    end
    case_end($sformatf("(%0d cycles)", latency));

    // R4: three requests per cycle with fill responses competing
    case_begin("R4 throughput with fills competing");
    for (int set = 0; set < 4; set++) begin
      for (int word = 0; word < 8; word++) begin
        load(0, wa(tag, set, word, 0));
        load(1, wa(tag, set, word, 1));
      end
      load(0, wa(tag, set, 0, 2));
    end
    wait_quiet();
    u_l2.latency_min = 250;
    u_l2.latency_max = 700;
    for (int k = 0; k < 6; k++) begin
      load(k % 2, wa(tag + 25'd1, 20 + k, k, 3 + (k % 5)));
    end
    for (int waited = 0; waited < 300 && u_l2.outstanding < 6; waited++) begin
      @(negedge clk);
    end
    l2_defaults();
    for (int i = 0; i < 2400; i++) begin
      load(0, wa(tag, (i / 8) % 4, i % 8, 0));
      load(1, wa(tag, (i / 8) % 4, i % 8, 1));
      store(wa(tag, (i / 8) % 4, i % 8, 2), random64());
    end
    cycles(80);
    window       = 1500;
    start_count  = accepted_requests();
    fills_before = u_ref.fills_accepted;
    cycles(int'(window));
    end_count = accepted_requests();
    figure    = int'(((end_count - start_count) * 100) / window);
    $display("FIGURE requests_per_100_cycles_with_fills %0d", figure);
    $display("NOTE throughput window %0d cycles: %0d requests, %0d fill responses competing", window,
             end_count - start_count, u_ref.fills_accepted - fills_before);
    if (port_work() < 300) begin
      fail("the request streams ran dry inside the window");
    end
    if (u_ref.fills_accepted == fills_before) begin
      fail("no fill response competed inside the window");
    end

    // Hit-only window once the competing fills are answered
    for (int waited = 0; waited < 400 && u_l2.outstanding != 0; waited++) begin
      @(negedge clk);
    end
    hit_window = 400;
    hit_start  = accepted_requests();
    hit_fills  = u_ref.fills_accepted;
    cycles(int'(hit_window));
    hit_count  = accepted_requests() - hit_start;
    hit_figure = int'((hit_count * 100) / hit_window);
    $display("FIGURE requests_per_100_cycles %0d", hit_figure);
    $display("NOTE hit-only window %0d cycles: %0d requests", hit_window, hit_count);
    if (port_work() < 300) begin
      fail("the request streams ran dry inside the hit-only window");
    end
    if (u_ref.fills_accepted != hit_fills) begin
      fail("a fill response competed inside the hit-only window");
    end
    if (hit_figure < 300) begin
      fail($sformatf("throughput %0d requests per 100 cycles, less than 300", hit_figure));
    end

    // Each fill response takes one response slot, so it may cost one load and no more
    if (end_count - start_count < 3 * window - (u_ref.fills_accepted - fills_before)) begin
      fail($sformatf("%0d requests lost in the window, more than the %0d fill responses", 3 * window -
                     (end_count - start_count), u_ref.fills_accepted - fills_before));
    end
    wait_quiet();
    case_end($sformatf("(%0d per 100 cycles)", figure));

    // 8-element gather without bank conflict
    case_begin("gather without conflict");
    for (int bank = 0; bank < 8; bank++) begin
      load(bank % 2, wa(tag, 30, bank, bank));
    end
    wait_quiet();
    gather_first = -1;
    gather_count = 0;
    gather_armed = 1'b1;
    for (int element = 0; element < 8; element++) begin
      load(element % 2, wa(tag, 30, element, element));
    end
    wait_quiet(400);
    gather_armed = 1'b0;
    figure = int'(gather_last - gather_first + 1);
    $display("FIGURE gather_issue_cycles %0d", figure);
    if (gather_count != 8 || figure > 4) begin
      fail($sformatf("gather took %0d cycles for %0d elements", figure, gather_count));
    end
    case_end($sformatf("(%0d cycles)", figure));

    case_begin("workload write-back check");
    flush_and_check("workload");
    case_end("");
  endtask

  // ===========================================================================
  // Test: bank conflicts
  // ===========================================================================

  task automatic test_conflict();
    logic [24:0] tag;
    logic [36:0] w;
    logic [63:0] data;
    int          figure;

    tag = 25'h000_0200;

    case_begin("gather with bank conflicts");
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 8; word++) begin
        load(word % 2, wa(tag, 3, word, bank));
      end
    end
    wait_quiet();
    for (int pattern = 0; pattern < 3; pattern++) begin
      gather_first = -1;
      gather_count = 0;
      gather_armed = 1'b1;
      for (int element = 0; element < 8; element++) begin
        int bank;
        bank = (pattern == 0) ? 5 : (pattern == 1) ? (element / 2) : (element % 4) * 2;
        load(element % 2, wa(tag, 3, element, bank));
      end
      wait_quiet(400);
      gather_armed = 1'b0;
      figure = int'(gather_last - gather_first + 1);
      $display("NOTE gather pattern %0d issued in %0d cycles", pattern, figure);
    end
    case_end("");

    case_begin("three ports on one bank");
    for (int i = 0; i < 600; i++) begin
      int bank;
      bank = (i < 300) ? 3 : 6;
      load(0, wa(tag, 3, random_below(8), bank));
      load(1, wa(tag, 3, random_below(8), bank));
      store(wa(tag, 3, random_below(8), bank), random64(), (random_below(2) == 0) ? 8'hFF : 8'(1 + random_below(255)));
    end
    wait_quiet();
    case_end("");

    case_begin("store then load of one word");
    for (int i = 0; i < 40; i++) begin
      w = wa(tag, 3, random_below(8), random_below(8));
      store(w, random64(), 8'hFF);
      load(0, w, 1);
      load(1, w, 0);
      store(w, random64(), 8'h0F, 1);
      store(w, random64(), 8'hF0, 0);
      load(0, w, 1);
    end
    wait_quiet();
    case_end("");

    // Once the half's pending write has drained, a full-word store to another
    // word of the half must not hold back a load one cycle behind it
    case_begin("load behind a store in its half");
    figure = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 8; word++) begin
        load(word % 2, wa(tag, 3, word, bank));
      end
    end
    wait_quiet();
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        store(wa(tag, 3, 4 * half, bank), random64(), 8'hFF);
        wait_quiet(200);
        store(wa(tag, 3, 4 * half + 1, bank), random64(), 8'hFF);
        load(half, wa(tag, 3, 4 * half + 2, bank), 1);
        wait_quiet(200);
        if (u_ref.last_latency > 5) begin
          fail($sformatf("bank %0d half %0d: load behind the store took %0d cycles, more than 5", bank, half,
                         u_ref.last_latency));
        end
        if (u_ref.last_latency > figure) begin
          figure = u_ref.last_latency;
        end
      end
    end
    case_end($sformatf("(%0d cycles)", figure));

    // Case (b): a store waits in the port buffer for a full bank queue, the next store
    // goes to another bank, and a load of that word must wait for it
    case_begin("(b) store behind a full bank, load after");
    u_l2.latency_min = 150;
    u_l2.latency_max = 160;
    store(wa(tag + 25'd1, 40, 1, 4), random64(), 8'h0F);
    for (int k = 0; k < 6; k++) begin
      load(0, wa(tag, 3, k, 4), 1);
    end
    cycles(12);
    store(wa(tag, 3, 7, 4), random64(), 8'hFF);
    w    = wa(tag, 3, 5, 6);
    data = random64();
    begin
      longint stores_before;
      stores_before = u_st.accepted;
      store(w, data, 8'hFF);
      while (u_st.accepted < stores_before + 2 && port_work() > 0) begin
        @(negedge clk);
      end
    end
    load(1, w);
    wait_quiet();
    $display("NOTE load behind the waiting store took %0d cycles", u_ref.last_latency);
    l2_defaults();
    case_end("");

    case_begin("conflict write-back check");
    flush_and_check("conflict");
    case_end("");
  endtask

  // ===========================================================================
  // Test: misses, merges and fills
  // ===========================================================================

  task automatic test_miss();
    logic [24:0] tag;
    logic [36:0] w;
    logic [63:0] data;

    tag = 25'h000_0300;

    case_begin("misses and merges");
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    for (int word = 0; word < 8; word++) begin
      load(word % 2, wa(tag, 7, word, 2));
    end
    for (int k = 0; k < 6; k++) begin
      load(0, wa(tag, 8, 3, 5));
      load(1, wa(tag, 8, 3, 5));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 8; word += 3) begin
        load(bank % 2, wa(tag, 9 + bank, word, bank));
      end
    end
    wait_quiet();
    case_end("");

    // A store makes a pending word valid before its fill comes back
    case_begin("fill against a store that made the word valid");
    u_l2.latency_min = 80;
    u_l2.latency_max = 90;
    for (int round = 0; round < 4; round++) begin
      w = wa(tag + 25'd2, 11, 5, round + 2);
      load(0, wa(tag + 25'd2, 11, 0, round + 2));
      wait_quiet();
      load(0, w);
      store(w, random64(), (round < 2) ? 8'hFF : 8'h18, 3);
      load(1, w, 12);
      wait_quiet();
      load(0, w);
      wait_quiet();
    end
    case_end("");

    // R1: a store to the old tag and a miss of a third tag right behind a sector miss
    case_begin("R1 store and second tag behind a sector miss");
    u_l2.latency_min = 60;
    u_l2.latency_max = 80;
    for (int round = 0; round < 4; round++) begin
      int bank;
      bank = round * 2;
      load(0, wa(tag, 5, 0, bank));
      wait_quiet();
      load(0, wa(tag + 25'd1, 5, 0, bank));
      store(wa(tag, 5, 1, bank), random64(), (round < 2) ? 8'hFF : 8'h0F);
      load(1, wa(tag + 25'd3, 5, 2, bank));
      store(wa(tag, 5, 2, bank), random64(), 8'hFF);
      load(1, wa(tag, 5, 1, bank), 1);
      load(0, wa(tag + 25'd1, 5, 4, bank), 1);
      wait_quiet();
      load(0, wa(tag, 5, 1, bank));
      load(1, wa(tag, 5, 2, bank));
      load(0, wa(tag + 25'd3, 5, 2, bank));
      wait_quiet();
    end
    case_end("");

    // R1: the second load of a pending word is refused; the store behind it must wait
    case_begin("R1 refused load then store to its word");
    u_l2.latency_min = 100;
    u_l2.latency_max = 110;
    for (int round = 0; round < 4; round++) begin
      w    = wa(tag + 25'd5, 6, round, round + 1);
      data = random64();
      load(0, w);
      load(1, w, 1);
      store(w, data, (round % 2 == 0) ? 8'hFF : 8'hF0, 2);
      load(0, w, 3);
      wait_quiet();
    end
    case_end("");

    // R2: full-word store misses free their entries at once
    case_begin("R2 full-word store misses to 20 sectors");
    l2_defaults();
    for (int k = 0; k < 20; k++) begin
      load(k % 2, wa(tag + 25'd7, 20 + k, 0, 5));
      if (k % 2 == 0) begin
        store(wa(tag + 25'd7, 20 + k, 1, 5), random64());
      end
    end
    wait_quiet();
    for (int k = 0; k < 20; k++) begin
      store(wa(tag + 25'd8, 20 + k, k % 8, 5), random64());
    end
    for (int k = 0; k < 20; k++) begin
      load(0, wa(tag + 25'd8, 20 + k, k % 8, 5));
      load(1, wa(tag + 25'd8, 20 + k, (k + 1) % 8, 5));
      load(k % 2, wa(tag + 25'd7, 20 + k, 1, 5));
    end
    wait_quiet();
    case_end("");

    // R3: sub-word stores to one word on consecutive cycles, then loads
    case_begin("R3 sub-word scatters to one word");
    for (int round = 0; round < 3; round++) begin
      w = wa(tag + 25'd9, 30, 2, 1 + round);
      if (round == 0) begin
        load(0, w);
        wait_quiet();
      end else if (round == 1) begin
        load(0, wa(tag + 25'd9, 30, 5, 1 + round));
        wait_quiet();
      end
      store(w, random64(), 8'h0F);
      store(w, random64(), 8'hF0);
      load(0, w, 2);
      for (int b = 0; b < 8; b++) begin
        store(w, random64(), 8'(1 << b));
      end
      load(1, w, 10);
      load(0, w, 1);
      wait_quiet();
      load(1, w);
      wait_quiet();
    end
    case_end("");

    case_begin("miss write-back check");
    flush_and_check("miss");
    case_end("");
  endtask

  // ===========================================================================
  // Test: evictions and write-back
  // ===========================================================================

  task automatic dirty_sector(input logic [24:0] tag, input int set, input int bank, inout logic [36:0] words [$]);
    for (int k = 0; k < 8; k++) begin
      store(wa(tag, set, k, bank), random64(), (k == 3) ? 8'h3C : 8'hFF);
      words.push_back(wa(tag, set, k, bank));
    end
  endtask

  task automatic test_evict();
    logic [24:0] tag;
    logic [36:0] words [$];
    logic [36:0] w;
    logic [63:0] data;

    tag = 25'h000_0400;

    case_begin("evictions under random stores");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 200; i++) begin
        store(wa(tag + 25'(random_below(3)), random_below(4), random_below(8), random_below(8)), random64(),
              (random_below(3) == 0) ? 8'(1 + random_below(255)) : 8'hFF);
        if (random_below(3) == 0) begin
          load(random_below(2), wa(tag + 25'(random_below(3)), random_below(4), random_below(8), random_below(8)));
        end
      end
      wait_quiet();
    end
    case_end("");

    // R5: both partitions of one write-back half evict in the same cycle
    case_begin("R5 simultaneous evictions in one half");
    for (int half = 0; half < 2; half++) begin
      words.delete();
      dirty_sector(tag + 25'd4, 9, 4 * half, words);
      dirty_sector(tag + 25'd4, 9, 4 * half + 2, words);
      dirty_sector(tag + 25'd4, 9, 4 * half + 3, words);
      wait_quiet();
      load(0, wa(tag + 25'd5, 9, 0, 4 * half));
      load(1, wa(tag + 25'd5, 9, 0, 4 * half + 2));
      store(wa(tag + 25'd5, 9, 1, 4 * half + 3), random64());
      wait_quiet();
      wait_wb_idle();
      check_l2_words(words, $sformatf("R5 half %0d", half));
    end
    words.delete();
    u_l2.wb_stall = 1'b1;
    dirty_sector(tag + 25'd4, 10, 0, words);
    dirty_sector(tag + 25'd4, 10, 2, words);
    wait_quiet();
    load(0, wa(tag + 25'd5, 10, 0, 0));
    load(1, wa(tag + 25'd5, 10, 0, 2));
    cycles(300);
    u_l2.wb_stall = 1'b0;
    wait_quiet();
    wait_wb_idle();
    check_l2_words(words, "R5 with the write-back channel held");
    case_end("");

    // Case (a): load of word 7 of a dirty sector just evicted by a full-word store miss
    case_begin("(a) load of an evicted dirty word");
    for (int round = 0; round < 2; round++) begin
      words.delete();
      for (int bank = 0; bank < 4; bank++) begin
        dirty_sector(tag + 25'd6, 12 + round, bank, words);
      end
      wait_quiet();
      u_l2.wb_stall = (round == 1);
      load(0, wa(tag + 25'd7, 12 + round, 0, 1));
      load(1, wa(tag + 25'd7, 12 + round, 0, 2));
      store(wa(tag + 25'd7, 12 + round, 3, 0), random64());
      load(0, wa(tag + 25'd6, 12 + round, 7, 0), 0);
      load(1, wa(tag + 25'd7, 12 + round, 0, 3), 0);
      load(1, wa(tag + 25'd6, 12 + round, 7, 1), 0);
      cycles(200);
      u_l2.wb_stall = 1'b0;
      wait_quiet();
      wait_wb_idle();
    end
    case_end("");

    // Case (c): quick fills while four banks of one half evict eight dirty words each
    case_begin("(c) quick fills during a full-half eviction");
    u_l2.latency_min = 2;
    u_l2.latency_max = 20;
    words.delete();
    for (int bank = 4; bank < 8; bank++) begin
      dirty_sector(tag + 25'd8, 20, bank, words);
    end
    wait_quiet();
    for (int bank = 4; bank < 8; bank++) begin
      load(bank % 2, wa(tag + 25'd9, 20, bank - 4, bank));
    end
    store(wa(tag + 25'd9, 20, 0, 4), random64(), 8'h0F);
    store(wa(tag + 25'd9, 20, 1, 4), random64(), 8'hF0);
    store(wa(tag + 25'd9, 20, 2, 4), random64(), 8'h81);
    for (int bank = 4; bank < 8; bank++) begin
      for (int word = 0; word < 8; word++) begin
        load(word % 2, wa(tag + 25'd9, 20, word, bank), 2);
      end
    end
    wait_quiet();
    wait_wb_idle();
    check_l2_words(words, "(c)");
    l2_defaults();
    case_end("");

    // Case (d): a read of a word still in the write-back buffer must wait for its beat
    case_begin("(d) read behind a held write-back");
    for (int round = 0; round < 4; round++) begin
      w    = wa(tag + 25'd10, 30 + round, round, 1 + round);
      data = random64();
      store(w, data);
      wait_quiet();
      u_l2.wb_stall = 1'b1;
      load(0, wa(tag + 25'd11, 30 + round, 0, 1 + round));
      cycles(20);
      load(1, w);
      cycles(250);
      if (u_ref.live_count == 0) begin
        fail("the load of a word held in the write-back buffer returned before the write-back");
      end
      u_l2.wb_stall = 1'b0;
      wait_quiet();
    end
    case_end("");

    // One word in two write-back slots: the older beat must reach L2 first
    case_begin("one word in two write-back slots");
    for (int round = 0; round < 2; round++) begin
      u_l2.wb_stall = 1'b1;
      w = wa(tag + 25'd12, 40 + round, 2, 2 + round);
      store(w, random64());
      wait_quiet();
      load(0, wa(tag + 25'd13, 40 + round, 0, 2 + round));
      wait_quiet();
      store(w, random64());
      wait_quiet();
      load(1, wa(tag + 25'd14, 40 + round, 0, 2 + round));
      wait_quiet();
      load(0, w);
      cycles(150);
      if (u_ref.live_count == 0) begin
        fail("the load of a word held twice in the write-back buffer returned before the write-backs");
      end
      u_l2.wb_stall = 1'b0;
      wait_quiet();
      wait_wb_idle();
      words.delete();
      words.push_back(w);
      check_l2_words(words, "two write-back slots");
    end
    case_end("");

    case_begin("evict write-back check");
    flush_and_check("evict");
    case_end("");
  endtask

  // ===========================================================================
  // Test: backpressure, tracker full, write-back buffer full
  // ===========================================================================

  task automatic test_backpressure();
    logic [24:0] tag;
    logic [36:0] words [$];
    longint      responses_before;
    longint      reads_before;
    int          done;

    tag = 25'h000_0500;

    case_begin("L2 backpressure on every channel");
    u_l2.req_ready_percent = 30;
    u_l2.fill_gap_percent  = 60;
    u_l2.wb_ready_percent  = 20;
    u_l2.latency_min       = 1;
    u_l2.latency_max       = 80;
    random_traffic(700, 4, 3, 8, 45, 20);
    for (int stretch = 0; stretch < 6 && port_work() > 0; stretch++) begin
      u_l2.wb_stall = 1'b1;
      cycles(300);
      u_l2.wb_stall = 1'b0;
      cycles(80);
    end
    wait_quiet(10000);
    l2_defaults();
    case_end("");

    // Tracker full: more sector misses than entries
    case_begin("miss tracker full");
    peak_reads       = 0;
    u_l2.latency_min = 300;
    u_l2.latency_max = 400;
    for (int k = 0; k < 24; k++) begin
      load(k % 2, wa(tag, 10 + k, k % 8, k % 8));
    end
    wait_quiet();
    $display("NOTE tracker full: peak reads outstanding %0d", peak_reads);
    if (peak_reads != MISS_ENTRIES) begin
      fail($sformatf("%0d single-word sector misses outstanding at most, expected %0d", peak_reads, MISS_ENTRIES));
    end
    l2_defaults();
    case_end($sformatf("(peak %0d)", peak_reads));

    // Write-back buffer full: 20 dirty victims in one half with the channel held
    case_begin("write-back buffer full");
    words.delete();
    for (int k = 0; k < 20; k++) begin
      store(wa(tag + 25'd1, 40 + k / 4, k % 8, k % 4), random64());
      store(wa(tag + 25'd1, 40 + k / 4, (k + 3) % 8, k % 4), random64(), 8'hF0);
      words.push_back(wa(tag + 25'd1, 40 + k / 4, k % 8, k % 4));
      words.push_back(wa(tag + 25'd1, 40 + k / 4, (k + 3) % 8, k % 4));
    end
    wait_quiet();
    wait_wb_idle();
    u_l2.wb_stall    = 1'b1;
    responses_before = u_ref.responses;
    reads_before     = u_ref.reads_accepted;
    for (int k = 0; k < 20; k++) begin
      load(k % 2, wa(tag + 25'd2, 40 + k / 4, 0, k % 4));
    end
    cycles(400);
    done = int'(u_ref.responses - responses_before);
    $display("NOTE write-back buffer full: %0d of 20 evicting loads done, %0d L2 reads, with the channel held",
             done, u_ref.reads_accepted - reads_before);
    if (done != 16) begin
      fail($sformatf("%0d evicting loads completed with the write-back channel held, expected 16 (slots per half)", done));
    end
    u_l2.wb_stall = 1'b0;
    wait_quiet();
    wait_wb_idle();
    check_l2_words(words, "write-back buffer full");
    case_end($sformatf("(%0d of 20 before release)", done));

    case_begin("backpressure write-back check");
    flush_and_check("backpressure");
    case_end("");
  endtask

  // ===========================================================================
  // Test: fill errors and error registers
  // ===========================================================================

  task automatic test_errors();
    logic [24:0] tag;
    logic [36:0] w;
    logic [31:0] value;
    logic [31:0] expected;
    int          count;

    tag = 25'h000_0600;

    case_begin("fill error");
    clear_top_errors();
    w = wa(tag, 17, 5, 6);
    u_l2.poison_always[w] = 1'b1;
    load(0, w, 0, 'h5A);
    wait_quiet();
    cycles(40);
    if (u_ref.poison_returned != 1) begin
      fail("the load did not return the data of its failed fill");
    end
    ring_read(0, REG_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("STATUS %08h after a fill error, expected 00000001", value));
    end
    expected = {11'd0, 1'b0, 3'd5, 6'd17, 3'd6, 8'h5A};
    ring_read(0, REG_ERR_INFO, value);
    if (value !== expected) begin
      fail($sformatf("ERR_INFO %08h after a fill error, expected %08h", value, expected));
    end
    ring_read(0, REG_ERR_COUNT, value);
    if (value !== 32'd1) begin
      fail($sformatf("ERR_COUNT %0d after one fill error", value));
    end
    load(1, w, 0, 'h21);
    wait_quiet();
    u_l2.poison_always.delete(w);
    load(0, w);
    wait_quiet();
    cycles(40);
    expect_top_errors(32'h1, 2, "second fill error");
    ring_read(0, REG_ERR_INFO, value);
    if (value !== expected) begin
      fail($sformatf("ERR_INFO %08h changed after a second error, expected the first %08h", value, expected));
    end
    clear_top_errors();
    case_end("");

    case_begin("fill errors spaced");
    count = 0;
    for (int k = 0; k < 5; k++) begin
      w = wa(tag + 25'd1, 18 + k, k, k);
      u_l2.poison_once[w] = 1'b1;
      load(k % 2, w);
      wait_quiet();
      cycles(30);
      count = count + 1;
    end
    cycles(40);
    expect_top_errors(32'h1, count, "spaced fill errors");
    clear_top_errors();
    case_end("");

    case_begin("fill errors back to back");
    u_l2.latency_min = 40;
    u_l2.latency_max = 40;
    u_l2.reorder     = 1'b0;
    for (int k = 0; k < 6; k++) begin
      w = wa(tag + 25'd2, 24, k, k);
      u_l2.poison_once[w] = 1'b1;
      load(k % 2, w);
    end
    wait_quiet();
    cycles(60);
    expect_top_errors(32'h1, 6, "back-to-back fill errors");
    clear_top_errors();
    l2_defaults();
    case_end("");

    case_begin("fill error on a sub-word store miss");
    w = wa(tag + 25'd3, 25, 3, 2);
    u_l2.poison_once[w] = 1'b1;
    store(w, random64(), 8'h0F);
    load(0, w, 4);
    wait_quiet();
    cycles(40);
    ring_read(0, REG_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("STATUS %08h after a fill error of a store miss", value));
    end
    ring_read(0, REG_ERR_INFO, value);
    if (value[20:0] !== {1'b0, 3'd3, 6'd25, 3'd2, 8'd0}) begin
      fail($sformatf("ERR_INFO %08h after a fill error of a store miss: ID 0, word 3, set 25, bank 2 expected", value));
    end
    clear_top_errors();
    case_end("");

    // Fills that no read asked for, to a free entry and to a word that is not pending
    case_begin("fills for words that are not pending");
    begin
      logic [TAG_W-1:0] free_tag;
      logic [TAG_W-1:0] busy_tag;
      longint           stale_before;
      longint           responses_before;
      stale_before     = u_ref.stale_fills;
      responses_before = u_ref.responses;
      w = wa(tag + 25'd4, 26, 1, 3);
      load(0, w);
      wait_quiet();
      free_tag = u_ref.last_read_tag;
      u_l2.inject(free_tag, {64'hFEED_0000_0000_0001, 64'hFEED_0000_0000_0002});
      cycles(60);
      u_l2.latency_min = 200;
      u_l2.latency_max = 200;
      w = wa(tag + 25'd4, 27, 2, 4);
      load(1, w);
      for (int waited = 0; waited < 100 && u_l2.outstanding == 0; waited++) begin
        @(negedge clk);
      end
      busy_tag = u_ref.last_read_tag ^ TAG_W'(3'b101);
      u_l2.inject(busy_tag, {64'hFEED_0000_0000_0003, 64'hFEED_0000_0000_0004});
      wait_quiet();
      l2_defaults();
      for (int word = 0; word < 8; word++) begin
        load(word % 2, wa(tag + 25'd4, 27, word, 4));
      end
      wait_quiet();
      cycles(40);
      if (u_ref.responses - responses_before != 10) begin
        fail($sformatf("%0d responses for 10 loads around fills that were not asked for",
                       u_ref.responses - responses_before));
      end
      expect_top_errors(32'h2, 2, "fills for words that are not pending");
      ring_read(0, REG_ERR_INFO, value);
      if (value[20] !== 1'b1) begin
        fail($sformatf("ERR_INFO %08h does not mark a stale fill", value));
      end
      clear_top_errors();
    end
    case_end("");

    case_begin("random fill errors");
    u_l2.error_percent = 10;
    u_l2.latency_min   = 2;
    u_l2.latency_max   = 30;
    random_traffic(600, 3, 3, 8, 30, 10);
    wait_quiet(8000);
    u_l2.error_percent = 0;
    wait_quiet();
    $display("NOTE %0d failed fills, %0d returned to loads", u_ref.error_fills, u_ref.poison_returned);
    l2_defaults();
    case_end("");

    // No port can upset a tag word, so this case drives the parity control
    // only. The parity run upsets tag words in the macro model.
    case_begin("tag parity control");
    for (int station = 1; station < STATIONS; station++) begin
      ring_write(station, REG_CONTROL, 32'(station % 4));
    end
    random_traffic(200, 3, 2, 8, 40, 10);
    wait_quiet();
    ring_sweep();
    for (int station = 1; station < STATIONS; station++) begin
      ring_write(station, REG_CONTROL, 32'h3);
    end
    random_traffic(120, 3, 2, 8, 40, 10);
    wait_quiet();
    ring_sweep();
    $display("NOTE no tag parity error in this case; STATUS, ERR_INFO and ERR_COUNT of the pair stations are checked at zero");
    case_end("");

    case_begin("errors write-back check");
    flush_and_check("errors");
    case_end("");
  endtask

  // ===========================================================================
  // Test: tag parity
  // ===========================================================================

  // No port can write a bad tag word, so the bench flips a stored bit in the
  // tag macro model and names the sector by its contents, not by a path.
  task automatic tag_upset(input logic [36:0] w, input int bit_index);
    int hits;
    hits                        = ilex_macro_upset_pkg::upset_hits;
    ilex_macro_upset_pkg::upset_set      = w[11:6];
    ilex_macro_upset_pkg::upset_tag      = w[36:12];
    ilex_macro_upset_pkg::upset_bit      = bit_index;
    ilex_macro_upset_pkg::upset_request  = ilex_macro_upset_pkg::upset_request + 1;
    cycles(2);
    if (ilex_macro_upset_pkg::upset_hits != hits + 1) begin
      fail($sformatf("%0d tag macros took the upset of tag %07h set %0d bank %0d, exactly one expected",
                     ilex_macro_upset_pkg::upset_hits - hits, w[36:12], w[11:6], w[2:0]));
    end
    u_ref.note_upset(w, bit_index == 0);
  endtask

  // Time for logged errors to cross to the ring registers
  task automatic ring_settle();
    repeat (40) @(posedge ring_clk);
    @(negedge clk);
  endtask

  task automatic expect_pair_errors(input int station, input logic [1:0] status, input int set,
                                    input int bank_bit, input int count, input string label);
    logic [31:0] value;
    ring_read(station, REG_STATUS, value);
    if (value[1:0] !== status) begin
      fail($sformatf("%s: station %0d STATUS %08h, expected %0b", label, station, value, status));
    end
    ring_read(station, REG_ERR_COUNT, value);
    if (value !== 32'(count)) begin
      fail($sformatf("%s: station %0d ERR_COUNT %0d, expected %0d", label, station, value, count));
    end
    if (status != 2'b00) begin
      ring_read(station, REG_ERR_INFO, value);
      if (value[6:1] !== 6'(set) || (bank_bit >= 0 && value[0] !== 1'(bank_bit))) begin
        fail($sformatf("%s: station %0d ERR_INFO %08h, expected set %0d bank %0d", label, station, value,
                       set, bank_bit));
      end
    end
  endtask

  task automatic set_parity_checks(input int station, input logic [1:0] enable);
    ring_write(station, REG_CONTROL, {30'd0, enable});
    cycles(20);
  endtask

  // Reads and write-back beats since the marks, as the parity cases expect
  task automatic expect_traffic(input longint reads_before, input int reads, input longint beats_before,
                                input string label);
    if (u_ref.reads_accepted - reads_before != longint'(reads)) begin
      fail($sformatf("%s: %0d L2 reads, expected %0d", label, u_ref.reads_accepted - reads_before, reads));
    end
    if (u_ref.wb_beats != beats_before) begin
      fail($sformatf("%s: %0d write-back beats, expected none", label, u_ref.wb_beats - beats_before));
    end
  endtask

  task automatic test_parity();
    logic [24:0] tag;
    logic [36:0] w;
    logic [36:0] w_other;
    logic [63:0] data;
    longint      reads_before;
    longint      beats_before;
    logic [31:0] value;

    tag = 25'h0A5_1C00;

    // Bank 0 is bank 0 of station 1
    case_begin("parity error on a clean sector");
    w = wa(tag, 12, 3, 0);
    load(0, w);
    wait_quiet();
    reads_before = u_ref.reads_accepted;
    beats_before = u_ref.wb_beats;
    tag_upset(w, 0);
    load(0, w);
    wait_quiet();
    expect_traffic(reads_before, 1, beats_before, "load of the upset sector");
    ring_settle();
    expect_pair_errors(1, 2'b01, 12, 0, 1, "clean sector");
    reads_before = u_ref.reads_accepted;
    load(1, w);
    load(0, wa(tag, 12, 4, 0), 2);
    wait_quiet();
    expect_traffic(reads_before, 1, beats_before, "loads after the refill");
    ring_settle();
    expect_pair_errors(1, 2'b01, 12, 0, 1, "refilled tag word");
    ring_write(1, REG_STATUS, 32'h0000_0001);
    expect_pair_errors(1, 2'b00, 0, -1, 0, "station 1 cleared");
    case_end("");

    // Bank 3 is bank 1 of station 2. The stored word is dirty and must not
    // reach L2, and the load must see L2's word.
    case_begin("parity error drops a dirty sector");
    w    = wa(tag + 25'd1, 20, 5, 3);
    data = random64();
    store(w, data, 8'hFF);
    load(1, wa(tag + 25'd1, 20, 6, 3), 4);
    wait_quiet();
    reads_before = u_ref.reads_accepted;
    beats_before = u_ref.wb_beats;
    tag_upset(w, 10);
    load(0, w);
    wait_quiet();
    expect_traffic(reads_before, 1, beats_before, "load of the upset dirty sector");
    if (u_ref.current(w) !== u_l2.read_word(w) || u_ref.current(w) === data) begin
      fail("the reference still holds the lost store");
    end
    ring_settle();
    expect_pair_errors(2, 2'b10, 20, 1, 1, "dirty sector");

    // A second error in the other bank adds to the count and keeps the first
    w_other = wa(tag + 25'd2, 33, 1, 2);
    load(1, w_other);
    wait_quiet();
    tag_upset(w_other, 27);
    store(wa(tag + 25'd2, 33, 2, 2), random64(), 8'hFF);
    load(0, w_other, 6);
    wait_quiet();
    ring_settle();
    expect_pair_errors(2, 2'b11, 20, 1, 2, "second error, other bank");
    ring_write(2, REG_STATUS, 32'h0000_0002);
    expect_pair_errors(2, 2'b01, 20, 1, 0, "bank 1 cleared");
    ring_write(2, REG_STATUS, 32'h0000_0001);
    expect_pair_errors(2, 2'b00, 0, -1, 0, "station 2 cleared");
    case_end("");

    // Banks 4 and 5 are station 3. With its check off a bank uses the tag
    // word as read, so a bad parity bit alone still hits.
    case_begin("parity check enable per bank");
    set_parity_checks(3, 2'b10);
    load(0, wa(tag + 25'd3, 40, 2, 4));
    load(1, wa(tag + 25'd5, 40, 2, 5));
    wait_quiet();
    tag_upset(wa(tag + 25'd3, 40, 2, 4), 0);
    tag_upset(wa(tag + 25'd5, 40, 2, 5), 0);
    reads_before = u_ref.reads_accepted;
    beats_before = u_ref.wb_beats;
    load(0, wa(tag + 25'd3, 40, 2, 4));
    load(1, wa(tag + 25'd5, 40, 2, 5), 3);
    wait_quiet();
    expect_traffic(reads_before, 1, beats_before, "bank 4 unchecked, bank 5 checked");
    ring_settle();
    expect_pair_errors(3, 2'b10, 40, 1, 1, "bank 5 checked");
    set_parity_checks(3, 2'b01);
    reads_before = u_ref.reads_accepted;
    store(wa(tag + 25'd3, 40, 7, 4), random64(), 8'hFF);
    load(0, wa(tag + 25'd3, 40, 7, 4), 3);
    load(1, wa(tag + 25'd3, 40, 2, 4), 3);
    wait_quiet();
    expect_traffic(reads_before, 1, beats_before, "bank 4 checked by a store");
    ring_settle();
    expect_pair_errors(3, 2'b11, 40, 1, 2, "bank 4 checked");
    ring_write(3, REG_STATUS, 32'h0000_0003);
    set_parity_checks(3, 2'b11);
    expect_pair_errors(3, 2'b00, 0, -1, 0, "station 3 cleared");
    case_end("");

    // Banks 6 and 7 are station 4. Lookups in one cycle log two errors, and
    // either may be the first.
    case_begin("parity errors in both banks at once");
    for (int set = 50; set < 52; set++) begin
      load(0, wa(tag + 25'd4, set, 0, 6));
      load(1, wa(tag + 25'd6, set, 0, 7));
    end
    wait_quiet();
    for (int set = 50; set < 52; set++) begin
      tag_upset(wa(tag + 25'd4, set, 0, 6), 2);
      tag_upset(wa(tag + 25'd6, set, 0, 7), 1);
    end
    reads_before = u_ref.reads_accepted;
    beats_before = u_ref.wb_beats;
    load(0, wa(tag + 25'd4, 50, 0, 6));
    load(1, wa(tag + 25'd6, 50, 0, 7));
    wait_quiet();
    ring_settle();
    expect_pair_errors(4, 2'b11, 50, -1, 2, "both banks at once");
    load(0, wa(tag + 25'd4, 51, 0, 6));
    load(1, wa(tag + 25'd6, 51, 0, 7));
    wait_quiet();
    expect_traffic(reads_before, 4, beats_before, "four upset sectors");
    ring_settle();
    expect_pair_errors(4, 2'b11, 50, -1, 4, "four errors");
    ring_read(4, REG_ERR_INFO, value);
    ring_write(4, REG_STATUS, 32'h0000_0003);
    expect_pair_errors(4, 2'b00, 0, -1, 0, "station 4 cleared");
    case_end($sformatf("(first logged bank %0d)", value[0]));

    $display("NOTE %0d tag parity errors predicted", u_ref.parity_errors);
    if (u_ref.parity_errors != 9) begin
      fail($sformatf("%0d tag parity errors predicted, 9 intended", u_ref.parity_errors));
    end

    case_begin("parity write-back check");
    flush_and_check("parity");
    case_end("");
  endtask

  // ===========================================================================
  // Test: ring configuration, ring reset
  // ===========================================================================

  task automatic ring_reset_in_traffic(input string label);
    logic [31:0] value;
    int          waited;

    u_l2.latency_min = 60;
    u_l2.latency_max = 200;
    random_traffic(250, 3, 3, 8, 35, 10);
    cycles(100);
    if (u_l2.outstanding == 0) begin
      fail($sformatf("%s: no L2 read outstanding at the ring reset", label));
    end
    for (int k = 0; k < 6; k++) begin
      u_ring.send(ring_frame(CMD_READ, 3'(k % 5), REG_INFO, 32'd0));
    end
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    ring_run = 1'b0;
    repeat (10) @(posedge ring_clk);
    u_ring.send_queue.delete();
    u_ring.received.delete();
    u_ring.first_offer_cycle = -1;
    u_ring.send(ring_frame(CMD_READ, 3'd2, REG_CONTROL, 32'd0));
    @(negedge clk);
    ring_run = 1'b1;
    u_ring.wait_replies(1, 400);
    if (u_ring.received.size() != 1) begin
      fail($sformatf("%s: the frame offered right after the ring reset got no answer", label));
    end
    ring_sweep();
    wait_quiet(8000);
    l2_defaults();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int          sent;

    case_begin("ring registers of every station");
    ring_sweep();
    u_ring.received.delete();
    for (int station = 0; station < STATIONS; station++) begin
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_CONTROL, 32'(station == 0 ? 0 : station - 1)));
    end
    ring_wait_train(STATIONS, "CONTROL writes");
    ring_sweep();
    u_ring.received.delete();
    for (int station = 0; station < STATIONS; station++) begin
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_INFO, 32'hFFFF_FFFF));
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_ERR_INFO, 32'h0000_1234));
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_ERR_COUNT, 32'h0000_0007));
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), 4'd9, 32'hA5A5_A5A5));
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_STATUS, 32'h0000_0000));
    end
    ring_wait_train(5 * STATIONS, "writes to read-only registers");
    ring_sweep();
    u_ring.received.delete();
    for (int station = 0; station < STATIONS; station++) begin
      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_CONTROL, 32'(station == 0 ? 1 : 3)));
    end
    ring_wait_train(STATIONS, "CONTROL restore");
    ring_read(0, REG_INFO, value);
    if (value !== {8'h00, 8'h01, 8'd16, 8'(MISS_ENTRIES)}) begin
      fail($sformatf("top INFO %08h", value));
    end
    case_end("");

    case_begin("ring frames beyond the last station");
    u_ring.received.delete();
    sent = 0;
    for (int hop = 5; hop < 8; hop++) begin
      u_ring.send(ring_frame(CMD_READ, 3'(hop), REG_INFO, 32'h0BAD_0000 + 32'(hop)));
      u_ring.send(ring_frame(CMD_WRITE, 3'(hop), REG_CONTROL, 32'h0000_0000));
      sent = sent + 2;
    end
    u_ring.send(ring_frame(CMD_IDLE, 3'd0, 4'd1, 32'h1234_5678));
    u_ring.send(ring_frame(CMD_DONE, 3'd0, 4'd2, 32'h8765_4321));
    u_ring.send(ring_frame(CMD_IDLE, 3'd3, 4'd7, 32'h0000_0001));
    sent = sent + 3;
    u_ring.wait_replies(sent, 1000);
    if (u_ring.received.size() != sent) begin
      fail($sformatf("%0d of %0d frames came back", u_ring.received.size(), sent));
    end
    ring_sweep();
    case_end("");

    case_begin("ring frames with ring_out held");
    u_ring.out_ready_percent = 30;
    ring_sweep();
    u_ring.out_ready_percent = 100;
    case_end("");

    case_begin("R8 ring reset in mid-traffic");
    ring_reset_in_traffic("R8 first");
    case_end("");

    case_begin("R8 ring reset after a core reset");
    core_reset(10, 1'b1, 25'h000_0710);
    wait_ports_ready();
    wait_quiet();
    ring_reset_in_traffic("R8 second");
    case_end("");

    case_begin("ring write-back check");
    flush_and_check("ring");
    case_end("");
  endtask

  // ===========================================================================
  // Test: core reset
  // ===========================================================================

  task automatic test_core_reset();
    logic [24:0] tag;
    logic [36:0] w_old;
    logic [36:0] w_new;
    logic [31:0] value;
    longint      stale_before;
    int          waited;
    logic [TAG_W-1:0] old_tag;
    int          tries;

    tag = 25'h000_0800;

    // R6: reset with loads, misses and dirty data outstanding
    case_begin("R6 core reset with requests outstanding");
    clear_top_errors();
    for (int round = 0; round < 2; round++) begin
      stale_before     = u_ref.stale_fills;
      u_l2.latency_min = 150;
      u_l2.latency_max = 260;
      random_traffic(300, 3, 4, 8, 40, 5);
      cycles(60 + 40 * round);
      if (u_l2.outstanding == 0) begin
        fail("no L2 read outstanding at the core reset");
      end
      core_reset(10, 1'b1, tag + 25'(round));
      wait_ports_ready(1000);
      wait_quiet(4000);
      l2_defaults();
      cycles(40);
      $display("NOTE core reset %0d: %0d stale fills returned after it", round, u_ref.stale_fills - stale_before);
      if (u_ref.stale_fills == stale_before) begin
        fail("no stale fill came back after the reset");
      end
    end
    value = 32'(u_ref.stale_fills);
    expect_top_errors(32'h2, int'(value), "stale fills");
    ring_read(0, REG_ERR_INFO, value);
    if (value[20] !== 1'b1) begin
      fail($sformatf("ERR_INFO %08h does not mark a stale fill", value));
    end
    clear_top_errors();
    case_end("");

    // Case (e): two resets while one slow fill is out, then a miss that takes the same entry
    case_begin("(e) two core resets with a slow fill out");
    for (int round = 0; round < 2; round++) begin
      stale_before     = u_ref.stale_fills;
      w_old            = wa(tag + 25'd4, 50 + round, 2, 3);
      w_new            = wa(tag + 25'd5, 52 + round, 2, 3);
      u_l2.latency_min = 500;
      u_l2.latency_max = 500;
      load(0, w_old);
      waited = 0;
      while (u_l2.outstanding == 0 && waited < 200) begin
        @(negedge clk);
        waited = waited + 1;
      end
      old_tag = u_ref.last_read_tag;
      cycles(5);
      core_reset(8, 1'b0, tag);
      cycles(20);
      core_reset(8, 1'b0, tag);
      u_l2.latency_min = 4;
      u_l2.latency_max = 12;
      load(0, w_new);
      wait_ports_ready(1000);
      wait_quiet();

      // Further misses until one reuses the stale read's tag
      tries = 1;
      while (u_ref.last_read_tag !== old_tag && tries < 20) begin
        load(0, wa(tag + 25'd5, 54 + tries, 2, 3));
        wait_quiet();
        tries = tries + 1;
      end
      $display("NOTE (e) round %0d: stale read tag %02h reused by miss %0d", round, old_tag,
               (u_ref.last_read_tag === old_tag) ? tries : -1);
      load(1, wa(tag + 25'd5, 52 + round, 3, 3), 1);
      wait_quiet();
      load(0, w_old);
      load(1, w_new);
      wait_quiet();
      if (u_ref.stale_fills != stale_before + 1) begin
        fail($sformatf("%0d stale fills, expected one", u_ref.stale_fills - stale_before));
      end
    end
    cycles(40);
    value = 32'(u_ref.stale_fills);
    clear_top_errors();
    case_end("");

    // Stale fills are not logged while CONTROL[0] is clear
    case_begin("stale fills with logging off");
    ring_write(0, REG_CONTROL, 32'h0);
    stale_before     = u_ref.stale_fills;
    u_l2.latency_min = 150;
    u_l2.latency_max = 200;
    random_traffic(100, 2, 4, 8, 20, 5);
    cycles(60);
    core_reset(10, 1'b1, tag + 25'd6);
    wait_ports_ready(1000);
    wait_quiet();
    l2_defaults();
    cycles(60);
    expect_top_errors(32'h0, 0, "stale fills not logged");
    ring_write(0, REG_CONTROL, 32'h1);
    case_end($sformatf("(%0d stale fills)", u_ref.stale_fills - stale_before));

    // Core reset with the write-back channel held and ring traffic going on
    case_begin("core reset with write-backs held");
    ring_write(3, REG_CONTROL, 32'h1);
    ring_background = 1'b1;
    fork
      ring_reads_in_background();
    join_none
    for (int k = 0; k < 12; k++) begin
      store(wa(tag + 25'd7, 5, k % 8, k % 4), random64());
    end
    wait_quiet();
    u_l2.wb_stall = 1'b1;
    for (int k = 0; k < 4; k++) begin
      load(k % 2, wa(tag + 25'd8, 5, 0, k));
    end
    cycles(100);
    core_reset(12, 1'b1, tag + 25'd9);
    u_l2.wb_stall = 1'b0;
    wait_ports_ready(1000);
    wait_quiet();
    wait_wb_idle();
    ring_background = 1'b0;
    repeat (80) @(posedge ring_clk);
    ring_read(3, REG_CONTROL, value);
    if (value !== 32'h1) begin
      fail($sformatf("pair 2 CONTROL %08h after a core reset, expected its written value 1", value));
    end
    ring_write(3, REG_CONTROL, 32'h3);
    for (int k = 0; k < 12; k++) begin
      load(k % 2, wa(tag + 25'd7, 5, k % 8, k % 4));
    end
    wait_quiet();
    case_end("");

    case_begin("core reset write-back check");
    flush_and_check("core reset");
    case_end("");
  endtask

  // ===========================================================================
  // Test: random traffic
  // ===========================================================================

  task automatic test_random();
    int tags;
    int sets;
    int banks;
    int store_share;
    int gap_share;

    case_begin($sformatf("random traffic seed %0d", seed_arg));
    tags  = 4;
    sets  = 4;
    banks = 8;
    if (seed_arg % 3 == 0) begin
      tags  = 5;
      sets  = 2;
      banks = 4;
    end
    u_l2.req_ready_percent = 60 + random_below(41);
    u_l2.wb_ready_percent  = 40 + random_below(61);
    u_l2.fill_gap_percent  = random_below(40);
    u_l2.latency_min       = 1 + random_below(10);
    u_l2.latency_max       = u_l2.latency_min + random_below(80);
    u_l2.error_percent     = (seed_arg % 3 == 2) ? 4 : 0;
    u_ring.out_ready_percent = 50;
    ring_background = 1'b1;
    fork
      ring_reads_in_background();
    join_none
    store_share = 25 + random_below(40);
    gap_share   = random_below(30);
    random_traffic((seed_arg % 3 == 0) ? 500 : 1200, tags, sets, banks, store_share, gap_share);
    if (seed_arg % 3 == 2) begin
      cycles(400);
      core_reset(10, 1'b1, 25'h000_0900);
      wait_ports_ready(1000);
    end
    for (int stretch = 0; stretch < 3 && port_work() > 0; stretch++) begin
      cycles(200);
      u_l2.wb_stall = 1'b1;
      cycles(150);
      u_l2.wb_stall = 1'b0;
    end
    random_traffic((seed_arg % 3 == 0) ? 300 : 1000, tags, sets, banks, store_share, gap_share);
    wait_quiet(12000);
    u_l2.error_percent = 0;
    ring_background    = 1'b0;
    u_ring.out_ready_percent = 100;
    repeat (80) @(posedge ring_clk);
    case_end($sformatf("(%0d loads, %0d stores, %0d write-back beats)", u_ref.loads_accepted,
                       u_ref.stores_accepted, u_ref.wb_beats));

    case_begin("random write-back check");
    flush_and_check("random");
    case_end("");
  endtask

  // ===========================================================================
  // Test: every set, tracker entry, output place and bank credit
  // ===========================================================================

  // Acceptances of a load burst per port
  bit     burst_armed [2];
  longint burst_first [2];
  longint burst_last  [2];
  int     burst_count [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      burst_armed[p] = 1'b0;
      burst_first[p] = -1;
      burst_last[p]  = -1;
      burst_count[p] = 0;
    end
  end

  always @(posedge clk) begin
    logic taken [2];
    taken[0] = ls_ld0_valid === 1'b1 && ls_ld0_ready === 1'b1;
    taken[1] = ls_ld1_valid === 1'b1 && ls_ld1_ready === 1'b1;
    for (int p = 0; p < 2; p++) begin
      if (burst_armed[p] && taken[p]) begin
        if (burst_first[p] < 0) begin
          burst_first[p] = cycle;
        end
        burst_last[p]  = cycle;
        burst_count[p] = burst_count[p] + 1;
      end
    end
  end

  task automatic test_resources();
    logic [24:0] tag;
    logic [36:0] words [$];
    longint      held_before;

    tag = 25'h000_0A00;

    // A miss locks its set against another sector of that set, which must
    // wait for the fill; stores and merges then set valid and dirty bits
    // that loads and the final write-back read back
    case_begin("every set of every bank: lock, valid, dirty");
    u_l2.latency_min = 12;
    u_l2.latency_max = 20;
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        load(0, wa(tag, set, 0, bank));
        load(1, wa(tag + 25'd1, set, 1, bank));
      end
      for (int bank = 0; bank < 8; bank++) begin
        store(wa(tag + 25'd1, set, 2, bank), random64());
        store(wa(tag + 25'd1, set, 1, bank), random64(), 8'h3C);
      end
      for (int bank = 0; bank < 8; bank++) begin
        load(bank % 2, wa(tag + 25'd1, set, 2, bank));
        load(1 - bank % 2, wa(tag + 25'd1, set, 1, bank));
      end
    end
    wait_quiet(12000);
    l2_defaults();
    case_end("");

    case_begin("every set write-back check");
    flush_and_check("every set");
    case_end("");

    // Fills return in request order and slowly, so each bank's later
    // sectors are still pending when their second load comes. All entries
    // are in use, and the rounds move the banks over the entries. A refusal
    // round has nothing else in flight to the sector, since a merge ahead
    // of the refused load would retire the entry first.
    case_begin("every tracker entry: merges and refusals");
    for (int round = 0; round < 10; round++) begin
      logic [24:0] round_tag;
      round_tag             = tag + 25'd2 + 25'(round);
      u_l2.latency_min      = 100;
      u_l2.latency_max      = 100;
      u_l2.reorder          = 1'b0;
      u_l2.fill_gap_percent = 80;
      for (int k = 0; k < MISS_ENTRIES; k++) begin
        load(k % 2, wa(round_tag, 40 + k / 8, 0, (k + round) % 8));
      end
      if (round < 8) begin
        for (int k = 0; k < MISS_ENTRIES; k++) begin
          load(1 - k % 2, wa(round_tag, 40 + k / 8, 0, (k + round) % 8));
        end
      end else begin
        for (int k = 0; k < MISS_ENTRIES; k++) begin
          load(1 - k % 2, wa(round_tag, 40 + k / 8, 3, (k + round) % 8));
          store(wa(round_tag, 40 + k / 8, 0, (k + round) % 8), random64(), 8'h81);
        end
        cycles(30);
        for (int k = 0; k < MISS_ENTRIES; k++) begin
          load(k % 2, wa(round_tag, 40 + k / 8, 3, (k + round) % 8));
        end
      end
      wait_quiet();
    end
    l2_defaults();
    case_end("");

    // Fill responses take one response port in most cycles while hits
    // stream in on both load ports, so every bank re-offers from all places
    case_begin("every output place: hits against fill responses");
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 8; word++) begin
        load(word % 2, wa(tag + 25'd8, 60, word, bank));
      end
    end
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      u_l2.hold_fills = 1'b1;
      for (int k = 0; k < MISS_ENTRIES; k++) begin
        for (int word = 0; word < 8; word += 2) begin
          load((k + word / 2) % 2, wa(tag + 25'd9 + 25'(round), 20 + k / 8, word + round % 2, k % 8));
        end
      end
      for (int waited = 0; waited < 600 && (port_work() > 0 || l2_req_valid === 1'b1); waited++) begin
        @(negedge clk);
      end
      u_l2.hold_fills = 1'b0;
      for (int i = 0; i < 240; i++) begin
        load(0, wa(tag + 25'd8, 60, i % 8, (i + round) % 8));
        load(1, wa(tag + 25'd8, 60, (i + 3) % 8, (i + 4 + round) % 8));
      end
      wait_quiet();
    end
    case_end("");

    // One port streams hits into one bank: with four queue places the bank
    // takes one request per cycle, so no acceptance may be skipped whatever
    // round robin state the contention before the burst has left
    case_begin("bank credits: one request per cycle");
    for (int round = 0; round < 16; round++) begin
      int bank0;
      int bank1;
      int length;
      bank0 = round % 8;
      bank1 = (round + 1 + round / 8) % 8;
      for (int k = 0; k < 2; k++) begin
        length = 2 + random_below(6);
        for (int i = 0; i < length; i++) begin
          load(0, wa(tag + 25'd8, 60, i % 8, (k == 0) ? bank0 : bank1));
          load(1, wa(tag + 25'd8, 60, (i + 1) % 8, (k == 0) ? bank0 : bank1));
          store(wa(tag + 25'd8, 60, (i + 4) % 8, (k == 0) ? bank0 : bank1), random64());
        end
      end
      wait_quiet();
      for (int p = 0; p < 2; p++) begin
        burst_first[p] = -1;
        burst_last[p]  = -1;
        burst_count[p] = 0;
        burst_armed[p] = 1'b1;
      end
      for (int i = 0; i < 16; i++) begin
        load(0, wa(tag + 25'd8, 60, i % 8, bank0));
        load(1, wa(tag + 25'd8, 60, (i + 5) % 8, bank1));
      end
      wait_quiet();
      for (int p = 0; p < 2; p++) begin
        burst_armed[p] = 1'b0;
        if (burst_count[p] != 16 || burst_last[p] - burst_first[p] != 15) begin
          fail($sformatf("load port %0d: 16 hits to bank %0d accepted over %0d cycles, expected 16", p,
                         (p == 0) ? bank0 : bank1, burst_last[p] - burst_first[p] + 1));
        end
      end
    end
    case_end("");

    // Valid must not wait for ready
    case_begin("L2 valids rise while ready is held low");
    held_before  = u_l2.req_valid_held;
    u_l2.req_hold = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      load(bank % 2, wa(tag + 25'd12, 33, bank, bank));
    end
    cycles(120);
    if (u_l2.req_valid_held == held_before) begin
      fail("l2_req_valid stayed low while l2_req_ready was held low");
    end
    u_l2.req_hold = 1'b0;
    wait_quiet();
    words.delete();
    for (int bank = 0; bank < 8; bank++) begin
      dirty_sector(tag + 25'd12, 34, bank, words);
    end
    wait_quiet();
    held_before   = u_l2.wb_valid_held;
    u_l2.wb_stall = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      load(bank % 2, wa(tag + 25'd13, 34, 0, bank));
    end
    cycles(200);
    if (u_l2.wb_valid_held == held_before) begin
      fail("l2_wb_valid stayed low while l2_wb_ready was held low");
    end
    u_l2.wb_stall = 1'b0;
    wait_quiet();
    wait_wb_idle();
    check_l2_words(words, "write-back after a held channel");
    case_end("");

    // Loads and stores to a few words of three banks from all ports, so
    // requests to one bank queue up in all six port entries
    case_begin("acceptance order over six port entries");
    u_l2.wb_ready_percent = 50;
    for (int i = 0; i < 900; i++) begin
      logic [36:0] w;
      w = wa(tag + 25'd14, 12, random_below(3), 1 + 3 * random_below(3));
      case (random_below(4))
        0:       store(w, random64(), 8'hFF, random_below(2));
        1:       store(w, random64(), 8'(1 + random_below(255)), 0);
        default: load(random_below(2), w, random_below(3) == 0 ? 1 : 0);
      endcase
    end
    wait_quiet();
    l2_defaults();
    case_end("");

    // More replacements than tracker entries: the refused ones reserve a
    // write-back slot and give it back, and every bank must still replace
    // a dirty victim afterwards
    case_begin("tracker full: refused replacements in every bank");
    for (int set = 44; set < 49; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        load(bank % 2, wa(tag + 25'd30, set, 1, bank));
      end
    end
    wait_quiet();
    u_l2.latency_min = 200;
    u_l2.latency_max = 200;
    for (int set = 44; set < 49; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        load(1 - bank % 2, wa(tag + 25'd31, set, 2, bank));
      end
    end
    wait_quiet();
    l2_defaults();
    words.delete();
    for (int bank = 0; bank < 8; bank++) begin
      store(wa(tag + 25'd31, 44, 4, bank), random64());
      words.push_back(wa(tag + 25'd31, 44, 4, bank));
    end
    wait_quiet();
    for (int bank = 0; bank < 8; bank++) begin
      load(bank % 2, wa(tag + 25'd32, 44, 0, bank));
    end
    wait_quiet();
    wait_wb_idle();
    check_l2_words(words, "replacement after refusals");
    case_end("");

    // A complete write-back slot holds only its own words, so a clean word
    // of an evicted sector is read from L2 while the channel is held. Fifteen
    // victims per half stay in the buffer, and the reads, which replace a
    // clean sector each, pass through the one free slot.
    case_begin("clean words of victims held in the write-back buffer");
    for (int set = 56; set < 60; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (set < 59 || bank % 4 != 3) begin
          load(bank % 2, wa(tag + 25'd34, set, (bank + 1) % 8, bank));
          store(wa(tag + 25'd34, set, bank, bank), random64(), 8'hFF, 2);
        end
      end
    end
    wait_quiet();
    u_l2.wb_stall = 1'b1;
    for (int set = 56; set < 60; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (set < 59 || bank % 4 != 3) begin
          load(bank % 2, wa(tag + 25'd35, set, 0, bank));
        end
      end
    end
    cycles(300);
    held_before = u_ref.responses;
    for (int set = 56; set < 60; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (set < 59 || bank % 4 != 3) begin
          load(1 - bank % 2, wa(tag + 25'd34, set, (bank + 1) % 8, bank));
        end
      end
    end
    for (int waited = 0; waited < 2000 && u_ref.responses - held_before < 30; waited++) begin
      @(negedge clk);
    end
    if (u_ref.responses - held_before != 30) begin
      fail($sformatf("%0d of 30 loads of clean words of held victims completed with the write-back channel held",
                     u_ref.responses - held_before));
    end
    u_l2.wb_stall = 1'b0;
    wait_quiet();
    wait_wb_idle();
    case_end("");

    // Every set of every bank held a valid sector before this reset. With
    // both write-back halves full and the channel held, a miss that finds a
    // valid victim is refused, so loads to swept sets must all complete.
    case_begin("after a core reset every sector is invalid");
    core_reset(10, 1'b0, tag);
    wait_ports_ready(1000);
    wait_quiet();
    for (int set = 60; set < 64; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        store(wa(tag + 25'd20, set, bank, bank), random64());
      end
    end
    wait_quiet();
    u_l2.wb_stall = 1'b1;
    for (int set = 60; set < 64; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        load(bank % 2, wa(tag + 25'd21, set, 0, bank));
      end
    end
    for (int waited = 0; waited < 1000 && (port_work() > 0 || u_ref.live_count > 0); waited++) begin
      @(negedge clk);
    end
    held_before = u_ref.responses;
    for (int set = 0; set < 60; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        load(bank % 2, wa(tag + 25'd22, set, (set + bank) % 8, bank));
      end
    end
    for (int waited = 0; waited < 4000 && (port_work() > 0 || u_ref.live_count > 0); waited++) begin
      @(negedge clk);
    end
    if (u_ref.responses - held_before != 480) begin
      fail($sformatf("%0d of 480 loads to sets swept by the core reset completed with the write-back channel held",
                     u_ref.responses - held_before));
    end
    u_l2.wb_stall = 1'b0;
    wait_quiet();
    wait_wb_idle();
    case_end("");

    case_begin("resources write-back check");
    flush_and_check("resources");
    case_end("");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "conflict":     test_conflict();
      "miss":         test_miss();
      "evict":        test_evict();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "parity":       test_parity();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "random":       test_random();
      "resources":    test_resources();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if (!$value$plusargs("seed=%d", seed_arg)) begin
      seed_arg = 1;
    end
    seed              = mix64(64'(seed_arg) ^ 64'h11D0_0000);
    u_l2.seed         = mix64(seed ^ 64'h0000_0000_0000_012A);
    u_ring.seed       = mix64(seed ^ 64'h0000_0000_0000_0F1B);
    ring_background   = 1'b0;
    $display("NOTE test %s seed %0d clock %0.3f ns", test_name, seed_arg, period_ns);

    power_up(test_name != "workload");

    // Tests named in one run, separated by commas, follow one another
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    // Error registers at the end of every run
    case_begin("error registers at the end");
    ring_sweep();
    repeat (20) @(posedge ring_clk);
    case_end("");

    $display("FIGURE cycles %0d", cycle);
    $display("NOTE %0d cases, %0d failed, %0d errors, %0d loads, %0d stores, %0d L2 reads, %0d write-back beats",
             cases_run, cases_failed, total_errors(), u_ref.loads_accepted, u_ref.stores_accepted,
             u_ref.reads_accepted, u_ref.wb_beats);
    if (total_errors() == 0 && cases_failed == 0 && u_ring.timeouts == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
