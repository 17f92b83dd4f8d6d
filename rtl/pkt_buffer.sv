// ------------------------------------------------------------------
// pkt_buffer.sv  Packet buffer with eight data banks
// ------------------------------------------------------------------

module pkt_buffer
  import swchip_pkg::*;
#(
  parameter int NUM_INPUTS    = PARSERS_PER_BUFFER,
  parameter int FIFO_DEPTH    = BUFFER_FIFO_DEPTH,
  parameter int REPORT_ROUNDS = REPORT_DEPTH,
  parameter int REPORT_SLOTS  = 4,
  parameter int GRANT_SLOTS   = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             sched_phase,

  // Parser ports
  input  logic [NUM_INPUTS-1:0]             pb_valid,
  output logic [NUM_INPUTS-1:0]             pb_ready,
  input  logic [NUM_INPUTS-1:0][DATA_W-1:0] pb_data,
  input  logic [NUM_INPUTS-1:0]             pb_last,
  input  logic [NUM_INPUTS-1:0]             pb_error,
  input  logic [NUM_INPUTS-1:0][DESC_W-1:0] pb_desc,
  input  logic [NUM_INPUTS-1:0][TAG_W-1:0]  pb_tag,

  // Status to the scheduler
  output logic                             status_up,
  output logic                             status_enqueue,
  output logic [RING_W-1:0]                status_ring,
  output logic [LEN_W-1:0]                 status_length,
  output logic [TAG_W-1:0]                 status_tag,
  output logic                             status_credit,

  // Grants from the scheduler
  input  logic [1:0]                       grant_state,
  input  logic                             grant_valid,
  input  logic [RING_W-1:0]                grant_ring,
  input  logic [LEN_W-1:0]                 grant_length,
  input  logic [TAG_W-1:0]                 grant_tag,

  // Egress lane
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [DATA_W-1:0]                out_data,
  output logic                             out_sop,
  output logic                             out_eop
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
  // The lane port also closes on the synchronized reset itself, because the
  // stage falls one edge late and the lane partner is not reset with it.
`define SWCHIP_LANE_OPEN (reset_n & rst_n)
`else
`define SWCHIP_RESET_N rst_n
`define SWCHIP_LANE_OPEN rst_n
`endif

  localparam int RINGS       = NUM_INPUTS * NUM_CLASSES;
  localparam int ROWS        = BANK_ROWS / RINGS;
  localparam int PTR_W       = $clog2(ROWS);
  localparam int BEAT_W      = DATA_W + 2 + DESC_W + TAG_W;
  localparam int REPORT_W    = RING_W + LEN_W + TAG_W;
  localparam int GRANT_W     = RING_W + LEN_W + TAG_W;
  localparam int INPUT_W     = NUM_INPUTS > 1 ? $clog2(NUM_INPUTS) : 1;

  function automatic logic [PTR_W-1:0] next_row(logic [PTR_W-1:0] row);
    return row == PTR_W'(ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  function automatic logic [SRAM_ADDR_W-1:0] bank_addr(logic [RING_W-1:0] ring, logic [PTR_W-1:0] row);
    return SRAM_ADDR_W'(ring * ROWS + row);
  endfunction

  // ----------------------------------------------------------------
  // Scheduler phase and grant capture
  // ----------------------------------------------------------------

  // sched_phase arrives one cycle early and is registered here, so phase is
  // high in the cycle that ends on an active edge of the scheduler clock.
  // Grants are captured on that edge. Status is launched on the edge before
  // it, which is every edge in test mode, so it is stable at the scheduler.
  logic phase, phase_d;

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) {phase, phase_d} <= 2'b00;
    else        {phase, phase_d} <= {sched_phase, phase};

  wire launch = !phase || phase_d;

  logic [1:0]        sched_state_q;
  logic              grant_valid_q;
  logic [GRANT_W-1:0] grant_q;

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) begin
      sched_state_q <= LINK_FLUSH;
      grant_valid_q <= 1'b0;
    end else if (phase) begin
      sched_state_q <= grant_state;
      grant_valid_q <= grant_valid;
      grant_q       <= {grant_ring, grant_length, grant_tag};
    end

  // ----------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {BUF_FLUSH, BUF_ARM, BUF_UP} link_t;

  link_t link, link_next;

  always_comb begin
    link_next = link;
    case (link)
      BUF_FLUSH: if (sched_state_q == LINK_WAIT) link_next = BUF_ARM;
      BUF_ARM:   if (sched_state_q == LINK_UP)   link_next = BUF_UP;
                 else if (sched_state_q == LINK_FLUSH) link_next = BUF_FLUSH;
      default:   if (sched_state_q != LINK_UP)   link_next = BUF_FLUSH;
    endcase
  end

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N)      link <= BUF_FLUSH;
    else if (launch) link <= link_next;

  wire clear   = !`SWCHIP_RESET_N || link == BUF_FLUSH;
  wire link_up = link == BUF_UP;

  // ----------------------------------------------------------------
  // Input FIFOs and cell assembly
  // ----------------------------------------------------------------

  logic [RINGS-1:0][PTR_W-1:0] head_ptr, commit_ptr;

  logic [NUM_INPUTS-1:0]                  write_request, write_grant;
  logic [NUM_INPUTS-1:0][SRAM_ADDR_W-1:0] write_addr;
  logic [NUM_INPUTS-1:0][ROW_BITS-1:0]    write_row;
  logic [NUM_INPUTS-1:0]                  commit;
  logic [NUM_INPUTS-1:0][RING_W-1:0]      commit_ring;
  logic [NUM_INPUTS-1:0][PTR_W-1:0]       commit_row;
  logic [NUM_INPUTS-1:0][REPORT_W-1:0]    commit_report;
  logic                                   report_ready;

  for (genvar input_index = 0; input_index < NUM_INPUTS; input_index++) begin : g_input

    logic              port_open, discard;
    logic              fifo_ready, fifo_empty, pop;
    logic [BEAT_W-1:0] head;
    logic [DATA_W-1:0] head_data;
    logic              head_last, head_error;
    logic [DESC_W-1:0] head_desc;
    logic [TAG_W-1:0]  head_tag;

    wire accept = pb_valid[input_index] & pb_ready[input_index];

    assign pb_ready[input_index] = fifo_ready & link_up & `SWCHIP_RESET_N;

    // A flush in mid-packet leaves the rest of that packet to be dropped
    always_ff @(posedge clk)
      if (!`SWCHIP_RESET_N) begin
        port_open <= 1'b0;
        discard   <= 1'b0;
      end else begin
        if (accept) port_open <= !pb_last[input_index];
        if (link == BUF_FLUSH)              discard <= port_open;
        else if (accept && pb_last[input_index]) discard <= 1'b0;
      end

`ifdef SWCHIP_ARRANGEMENT_B
    // B registers each accepted beat at the port and pushes it one cycle
    // later, so the port's path ends at one register and not at every FIFO
    // entry across the input side. The FIFO holds one entry more and is
    // ready with one in reserve, for the beat in flight.
    logic              push_q;
    logic [BEAT_W-1:0] beat_q;

    always_ff @(posedge clk) begin
      push_q <= accept & !discard;
      beat_q <= {pb_data[input_index], pb_last[input_index], pb_error[input_index],
                 pb_desc[input_index], pb_tag[input_index]};
    end

    swchip_fifo #(.WIDTH(BEAT_W), .DEPTH(FIFO_DEPTH + 1), .FREE_WRITE(1'b1), .RESERVE(1)) u_beats (
      .clk       (clk),
      .clear     (clear),
      .push      (push_q),
      .push_data (beat_q),
      .pop       (pop),
      .head      (head),
      .empty     (fifo_empty),
      .full      (),
      .ready     (fifo_ready)
    );
`else
    swchip_fifo #(.WIDTH(BEAT_W), .DEPTH(FIFO_DEPTH)) u_beats (
      .clk       (clk),
      .clear     (clear),
      .push      (accept & !discard),
      .push_data ({pb_data[input_index], pb_last[input_index], pb_error[input_index],
                   pb_desc[input_index], pb_tag[input_index]}),
      .pop       (pop),
      .head      (head),
      .empty     (fifo_empty),
      .full      (),
      .ready     (fifo_ready)
    );
`endif

    assign {head_data, head_last, head_error, head_desc, head_tag} = head;

    // Packet in assembly
    logic              open, half, tail_done;
    logic [RING_W-1:0] ring;
    logic [PTR_W-1:0]  base, write_ptr;
    logic [LEN_W:0]    words;
    logic [DATA_W-1:0] cell_low;

    wire [CLASS_W-1:0] head_class = head_data[FLOW_W-1 -: CLASS_W];
    wire [RING_W-1:0]  head_ring  = RING_W'(input_index * NUM_CLASSES) + RING_W'(head_class);
    wire               row_free   = next_row(write_ptr) != head_ptr[ring];

    wire allocate   = !open && !fifo_empty && next_row(commit_ptr[head_ring]) != head_ptr[head_ring];
    wire fill_low   = open && !fifo_empty && !head_last && !half;
    wire drop       = open && !fifo_empty && head_last && head_error;
    wire cell_write = open && !fifo_empty && row_free &&
                      (head_last ? !head_error && !tail_done : half);
    wire desc_write = open && !fifo_empty && head_last && !head_error && tail_done && report_ready;

    assign write_request[input_index] = cell_write | desc_write;
    assign write_addr[input_index]    = bank_addr(ring, desc_write ? base : write_ptr);
    assign write_row[input_index]     = desc_write ? ROW_BITS'(head_desc) :
                                        half ? {head_data, cell_low} : ROW_BITS'(head_data);

    assign pop = fill_low || drop || (write_grant[input_index] && (desc_write || !head_last));

    assign commit[input_index]        = desc_write && write_grant[input_index];
    assign commit_ring[input_index]   = ring;
    assign commit_row[input_index]    = write_ptr;
    assign commit_report[input_index] = {ring, LEN_W'(words - 1'b1), head_tag};

    always_ff @(posedge clk)
      if (clear) begin
        open      <= 1'b0;
        half      <= 1'b0;
        tail_done <= 1'b0;
      end else if (allocate) begin
        open      <= 1'b1;
        ring      <= head_ring;
        base      <= commit_ptr[head_ring];
        write_ptr <= next_row(commit_ptr[head_ring]);
        words     <= '0;
      end else if (fill_low) begin
        cell_low <= head_data;
        half     <= 1'b1;
        words    <= words + 1'b1;
      end else if (drop || commit[input_index]) begin
        open      <= 1'b0;
        half      <= 1'b0;
        tail_done <= 1'b0;
      end else if (cell_write && write_grant[input_index]) begin
        write_ptr <= next_row(write_ptr);
        half      <= 1'b0;
        words     <= words + 1'b1;
        if (head_last) tail_done <= 1'b1;
      end

  end

  // ----------------------------------------------------------------
  // Bank port arbitration
  // ----------------------------------------------------------------

  logic                   read_request;
  logic [SRAM_ADDR_W-1:0] read_addr;
  logic [INPUT_W-1:0]     round_robin;
  logic [INPUT_W-1:0]     chosen;
  logic                   any_write;

  always_comb begin
    write_grant = '0;
    chosen      = round_robin;
    any_write   = 1'b0;
    for (int offset = NUM_INPUTS - 1; offset >= 0; offset--) begin
      int candidate;
      candidate = (int'(round_robin) + offset) % NUM_INPUTS;
      if (write_request[candidate]) begin
        chosen    = INPUT_W'(candidate);
        any_write = 1'b1;
      end
    end
    if (any_write && !read_request) write_grant[chosen] = 1'b1;
  end

  always_ff @(posedge clk)
    if (clear) round_robin <= '0;
    else if (any_write && !read_request)
      round_robin <= chosen == INPUT_W'(NUM_INPUTS - 1) ? '0 : chosen + 1'b1;

  // ----------------------------------------------------------------
  // Data banks
  // ----------------------------------------------------------------

  logic                   bank_ce, bank_we;
  logic [SRAM_ADDR_W-1:0] bank_address;
  logic [ROW_BITS-1:0]    bank_write_row, bank_read_row;

  // Arrangement B registers the port's inputs, so a read's row comes one
  // cycle later and the egress engine stays two cycles in READ. Its three
  // inputs' select reached wd_in with 161 ps too little at the slow corner.
`ifdef SWCHIP_ARRANGEMENT_B
  always_ff @(posedge clk) begin
    bank_ce        <= `SWCHIP_RESET_N & (read_request | (any_write & !clear));
    bank_we        <= !read_request;
    bank_address   <= read_request ? read_addr : write_addr[chosen];
    bank_write_row <= write_row[chosen];
  end
`else
  assign bank_ce        = `SWCHIP_RESET_N & (read_request | (any_write & !clear));
  assign bank_we        = !read_request;
  assign bank_address   = read_request ? read_addr : write_addr[chosen];
  assign bank_write_row = write_row[chosen];
`endif

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [SRAM_BITS-1:0] read_word;

`ifdef SWCHIP_REDUCED
    fakeram7_64x21 u_bank (
`else
    fakeram7_256x32 u_bank (
`endif
      .clk     (clk),
      .ce_in   (bank_ce),
      .we_in   (bank_we),
      .addr_in (bank_address),
      .wd_in   (SRAM_BITS'(bank_write_row[bank*BANK_BITS +: BANK_BITS])),
      .rd_out  (read_word)
    );

    assign bank_read_row[bank*BANK_BITS +: BANK_BITS] = read_word[BANK_BITS-1:0];
  end

  // ----------------------------------------------------------------
  // Commit and reports
  // ----------------------------------------------------------------

  logic                report_empty, report_pop;
  logic [REPORT_W-1:0] report_head, report_push_data;
  logic                report_push;

  always_comb begin
    report_push      = 1'b0;
    report_push_data = commit_report[0];
    for (int index = 0; index < NUM_INPUTS; index++)
      if (commit[index]) begin
        report_push      = 1'b1;
        report_push_data = commit_report[index];
      end
  end

  swchip_fifo #(.WIDTH(REPORT_W), .DEPTH(REPORT_SLOTS)) u_reports (
    .clk       (clk),
    .clear     (clear),
    .push      (report_push),
    .push_data (report_push_data),
    .pop       (report_pop),
    .head      (report_head),
    .empty     (report_empty),
    .full      (),
    .ready     (report_ready)
  );

  // ----------------------------------------------------------------
  // Egress engine
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {EGRESS_IDLE, EGRESS_READ, EGRESS_LOAD, EGRESS_SEND} egress_t;

  egress_t            egress;
  logic               grant_empty, dequeue, finish;
  logic [GRANT_W-1:0] grant_head;
  logic [RING_W-1:0]  egress_ring;
  logic [PTR_W-1:0]   egress_ptr;
  logic [LEN_W:0]     words_left;
  logic [TAG_W-1:0]   egress_tag;
  logic               first, word_index;
  logic [ROW_BITS-1:0] row_q;
`ifdef SWCHIP_ARRANGEMENT_B
  logic               read_second;
`endif

  wire grant_new = phase_d & grant_valid_q & link_up;

  swchip_fifo #(.WIDTH(GRANT_W), .DEPTH(GRANT_SLOTS)) u_grants (
    .clk       (clk),
    .clear     (clear),
    .push      (grant_new),
    .push_data (grant_q),
    .pop       (dequeue),
    .head      (grant_head),
    .empty     (grant_empty),
    .full      (),
    .ready     ()
  );

  assign dequeue      = egress == EGRESS_IDLE && !grant_empty && !clear;
  assign read_request = egress == EGRESS_READ;
  assign read_addr    = bank_addr(egress_ring, egress_ptr);

  wire send_accept = egress == EGRESS_SEND && out_ready;
  assign finish    = send_accept && !first && words_left == 1;

  always_ff @(posedge clk)
    if (clear) begin
      egress <= EGRESS_IDLE;
    end else begin
      case (egress)
        EGRESS_IDLE:
          if (dequeue) begin
            {egress_ring, words_left, egress_tag} <=
              {grant_head[GRANT_W-1 -: RING_W],
               (LEN_W+1)'(grant_head[TAG_W +: LEN_W]) + 1'b1,
               grant_head[TAG_W-1:0]};
            egress_ptr <= head_ptr[grant_head[GRANT_W-1 -: RING_W]];
            first      <= 1'b1;
            egress     <= EGRESS_READ;
          end
`ifdef SWCHIP_ARRANGEMENT_B
        EGRESS_READ:
          if (read_second) egress <= EGRESS_LOAD;
`else
        EGRESS_READ:
          egress <= EGRESS_LOAD;
`endif
        EGRESS_LOAD: begin
          row_q      <= bank_read_row;
          egress_ptr <= next_row(egress_ptr);
          word_index <= 1'b0;
          egress     <= EGRESS_SEND;
        end
        default:
          if (send_accept) begin
            if (first) begin
              first  <= 1'b0;
              egress <= EGRESS_READ;
            end else begin
              words_left <= words_left - 1'b1;
              word_index <= 1'b1;
              if (words_left == 1)  egress <= EGRESS_IDLE;
              else if (word_index)  egress <= EGRESS_READ;
            end
          end
      endcase
    end

  assign out_valid = egress == EGRESS_SEND && `SWCHIP_LANE_OPEN;
  assign out_sop   = first;
  assign out_eop   = !first && words_left == 1;

`ifdef SWCHIP_ARRANGEMENT_B
  // The second cycle's read repeats the first, since the address is held.
  logic [DATA_W-1:0] out_word;

  always_ff @(posedge clk)
    read_second <= egress == EGRESS_READ && !read_second;

  // The next word is loaded into a register, so the word select stays off
  // the egress port's path.
  always_ff @(posedge clk)
    if (egress == EGRESS_LOAD)
      out_word <= first ? DATA_W'({egress_tag, bank_read_row[DESC_W-1:0]}) : bank_read_row[DATA_W-1:0];
    else if (send_accept && !first && !word_index)
      out_word <= row_q[ROW_BITS-1 -: DATA_W];

  assign out_data = out_word;
`else
  assign out_data = first      ? DATA_W'({egress_tag, row_q[DESC_W-1:0]}) :
                    word_index ? row_q[ROW_BITS-1 -: DATA_W] : row_q[DATA_W-1:0];
`endif

  // ----------------------------------------------------------------
  // Ring pointers
  // ----------------------------------------------------------------

  always_ff @(posedge clk)
    if (clear) begin
      head_ptr   <= '0;
      commit_ptr <= '0;
    end else begin
      for (int index = 0; index < NUM_INPUTS; index++)
        if (commit[index]) commit_ptr[commit_ring[index]] <= commit_row[index];
      if (finish) head_ptr[egress_ring] <= egress_ptr;
    end

  // ----------------------------------------------------------------
  // Status register
  // ----------------------------------------------------------------

  logic [$clog2(GRANT_SLOTS+1)-1:0] credits_owed;
  logic                             status_enqueue_q, status_credit_q;
  logic [REPORT_W-1:0]              status_q;
  logic                             status_up_q;

  wire send_credit = launch && link_up && credits_owed != 0;

  assign report_pop = launch && link_up && !report_empty;

  always_ff @(posedge clk)
    if (clear) credits_owed <= '0;
    else       credits_owed <= credits_owed + finish - send_credit;

  // Status holds for a whole scheduler cycle, so each pulse is seen once
  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) begin
      status_up_q      <= 1'b0;
      status_enqueue_q <= 1'b0;
      status_credit_q  <= 1'b0;
    end else if (launch) begin
      status_up_q      <= link_next != BUF_FLUSH;
      status_enqueue_q <= report_pop;
      status_credit_q  <= send_credit;
      if (report_pop) status_q <= report_head;
    end

  // ----------------------------------------------------------------
  // Report stage
  // ----------------------------------------------------------------

  assign status_up      = status_up_q;
  assign status_enqueue = status_enqueue_q;
  assign status_credit  = status_credit_q;
  assign {status_ring, status_length} = status_q[REPORT_W-1:TAG_W];

  // Own hierarchy for ABC, as in the parser's check stage
  (* keep_hierarchy *)
  swchip_mix #(.ROUNDS(REPORT_ROUNDS)) u_report (
    .tag_in  (status_q[TAG_W-1:0]),
    .tag_out (status_tag)
  );

endmodule

`undef SWCHIP_RESET_N
`undef SWCHIP_LANE_OPEN
