// -----------------------------------------------------------------------------
// ilex_wb_ram.sv : write-back buffer macro wrapper
// -----------------------------------------------------------------------------

module ilex_wb_ram
  import ilex_pkg::*;
(
  input  logic               clk,
  input  logic               write_enable,
  input  logic [6:0]         write_addr,
  input  logic [DATA_W-1:0]  write_data,
  input  logic               read_enable,
  input  logic [6:0]         read_addr,
  output logic [DATA_W-1:0]  read_data
);

  // Whole words only. The mask follows the write enable, which saves the
  // tie cells of a constant mask.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({DATA_W{write_enable}})
  );

endmodule
