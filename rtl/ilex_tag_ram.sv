// -----------------------------------------------------------------------------
// ilex_tag_ram.sv : tag, state and parity macro wrapper
// -----------------------------------------------------------------------------

module ilex_tag_ram
  import ilex_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [SET_W-1:0]      addr,
  input  logic [TAG_RAM_W-1:0]  write_data,
  output logic [TAG_RAM_W-1:0]  read_data
);

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
