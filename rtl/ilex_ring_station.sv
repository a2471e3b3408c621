// -----------------------------------------------------------------------------
// ilex_ring_station.sv : register ring hop with local register access
// -----------------------------------------------------------------------------

module ilex_ring_station
  import ilex_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     ring_in_valid,
  output logic                     ring_in_ready,
  input  logic [RING_FRAME_W-1:0]  ring_in_frame,

  output logic                     ring_out_valid,
  input  logic                     ring_out_ready,
  output logic [RING_FRAME_W-1:0]  ring_out_frame,

  output logic                     reg_write,
  output logic [RING_REG_W-1:0]    reg_addr,
  output logic [RING_DATA_W-1:0]   reg_wdata,
  input  logic [RING_DATA_W-1:0]   reg_rdata
);

  logic                    out_valid_q;
  logic [RING_FRAME_W-1:0] out_frame_q;
  logic                    in_fire;

  logic [RING_CMD_W-1:0]   in_cmd;
  logic [RING_HOP_W-1:0]   in_hop;
  logic [RING_REG_W-1:0]   in_reg;
  logic [RING_DATA_W-1:0]  in_data;
  logic                    in_access;
  logic                    execute;
  logic [RING_FRAME_W-1:0] next_frame;

  // Frame fields
  assign in_cmd  = ring_in_frame[RING_FRAME_W-1 -: RING_CMD_W];
  assign in_hop  = ring_in_frame[RING_REG_W+RING_DATA_W +: RING_HOP_W];
  assign in_reg  = ring_in_frame[RING_DATA_W +: RING_REG_W];
  assign in_data = ring_in_frame[RING_DATA_W-1:0];

  assign in_access = (in_cmd == RING_CMD_READ) || (in_cmd == RING_CMD_WRITE);
  assign execute   = in_access && (in_hop == '0);

  // Handshake
  // Ready comes from registers only, so a station takes a frame every
  // second cycle at most. That is ample for the ring and keeps every
  // partition output on a register.
  assign ring_in_ready = ring_rst_n && !out_valid_q;
  assign in_fire       = ring_in_valid && ring_in_ready;

  // Local register access
  assign reg_addr  = in_reg;
  assign reg_wdata = in_data;
  assign reg_write = in_fire && execute && (in_cmd == RING_CMD_WRITE);

  // Next frame
  always_comb begin
    next_frame = ring_in_frame;
    if (execute) begin
      next_frame[RING_FRAME_W-1 -: RING_CMD_W] = RING_CMD_DONE;
      if (in_cmd == RING_CMD_READ) begin
        next_frame[RING_DATA_W-1:0] = reg_rdata;
      end
    end else if (in_access) begin
      next_frame[RING_REG_W+RING_DATA_W +: RING_HOP_W] = in_hop - 1'b1;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_frame_q <= '0;
    end else if (in_fire) begin
      out_valid_q <= 1'b1;
      out_frame_q <= next_frame;
    end else if (ring_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_frame = out_frame_q;

endmodule
