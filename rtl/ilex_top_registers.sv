// -----------------------------------------------------------------------------
// ilex_top_registers.sv : top ring station and error log
// -----------------------------------------------------------------------------

module ilex_top_registers
  import ilex_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_clk_n,

  // Ring, master side and toward the first partition
  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic [RING_FRAME_W-1:0]    ring_in_frame,
  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic [RING_FRAME_W-1:0]    ring_out_frame,

  // Error events and control, core clock
  input  logic                       log_valid,
  input  logic                       log_stale,
  input  logic [20:0]                log_info,
  output logic                       log_stale_enable
);

  localparam int INFO_W  = 21;
  localparam int COUNT_W = 16;

  localparam logic [RING_REG_W-1:0] REG_INFO      = 4'd0;
  localparam logic [RING_REG_W-1:0] REG_CONTROL   = 4'd1;
  localparam logic [RING_REG_W-1:0] REG_STATUS    = 4'd2;
  localparam logic [RING_REG_W-1:0] REG_ERR_INFO  = 4'd3;
  localparam logic [RING_REG_W-1:0] REG_ERR_COUNT = 4'd4;

  // ===========================================================================
  // Ring start-up: hold ready until the partitions have left reset
  // ===========================================================================

  // The partitions register the ring reset once more, so the top waits three
  // ring cycles after its own release before it takes frames.
  logic [1:0] start_count_q;
  logic       ring_up;
  logic       station_in_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_count_q <= '0;
    end else if (!ring_up) begin
      start_count_q <= start_count_q + 1'b1;
    end
  end

  assign ring_up       = &start_count_q;
  assign ring_in_ready = station_in_ready && ring_up;

  // ===========================================================================
  // Station
  // ===========================================================================

  logic                     reg_write;
  logic [RING_REG_W-1:0]    reg_addr;
  logic [RING_DATA_W-1:0]   reg_wdata;
  logic [RING_DATA_W-1:0]   reg_rdata;

  ilex_ring_station u_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid && ring_up),
    .ring_in_ready  (station_in_ready),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_frame (ring_out_frame),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // ===========================================================================
  // Event batches, core clock side
  // ===========================================================================

  // Events are counted in the core clock domain and sent as a batch whose
  // fields stay still until the ring side toggles its acknowledge back.
  logic                  batch_any_q;
  logic [1:0]            batch_flags_q;
  logic [INFO_W-1:0]     batch_info_q;
  logic [COUNT_W-1:0]    batch_count_q;
  logic [1:0]            send_flags_q;
  logic [INFO_W-1:0]     send_info_q;
  logic [COUNT_W-1:0]    send_count_q;
  logic                  send_toggle_q;
  logic                  ack_toggle_sync;
  logic                  ack_toggle_q;
  logic                  send;
  logic [1:0]            log_flags;

  assign log_flags = log_valid ? {log_stale, !log_stale} : 2'b00;
  assign send      = batch_any_q && (send_toggle_q == ack_toggle_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_any_q   <= 1'b0;
      batch_flags_q <= '0;
      batch_info_q  <= '0;
      batch_count_q <= '0;
      send_flags_q  <= '0;
      send_info_q   <= '0;
      send_count_q  <= '0;
      send_toggle_q <= 1'b0;
    end else if (send) begin
      send_flags_q  <= batch_flags_q;
      send_info_q   <= batch_info_q;
      send_count_q  <= batch_count_q;
      send_toggle_q <= !send_toggle_q;
      batch_any_q   <= log_valid;
      batch_flags_q <= log_flags;
      batch_info_q  <= log_info;
      batch_count_q <= COUNT_W'(log_valid);
    end else if (log_valid) begin
      batch_any_q   <= 1'b1;
      batch_flags_q <= batch_flags_q | log_flags;
      if (!batch_any_q) begin
        batch_info_q <= log_info;
      end
      if (!(&batch_count_q)) begin
        batch_count_q <= batch_count_q + 1'b1;
      end
    end
  end

  ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_toggle_q),
    .sync_out (ack_toggle_sync)
  );

  // ===========================================================================
  // Registers, ring clock side
  // ===========================================================================

  logic                  control_q;
  logic [1:0]            status_q;
  logic [INFO_W-1:0]     err_info_q;
  logic [15:0]           err_count_q;
  logic                  send_toggle_sync;
  logic                  arrive;
  logic                  status_write;
  logic [1:0]            status_base;
  logic [15:0]           count_base;
  logic [16:0]           count_sum;

  ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_send_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (send_toggle_q),
    .sync_out (send_toggle_sync)
  );

  assign arrive       = send_toggle_sync != ack_toggle_q;
  assign status_write = reg_write && (reg_addr == REG_STATUS);
  assign status_base  = status_write ? (status_q & ~reg_wdata[1:0]) : status_q;
  assign count_base   = status_write ? 16'd0 : err_count_q;
  assign count_sum    = {1'b0, count_base} + {1'b0, send_count_q};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_q    <= 1'b1;
      status_q     <= '0;
      err_info_q   <= '0;
      err_count_q  <= '0;
      ack_toggle_q <= 1'b0;
    end else begin
      if (reg_write && (reg_addr == REG_CONTROL)) begin
        control_q <= reg_wdata[0];
      end
      if (arrive) begin
        ack_toggle_q <= send_toggle_sync;
        status_q     <= status_base | send_flags_q;
        err_count_q  <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
        if ((status_base == 2'b00) && (send_flags_q != 2'b00)) begin
          err_info_q <= send_info_q;
        end
      end else begin
        status_q    <= status_base;
        err_count_q <= count_base;
      end
    end
  end

  always_comb begin
    case (reg_addr)
      REG_INFO:      reg_rdata = {8'd0, 8'h01, 8'(WB_SLOTS), 8'(MISS_ENTRIES)};
      REG_CONTROL:   reg_rdata = {31'd0, control_q};
      REG_STATUS:    reg_rdata = {30'd0, status_q};
      REG_ERR_INFO:  reg_rdata = {11'd0, err_info_q};
      REG_ERR_COUNT: reg_rdata = {16'd0, err_count_q};
      default:       reg_rdata = '0;
    endcase
  end

  // Control is quasi-static. Its synchronizer follows the ring reset, so a
  // core reset alone leaves the control bits seen in clk unchanged.
  ilex_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_control_sync (
    .clk      (clk),
    .rst_n    (ring_rst_clk_n),
    .async_in (control_q),
    .sync_out (log_stale_enable)
  );

endmodule
