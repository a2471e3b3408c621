// -----------------------------------------------------------------------------
// ilex_valid_dirty.sv : word valid and dirty flops, gated per set
// -----------------------------------------------------------------------------

module ilex_valid_dirty
  import ilex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Row write, {dirty[7:0], valid[7:0]}
  input  logic                  write_enable,
  input  logic [SET_W-1:0]      write_set,
  input  logic [2*WORDS-1:0]    write_row,

  // Row read
  input  logic [SET_W-1:0]      read_set,
  output logic [2*WORDS-1:0]    read_row
);

  logic [SETS-1:0][2*WORDS-1:0] rows;
  logic [2*WORDS-1:0]           row_data;

  // Reset opens every gate and loads zero, since the rows have no reset input
  assign row_data = rst_n ? write_row : '0;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic               set_enable;
    logic               set_clk;
    logic [2*WORDS-1:0] row_q;

    assign set_enable = !rst_n || (write_enable && (write_set == SET_W'(s)));

    ilex_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_enable),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      row_q <= row_data;
    end

    assign rows[s] = row_q;
  end

  assign read_row = rows[read_set];

endmodule
