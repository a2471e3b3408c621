// -----------------------------------------------------------------------------
// ilex_reset_check_tb.sv : four-state reset check of the top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ilex_reset_check_tb;

  import ilex_pkg::*;

  localparam int MISS_ENTRIES  = 24;
  localparam int TAG_W         = $clog2(MISS_ENTRIES) + 4;
  localparam int SCAN_W        = SCAN_CHAINS;
  localparam int RESET_CYCLES  = 4;
  localparam int IDLE_CYCLES   = 400;
  localparam int TRAFFIC_LIMIT = 3000;
  localparam int FILL_LATENCY  = 8;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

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
  // Design
  // ===========================================================================

  logic              ls_ld0_valid;
  logic              ls_ld0_ready;
  logic [36:0]       ls_ld0_addr;
  logic [7:0]        ls_ld0_id;
  logic              ls_ld1_valid;
  logic              ls_ld1_ready;
  logic [36:0]       ls_ld1_addr;
  logic [7:0]        ls_ld1_id;
  logic              ls_st_valid;
  logic              ls_st_ready;
  logic [36:0]       ls_st_addr;
  logic [7:0]        ls_st_be;
  logic [63:0]       ls_st_data;
  logic [7:0]        ls_st_id;
  logic              ls_rsp0_valid;
  logic [63:0]       ls_rsp0_data;
  logic [7:0]        ls_rsp0_id;
  logic              ls_rsp1_valid;
  logic [63:0]       ls_rsp1_data;
  logic [7:0]        ls_rsp1_id;
  logic              l2_req_valid;
  logic              l2_req_ready;
  logic [36:0]       l2_req_addr;
  logic [TAG_W-1:0]  l2_req_tag;
  logic              l2_req_idle;
  logic              l2_fill_valid;
  logic              l2_fill_ready;
  logic [TAG_W-1:0]  l2_fill_tag;
  logic [127:0]      l2_fill_data;
  logic              l2_fill_error;
  logic              l2_wb_valid;
  logic              l2_wb_ready;
  logic [35:0]       l2_wb_addr;
  logic [127:0]      l2_wb_data;
  logic [15:0]       l2_wb_mask;
  logic              ring_in_valid;
  logic              ring_in_ready;
  logic [40:0]       ring_in_frame;
  logic              ring_out_valid;
  logic              ring_out_ready;
  logic [40:0]       ring_out_frame;
  logic [SCAN_W-1:0] scan_out;

  ilex_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_W{1'b0}}),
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

  // ===========================================================================
  // Control outputs: known from the first edge after each reset's release
  // ===========================================================================

  localparam int CORE_OUTPUTS = 8;
  localparam int RING_OUTPUTS = 2;

  string  core_name [CORE_OUTPUTS] = '{"ls_ld0_ready", "ls_ld1_ready", "ls_st_ready", "ls_rsp0_valid",
                                       "ls_rsp1_valid", "l2_req_valid", "l2_fill_ready", "l2_wb_valid"};
  string  ring_name [RING_OUTPUTS] = '{"ring_in_ready", "ring_out_valid"};
  longint core_unknown [CORE_OUTPUTS];
  longint ring_unknown [RING_OUTPUTS];
  real    core_first [CORE_OUTPUTS];
  real    ring_first [RING_OUTPUTS];
  bit     core_checking;
  bit     ring_checking;
  longint core_samples;
  longint ring_samples;
  longint payload_unknown;
  longint cycle;
  string  phase;

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      core_unknown[i] = 0;
      core_first[i]   = -1.0;
    end
    for (int i = 0; i < RING_OUTPUTS; i++) begin
      ring_unknown[i] = 0;
      ring_first[i]   = -1.0;
    end
    core_checking   = 1'b0;
    ring_checking   = 1'b0;
    core_samples    = 0;
    ring_samples    = 0;
    payload_unknown = 0;
    cycle           = 0;
    phase           = "reset";
  end

  always @(negedge clk) begin
    logic core_values [CORE_OUTPUTS];
    core_values = '{ls_ld0_ready, ls_ld1_ready, ls_st_ready, ls_rsp0_valid, ls_rsp1_valid, l2_req_valid,
                    l2_fill_ready, l2_wb_valid};
    if (core_checking) begin
      core_samples = core_samples + 1;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_values[i])) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = $realtime;
            $display("RESET %s unknown at %0.3f ns (%s)", core_name[i], $realtime, phase);
          end
          core_unknown[i] = core_unknown[i] + 1;
        end
      end
      if ((ls_rsp0_valid === 1'b1 && $isunknown({ls_rsp0_id, ls_rsp0_data})) ||
          (ls_rsp1_valid === 1'b1 && $isunknown({ls_rsp1_id, ls_rsp1_data})) ||
          (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_tag})) ||
          (l2_wb_valid === 1'b1 && $isunknown({l2_wb_addr, l2_wb_mask}))) begin
        if (payload_unknown == 0) begin
          $display("RESET note: a payload is unknown while its valid is high at %0.3f ns (%s)", $realtime, phase);
        end
        payload_unknown = payload_unknown + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    logic ring_values [RING_OUTPUTS];
    ring_values = '{ring_in_ready, ring_out_valid};
    if (ring_checking) begin
      ring_samples = ring_samples + 1;
      for (int i = 0; i < RING_OUTPUTS; i++) begin
        if ($isunknown(ring_values[i])) begin
          if (ring_unknown[i] == 0) begin
            ring_first[i] = $realtime;
            $display("RESET %s unknown at %0.3f ns (%s)", ring_name[i], $realtime, phase);
          end
          ring_unknown[i] = ring_unknown[i] + 1;
        end
      end
    end
  end

  // The registers behind the control outputs, printed when one is unknown
  task automatic explain();
    $display("RESET registers: port ready_q %b, response out_valid_q %b, l2 req_valid_q %b fill_ready_q %b wb_valid_q %b",
             dut.u_port_buffer.ready_q, dut.u_return_crossbar.out_valid_q, dut.u_l2_interface.req_valid_q,
             dut.u_l2_interface.fill_ready_q, dut.u_l2_interface.wb_valid_q);
    $display("RESET registers: ring start_count_q %b, pair 3 station out_valid_q %b",
             dut.u_top_registers.start_count_q, dut.u_pair3.u_registers.u_station.out_valid_q);
  endtask

  // ===========================================================================
  // L2: every read answered after a fixed latency, write-backs taken
  // ===========================================================================

  logic [TAG_W-1:0] read_tag  [$];
  logic [36:0]      read_addr [$];
  longint           read_due  [$];
  longint           reads;
  longint           fills;

  initial begin
    l2_req_ready  = 1'b0;
    l2_req_idle   = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_tag   = '0;
    l2_fill_data  = '0;
    l2_fill_error = 1'b0;
    l2_wb_ready   = 1'b0;
    reads         = 0;
    fills         = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      fills = fills + 1;
      read_tag.pop_front();
      read_addr.pop_front();
      read_due.pop_front();
    end
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      read_tag.push_back(l2_req_tag);
      read_addr.push_back(l2_req_addr);
      read_due.push_back(cycle + FILL_LATENCY);
      reads = reads + 1;
    end
    l2_fill_valid <= read_due.size() > 0 && read_due[0] <= cycle;
    if (read_due.size() > 0) begin
      l2_fill_tag  <= read_tag[0];
      l2_fill_data <= {27'h5A5_5A5A, read_addr[0][36:1], 1'b1, 27'h5A5_5A5A, read_addr[0][36:1], 1'b0};
    end
    l2_req_ready <= rst_n;
    l2_wb_ready  <= rst_n;
    l2_req_idle  <= read_due.size() == 0;
  end

  // ===========================================================================
  // Requests
  // ===========================================================================

  initial begin
    ls_ld0_valid   = 1'b0;
    ls_ld0_addr    = '0;
    ls_ld0_id      = '0;
    ls_ld1_valid   = 1'b0;
    ls_ld1_addr    = '0;
    ls_ld1_id      = '0;
    ls_st_valid    = 1'b0;
    ls_st_addr     = '0;
    ls_st_be       = '0;
    ls_st_data     = '0;
    ls_st_id       = '0;
    ring_in_valid  = 1'b0;
    ring_in_frame  = '0;
    ring_out_ready = 1'b1;
  end

  longint responses;

  initial begin
    responses = 0;
  end

  always @(posedge clk) begin
    responses = responses + longint'(ls_rsp0_valid === 1'b1) + longint'(ls_rsp1_valid === 1'b1);
  end

  task automatic offer(input int port, input logic [36:0] addr, input logic [7:0] id, input logic [7:0] be,
                       input logic [63:0] data);
    int waited;
    @(negedge clk);
    case (port)
      0: begin
        ls_ld0_valid = 1'b1;
        ls_ld0_addr  = addr;
        ls_ld0_id    = id;
      end
      1: begin
        ls_ld1_valid = 1'b1;
        ls_ld1_addr  = addr;
        ls_ld1_id    = id;
      end
      default: begin
        ls_st_valid = 1'b1;
        ls_st_addr  = addr;
        ls_st_be    = be;
        ls_st_data  = data;
        ls_st_id    = id;
      end
    endcase
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
    end while (waited < 500 && !((port == 0 && ls_ld0_ready === 1'b1) || (port == 1 && ls_ld1_ready === 1'b1) ||
                                 (port == 2 && ls_st_ready === 1'b1)));
    @(negedge clk);
    ls_ld0_valid = 1'b0;
    ls_ld1_valid = 1'b0;
    ls_st_valid  = 1'b0;
  endtask

  task automatic ring_read(input logic [2:0] hop, input logic [3:0] register);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = {2'b01, hop, register, 32'd0};
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited = waited + 1;
    end while (waited < 100 && ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  bit failed;

  initial begin
    int loads;
    int waited;

    failed     = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    // Self test: checked from time zero, the outputs must show the X start
    if ($test$plusargs("check_from_start")) begin
      core_checking = 1'b1;
      ring_checking = 1'b1;
    end

    // Both resets from time zero, each for its stated number of cycles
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

    phase = "traffic";
    waited = 0;
    while (!(ls_ld0_ready === 1'b1 && ls_st_ready === 1'b1) && waited < 1000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= 1000) begin
      $display("RESET the load-store ports never became ready");
      failed = 1'b1;
    end
    ring_read(3'd0, 4'd0);
    ring_read(3'd2, 4'd1);
    loads = 0;
    for (int k = 0; k < 16; k++) begin
      logic [36:0] addr;
      addr = {25'(k / 8 + 1), 6'(k), 3'(k % 8), 3'(k % 8)};
      offer(k % 2, addr, 8'(k), 8'hFF, 64'd0);
      offer(2, addr ^ 37'h40, 8'(k), (k % 3 == 0) ? 8'h0F : 8'hFF, {32'hC0DE_0000, 32'(k)});
      loads = loads + 1;
    end
    for (int k = 0; k < 16; k++) begin
      offer(1 - k % 2, {25'(k / 8 + 1), 6'(k), 3'(k % 8), 3'(k % 8)} ^ 37'h40, 8'(k + 16), 8'hFF, 64'd0);
      loads = loads + 1;
    end
    waited = 0;
    while (responses < loads && waited < TRAFFIC_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (responses < loads) begin
      $display("RESET %0d of %0d loads answered", responses, loads);
      failed = 1'b1;
    end
    ring_read(3'd4, 4'd0);

    phase = "idle after traffic";
    repeat (IDLE_CYCLES) @(posedge clk);

    // Result
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknown[i] != 0) begin
        failed = 1'b1;
        $display("RESET %s unknown in %0d of %0d samples, first at %0.3f ns", core_name[i], core_unknown[i],
                 core_samples, core_first[i]);
      end
    end
    for (int i = 0; i < RING_OUTPUTS; i++) begin
      if (ring_unknown[i] != 0) begin
        failed = 1'b1;
        $display("RESET %s unknown in %0d of %0d samples, first at %0.3f ns", ring_name[i], ring_unknown[i],
                 ring_samples, ring_first[i]);
      end
    end
    if (failed) begin
      explain();
    end
    $display("RESET %0d core and %0d ring samples, %0d L2 reads, %0d fills, %0d responses, %0d unknown payloads",
             core_samples, ring_samples, reads, fills, responses, payload_unknown);
    if (failed) begin
      $error("RESET FAIL");
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
