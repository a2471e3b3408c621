// -----------------------------------------------------------------------------
// ilex_port_buffer.sv : request port buffers with acceptance order
// -----------------------------------------------------------------------------

module ilex_port_buffer
  import ilex_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               open,

  // Load ports
  input  logic [1:0]                         ls_ld_valid,
  output logic [1:0]                         ls_ld_ready,
  input  logic [1:0][WORD_ADDR_W-1:0]        ls_ld_addr,
  input  logic [1:0][ID_W-1:0]               ls_ld_id,

  // Store port
  input  logic                               ls_st_valid,
  output logic                               ls_st_ready,
  input  logic [WORD_ADDR_W-1:0]             ls_st_addr,
  input  logic [BE_W-1:0]                    ls_st_be,
  input  logic [DATA_W-1:0]                  ls_st_data,
  input  logic [ID_W-1:0]                    ls_st_id,

  // Heads, port order load 0, load 1, store
  output logic [2:0]                         head_valid,
  output logic [2:0][BANK_W-1:0]             head_bank,
  output logic [2:0]                         head_blocked,
  input  logic [2:0]                         head_go,
  output logic [1:0][BANK_ADDR_W-1:0]        head_ld_addr,
  output logic [1:0][ID_W-1:0]               head_ld_id,
  output logic [BANK_ADDR_W-1:0]             head_st_addr,
  output logic [BE_W-1:0]                    head_st_be,
  output logic [DATA_W-1:0]                  head_st_data,
  output logic [ID_W-1:0]                    head_st_id
);

  localparam int PORTS   = 3;
  localparam int ENTRIES = 2 * PORTS;   // entry 2p + s is slot s of port p
  localparam int LD_W    = WORD_ADDR_W + ID_W;
  localparam int ST_W    = WORD_ADDR_W + BE_W + DATA_W + ID_W;

  logic [PORTS-1:0]                valid_in;
  logic [PORTS-1:0][1:0]           full_q;
  logic [PORTS-1:0]                head_q;
  logic [PORTS-1:0]                ready_q;
  logic [PORTS-1:0]                push;
  logic [PORTS-1:0]                tail;
  logic [PORTS-1:0][1:0]           full_next;

  // older_q[i][j]: entry i was accepted in an earlier cycle than entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;
  logic [ENTRIES-1:0]              entry_full;
  logic [ENTRIES-1:0][BANK_W-1:0]  entry_bank;

  logic [1:0][LD_W-1:0]            ld_entry_q [2];
  logic [1:0][ST_W-1:0]            st_entry_q;

  assign valid_in = {ls_st_valid, ls_ld_valid};

  // ===========================================================================
  // Two-entry queues
  // ===========================================================================

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      push[p]      = valid_in[p] && ready_q[p];
      tail[p]      = full_q[p][head_q[p]] ? !head_q[p] : head_q[p];
      full_next[p] = full_q[p];
      if (head_go[p]) begin
        full_next[p][head_q[p]] = 1'b0;
      end
      if (push[p]) begin
        full_next[p][tail[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q  <= '0;
      head_q  <= '0;
      ready_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        full_q[p]  <= full_next[p];
        ready_q[p] <= open && !(&full_next[p]);
        if (head_go[p]) begin
          head_q[p] <= !head_q[p];
        end
      end
    end
  end

  assign ls_ld_ready = ready_q[1:0];
  assign ls_st_ready = ready_q[2];

  // Payloads. An empty entry loads every cycle and holds once it is full.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic entry_clk;

      ilex_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (!full_q[p][s]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      if (p < 2) begin : g_load
        logic [LD_W-1:0] entry_q;

        always_ff @(posedge entry_clk) begin
          entry_q <= {ls_ld_addr[p], ls_ld_id[p]};
        end

        assign ld_entry_q[p][s] = entry_q;
      end else begin : g_store
        logic [ST_W-1:0] entry_q;

        always_ff @(posedge entry_clk) begin
          entry_q <= {ls_st_addr, ls_st_be, ls_st_data, ls_st_id};
        end

        assign st_entry_q[s] = entry_q;
      end
    end
  end

  // ===========================================================================
  // Heads
  // ===========================================================================

  always_comb begin
    logic [BANK_W-1:0] bank_unused;
    for (int p = 0; p < 2; p++) begin
      {head_ld_addr[p], bank_unused, head_ld_id[p]} = ld_entry_q[p][head_q[p]];
    end
    {head_st_addr, bank_unused, head_st_be, head_st_data, head_st_id} = st_entry_q[head_q[2]];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        entry_bank[2*p+s] = ld_entry_q[p][s][ID_W +: BANK_W];
      end
    end
    for (int s = 0; s < 2; s++) begin
      entry_bank[4+s] = st_entry_q[s][ST_W-WORD_ADDR_W +: BANK_W];
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        entry_full[2*p+s] = full_q[p][s];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] head_entry;
      head_entry      = 3'(2 * p) + 3'(head_q[p]);
      head_valid[p]   = full_q[p][head_q[p]];
      head_bank[p]    = entry_bank[head_entry];
      head_blocked[p] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if ((i / 2) != p) begin
          head_blocked[p] = head_blocked[p]
                         | (entry_full[i] && older_q[i][head_entry] && (entry_bank[i] == head_bank[p]));
        end
      end
    end
  end

  // ===========================================================================
  // Acceptance order between ports
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < 2; s++) begin
          if (push[p] && (tail[p] == 1'(s))) begin
            for (int i = 0; i < ENTRIES; i++) begin
              if ((i / 2) != p) begin
                older_q[i][2*p+s] <= entry_full[i];
                older_q[2*p+s][i] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

endmodule
