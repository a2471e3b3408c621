// -----------------------------------------------------------------------------
// ilex_data_ram.sv : data half macro wrapper
// -----------------------------------------------------------------------------

module ilex_data_ram
  import ilex_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [SET_W+WORD_W-2:0]   addr,
  input  logic [DATA_W-1:0]         write_data,
  output logic [DATA_W-1:0]         read_data
);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
