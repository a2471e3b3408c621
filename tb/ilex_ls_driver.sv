// -----------------------------------------------------------------------------
// ilex_ls_driver.sv : valid/ready master for one load-store port
// -----------------------------------------------------------------------------

module ilex_ls_driver #(
  parameter bit STORE   = 1'b0,
  parameter int ID_BASE = 0
) (
  input  logic        clk,
  input  logic        run,
  output logic        valid,
  input  logic        ready,
  output logic [36:0] addr,
  output logic [7:0]  be,
  output logic [63:0] data,
  output logic [7:0]  id,
  input  logic        rsp0_valid,
  input  logic [7:0]  rsp0_id,
  input  logic        rsp1_valid,
  input  logic [7:0]  rsp1_id
);

  import ilex_tb_pkg::*;

  ls_item_t queue[$];
  logic     id_busy [256];
  int       head_wait;
  int       next_id;
  int       store_id;
  longint   cycle;
  longint   accepted;
  longint   last_accept_cycle;

  initial begin
    valid             = 1'b0;
    addr              = '0;
    be                = '0;
    data              = '0;
    id                = '0;
    head_wait         = -1;
    next_id           = ID_BASE;
    store_id          = 0;
    cycle             = 0;
    accepted          = 0;
    last_accept_cycle = 0;
    for (int i = 0; i < 256; i++) begin
      id_busy[i] = 1'b0;
    end
  end

  // Test interface
  task automatic push(input ls_item_t item);
    queue.push_back(item);
  endtask

  task automatic drop_queue();
    queue.delete();
    head_wait = -1;
  endtask

  function automatic int pending();
    return queue.size() + (valid ? 1 : 0);
  endfunction

  // Loads of this port use every second ID, starting at ID_BASE
  function automatic int free_id(input int wanted);
    if (wanted >= 0) begin
      return id_busy[wanted] ? -1 : wanted;
    end
    for (int k = 0; k < 128; k++) begin
      int candidate;
      candidate = (next_id + 2 * k) % 256;
      if (!id_busy[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic port_free;
    int   chosen;

    cycle = cycle + 1;

    // IDs come back with responses
    if (rsp0_valid === 1'b1) begin
      id_busy[rsp0_id] = 1'b0;
    end
    if (rsp1_valid === 1'b1) begin
      id_busy[rsp1_id] = 1'b0;
    end

    if (!run) begin
      valid     <= 1'b0;
      head_wait  = -1;
      for (int i = 0; i < 256; i++) begin
        id_busy[i] = 1'b0;
      end
    end else begin
      port_free = !valid;
      if (valid && ready === 1'b1) begin
        accepted          = accepted + 1;
        last_accept_cycle = cycle;
        port_free         = 1'b1;
      end

      if (port_free) begin
        valid <= 1'b0;
        if (queue.size() > 0) begin
          if (head_wait < 0) begin
            head_wait = queue[0].gap;
          end
          if (head_wait > 0) begin
            head_wait = head_wait - 1;
          end else begin
            chosen = STORE ? 0 : free_id(queue[0].id);
            if (chosen >= 0) begin
              ls_item_t item;
              item = queue.pop_front();
              head_wait = -1;
              valid <= 1'b1;
              addr  <= item.addr;
              be    <= item.be;
              data  <= item.data;
              if (STORE) begin
                id       <= (item.id >= 0) ? item.id[7:0] : store_id[7:0];
                store_id  = store_id + 1;
              end else begin
                id              <= chosen[7:0];
                id_busy[chosen]  = 1'b1;
                if (item.id < 0) begin
                  next_id = (chosen + 2) % 256;
                end
              end
            end
          end
        end
      end
    end
  end

endmodule
