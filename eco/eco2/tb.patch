diff -ruN a/tb/ilex_l1d_tb.sv b/tb/ilex_l1d_tb.sv
--- a/tb/ilex_l1d_tb.sv
+++ b/tb/ilex_l1d_tb.sv
@@ -11,13 +11,13 @@
 
   localparam int MISS_ENTRIES = 24;
   localparam int TAG_W        = $clog2(MISS_ENTRIES) + 4;
-  localparam int CYCLE_LIMIT  = 30000;
+  localparam int CYCLE_LIMIT  = 40000;
   localparam int ERROR_LIMIT  = 60;
 
   localparam logic [24:0] FLUSH_TAG = 25'h1F0_0001;
 
-  // Top INFO: version 8'h02 with ECO 1, write-back slots per half, MISS_ENTRIES
-  localparam logic [31:0] TOP_INFO = {8'h00, 8'h02, 8'd16, 8'(MISS_ENTRIES)};
+  // Top INFO: version 8'h03 with ECO 2, write-back slots per half, MISS_ENTRIES
+  localparam logic [31:0] TOP_INFO = {8'h00, 8'h03, 8'd16, 8'(MISS_ENTRIES)};
 
   // ===========================================================================
   // Clocks and resets
@@ -2800,9 +2800,8 @@
       fail($sformatf("top CONTROL %08h after a ring reset, expected 00000003", value));
     end
 
-    // Clear the log before the check: a ring reset can bring back the last
-    // error batch logged before it
-    clear_top_errors();
+    // Nothing logged before the ring reset comes back after it
+    check_top_log(32'h0, 0, 32'h0, "log after the ring reset");
     w = wa(tag, 7, 4, 3);
     failed_fill_load(1, w, 8'h61);
     cycles(40);
@@ -2863,6 +2862,660 @@
   endtask
 
   // ===========================================================================
+  // Test: ECO 2, error crossing under the ring reset
+  // ===========================================================================
+
+  // Reset pulses of the ECO 2 cases, in cycles of each reset's own clock
+  localparam int RING_RESET_MIN = 4;
+  localparam int CORE_RESET_MIN = 4;
+
+  // A fill beat taken HELD_CYCLES core cycles or more after the ring reset
+  // pin fell meets the core half in reset. One taken SETTLE_NS or more
+  // before it has been answered on an idle crossing (three ring cycles,
+  // three core cycles and the beat's way to the batch). A failed fill is
+  // sent within SENT_CYCLES core cycles of its beat.
+  localparam int      HELD_CYCLES = 4;
+  localparam realtime SETTLE_NS   = 60.0;
+  localparam int      SENT_CYCLES = 6;
+
+  // A fill tag naming this entry, beyond the tracker, is always stale
+  localparam int SPARE_ENTRY = MISS_ENTRIES + 6;
+
+  // Port times of the resets, stale fills of the spare entry, failed fills
+  // and top STATUS writes
+  realtime ring_reset_fell_at;
+  realtime core_reset_fell_at;
+  int      ring_reset_length;
+  realtime spare_fill_at;
+  longint  spare_fills;
+  longint  failed_fills;
+  realtime status_write_at;
+
+  initial begin
+    ring_reset_fell_at = 0.0;
+    core_reset_fell_at = 0.0;
+    ring_reset_length  = 0;
+    spare_fill_at      = 0.0;
+    spare_fills        = 0;
+    failed_fills       = 0;
+    status_write_at    = 0.0;
+  end
+
+  always @(negedge ring_rst_n) begin
+    ring_reset_fell_at = $realtime;
+  end
+
+  always @(negedge rst_n) begin
+    core_reset_fell_at = $realtime;
+  end
+
+  // Every ring reset is held for RING_RESET_MIN ring cycles at least
+  always @(posedge ring_clk) begin
+    if (ring_rst_n !== 1'b1) begin
+      ring_reset_length = ring_reset_length + 1;
+    end else if (ring_reset_length > 0) begin
+      if (ring_reset_length < RING_RESET_MIN) begin
+        fail($sformatf("ring reset held for %0d ring cycles, fewer than %0d", ring_reset_length, RING_RESET_MIN));
+      end
+      ring_reset_length = 0;
+    end
+    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1 && ring_in_frame[40:32] == {CMD_WRITE, 3'd0, REG_STATUS}) begin
+      status_write_at = $realtime;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1) begin
+      if (int'(l2_fill_tag[TAG_W-2:3]) == SPARE_ENTRY) begin
+        spare_fill_at = $realtime;
+        spare_fills   = spare_fills + 1;
+      end
+      if (l2_fill_error === 1'b1) begin
+        failed_fills = failed_fills + 1;
+      end
+    end
+  end
+
+  function automatic logic [TAG_W-1:0] spare_tag(input int word);
+    return TAG_W'(SPARE_ENTRY * 8 + word % 8);
+  endfunction
+
+  // ERR_INFO of a stale fill that names no entry
+  function automatic logic [31:0] spare_info(input int word);
+    return {11'd0, 1'b1, 3'(word), 6'd0, 3'd0, 8'd0};
+  endfunction
+
+  // A stale fill offered at once, returned when taken
+  task automatic spare_fill(input int word);
+    longint taken_before;
+    taken_before = spare_fills;
+    u_l2.inject(spare_tag(word), {64'hFEED_0000_0000_0C00 + 64'(word), 64'hFEED_0000_0000_0D00 + 64'(word)});
+    for (int waited = 0; waited < 400 && spare_fills == taken_before; waited++) begin
+      @(negedge clk);
+    end
+    if (spare_fills == taken_before) begin
+      fail($sformatf("the stale fill of word %0d was not taken", word));
+    end
+  endtask
+
+  // STATUS, ERR_COUNT and ERR_INFO of the top in one train
+  task automatic read_top_log(output logic [31:0] status, output logic [31:0] count, output logic [31:0] info);
+    u_ring.received.delete();
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_STATUS, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_ERR_COUNT, 32'd0));
+    u_ring.send(ring_frame(CMD_READ, 3'd0, REG_ERR_INFO, 32'd0));
+    ring_wait_train(3, "top log");
+    status = 'x;
+    count  = 'x;
+    info   = 'x;
+    if (u_ring.received.size() == 3) begin
+      status = u_ring.received[0][31:0];
+      count  = u_ring.received[1][31:0];
+      info   = u_ring.received[2][31:0];
+    end
+  endtask
+
+  task automatic check_top_log(input logic [31:0] status, input int count, input logic [31:0] info,
+                               input string label);
+    logic [31:0] seen_status;
+    logic [31:0] seen_count;
+    logic [31:0] seen_info;
+    read_top_log(seen_status, seen_count, seen_info);
+    if (seen_status !== status || seen_count !== 32'(count) || seen_info !== info) begin
+      fail($sformatf("%s: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h; expected %08h, %0d, %08h", label,
+                     seen_status, seen_count, seen_info, status, count, info));
+    end
+  endtask
+
+  // Ring reset alone, requested on a falling ring edge, so the pin falls on
+  // the next rising one and stays low for exactly `length` ring cycles
+  task automatic ring_reset_pulse(input int length);
+    @(negedge ring_clk);
+    ring_run = 1'b0;
+    repeat (length) @(negedge ring_clk);
+    ring_run = 1'b1;
+  endtask
+
+  // Stations up again, and time for a held batch to cross
+  task automatic after_ring_reset();
+    repeat (12) @(posedge ring_clk);
+  endtask
+
+  // Ring reset alone whose pin falls about `lead` core cycles after a stale
+  // fill is taken, or after the pin when `lead` is negative. The pin falls
+  // 85 ns after the start, on the rising ring edge that follows the eighth
+  // falling one, and a fill is taken 1.5 core cycles after it is offered.
+  task automatic ring_reset_around_spare(input int lead, input int word, output realtime measured);
+    realtime fall_at;
+    @(negedge ring_clk);
+    fall_at = $realtime + 85.0;
+    fork
+      begin
+        repeat (7) @(negedge ring_clk);
+        ring_reset_pulse(RING_RESET_MIN);
+      end
+      begin
+        while ($realtime < fall_at - (real'(lead) + 1.5) * period_ns) begin
+          @(negedge clk);
+        end
+        spare_fill(word);
+      end
+    join
+    measured = ring_reset_fell_at - spare_fill_at;
+  endtask
+
+  // A load's failed fill is held at L2 and released so that its beat is
+  // taken about `lead` core cycles before a core reset of the minimum width,
+  // with a ring reset falling beside it when both are asked for. A stale fill
+  // of `word` waits at the port through the core reset and is taken as soon
+  // as the port reopens. Gives the lead in ns from the beat to the core pin.
+  task automatic resets_after_failed_fill(input int lead, input logic [36:0] w, input logic [7:0] id,
+                                          input bit both, input int word, output realtime measured);
+    realtime fall_at;
+    longint  failed_before;
+
+    u_l2.poison_once[w] = 1'b1;
+    u_l2.hold_fills     = 1'b1;
+    load(0, w, 0, int'(id));
+    for (int waited = 0; waited < 200 && u_l2.outstanding == 0; waited++) begin
+      @(negedge clk);
+    end
+    if (u_l2.outstanding == 0) begin
+      fail($sformatf("the load of word %010h did not reach L2", w));
+    end
+    failed_before = failed_fills;
+
+    // The core pin falls on the first rising clk edge after the clk falls
+    // past the eighth falling ring edge, 80.6 to 81.8 ns after the start
+    @(negedge ring_clk);
+    fall_at = $realtime + 81.0;
+    fork
+      begin
+        if (both) begin
+          repeat (7) @(negedge ring_clk);
+          ring_reset_pulse(RING_RESET_MIN);
+        end
+      end
+      begin
+        repeat (8) @(negedge ring_clk);
+        @(negedge clk);
+        core_run = 1'b0;
+        repeat (CORE_RESET_MIN) @(negedge clk);
+        core_run = 1'b1;
+      end
+      begin
+        while ($realtime < fall_at - (real'(lead) + 1.5) * period_ns) begin
+          @(negedge clk);
+        end
+        u_l2.hold_fills = 1'b0;
+        for (int waited = 0; waited < 100 && failed_fills == failed_before; waited++) begin
+          @(negedge clk);
+        end
+      end
+      begin
+        for (int waited = 0; waited < 200 && !(core_run === 1'b0 && l2_fill_ready === 1'b0); waited++) begin
+          @(negedge clk);
+        end
+        if (l2_fill_ready !== 1'b0) begin
+          fail("l2_fill_ready stayed high through the core reset");
+        end
+        spare_fill(word);
+      end
+    join
+    if (failed_fills == failed_before) begin
+      fail($sformatf("the failed fill of word %010h was not taken", w));
+    end
+    measured = core_reset_fell_at - failed_fill_at;
+  endtask
+
+  // A write of STATUS taken at ring_in about `lead` core cycles after a
+  // stale fill is taken. The write frame is sent on the seventh falling ring
+  // edge and taken two rising edges later, 85 ns after the start.
+  task automatic status_write_around_spare(input int lead, input int word, input logic [31:0] data,
+                                           output realtime measured);
+    realtime write_at;
+    u_ring.received.delete();
+    @(negedge ring_clk);
+    write_at = $realtime + 85.0;
+    fork
+      begin
+        repeat (7) @(negedge ring_clk);
+        u_ring.send(ring_frame(CMD_WRITE, 3'd0, REG_STATUS, data));
+      end
+      begin
+        while ($realtime < write_at - (real'(lead) + 1.5) * period_ns) begin
+          @(negedge clk);
+        end
+        spare_fill(word);
+      end
+    join
+    ring_wait_train(1, "STATUS write");
+    measured = status_write_at - spare_fill_at;
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Log registers: version, STATUS writes meeting an arrival
+  // -------------------------------------------------------------------------
+
+  task automatic test_eco2_log();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+    logic [31:0] held_info;
+    logic [31:0] data;
+    realtime     measured;
+    bit          after;
+    bit          after_seen;
+    string       outcomes;
+
+    case_begin("ECO2 INFO and CONTROL");
+    ring_read(0, REG_INFO, value);
+    if (value !== TOP_INFO) begin
+      fail($sformatf("top INFO %08h, expected %08h", value, TOP_INFO));
+    end
+    set_top_control(2'b00);
+    ring_reset_pulse(RING_RESET_MIN);
+    after_ring_reset();
+    ring_read(0, REG_INFO, value);
+    if (value !== TOP_INFO) begin
+      fail($sformatf("top INFO %08h after a ring reset, expected %08h", value, TOP_INFO));
+    end
+    ring_read(0, REG_CONTROL, value);
+    if (value !== 32'h3) begin
+      fail($sformatf("top CONTROL %08h after a ring reset, expected 00000003", value));
+    end
+    case_end("");
+
+    // Each round logs one stale fill, then writes STATUS while a second one
+    // crosses. The second is logged before the write (log cleared), at its
+    // edge or after it (logged alone), and the outcome must switch from the
+    // first to the second once over the sweep. Writes of 0 clear ERR_COUNT
+    // alone.
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      data = (sweep == 0) ? 32'h3 : 32'h0;
+      case_begin($sformatf("ECO2 STATUS write of %0h meets an arrival", data));
+      ring_reset_pulse(RING_RESET_MIN);
+      after_ring_reset();
+      check_top_log(32'h0, 0, 32'h0, "after the ring reset");
+      status     = 32'h0;
+      held_info  = 32'h0;
+      after_seen = 1'b0;
+      outcomes   = "";
+      for (int lead = 52; lead >= -4; lead -= (sweep == 0) ? 4 : 8) begin
+        if (status === 32'h0) begin
+          held_info = spare_info(1);
+        end
+        spare_fill(1);
+        cycles(60);
+        status_write_around_spare(lead, 2, data, measured);
+        cycles(40);
+        read_top_log(status, count, info);
+        if (data == 32'h3) begin
+          after = {status, count, info} === {32'h2, 32'd1, spare_info(2)};
+          if (!after && {status, count, info} !== {32'h0, 32'd0, held_info}) begin
+            fail($sformatf("lead %0.1f ns: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h after the write", measured,
+                           status, count, info));
+          end
+          held_info = info;
+        end else begin
+          after = {status, count, info} === {32'h2, 32'd1, spare_info(1)};
+          if (!after && {status, count, info} !== {32'h2, 32'd0, spare_info(1)}) begin
+            fail($sformatf("lead %0.1f ns: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h after the write", measured,
+                           status, count, info));
+          end
+        end
+        if (measured >= SETTLE_NS && after) begin
+          fail($sformatf("stale fill taken %0.1f ns before the STATUS write, yet counted after it", measured));
+        end
+        if (measured <= 0.0 && !after) begin
+          fail($sformatf("stale fill taken %0.1f ns after the STATUS write, yet cleared by it", -measured));
+        end
+        if (after_seen && !after) begin
+          fail($sformatf("lead %0.1f ns: cleared by the write, after a shorter lead was counted after it", measured));
+        end
+        after_seen = after_seen || after;
+        outcomes   = {outcomes, after ? "1" : "0"};
+      end
+      $display("NOTE STATUS write of %0h, leads 52 down to -4 core cycles, arrival counted after the write: %s", data,
+               outcomes);
+      case_end("");
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Ring reset alone
+  // -------------------------------------------------------------------------
+
+  task automatic test_eco2_ring();
+    logic [24:0] tag;
+    logic [36:0] w_before;
+    logic [36:0] w_after;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+    realtime     measured;
+    realtime     fell_at;
+    realtime     rose_at;
+    realtime     taken_at [4];
+    longint      failed_before;
+    longint      stale_before;
+    longint      errors_before;
+    bit          logged;
+    bit          empty;
+    string       outcomes;
+
+    tag = 25'h000_0D00;
+    set_top_control(2'b11);
+
+    // Release 1.3 logged the last batch again after a ring reset when an odd
+    // number of batches had crossed since the last core reset. The rounds
+    // send one and three batches before the reset, and three and four in
+    // all, so either parity of the earlier count is met.
+    case_begin("ECO2 ring reset after an odd number of batches");
+    for (int round = 0; round < 2; round++) begin
+      int batches;
+      int later;
+      batches = 2 * round + 1;
+      later   = 2 - round;
+      ring_reset_pulse(RING_RESET_MIN);
+      after_ring_reset();
+      for (int k = 0; k < batches; k++) begin
+        spare_fill(k + 1);
+        cycles(60);
+      end
+      check_top_log(32'h2, batches, spare_info(1), $sformatf("%0d batches", batches));
+      cycles(40);
+      ring_reset_pulse(RING_RESET_MIN);
+      after_ring_reset();
+      check_top_log(32'h0, 0, 32'h0, $sformatf("after a ring reset that followed %0d batches", batches));
+      for (int k = 0; k < later; k++) begin
+        spare_fill(5 + k);
+        cycles(60);
+      end
+      check_top_log(32'h2, later, spare_info(5), $sformatf("later stale fills, after %0d batches", batches));
+    end
+    case_end("");
+
+    // Failed and stale fills before the reset are logged and then cleared.
+    // Stale fills during it, a failed fill whose load is sent during it and
+    // a stale fill after it are each logged once, the first of them in
+    // ERR_INFO.
+    case_begin("ECO2 ring reset in mid-traffic with errors");
+    stale_before  = u_ref.stale_fills;
+    errors_before = u_ref.error_fills;
+    ring_write(0, REG_STATUS, 32'h3);
+    w_before = wa(tag, 12, 3, 2);
+    failed_fill_load(0, w_before, 8'h71);
+    spare_fill(1);
+    cycles(60);
+    check_top_log(32'h3, 2, fill_error_info(w_before, 8'h71), "errors before the ring reset");
+    u_l2.latency_min = 60;
+    u_l2.latency_max = 200;
+    random_traffic(250, 3, 3, 8, 35, 10);
+    cycles(100);
+    if (u_l2.outstanding == 0) begin
+      fail("no L2 read outstanding at the ring reset");
+    end
+    failed_before = failed_fills;
+    w_after       = wa(tag + 25'd1, 13, 5, 6);
+    fork
+      ring_reset_pulse(10);
+      begin
+        @(negedge ring_rst_n);
+        cycles(10);
+        spare_fill(2);
+        taken_at[0] = spare_fill_at;
+        cycles(10);
+        spare_fill(3);
+        taken_at[1] = spare_fill_at;
+        u_l2.poison_once[w_after] = 1'b1;
+        load(1, w_after, 0, 8'h73);
+      end
+    join
+    if (ring_rst_n !== 1'b1) begin
+      @(posedge ring_rst_n);
+    end
+    fell_at = ring_reset_fell_at;
+    rose_at = $realtime;
+    after_ring_reset();
+    spare_fill(4);
+    taken_at[3] = spare_fill_at;
+    wait_quiet(8000);
+    l2_defaults();
+    taken_at[2] = failed_fill_at;
+    cycles(40);
+    if (failed_fills != failed_before + 1) begin
+      fail($sformatf("%0d failed fills after the ring reset, expected 1", failed_fills - failed_before));
+    end
+    for (int k = 0; k < 2; k++) begin
+      if (taken_at[k] < fell_at + HELD_CYCLES * period_ns || taken_at[k] > rose_at) begin
+        fail($sformatf("stale fill %0d taken at %0.1f ns, outside the ring reset (%0.1f to %0.1f ns)", k + 2,
+                       taken_at[k], fell_at, rose_at));
+      end
+    end
+    if (taken_at[2] < fell_at + HELD_CYCLES * period_ns) begin
+      fail($sformatf("failed fill taken at %0.1f ns, before the ring reset held the core half", taken_at[2]));
+    end
+    if (u_ref.stale_fills - stale_before != 4 || u_ref.error_fills - errors_before != 2) begin
+      fail($sformatf("%0d stale and %0d failed fills in the case, expected 4 and 2", u_ref.stale_fills - stale_before,
+                     u_ref.error_fills - errors_before));
+    end
+    check_top_log(32'h3, 4, spare_info(2), "errors during and after the ring reset");
+    ring_sweep();
+    expect_refetch(w_after, "failed fill after the ring reset");
+    case_end("");
+
+    // The pin falls from six core cycles after the stale fill to thirty
+    // before it, so the ring reset meets its batch still gathered, its
+    // toggle in either synchronizer stage, and logged but not yet seen in
+    // the core. The last three leads are long enough for the batch to have
+    // been answered.
+    case_begin("ECO2 ring reset across the crossing");
+    outcomes = "";
+    for (int point = 0; point < 16; point++) begin
+      int lead;
+      int word;
+      lead = (point < 13) ? 3 * point - 6 : 3 * point + 24;
+      word = 1 + point % 7;
+      ring_reset_around_spare(lead, word, measured);
+      after_ring_reset();
+      read_top_log(status, count, info);
+      logged = {status, count, info} === {32'h2, 32'd1, spare_info(word)};
+      empty  = {status, count, info} === 96'd0;
+      if (!logged && !empty) begin
+        fail($sformatf("lead %0.1f ns: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h, neither the batch once nor nothing",
+                       measured, status, count, info));
+      end
+      if (measured <= -HELD_CYCLES * period_ns && !logged) begin
+        fail($sformatf("stale fill taken %0.1f ns after the ring reset pin fell, not logged after the reset", -measured));
+      end
+      if (measured >= SETTLE_NS && !empty) begin
+        fail($sformatf("stale fill taken %0.1f ns before the ring reset pin fell, logged again after the reset", measured));
+      end
+      outcomes = {outcomes, logged ? "1" : empty ? "0" : "x"};
+    end
+    $display("NOTE ring reset leads -6 to 30 and 63 to 69 core cycles by 3, stale fill logged after the reset: %s",
+             outcomes);
+    case_end("");
+
+    // A stale fill answered before the first reset is gone. One taken while
+    // the first holds crosses when it ends, so it is cleared by the second
+    // when the gap lets it be answered (the ring half leaves reset three ring
+    // cycles after the pin rises), and may be lost in a shorter gap. One
+    // taken while the second holds and one after it are logged once. Two
+    // rounds of each long gap, with one and two batches before, meet either
+    // parity of the earlier count.
+    case_begin("ECO2 back-to-back ring resets");
+    for (int round = 0; round < 5; round++) begin
+      int      gap;
+      int      before_count;
+      realtime first_rose_at;
+      realtime second_fell_at;
+      bit      answered;
+      gap          = (round < 3) ? round + 1 : 10;
+      before_count = (round % 2 == 0) ? 1 : 2;
+      ring_write(0, REG_STATUS, 32'h3);
+      for (int k = 0; k < before_count; k++) begin
+        spare_fill(1);
+        cycles(60);
+      end
+      check_top_log(32'h2, before_count, spare_info(1), $sformatf("gap %0d, before the resets", gap));
+      fork
+        begin
+          ring_reset_pulse(RING_RESET_MIN);
+          repeat (gap - 1) @(negedge ring_clk);
+          ring_reset_pulse(RING_RESET_MIN);
+        end
+        begin
+          @(negedge ring_rst_n);
+          cycles(8);
+          spare_fill(2);
+          @(posedge ring_rst_n);
+          first_rose_at = $realtime;
+          @(negedge ring_rst_n);
+          second_fell_at = $realtime;
+          cycles(8);
+          spare_fill(3);
+        end
+      join
+      answered = second_fell_at - first_rose_at >= 30.0 + SETTLE_NS;
+      after_ring_reset();
+      spare_fill(4);
+      cycles(60);
+      read_top_log(status, count, info);
+      logged = {status, count, info} === {32'h2, 32'd3, spare_info(2)};
+      empty  = {status, count, info} === {32'h2, 32'd2, spare_info(3)};
+      if (!logged && !empty) begin
+        fail($sformatf("gap %0d ring cycles: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h after the resets", gap,
+                       status, count, info));
+      end else if (answered && logged) begin
+        fail($sformatf("gap %0d ring cycles: the stale fill of the first reset, answered in the gap, logged again", gap));
+      end
+      $display("NOTE ring resets %0d ring cycles apart: stale fill of the first reset %s", gap,
+               logged ? "logged after the second" : "not logged after the second");
+    end
+    case_end("");
+
+    case_begin("ECO2 ring write-back check");
+    flush_and_check("ECO2 ring");
+    case_end("");
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Core reset alone, and both resets at their minimum widths
+  // -------------------------------------------------------------------------
+
+  task automatic test_eco2_core();
+    logic [24:0] tag;
+    logic [36:0] w;
+    logic [7:0]  id;
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] info;
+    realtime     measured;
+    realtime     ring_lead;
+    bit          kept;
+    bit          lost;
+    string       outcomes;
+
+    tag = 25'h000_0E00;
+    set_top_control(2'b11);
+
+    // Each round logs a stale fill, sends a failed fill and resets the core
+    // while the failed fill's batch crosses. A stale fill taken right after
+    // the release is logged once. Release 1.3 acknowledged twice here and
+    // logged that stale fill twice.
+    case_begin("ECO2 core reset across the crossing");
+    outcomes = "";
+    for (int round = 0; round < 13; round++) begin
+      int lead;
+      lead = 2 + 3 * round;
+      w    = wa(tag + 25'(round), 20 + round % 8, round % 8, round % 8);
+      id   = 8'h80 + 8'(2 * round);
+      ring_write(0, REG_STATUS, 32'h3);
+      spare_fill(1);
+      cycles(60);
+      resets_after_failed_fill(lead, w, id, 1'b0, 2, measured);
+      wait_ports_ready(1000);
+      wait_quiet();
+      cycles(40);
+      read_top_log(status, count, info);
+      kept = {status, count, info} === {32'h3, 32'd3, spare_info(1)};
+      lost = {status, count, info} === {32'h2, 32'd2, spare_info(1)};
+      if (!kept && !lost) begin
+        fail($sformatf("lead %0.1f ns: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h after the core reset", measured,
+                       status, count, info));
+      end
+      if (measured >= SENT_CYCLES * period_ns && !kept) begin
+        fail($sformatf("failed fill taken %0.1f ns before the core reset, not logged", measured));
+      end
+      outcomes = {outcomes, kept ? "1" : lost ? "0" : "x"};
+    end
+    $display("NOTE core reset leads 2 to 38 core cycles by 3, failed fill logged: %s", outcomes);
+    case_end("");
+
+    // Both pins fall together and are held for four cycles of their own
+    // clocks. The core runs again while the ring reset still holds the
+    // crossing, so the stale fill taken then is logged after the ring reset.
+    // The stale fill logged before is gone, and the failed fill is logged
+    // once or not at all.
+    case_begin("ECO2 both resets at their minimum widths");
+    outcomes = "";
+    for (int round = 0; round < 8; round++) begin
+      int lead;
+      lead = 2 + 7 * round;
+      w    = wa(tag + 25'd32 + 25'(round), 30 + round % 8, round % 8, round % 8);
+      id   = 8'hB0 + 8'(2 * round);
+      ring_write(0, REG_STATUS, 32'h3);
+      spare_fill(1);
+      cycles(60);
+      resets_after_failed_fill(lead, w, id, 1'b1, 2, measured);
+      ring_lead = ring_reset_fell_at - failed_fill_at;
+      wait_ports_ready(1000);
+      wait_quiet();
+      after_ring_reset();
+      read_top_log(status, count, info);
+      kept = {status, count, info} === {32'h3, 32'd2, fill_error_info(w, id)};
+      lost = {status, count, info} === {32'h2, 32'd1, spare_info(2)};
+      if (!kept && !lost) begin
+        fail($sformatf("lead %0.1f ns: top STATUS %08h, ERR_COUNT %0d, ERR_INFO %08h after both resets", measured,
+                       status, count, info));
+      end
+      if (ring_lead >= SETTLE_NS && !lost) begin
+        fail($sformatf("failed fill taken %0.1f ns before the ring reset pin fell, logged after it", ring_lead));
+      end
+      outcomes = {outcomes, kept ? "1" : lost ? "0" : "x"};
+    end
+    $display("NOTE both resets, leads 2 to 51 core cycles by 7, failed fill logged: %s", outcomes);
+    case_end("");
+
+    case_begin("ECO2 core write-back check");
+    flush_and_check("ECO2 core");
+    case_end("");
+  endtask
+
+  // ===========================================================================
   // Sequence
   // ===========================================================================
 
@@ -2881,6 +3534,9 @@
       "resources":    test_resources();
       "eco1_log":     test_eco1_log();
       "eco1_reset":   test_eco1_reset();
+      "eco2_log":     test_eco2_log();
+      "eco2_ring":    test_eco2_ring();
+      "eco2_core":    test_eco2_core();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/ilex_ref_model.sv b/tb/ilex_ref_model.sv
--- a/tb/ilex_ref_model.sv
+++ b/tb/ilex_ref_model.sv
@@ -62,6 +62,10 @@
   localparam int CORE_GRACE = 6;
   localparam int RING_GRACE = 6;
 
+  // A loggable fill taken this long before a ring reset has crossed and been
+  // answered, so the reset clears it for good
+  localparam realtime LOG_SETTLE_NS = 200.0;
+
   // Sweep of 64 sets after a core reset
   localparam int SWEEP_CYCLES = 64;
 
@@ -161,7 +165,8 @@
   bit          pair_logged    [4];
   int          pair_count     [4];
   int          parity_taken;
-  bit          top_clean;
+  realtime     top_event_at;
+  realtime     top_reset_at;
   logic [40:0] ring_expect    [$];
   logic [31:0] ring_care      [$];
   int          ring_reset_cycles;
@@ -211,7 +216,8 @@
     max_latency           = 0;
     last_response_cycle   = 0;
     top_control           = 2'b11;
-    top_clean             = 1'b1;
+    top_event_at          = -1.0;
+    top_reset_at          = -1.0;
     ring_reset_cycles     = 0;
     ring_window           = 1'b1;
     ring_out_waiting      = 1'b0;
@@ -514,20 +520,20 @@
     if (!read_addr.exists(key) || read_addr[key].size() == 0) begin
       unsolicited_fills = unsolicited_fills + 1;
       stale_fills       = stale_fills + 1;
-      top_clean         = 1'b0;
+      top_event_at      = $realtime;
       return;
     end
     w      = read_addr[key].pop_front();
     issued = read_gen[key].pop_front();
     if (issued != generation || in_reset) begin
-      stale_fills = stale_fills + 1;
-      top_clean   = 1'b0;
+      stale_fills  = stale_fills + 1;
+      top_event_at = $realtime;
     end else if (reads_of_word.exists(w) && reads_of_word[w] > 0) begin
       reads_of_word[w] = reads_of_word[w] - 1;
     end
     if (error) begin
-      error_fills = error_fills + 1;
-      top_clean   = 1'b0;
+      error_fills  = error_fills + 1;
+      top_event_at = $realtime;
       poison[w].push_back(w[0] ? data[127:64] : data[63:0]);
     end
   endtask
@@ -602,6 +608,13 @@
         end
       end
     end else if (in_reset) begin
+      // A reset shorter than the grace clears the core all the same
+      if (reset_cycles > 0 && reset_cycles < CORE_GRACE) begin
+        resync_to_l2();
+        if (epoch_known) begin
+          epoch = ~epoch;
+        end
+      end
       in_reset         = 1'b0;
       reset_cycles     = 0;
       reset_end_cycle  = cycle;
@@ -742,11 +755,11 @@
     data = 32'd0;
     if (station == 0) begin
       case (register)
-        REG_INFO:      data = {8'h00, 8'h02, 8'(WB_SLOTS_PER_HALF), 8'(MISS_ENTRIES)};
+        REG_INFO:      data = {8'h00, 8'h03, 8'(WB_SLOTS_PER_HALF), 8'(MISS_ENTRIES)};
         REG_CONTROL:   data = {30'd0, top_control};
         REG_STATUS,
         REG_ERR_INFO,
-        REG_ERR_COUNT: care = top_clean ? 32'hFFFF_FFFF : 32'd0;
+        REG_ERR_COUNT: care = top_log_clean() ? 32'hFFFF_FFFF : 32'd0;
         default:       data = 32'd0;
       endcase
     end else begin
@@ -768,6 +781,13 @@
     end
   endtask
 
+  // The top log reads zero until a fill is logged, and again after a ring
+  // reset that follows the last loggable fill by LOG_SETTLE_NS, since the
+  // reset clears both halves of the crossing
+  function automatic bit top_log_clean();
+    return top_event_at < 0.0 || (top_reset_at >= 0.0 && top_event_at + LOG_SETTLE_NS < top_reset_at);
+  endfunction
+
   task automatic clear_pair_registers();
     for (int i = 0; i < 4; i++) begin
       pair_status[i]     = 2'b00;
@@ -855,6 +875,9 @@
     if (ring_rst_n !== 1'b1) begin
       ring_reset_cycles = ring_reset_cycles + 1;
       ring_window       = 1'b1;
+      if (ring_reset_cycles == 1) begin
+        top_reset_at = $realtime;
+      end
       ring_expect.delete();
       ring_care.delete();
       top_control = 2'b11;
