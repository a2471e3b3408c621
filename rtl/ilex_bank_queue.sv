// -----------------------------------------------------------------------------
// ilex_bank_queue.sv : four-entry in-order request queue of one bank
// -----------------------------------------------------------------------------

module ilex_bank_queue
  import ilex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Requests from the input registers, in the order load 0, load 1, store
  input  logic [1:0]                    load_valid,
  input  logic [1:0][BANK_ADDR_W-1:0]   load_addr,
  input  logic [1:0][ID_W-1:0]          load_id,
  input  logic                          store_valid,
  input  logic [BANK_ADDR_W-1:0]        store_addr,
  input  logic [BE_W-1:0]               store_be,
  input  logic [DATA_W-1:0]             store_data,
  input  logic [ID_W-1:0]               store_id,

  // The head is in the lookup stage, so the candidate is the entry behind it
  input  logic                          lookup_busy,
  input  logic                          retire,

  // Next request to issue, straight from the input registers when the
  // queue holds nothing unissued
  output logic                          candidate_valid,
  output logic [1:0]                    candidate_kind,
  output logic [TAG_W-1:0]              candidate_tag,
  output logic [SET_W-1:0]              candidate_set,
  output logic [WORD_W-1:0]             candidate_word,

  // Head entry, looked up in the lookup stage
  output logic [ID_W-1:0]               head_id,
  output logic [BE_W-1:0]               head_be,
  output logic [DATA_W-1:0]             head_data
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][1:0]              kind_q;
  logic [QUEUE_DEPTH-1:0][BANK_ADDR_W-1:0]  addr_q;
  logic [QUEUE_DEPTH-1:0][ID_W-1:0]         id_q;
  logic [QUEUE_DEPTH-1:0][BE_W-1:0]         be_q;
  logic [QUEUE_DEPTH-1:0][DATA_W-1:0]       data_q;
  logic [PTR_W-1:0]                         head_q;
  logic [PTR_W-1:0]                         tail_q;
  logic [PTR_W:0]                           count_q;

  logic [1:0]        store_kind;
  logic [PTR_W-1:0]  load1_slot;
  logic [PTR_W-1:0]  store_slot;
  logic [PTR_W:0]    arrivals;

  assign store_kind = (store_be == '1) ? MISS_STORE_FULL : MISS_STORE_PART;

  // Write positions
  assign load1_slot = tail_q + PTR_W'(load_valid[0]);
  assign store_slot = load1_slot + PTR_W'(load_valid[1]);
  assign arrivals   = (PTR_W+1)'(load_valid[0]) + (PTR_W+1)'(load_valid[1]) + (PTR_W+1)'(store_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      head_q  <= head_q + PTR_W'(retire);
      tail_q  <= tail_q + arrivals[PTR_W-1:0];
      count_q <= count_q + arrivals - (PTR_W+1)'(retire);
    end
  end

  // Entry storage
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store_valid && (store_slot == PTR_W'(e))) begin
        kind_q[e] <= store_kind;
        addr_q[e] <= store_addr;
        id_q[e]   <= store_id;
        be_q[e]   <= store_be;
        data_q[e] <= store_data;
      end else if (load_valid[1] && (load1_slot == PTR_W'(e))) begin
        kind_q[e] <= MISS_LOAD;
        addr_q[e] <= load_addr[1];
        id_q[e]   <= load_id[1];
      end else if (load_valid[0] && (tail_q == PTR_W'(e))) begin
        kind_q[e] <= MISS_LOAD;
        addr_q[e] <= load_addr[0];
        id_q[e]   <= load_id[0];
      end
    end
  end

  // Candidate
  logic              queued;
  logic [PTR_W-1:0]  candidate_slot;
  logic [BANK_ADDR_W-1:0] candidate_addr;

  assign queued         = count_q > (PTR_W+1)'(lookup_busy);
  assign candidate_slot = head_q + PTR_W'(lookup_busy);

  always_comb begin
    if (queued) begin
      candidate_kind = kind_q[candidate_slot];
      candidate_addr = addr_q[candidate_slot];
    end else if (load_valid[0]) begin
      candidate_kind = MISS_LOAD;
      candidate_addr = load_addr[0];
    end else if (load_valid[1]) begin
      candidate_kind = MISS_LOAD;
      candidate_addr = load_addr[1];
    end else begin
      candidate_kind = store_kind;
      candidate_addr = store_addr;
    end
  end

  assign candidate_valid = queued || (|load_valid) || store_valid;
  assign candidate_tag   = candidate_addr[BANK_ADDR_W-1 -: TAG_W];
  assign candidate_set   = candidate_addr[WORD_W +: SET_W];
  assign candidate_word  = candidate_addr[WORD_W-1:0];

  // Head
  assign head_id   = id_q[head_q];
  assign head_be   = be_q[head_q];
  assign head_data = data_q[head_q];

endmodule
