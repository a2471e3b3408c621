// -----------------------------------------------------------------------------
// ilex_pair_registers.sv : partition ring station and its registers
// -----------------------------------------------------------------------------

module ilex_pair_registers
  import ilex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // Ring
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [RING_FRAME_W-1:0]   ring_in_frame,
  output logic                      ring_out_valid,
  input  logic                      ring_out_ready,
  output logic [RING_FRAME_W-1:0]   ring_out_frame,

  // Core clock side
  output logic [1:0]                parity_enable,
  input  logic [1:0]                parity_error,
  input  logic [1:0][SET_W-1:0]     parity_error_set
);

  localparam int COUNT_W = 6;

  localparam logic [RING_REG_W-1:0] REG_INFO      = 4'd0;
  localparam logic [RING_REG_W-1:0] REG_CONTROL   = 4'd1;
  localparam logic [RING_REG_W-1:0] REG_STATUS    = 4'd2;
  localparam logic [RING_REG_W-1:0] REG_ERR_INFO  = 4'd3;
  localparam logic [RING_REG_W-1:0] REG_ERR_COUNT = 4'd4;

  // ===========================================================================
  // Ring input register
  // ===========================================================================

  logic                     in_valid_q;
  logic [RING_FRAME_W-1:0]  in_frame_q;
  logic                     in_ready_q;
  logic                     station_ready;
  logic                     in_accept;
  logic                     in_full_next;

  assign in_accept    = ring_in_valid && in_ready_q;
  assign in_full_next = in_accept || (in_valid_q && !station_ready);

  // Ready comes from a register and stays low through the ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_full_next;
      in_ready_q <= !in_full_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_accept) begin
      in_frame_q <= ring_in_frame;
    end
  end

  assign ring_in_ready = in_ready_q;

  // ===========================================================================
  // Station
  // ===========================================================================

  logic                     reg_write;
  logic [RING_REG_W-1:0]    reg_addr;
  // Registers use the low bits of the written data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RING_DATA_W-1:0]   reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RING_DATA_W-1:0]   reg_rdata;

  ilex_ring_station u_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (in_valid_q),
    .ring_in_ready  (station_ready),
    .ring_in_frame  (in_frame_q),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // ===========================================================================
  // Error batches on the core clock
  // ===========================================================================

  // Errors collect here while a batch is on its way to the ring side. A batch
  // stays unchanged until the ring side has acknowledged it.
  logic [1:0]             gather_banks_q;
  logic [COUNT_W-1:0]     gather_count_q;
  logic                   gather_bank_q;
  logic [SET_W-1:0]       gather_set_q;

  logic [1:0]             batch_banks_q;
  logic [COUNT_W-1:0]     batch_count_q;
  logic                   batch_bank_q;
  logic [SET_W-1:0]       batch_set_q;
  logic                   request_q;
  logic                   acknowledge_sync;
  logic                   idle;
  logic                   send;

  logic [1:0]             event_banks;
  logic [COUNT_W-1:0]     event_count;
  logic                   event_bank;
  logic [SET_W-1:0]       event_set;
  logic [1:0]             merged_banks;
  logic [COUNT_W:0]       merged_sum;
  logic [COUNT_W-1:0]     merged_count;
  logic                   merged_bank;
  logic [SET_W-1:0]       merged_set;

  assign event_banks = parity_error;
  assign event_count = COUNT_W'(parity_error[0]) + COUNT_W'(parity_error[1]);
  assign event_bank  = !parity_error[0];
  assign event_set   = parity_error[0] ? parity_error_set[0] : parity_error_set[1];

  // Gathered errors with this cycle's, the first one kept
  assign merged_banks = gather_banks_q | event_banks;
  assign merged_sum   = (COUNT_W+1)'(gather_count_q) + (COUNT_W+1)'(event_count);
  assign merged_count = merged_sum[COUNT_W] ? '1 : merged_sum[COUNT_W-1:0];
  assign merged_bank  = (gather_banks_q != '0) ? gather_bank_q : event_bank;
  assign merged_set   = (gather_banks_q != '0) ? gather_set_q : event_set;

  assign idle = (request_q == acknowledge_sync);
  assign send = idle && (merged_banks != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_banks_q <= '0;
      gather_count_q <= '0;
      gather_bank_q  <= 1'b0;
      gather_set_q   <= '0;
      batch_banks_q  <= '0;
      batch_count_q  <= '0;
      batch_bank_q   <= 1'b0;
      batch_set_q    <= '0;
      request_q      <= 1'b0;
    end else if (send) begin
      gather_banks_q <= '0;
      gather_count_q <= '0;
      batch_banks_q  <= merged_banks;
      batch_count_q  <= merged_count;
      batch_bank_q   <= merged_bank;
      batch_set_q    <= merged_set;
      request_q      <= !request_q;
    end else begin
      gather_banks_q <= merged_banks;
      gather_count_q <= merged_count;
      gather_bank_q  <= merged_bank;
      gather_set_q   <= merged_set;
      // An acknowledged batch is emptied so a ring reset cannot log it twice
      if (idle) begin
        batch_banks_q <= '0;
        batch_count_q <= '0;
      end
    end
  end

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic       request_sync;
  logic       acknowledge_q;
  logic [1:0] control_q;

  ilex_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  ilex_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  ilex_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b1)
  ) u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (control_q),
    .sync_out (parity_enable)
  );

  // ===========================================================================
  // Registers on the ring clock
  // ===========================================================================

  logic [1:0]                status_q;
  logic                      info_bank_q;
  logic [SET_W-1:0]          info_set_q;
  logic [15:0]               count_q;
  logic                      batch_arrived;
  logic                      status_write;
  logic [1:0]                status_cleared;
  logic [16:0]               count_sum;
  logic [15:0]               count_base;

  // The batch fields are stable whenever the request toggle differs from
  // the acknowledge toggle
  assign batch_arrived  = (request_sync != acknowledge_q) && (batch_banks_q != '0);
  assign status_write   = reg_write && (reg_addr == REG_STATUS);
  assign status_cleared = status_write ? (status_q & ~reg_wdata[1:0]) : status_q;
  assign count_base     = status_write ? '0 : count_q;
  assign count_sum      = {1'b0, count_base} + 17'(batch_count_q);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge_q <= 1'b0;
      control_q     <= 2'b11;
      status_q      <= '0;
      info_bank_q   <= 1'b0;
      info_set_q    <= '0;
      count_q       <= '0;
    end else begin
      acknowledge_q <= request_sync;
      if (reg_write && (reg_addr == REG_CONTROL)) begin
        control_q <= reg_wdata[1:0];
      end
      if (batch_arrived) begin
        status_q <= status_cleared | batch_banks_q;
        count_q  <= count_sum[16] ? '1 : count_sum[15:0];
        if (status_cleared == '0) begin
          info_bank_q <= batch_bank_q;
          info_set_q  <= batch_set_q;
        end
      end else begin
        status_q <= status_cleared;
        count_q  <= count_base;
      end
    end
  end

  // Read data
  always_comb begin
    case (reg_addr)
      REG_INFO:      reg_rdata = {16'd0, 8'd2, 8'h02};
      REG_CONTROL:   reg_rdata = {30'd0, control_q};
      REG_STATUS:    reg_rdata = {30'd0, status_q};
      REG_ERR_INFO:  reg_rdata = {25'd0, info_set_q, info_bank_q};
      REG_ERR_COUNT: reg_rdata = {16'd0, count_q};
      default:       reg_rdata = '0;
    endcase
  end

endmodule
