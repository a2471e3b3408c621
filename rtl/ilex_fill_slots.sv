// -----------------------------------------------------------------------------
// ilex_fill_slots.sv : fill input register and one fill slot per half
// -----------------------------------------------------------------------------

module ilex_fill_slots
  import ilex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Partition pins of this bank
  input  logic                          fill_valid,
  input  logic [SET_W-1:0]              fill_set,
  input  logic [WORD_W-1:0]             fill_word,
  input  logic [DATA_W-1:0]             fill_data,
  input  logic                          fill_error,
  input  logic                          fill_last,
  output logic [1:0]                    fill_credit,

  // Fill arriving this cycle
  output logic                          arrival_valid,
  output logic [SET_W-1:0]              arrival_set,
  output logic                          arrival_half,
  output logic                          arrival_last,

  // Slots, indexed by half
  output logic [1:0]                    slot_valid,
  output logic [1:0]                    slot_ready,
  output logic [1:0][SET_W-1:0]         slot_set,
  output logic [1:0][WORD_W-2:0]        slot_word,
  output logic [1:0][DATA_W-1:0]        slot_data,
  output logic [1:0]                    slot_error,
  input  logic [1:0]                    issue,
  input  logic [1:0]                    retire
);

  // Input register
  logic                 in_valid_q;
  logic [SET_W-1:0]     in_set_q;
  logic [WORD_W-1:0]    in_word_q;
  logic [DATA_W-1:0]    in_data_q;
  logic                 in_error_q;
  logic                 in_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_set_q   <= fill_set;
    in_word_q  <= fill_word;
    in_data_q  <= fill_data;
    in_error_q <= fill_error;
    in_last_q  <= fill_last;
  end

  assign arrival_valid = in_valid_q;
  assign arrival_set   = in_set_q;
  assign arrival_half  = in_word_q[WORD_W-1];
  assign arrival_last  = in_last_q;

  // Slots
  logic [1:0]                  valid_q;
  logic [1:0]                  issued_q;
  logic [1:0][SET_W-1:0]       set_q;
  logic [1:0][WORD_W-2:0]      word_q;
  logic [1:0][DATA_W-1:0]      data_q;
  logic [1:0]                  error_q;
  logic [1:0]                  credit_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic load;

    assign load = in_valid_q && (in_word_q[WORD_W-1] == 1'(h));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[h]  <= 1'b0;
        issued_q[h] <= 1'b0;
        credit_q[h] <= 1'b0;
      end else begin
        credit_q[h] <= retire[h];
        if (load) begin
          valid_q[h]  <= 1'b1;
          issued_q[h] <= 1'b0;
        end else if (retire[h]) begin
          valid_q[h]  <= 1'b0;
          issued_q[h] <= 1'b0;
        end else if (issue[h]) begin
          issued_q[h] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        set_q[h]   <= in_set_q;
        word_q[h]  <= in_word_q[WORD_W-2:0];
        data_q[h]  <= in_data_q;
        error_q[h] <= in_error_q;
      end
    end
  end

  assign slot_valid  = valid_q;
  assign slot_ready  = valid_q & ~issued_q;
  assign slot_set    = set_q;
  assign slot_word   = word_q;
  assign slot_data   = data_q;
  assign slot_error  = error_q;
  assign fill_credit = credit_q;

endmodule
