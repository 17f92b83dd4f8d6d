// ------------------------------------------------------------------
// out_sched.sv  Output scheduler with deficit round robin
// ------------------------------------------------------------------

module out_sched
  import swchip_pkg::*;
#(
  parameter int HEAD_SLOTS   = HEAD_DEPTH,
  parameter int GRANT_ROUNDS = GRANT_DEPTH,
  parameter int QUANTUM      = MAX_WORDS,
  parameter int CREDITS      = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Status from the buffers
  input  logic [NUM_BUFFERS-1:0]              status_up,
  input  logic [NUM_BUFFERS-1:0]              status_enqueue,
  input  logic [NUM_BUFFERS-1:0][RING_W-1:0]  status_ring,
  input  logic [NUM_BUFFERS-1:0][LEN_W-1:0]   status_length,
  input  logic [NUM_BUFFERS-1:0][TAG_W-1:0]   status_tag,
  input  logic [NUM_BUFFERS-1:0]              status_credit,

  // Grants to the buffers
  output logic [NUM_BUFFERS-1:0][1:0]         grant_state,
  output logic [NUM_BUFFERS-1:0]              grant_valid,
  output logic [NUM_BUFFERS-1:0][RING_W-1:0]  grant_ring,
  output logic [NUM_BUFFERS-1:0][LEN_W-1:0]   grant_length,
  output logic [NUM_BUFFERS-1:0][TAG_W-1:0]   grant_tag
);

  // ----------------------------------------------------------------
  // Reset stage
  // ----------------------------------------------------------------

  // Arrangement B registers the top's reset on this partition's clock. The
  // logic below names its reset through a macro, because even an alias of
  // rst_n changes what synthesis makes of arrangement A's netlist.
`ifdef SWCHIP_ARRANGEMENT_B
  logic reset_n;

  swchip_reset_stage #(.STAGES(RESET_STAGES)) u_reset_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );
`define SWCHIP_RESET_N reset_n
`else
`define SWCHIP_RESET_N rst_n
`endif

  localparam int QUEUES     = NUM_RINGS;
  localparam int INPUTS     = PARSERS_PER_BUFFER;
  localparam int INPUT_W    = INPUTS > 1 ? $clog2(INPUTS) : 1;
  localparam int STORED_W   = $clog2(QUEUE_DEPTH + 1);
  localparam int HEAD_W     = $clog2(HEAD_SLOTS + 1);
  localparam int DEFICIT_W  = $clog2(QUANTUM + MAX_WORDS + 1);
  localparam int CREDIT_W   = $clog2(CREDITS + 1);

  function automatic logic [QUEUE_PTR_W-1:0] next_slot(logic [QUEUE_PTR_W-1:0] slot);
    return slot == QUEUE_PTR_W'(QUEUE_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [5:0] queue_addr(int queue, logic [QUEUE_PTR_W-1:0] slot);
    return 6'((queue / 2) * QUEUE_DEPTH + slot);
  endfunction

  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_buffer

    // --------------------------------------------------------------
    // Status capture
    // --------------------------------------------------------------

    // up_q resets high so that a scheduler reset waits until it has seen
    // the buffer go down, whatever the buffer's state was.
    logic              up_q, enqueue_q, credit_q;
    logic [RING_W-1:0] ring_q;
    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge clk)
      if (!`SWCHIP_RESET_N) begin
        up_q      <= 1'b1;
        enqueue_q <= 1'b0;
        credit_q  <= 1'b0;
      end else begin
        up_q      <= status_up[buffer];
        enqueue_q <= status_enqueue[buffer];
        credit_q  <= status_credit[buffer];
        ring_q    <= status_ring[buffer];
        entry_q   <= {status_length[buffer], status_tag[buffer]};
      end

    // --------------------------------------------------------------
    // Link state
    // --------------------------------------------------------------

    logic [1:0] link;

    always_ff @(posedge clk)
      if (!`SWCHIP_RESET_N) link <= LINK_FLUSH;
      else
        case (link)
          LINK_FLUSH: if (!up_q) link <= LINK_WAIT;
          LINK_WAIT:  if (up_q)  link <= LINK_UP;
          default:    if (!up_q) link <= LINK_FLUSH;
        endcase

    wire clear   = !`SWCHIP_RESET_N || link != LINK_UP;
    wire enqueue = enqueue_q && link == LINK_UP;

    // --------------------------------------------------------------
    // Queue state
    // --------------------------------------------------------------

    logic [QUEUES-1:0][STORED_W-1:0]    stored;
    logic [QUEUES-1:0][QUEUE_PTR_W-1:0] read_slot, write_slot;
    logic [QUEUES-1:0]                  pending;
    logic [QUEUES-1:0][HEAD_W-1:0]      head_count;
    logic [HEAD_SLOTS-1:0][ENTRY_W-1:0] head_entry [QUEUES];
    logic [QUEUES-1:0]                  push, pop, nonempty;
    logic [QUEUES-1:0][ENTRY_W-1:0]     push_entry;

    // Memory ports
    logic [1:0]               mem_ce, mem_we;
    logic [1:0][5:0]          mem_addr;
    logic [1:0][20:0]         mem_rd;
    logic [1:0][ENTRY_W-1:0]  refill_entry;
    logic [1:0]               refill_valid;
    logic [1:0][$clog2(QUEUES)-1:0] refill_queue;
    logic [1:0]               refill_issue;
    logic [1:0][$clog2(QUEUES)-1:0] refill_pick;
    logic                     store;

    for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
      assign nonempty[queue] = head_count[queue] != 0 || stored[queue] != 0 || pending[queue];
    end

    // Enqueue goes straight to the head slots while its queue has nothing in
    // memory, and to memory otherwise, which keeps each queue in order.
    assign store = enqueue && (stored[ring_q] != 0 || pending[ring_q] ||
                               head_count[ring_q] == HEAD_W'(HEAD_SLOTS));

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        refill_issue[side] = 1'b0;
        refill_pick[side]  = '0;
        for (int queue = QUEUES - 1; queue >= 0; queue--)
          if (queue % 2 == side && stored[queue] != 0 && !pending[queue] &&
              head_count[queue] != HEAD_W'(HEAD_SLOTS) && !clear) begin
            refill_issue[side] = 1'b1;
            refill_pick[side]  = ($clog2(QUEUES))'(queue);
          end
        if (store && int'(ring_q) % 2 == side) refill_issue[side] = 1'b0;

        mem_ce[side]   = `SWCHIP_RESET_N && ((store && int'(ring_q) % 2 == side) || refill_issue[side]);
        mem_we[side]   = store && int'(ring_q) % 2 == side;
        mem_addr[side] = mem_we[side] ? queue_addr(int'(ring_q), write_slot[ring_q])
                                      : queue_addr(int'(refill_pick[side]), read_slot[refill_pick[side]]);
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_memory
      fakeram7_64x21 u_queue (
        .clk     (clk),
        .ce_in   (mem_ce[side]),
        .we_in   (mem_we[side]),
        .addr_in (mem_addr[side]),
        .wd_in   (21'(entry_q)),
        .rd_out  (mem_rd[side])
      );

      assign refill_entry[side] = mem_rd[side][ENTRY_W-1:0];
    end

    always_ff @(posedge clk)
      if (clear) refill_valid <= '0;
      else begin
        refill_valid <= refill_issue;
        refill_queue <= refill_pick;
      end

    always_comb begin
      push       = '0;
      push_entry = '0;
      if (enqueue && !store) begin
        push[ring_q]       = 1'b1;
        push_entry[ring_q] = entry_q;
      end
      for (int side = 0; side < 2; side++)
        if (refill_valid[side]) begin
          push[refill_queue[side]]       = 1'b1;
          push_entry[refill_queue[side]] = refill_entry[side];
        end
    end

    always_ff @(posedge clk)
      if (clear) begin
        stored     <= '0;
        read_slot  <= '0;
        write_slot <= '0;
        pending    <= '0;
        head_count <= '0;
      end else begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          head_count[queue] <= head_count[queue] + HEAD_W'(push[queue]) - HEAD_W'(pop[queue]);
          if (refill_valid[0] && int'(refill_queue[0]) == queue) pending[queue] <= 1'b0;
          if (refill_valid[1] && int'(refill_queue[1]) == queue) pending[queue] <= 1'b0;
        end
        for (int side = 0; side < 2; side++)
          if (refill_issue[side]) begin
            pending[refill_pick[side]]   <= 1'b1;
            read_slot[refill_pick[side]] <= next_slot(read_slot[refill_pick[side]]);
          end
        if (store) write_slot[ring_q] <= next_slot(write_slot[ring_q]);
        for (int queue = 0; queue < QUEUES; queue++)
          stored[queue] <= stored[queue]
                           + STORED_W'(store && int'(ring_q) == queue)
                           - STORED_W'((refill_issue[0] && int'(refill_pick[0]) == queue) ||
                                      (refill_issue[1] && int'(refill_pick[1]) == queue));
      end

    always_ff @(posedge clk)
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (pop[queue])
          for (int slot = 0; slot < HEAD_SLOTS - 1; slot++)
            head_entry[queue][slot] <= head_entry[queue][slot+1];
        if (push[queue])
          head_entry[queue][int'(head_count[queue]) - int'(pop[queue])] <= push_entry[queue];
      end

    // --------------------------------------------------------------
    // Deficit round robin, strict priority between classes
    // --------------------------------------------------------------

    logic [QUEUES-1:0][DEFICIT_W-1:0]      deficit;
    logic [NUM_CLASSES-1:0][INPUT_W-1:0]   turn;
    logic [NUM_CLASSES-1:0]                fresh;
    logic [CREDIT_W-1:0]                   credits;
    logic                                  class_found, grant, advance, wait_refill;
    logic [CLASS_W-1:0]                    class_pick;
    logic [$clog2(QUEUES)-1:0]             queue_pick;
    logic [DEFICIT_W-1:0]                  allowance, need;

    always_comb begin
      class_found = 1'b0;
      class_pick  = '0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++)
        for (int input_index = 0; input_index < INPUTS; input_index++)
          if (nonempty[input_index * NUM_CLASSES + class_index]) begin
            class_found = 1'b1;
            class_pick  = CLASS_W'(class_index);
          end

      queue_pick  = ($clog2(QUEUES))'(int'(turn[class_pick]) * NUM_CLASSES + int'(class_pick));
      allowance   = deficit[queue_pick] + (fresh[class_pick] ? DEFICIT_W'(QUANTUM) : '0);
      need        = DEFICIT_W'(head_entry[queue_pick][0][ENTRY_W-1 -: LEN_W]) + 1'b1;
      wait_refill = head_count[queue_pick] == 0 && nonempty[queue_pick];

      grant   = 1'b0;
      advance = 1'b0;
      if (link == LINK_UP && class_found && credits != 0 && !wait_refill) begin
        if (head_count[queue_pick] != 0 && allowance >= need) grant = 1'b1;
        else                                                  advance = 1'b1;
      end

      pop = '0;
      if (grant) pop[queue_pick] = 1'b1;
    end

    always_ff @(posedge clk)
      if (clear) begin
        deficit <= '0;
        turn    <= '0;
        fresh   <= '1;
        credits <= CREDIT_W'(CREDITS);
      end else begin
        credits <= credits + CREDIT_W'(credit_q) - CREDIT_W'(grant);
        if (grant) begin
          deficit[queue_pick] <= allowance - need;
          fresh[class_pick]   <= 1'b0;
        end else if (advance) begin
          deficit[queue_pick] <= head_count[queue_pick] != 0 ? allowance : '0;
          turn[class_pick]    <= turn[class_pick] == INPUT_W'(INPUTS - 1) ? '0 : turn[class_pick] + 1'b1;
          fresh[class_pick]   <= 1'b1;
        end
      end

    // --------------------------------------------------------------
    // Grant register and stage
    // --------------------------------------------------------------

    logic               grant_valid_q;
    logic [RING_W-1:0]  grant_ring_q;
    logic [ENTRY_W-1:0] grant_entry_q;

    always_ff @(posedge clk)
      if (!`SWCHIP_RESET_N) grant_valid_q <= 1'b0;
      else        grant_valid_q <= grant;

    always_ff @(posedge clk)
      if (grant) begin
        grant_ring_q  <= RING_W'(queue_pick);
        grant_entry_q <= head_entry[queue_pick][0];
      end

    assign grant_state[buffer]  = link;
    assign grant_valid[buffer]  = grant_valid_q & `SWCHIP_RESET_N;
    assign grant_ring[buffer]   = grant_ring_q;
    assign grant_length[buffer] = grant_entry_q[ENTRY_W-1 -: LEN_W];

    // Own hierarchy for ABC, as in the parser's check stage
    (* keep_hierarchy *)
    swchip_mix #(.ROUNDS(GRANT_ROUNDS)) u_grant (
      .tag_in  (grant_entry_q[TAG_W-1:0]),
      .tag_out (grant_tag[buffer])
    );

  end

endmodule

`undef SWCHIP_RESET_N
