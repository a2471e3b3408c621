diff -ruN a/tb/ilex_l1d_tb.sv b/tb/ilex_l1d_tb.sv
--- a/tb/ilex_l1d_tb.sv
+++ b/tb/ilex_l1d_tb.sv
@@ -16,6 +16,9 @@
 
   localparam logic [24:0] FLUSH_TAG = 25'h1F0_0001;
 
+  // Top INFO: version 8'h02 with ECO 1, write-back slots per half, MISS_ENTRIES
+  localparam logic [31:0] TOP_INFO = {8'h00, 8'h02, 8'd16, 8'(MISS_ENTRIES)};
+
   // ===========================================================================
   // Clocks and resets
   // ===========================================================================
@@ -1739,7 +1742,7 @@
   // Test: ring configuration, ring reset
   // ===========================================================================
 
-  task automatic ring_reset_in_traffic(input string label);
+  task automatic ring_reset_in_traffic(input string label, input int first_hop = 2);
     logic [31:0] value;
     int          waited;
 
@@ -1760,7 +1763,7 @@
     u_ring.send_queue.delete();
     u_ring.received.delete();
     u_ring.first_offer_cycle = -1;
-    u_ring.send(ring_frame(CMD_READ, 3'd2, REG_CONTROL, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'(first_hop), REG_CONTROL, 32'd0));
     @(negedge clk);
     ring_run = 1'b1;
     u_ring.wait_replies(1, 400);
@@ -1796,12 +1799,12 @@
     ring_sweep();
     u_ring.received.delete();
     for (int station = 0; station < STATIONS; station++) begin
-      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_CONTROL, 32'(station == 0 ? 1 : 3)));
+      u_ring.send(ring_frame(CMD_WRITE, 3'(station), REG_CONTROL, 32'h3));
     end
     ring_wait_train(STATIONS, "CONTROL restore");
     ring_read(0, REG_INFO, value);
-    if (value !== {8'h00, 8'h01, 8'd16, 8'(MISS_ENTRIES)}) begin
-      fail($sformatf("top INFO %08h", value));
+    if (value !== TOP_INFO) begin
+      fail($sformatf("top INFO %08h, expected %08h", value, TOP_INFO));
     end
     case_end("");
 
@@ -1955,7 +1958,7 @@
     l2_defaults();
     cycles(60);
     expect_top_errors(32'h0, 0, "stale fills not logged");
-    ring_write(0, REG_CONTROL, 32'h1);
+    ring_write(0, REG_CONTROL, 32'h3);
     case_end($sformatf("(%0d stale fills)", u_ref.stale_fills - stale_before));
 
     // Core reset with the write-back channel held and ring traffic going on
@@ -2400,6 +2403,466 @@
   endtask
 
   // ===========================================================================
+  // Test: ECO 1, fill error logging enable
+  // ===========================================================================
+
+  // Port times of a top CONTROL write and of a failed fill, for the cases
+  // where the two meet
+  realtime    control_taken_at;
+  realtime    control_done_at;
+  realtime    failed_fill_at;
+  realtime    failed_response_at;
+  logic [7:0] watched_id;
+
+  initial begin
+    control_taken_at   = 0.0;
+    control_done_at    = 0.0;
+    failed_fill_at     = 0.0;
+    failed_response_at = 0.0;
+    watched_id         = 8'd0;
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1 && ring_in_frame[40:32] == {CMD_WRITE, 3'd0, REG_CONTROL}) begin
+      control_taken_at = $realtime;
+    end
+    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1 && ring_out_frame[40:32] == {CMD_DONE, 3'd0, REG_CONTROL}) begin
+      control_done_at = $realtime;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1 && l2_fill_error === 1'b1) begin
+      failed_fill_at = $realtime;
+    end
+    if ((ls_rsp0_valid === 1'b1 && ls_rsp0_id == watched_id) || (ls_rsp1_valid === 1'b1 && ls_rsp1_id == watched_id)) begin
+      failed_response_at = $realtime;
+    end
+  end
+
+  // ERR_INFO of a logged error on a current fill
+  function automatic logic [31:0] fill_error_info(input logic [36:0] w, input logic [7:0] id);
+    return {11'd0, 1'b0, w[5:3], w[11:6], w[2:0], id};
+  endfunction
+
+  task automatic set_top_control(input logic [1:0] value);
+    logic [31:0] readback;
+    ring_write(0, REG_CONTROL, {30'd0, value});
+    ring_read(0, REG_CONTROL, readback);
+    if (readback !== {30'd0, value}) begin
+      fail($sformatf("top CONTROL %08h after writing %02b", readback, value));
+    end
+  endtask
+
+  task automatic expect_top_log(input logic [31:0] status, input int count, input logic [31:0] info,
+                                input string label);
+    logic [31:0] value;
+    expect_top_errors(status, count, label);
+    ring_read(0, REG_ERR_INFO, value);
+    if (value !== info) begin
+      fail($sformatf("%s: top ERR_INFO %08h, expected %08h", label, value, info));
+    end
+  endtask
+
+  task automatic expect_stale_info(input string label);
+    logic [31:0] value;
+    ring_read(0, REG_ERR_INFO, value);
+    if (value[20] !== 1'b1) begin
+      fail($sformatf("%s: top ERR_INFO %08h does not mark a stale fill", label, value));
+    end
+  endtask
+
+  // L2 fails the fill of this load once
+  task automatic failed_fill_load(input int port, input logic [36:0] w, input logic [7:0] id);
+    longint returned_before;
+    returned_before     = u_ref.poison_returned;
+    u_l2.poison_once[w] = 1'b1;
+    load(port, w, 0, int'(id));
+    wait_quiet();
+    if (u_ref.poison_returned != returned_before + 1) begin
+      fail($sformatf("load ID %02h of word %010h did not return the data of its failed fill", id, w));
+    end
+  endtask
+
+  // A word whose fill failed is still invalid, so its next load reads L2
+  task automatic expect_refetch(input logic [36:0] w, input string label);
+    longint reads_before;
+    reads_before = u_ref.reads_accepted;
+    load(0, w);
+    wait_quiet();
+    if (u_ref.reads_accepted != reads_before + 1) begin
+      fail($sformatf("%s: the load of word %010h after its failed fill made %0d L2 reads, expected 1", label, w,
+                     u_ref.reads_accepted - reads_before));
+    end
+  endtask
+
+  // One stale fill with an error for a free entry, and one for a word of a
+  // busy entry that is not pending
+  task automatic stale_error_fills(input logic [24:0] tag, input int set);
+    logic [TAG_W-1:0] free_tag;
+    logic [TAG_W-1:0] busy_tag;
+    load(0, wa(tag, set, 1, 3));
+    wait_quiet();
+    free_tag = u_ref.last_read_tag;
+    u_l2.inject(free_tag, {64'hFEED_0000_0000_00E1, 64'hFEED_0000_0000_00E2}, 1'b1);
+    cycles(60);
+    u_l2.latency_min = 80;
+    u_l2.latency_max = 80;
+    load(1, wa(tag, set, 2, 4));
+    for (int waited = 0; waited < 100 && u_l2.outstanding == 0; waited++) begin
+      @(negedge clk);
+    end
+    busy_tag = u_ref.last_read_tag ^ TAG_W'(3'b101);
+    u_l2.inject(busy_tag, {64'hFEED_0000_0000_00E3, 64'hFEED_0000_0000_00E4}, 1'b1);
+    wait_quiet();
+    l2_defaults();
+  endtask
+
+  // A write that inverts CONTROL[1] meets a failed fill. The write is sent
+  // on a ring edge, so the top takes it two ring edges later. L2 returns the
+  // fill fill_release core cycles after the send; -1 returns it before the
+  // send, once the load has its response, and 100 or more once the write is
+  // answered. The round ends with the log clear and held_info read again.
+  task automatic control_meets_fill(input logic [1:0] old_control, input int fill_release, input logic [36:0] w,
+                                    input logic [7:0] id, inout logic [31:0] held_info, output bit logged);
+    logic [1:0]  new_control;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+    logic [31:0] control;
+    longint      returned_before;
+    realtime     taken_at;
+    realtime     done_at;
+    realtime     fill_at;
+    realtime     response_at;
+    string       label;
+
+    new_control = old_control ^ 2'b10;
+    label       = $sformatf("CONTROL %02b to %02b, fill released at %0d", old_control, new_control, fill_release);
+    logged      = 1'b0;
+
+    // Miss held at L2
+    returned_before     = u_ref.poison_returned;
+    watched_id          = id;
+    u_l2.poison_once[w] = 1'b1;
+    u_l2.hold_fills     = 1'b1;
+    load(0, w, 0, int'(id));
+    for (int waited = 0; waited < 200 && u_l2.outstanding == 0; waited++) begin
+      @(negedge clk);
+    end
+    cycles(4);
+    if (fill_release < 0) begin
+      u_l2.hold_fills = 1'b0;
+      for (int waited = 0; waited < 200 && u_ref.live_count > 0; waited++) begin
+        @(negedge clk);
+      end
+    end
+
+    // The write, and the fill around it
+    u_ring.received.delete();
+    @(posedge ring_clk);
+    @(negedge clk);
+    u_ring.send(ring_frame(CMD_WRITE, 3'd0, REG_CONTROL, {30'd0, new_control}));
+    if (fill_release >= 100) begin
+      u_ring.wait_replies(1, 400);
+      cycles(4);
+    end else if (fill_release > 0) begin
+      cycles(fill_release);
+    end
+    u_l2.hold_fills = 1'b0;
+    wait_quiet();
+    if (u_ref.poison_returned != returned_before + 1) begin
+      fail($sformatf("%s: the load did not return the data of its failed fill", label));
+    end
+    expect_refetch(w, label);
+    ring_wait_train(1, label);
+    taken_at    = control_taken_at;
+    done_at     = control_done_at;
+    fill_at     = failed_fill_at;
+    response_at = failed_response_at;
+
+    // Log and CONTROL, then the log cleared for the next round
+    u_ring.received.delete();
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_STATUS, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_ERR_COUNT, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_ERR_INFO, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_CONTROL, 32'd0));
+    u_ring.send(ring_frame(CMD_WRITE, 3'd0, REG_STATUS, 32'h3));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_ERR_INFO, 32'd0));
+    ring_wait_train(6, label);
+    if (u_ring.received.size() != 6) begin
+      return;
+    end
+    status  = u_ring.received[0][31:0];
+    count   = u_ring.received[1][31:0];
+    info    = u_ring.received[2][31:0];
+    control = u_ring.received[3][31:0];
+    logged  = status[0];
+
+    // Logged in full or not at all
+    if (status[31:1] !== 31'd0 || count !== 32'(status[0])) begin
+      fail($sformatf("%s: top STATUS %08h with ERR_COUNT %0d", label, status, count));
+    end
+    if (status[0] === 1'b1 && info !== fill_error_info(w, id)) begin
+      fail($sformatf("%s: top ERR_INFO %08h, expected %08h for the logged error", label, info, fill_error_info(w, id)));
+    end
+    if (status[0] === 1'b0 && info !== held_info) begin
+      fail($sformatf("%s: top ERR_INFO %08h changed from %08h with nothing logged", label, info, held_info));
+    end
+    if (control !== {30'd0, new_control}) begin
+      fail($sformatf("%s: top CONTROL %08h", label, control));
+    end
+
+    // Outside the synchronizer's delay the outcome is given
+    if (response_at < taken_at && status[0] !== old_control[1]) begin
+      fail($sformatf("%s: load response at %0.3f ns before the write was taken at %0.3f ns, yet logged %0b",
+                     label, response_at, taken_at, status[0]));
+    end
+    if (fill_at > done_at && status[0] !== new_control[1]) begin
+      fail($sformatf("%s: fill taken at %0.3f ns after the write was answered at %0.3f ns, yet logged %0b",
+                     label, fill_at, done_at, status[0]));
+    end
+    held_info = u_ring.received[5][31:0];
+  endtask
+
+  task automatic test_eco1_log();
+    logic [24:0] tag;
+    logic [36:0] w;
+    logic [36:0] words [$];
+    logic [31:0] value;
+    logic [31:0] logged_info;
+    logic [31:0] held_info;
+    logic [1:0]  setting;
+    longint      returned_before;
+    bit          logged;
+    string       outcomes;
+
+    tag = 25'h000_0B00;
+
+    case_begin("ECO1 CONTROL and INFO after power-up");
+    ring_read(0, REG_CONTROL, value);
+    if (value !== 32'h3) begin
+      fail($sformatf("top CONTROL %08h after power-up, expected 00000003", value));
+    end
+    ring_read(0, REG_INFO, value);
+    if (value !== TOP_INFO) begin
+      fail($sformatf("top INFO %08h, expected %08h", value, TOP_INFO));
+    end
+    expect_top_errors(32'h0, 0, "power-up");
+
+    w = wa(tag, 3, 2, 1);
+    failed_fill_load(0, w, 8'h30);
+    cycles(40);
+    logged_info = fill_error_info(w, 8'h30);
+    expect_top_log(32'h1, 1, logged_info, "fill error after power-up");
+    expect_refetch(w, "fill error after power-up");
+    case_end("");
+
+    // STATUS still holds the last case's error, so only ERR_COUNT could move
+    case_begin("ECO1 fill errors with CONTROL[1] clear");
+    set_top_control(2'b01);
+    w = wa(tag, 4, 6, 5);
+    failed_fill_load(1, w, 8'h31);
+    cycles(40);
+    expect_top_log(32'h1, 1, logged_info, "STATUS set");
+    expect_refetch(w, "STATUS set");
+
+    // Back-to-back failed loads and a failed sub-word store miss, log clear
+    clear_top_errors();
+    ring_read(0, REG_ERR_INFO, held_info);
+    returned_before  = u_ref.poison_returned;
+    u_l2.latency_min = 30;
+    u_l2.latency_max = 30;
+    u_l2.reorder     = 1'b0;
+    words.delete();
+    for (int k = 0; k < 6; k++) begin
+      w = wa(tag + 25'd1, 5 + k, k, k);
+      u_l2.poison_once[w] = 1'b1;
+      load(k % 2, w, 0, 8'h40 + k);
+      words.push_back(w);
+    end
+    w = wa(tag + 25'd1, 12, 3, 7);
+    u_l2.poison_once[w] = 1'b1;
+    store(w, random64(), 8'h0F);
+    load(0, w, 4);
+    wait_quiet();
+    l2_defaults();
+    cycles(40);
+
+    if (u_ref.poison_returned < returned_before + 6) begin
+      fail($sformatf("%0d of 6 loads returned the data of their failed fills", u_ref.poison_returned - returned_before));
+    end
+    expect_top_log(32'h0, 0, held_info, "back-to-back fill errors, STATUS clear");
+    foreach (words[i]) begin
+      expect_refetch(words[i], "back-to-back fill errors");
+    end
+    case_end("");
+
+    // Stale fills are logged under CONTROL[0] alone
+    case_begin("ECO1 stale fills with errors");
+    for (int round = 0; round < 3; round++) begin
+      setting = (round == 0) ? 2'b01 : (round == 1) ? 2'b00 : 2'b10;
+      set_top_control(setting);
+      clear_top_errors();
+      ring_read(0, REG_ERR_INFO, held_info);
+      stale_error_fills(tag + 25'd2, 20 + round);
+      cycles(40);
+      if (setting[0]) begin
+        expect_top_errors(32'h2, 2, $sformatf("stale fills with errors, CONTROL %02b", setting));
+        expect_stale_info($sformatf("CONTROL %02b", setting));
+      end else begin
+        expect_top_log(32'h0, 0, held_info, $sformatf("stale fills with errors, CONTROL %02b", setting));
+      end
+    end
+    case_end("");
+
+    // A current and a stale fill, both failed, one right after the other
+    case_begin("ECO1 current and stale fill errors together");
+    for (int round = 0; round < 2; round++) begin
+      logic [TAG_W-1:0] busy_tag;
+      setting = (round == 0) ? 2'b01 : 2'b11;
+      set_top_control(setting);
+      clear_top_errors();
+
+      // Both fills held at L2, then returned in order
+      w                   = wa(tag + 25'd3, 30 + round, 5, 2 + round);
+      u_l2.poison_once[w] = 1'b1;
+      u_l2.hold_fills     = 1'b1;
+      u_l2.reorder        = 1'b0;
+      load(0, w, 0, 8'h50 + 2 * round);
+      for (int waited = 0; waited < 200 && u_l2.outstanding == 0; waited++) begin
+        @(negedge clk);
+      end
+      busy_tag = u_ref.last_read_tag ^ TAG_W'(3'b101);
+      u_l2.inject(busy_tag, {64'hFEED_0000_0000_00E5, 64'hFEED_0000_0000_00E6}, 1'b1);
+      cycles(4);
+      u_l2.hold_fills = 1'b0;
+      wait_quiet();
+      l2_defaults();
+      cycles(40);
+
+      if (setting[1]) begin
+        expect_top_errors(32'h3, 2, "current and stale fill errors, both logged");
+        ring_read(0, REG_ERR_INFO, value);
+        if (value !== fill_error_info(w, 8'h50 + 2 * round) && value[20] !== 1'b1) begin
+          fail($sformatf("top ERR_INFO %08h is neither of the two fills", value));
+        end
+      end else begin
+        expect_top_errors(32'h2, 1, "current and stale fill errors, stale logged");
+        expect_stale_info("current and stale fill errors");
+      end
+      expect_refetch(w, "current and stale fill errors");
+    end
+    case_end("");
+
+    // Writes of CONTROL[1] around a failed fill, each inverting it, from a
+    // fill long before the write to one long after it
+    case_begin("ECO1 CONTROL[1] write meets a fill error");
+    set_top_control(2'b11);
+    clear_top_errors();
+    ring_read(0, REG_ERR_INFO, held_info);
+    setting  = 2'b11;
+    outcomes = "";
+    for (int round = 0; round < 18; round++) begin
+      int fill_release;
+      fill_release = (round < 2) ? -1 : (round >= 16) ? 100 : 8 + round;
+      control_meets_fill(setting, fill_release, wa(tag + 25'd4, 40 + round, round % 8, round % 8), 8'(2 * round),
+                         held_info, logged);
+      outcomes = {outcomes, logged ? "1" : "0"};
+      setting  = setting ^ 2'b10;
+    end
+    set_top_control(2'b11);
+    $display("NOTE CONTROL[1] writes around a fill error, logged per round: %s", outcomes);
+    case_end("");
+
+    case_begin("ECO1 log write-back check");
+    flush_and_check("ECO1 log");
+    case_end("");
+  endtask
+
+  task automatic test_eco1_reset();
+    logic [24:0] tag;
+    logic [36:0] w;
+    logic [31:0] value;
+    logic [31:0] held_info;
+    longint      stale_before;
+    longint      returned_before;
+
+    tag = 25'h000_0C00;
+
+    // The first frame after the ring reset reads the top's CONTROL
+    case_begin("ECO1 ring reset in mid-traffic");
+    set_top_control(2'b00);
+    ring_reset_in_traffic("ECO1 ring reset", 0);
+
+    ring_read(0, REG_CONTROL, value);
+    if (value !== 32'h3) begin
+      fail($sformatf("top CONTROL %08h after a ring reset, expected 00000003", value));
+    end
+
+    // Clear the log before the check: a ring reset can bring back the last
+    // error batch logged before it
+    clear_top_errors();
+    w = wa(tag, 7, 4, 3);
+    failed_fill_load(1, w, 8'h61);
+    cycles(40);
+    expect_top_log(32'h1, 1, fill_error_info(w, 8'h61), "fill error after the ring reset");
+    expect_refetch(w, "fill error after the ring reset");
+    clear_top_errors();
+    case_end("");
+
+    // The load that core_reset offers in the first cycle after it gets a
+    // failed fill
+    case_begin("ECO1 core reset in mid-traffic");
+    set_top_control(2'b01);
+    clear_top_errors();
+    stale_before     = u_ref.stale_fills;
+    u_l2.latency_min = 150;
+    u_l2.latency_max = 260;
+    random_traffic(300, 3, 4, 8, 40, 5);
+    cycles(60);
+    if (u_l2.outstanding == 0) begin
+      fail("no L2 read outstanding at the core reset");
+    end
+    w                   = wa(tag + 25'd1, 62, 1, 6);
+    u_l2.poison_once[w] = 1'b1;
+    returned_before     = u_ref.poison_returned;
+    core_reset(10, 1'b1, tag + 25'd1);
+    wait_ports_ready(1000);
+    wait_quiet(4000);
+    l2_defaults();
+    cycles(40);
+
+    if (u_ref.stale_fills == stale_before) begin
+      fail("no stale fill came back after the core reset");
+    end
+    if (u_ref.poison_returned != returned_before + 1) begin
+      fail("the load offered as the core reset ended did not return the data of its failed fill");
+    end
+    ring_read(0, REG_CONTROL, value);
+    if (value !== 32'h1) begin
+      fail($sformatf("top CONTROL %08h after a core reset, expected its written value 00000001", value));
+    end
+    expect_top_errors(32'h2, int'(u_ref.stale_fills - stale_before), "stale fills logged, fill error not");
+    expect_stale_info("core reset");
+    expect_refetch(w, "core reset");
+
+    // A later failed fill, not logged either
+    clear_top_errors();
+    ring_read(0, REG_ERR_INFO, held_info);
+    w = wa(tag + 25'd2, 9, 2, 0);
+    failed_fill_load(0, w, 8'h62);
+    cycles(40);
+    expect_top_log(32'h0, 0, held_info, "fill error after the core reset");
+    set_top_control(2'b11);
+    case_end($sformatf("(%0d stale fills)", u_ref.stale_fills - stale_before));
+
+    case_begin("ECO1 reset write-back check");
+    flush_and_check("ECO1 reset");
+    case_end("");
+  endtask
+
+  // ===========================================================================
   // Sequence
   // ===========================================================================
 
@@ -2416,6 +2879,8 @@
       "core_reset":   test_core_reset();
       "random":       test_random();
       "resources":    test_resources();
+      "eco1_log":     test_eco1_log();
+      "eco1_reset":   test_eco1_reset();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/ilex_l2_model.sv b/tb/ilex_l2_model.sv
--- a/tb/ilex_l2_model.sv
+++ b/tb/ilex_l2_model.sv
@@ -138,14 +138,14 @@
   endtask
 
   // A fill that no read asked for
-  task automatic inject(input logic [TAG_W-1:0] tag, input logic [127:0] data);
+  task automatic inject(input logic [TAG_W-1:0] tag, input logic [127:0] data, input logic error = 1'b0);
     for (int i = 0; i < SLOTS; i++) begin
       if (!slot_busy[i]) begin
         slot_busy[i]  = 1'b1;
         slot_tag[i]   = tag;
         slot_addr[i]  = '1;
         slot_data[i]  = data;
-        slot_error[i] = 1'b0;
+        slot_error[i] = error;
         slot_due[i]   = cycle;
         slot_order[i] = order_count;
         order_count   = order_count + 1;
diff -ruN a/tb/ilex_ref_model.sv b/tb/ilex_ref_model.sv
--- a/tb/ilex_ref_model.sv
+++ b/tb/ilex_ref_model.sv
@@ -152,7 +152,7 @@
   longint      parity_errors;
 
   // Ring register model
-  logic        top_control;
+  logic [1:0]  top_control;
   logic [1:0]  pair_control   [4];
   logic [1:0]  pair_status    [4];
   logic [6:0]  pair_info      [4];
@@ -210,7 +210,7 @@
     min_latency           = 1 << 30;
     max_latency           = 0;
     last_response_cycle   = 0;
-    top_control           = 1'b1;
+    top_control           = 2'b11;
     top_clean             = 1'b1;
     ring_reset_cycles     = 0;
     ring_window           = 1'b1;
@@ -742,8 +742,8 @@
     data = 32'd0;
     if (station == 0) begin
       case (register)
-        REG_INFO:      data = {8'h00, 8'h01, 8'(WB_SLOTS_PER_HALF), 8'(MISS_ENTRIES)};
-        REG_CONTROL:   data = {31'd0, top_control};
+        REG_INFO:      data = {8'h00, 8'h02, 8'(WB_SLOTS_PER_HALF), 8'(MISS_ENTRIES)};
+        REG_CONTROL:   data = {30'd0, top_control};
         REG_STATUS,
         REG_ERR_INFO,
         REG_ERR_COUNT: care = top_clean ? 32'hFFFF_FFFF : 32'd0;
@@ -806,7 +806,7 @@
 
   task automatic ring_write(input int station, input logic [3:0] register, input logic [31:0] data);
     if (station == 0 && register == REG_CONTROL) begin
-      top_control = data[0];
+      top_control = data[1:0];
     end
     if (station > 0 && register == REG_CONTROL) begin
       pair_control[station-1] = data[1:0];
@@ -857,7 +857,7 @@
       ring_window       = 1'b1;
       ring_expect.delete();
       ring_care.delete();
-      top_control = 1'b1;
+      top_control = 2'b11;
       for (int i = 0; i < 4; i++) begin
         pair_control[i] = 2'b11;
       end
