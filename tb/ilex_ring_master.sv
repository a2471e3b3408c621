// -----------------------------------------------------------------------------
// ilex_ring_master.sv : register ring master with valid/ready
// -----------------------------------------------------------------------------

module ilex_ring_master (
  input  logic        ring_clk,
  input  logic        run,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [40:0] ring_in_frame,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [40:0] ring_out_frame
);

  import ilex_tb_pkg::*;

  logic [40:0] send_queue [$];
  logic [40:0] received [$];
  int          out_ready_percent;
  int          timeouts;
  longint      cycle;
  longint      frames_sent;
  longint      first_offer_cycle;
  logic [63:0] seed;

  initial begin
    ring_in_valid     = 1'b0;
    ring_in_frame     = '0;
    ring_out_ready    = 1'b0;
    out_ready_percent = 100;
    timeouts          = 0;
    cycle             = 0;
    frames_sent       = 0;
    first_offer_cycle = -1;
    seed              = 64'h0000_0000_CAFE_F00D;
  end

  // Test interface
  task automatic send(input logic [40:0] frame);
    send_queue.push_back(frame);
  endtask

  function automatic bit busy();
    return send_queue.size() > 0 || ring_in_valid;
  endfunction

  task automatic wait_replies(input int count, input int limit);
    int waited;
    waited = 0;
    while (received.size() < count && waited < limit) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (received.size() < count) begin
      timeouts = timeouts + 1;
    end
  endtask

  task automatic read(input logic [2:0] hop, input logic [3:0] register, output logic [31:0] value);
    received.delete();
    send(ring_frame(CMD_READ, hop, register, 32'd0));
    wait_replies(1, 400);
    value = (received.size() > 0) ? received[0][31:0] : 32'hFFFF_FFFF;
  endtask

  task automatic write(input logic [2:0] hop, input logic [3:0] register, input logic [31:0] value);
    received.delete();
    send(ring_frame(CMD_WRITE, hop, register, value));
    wait_replies(1, 400);
  endtask

  always @(posedge ring_clk) begin
    logic port_free;

    cycle = cycle + 1;

    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      received.push_back(ring_out_frame);
    end

    if (!run) begin
      ring_in_valid <= 1'b0;
    end else begin
      port_free = !ring_in_valid;
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        frames_sent = frames_sent + 1;
        port_free   = 1'b1;
      end
      if (port_free) begin
        ring_in_valid <= 1'b0;
        if (send_queue.size() > 0) begin
          ring_in_valid <= 1'b1;
          ring_in_frame <= send_queue.pop_front();
          if (first_offer_cycle < 0) begin
            first_offer_cycle = cycle;
          end
        end
      end
    end

    ring_out_ready <= int'(rng_below(seed, 100)) < out_ready_percent;
  end

endmodule
