// -----------------------------------------------------------------------------
// ilex_output_buffer.sv : result register and three re-offer places
// -----------------------------------------------------------------------------

module ilex_output_buffer
  import ilex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Load hit from the lookup stage
  input  logic                  result_valid,
  input  logic [DATA_W-1:0]     result_data,
  input  logic [ID_W-1:0]       result_id,

  // A load in the lookup stage holds a place
  input  logic                  lookup_load,
  output logic                  place_free,

  // Offer and take
  output logic                  rsp_valid,
  output logic [DATA_W-1:0]     rsp_data,
  output logic [ID_W-1:0]       rsp_id,
  input  logic                  rsp_take
);

  localparam int PLACES = 3;

  typedef enum logic [1:0] {
    PLACE_FREE    = 2'd0,
    PLACE_WAIT    = 2'd1,
    PLACE_OFFERED = 2'd2,
    PLACE_ANSWER  = 2'd3
  } place_state_t;

  // Result register, offered for one cycle
  logic                  result_valid_q;
  logic [DATA_W-1:0]     result_data_q;
  logic [ID_W-1:0]       result_id_q;

  // Places: OFFERED while the take is on the pins, ANSWER while it is in
  // the input register
  place_state_t [PLACES-1:0]        state_q;
  logic [PLACES-1:0][DATA_W-1:0]    data_q;
  logic [PLACES-1:0][ID_W-1:0]      id_q;

  logic [PLACES-1:0]  eligible;
  logic [PLACES-1:0]  chosen;
  logic [PLACES-1:0]  reusable;
  logic [PLACES-1:0]  first_free;
  logic [PLACES-1:0]  second_free;
  logic [PLACES-1:0]  keep_result;
  logic [PLACES-1:0]  keep_new;
  logic               reoffer;
  logic [DATA_W-1:0]  chosen_data;
  logic [ID_W-1:0]    chosen_id;

  // Re-offer before new results, so an untaken result cannot starve
  always_comb begin
    logic found;
    logic found_first;
    logic found_second;
    found        = 1'b0;
    found_first  = 1'b0;
    found_second = 1'b0;
    chosen_data  = '0;
    chosen_id    = '0;
    for (int p = 0; p < PLACES; p++) begin
      eligible[p] = (state_q[p] == PLACE_WAIT) || ((state_q[p] == PLACE_ANSWER) && !rsp_take);
      chosen[p]   = eligible[p] && !found;
      found       = found | eligible[p];
      if (chosen[p]) begin
        chosen_data = data_q[p];
        chosen_id   = id_q[p];
      end
    end
    for (int p = 0; p < PLACES; p++) begin
      reusable[p]    = (state_q[p] == PLACE_FREE) || ((state_q[p] == PLACE_ANSWER) && rsp_take) || chosen[p];
      first_free[p]  = reusable[p] && !found_first;
      second_free[p] = reusable[p] && found_first && !found_second;
      found_second   = found_second | (reusable[p] && found_first);
      found_first    = found_first | reusable[p];
    end
    reoffer = found;
  end

  // Place writes: the offered result first, then a new result that lost the
  // result register to a re-offer
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      keep_result[p] = result_valid_q && first_free[p];
      keep_new[p]    = result_valid && reoffer && (result_valid_q ? second_free[p] : first_free[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_data_q  <= '0;
      result_id_q    <= '0;
    end else begin
      result_valid_q <= reoffer || result_valid;
      if (reoffer) begin
        result_data_q <= chosen_data;
        result_id_q   <= chosen_id;
      end else if (result_valid) begin
        result_data_q <= result_data;
        result_id_q   <= result_id;
      end
    end
  end

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[p] <= PLACE_FREE;
      end else if (keep_result[p]) begin
        state_q[p] <= PLACE_OFFERED;
      end else if (keep_new[p]) begin
        state_q[p] <= PLACE_WAIT;
      end else if (reusable[p]) begin
        state_q[p] <= PLACE_FREE;
      end else if (state_q[p] == PLACE_OFFERED) begin
        state_q[p] <= PLACE_ANSWER;
      end else if (state_q[p] == PLACE_ANSWER) begin
        state_q[p] <= PLACE_WAIT;
      end
    end

    always_ff @(posedge clk) begin
      if (keep_result[p]) begin
        data_q[p] <= result_data_q;
        id_q[p]   <= result_id_q;
      end else if (keep_new[p]) begin
        data_q[p] <= result_data;
        id_q[p]   <= result_id;
      end
    end
  end

  // Places held: offered result, busy places and the load in lookup, less
  // the place whose take arrives now
  always_comb begin
    logic [2:0] held;
    held = 3'(result_valid_q) + 3'(lookup_load);
    for (int p = 0; p < PLACES; p++) begin
      held = held + 3'(state_q[p] != PLACE_FREE) - 3'((state_q[p] == PLACE_ANSWER) && rsp_take);
    end
    place_free = held < 3'd4;
  end

  assign rsp_valid = result_valid_q;
  assign rsp_data  = result_data_q;
  assign rsp_id    = result_id_q;

endmodule
