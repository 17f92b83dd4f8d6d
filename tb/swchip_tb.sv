// ------------------------------------------------------------------
// swchip_tb.sv  Self-checking top-level testbench of swchip
// ------------------------------------------------------------------

`timescale 1ns/1ps

module swchip_tb;
  import swchip_pkg::*;
  import swchip_iface_pkg::iface;
  import swchip_iface_pkg::IFACE_STEPS;

  localparam int LANES      = NUM_PARSERS;
  localparam int PER_BUFFER = LANES / NUM_BUFFERS;
  localparam int FLOW_SET   = 8;
  localparam int FLOW_STEP  = (1 << FLOW_W) / FLOW_SET;
  localparam int RECORDS    = 4096;
  localparam int ORDER      = 1024;
  localparam int TIMEOUT    = 20000;
  localparam real PERIOD    = 2.0;

  // ----------------------------------------------------------------
  // Clocks and chip
  // ----------------------------------------------------------------

  logic clk = 1'b0, test_clk = 1'b0;
  // Resets start high and fall at once, so the synchronizers see an edge
  logic test_mode = 1'b0, rst_n = 1'b1, sched_rst_n = 1'b1;

  initial #(PERIOD / 4) {rst_n, sched_rst_n} = 2'b00;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD)     test_clk = ~test_clk;

  wire lane_clk = test_mode ? test_clk : clk;

  // The lane ports stay closed from the fall of rst_n up to the last edge
  // at which the partitions' logic is reset. The top's setup false path
  // from the root reset register to in_ready and out_valid rests on the
  // edges after the rise, so those are checked too.
  localparam int CLOSED_EDGES = 2 + RESET_STAGES;

  int  release_edges = CLOSED_EDGES;
  wire ports_closed  = !rst_n || release_edges < CLOSED_EDGES;

  always @(negedge rst_n) release_edges = 0;

  always @(posedge lane_clk)
    if (rst_n && release_edges < CLOSED_EDGES) release_edges <= release_edges + 1;

  logic [LANES-1:0]                   in_valid, in_ready, in_sop, in_eop;
  logic [LANES-1:0][DATA_W-1:0]       in_data;
  logic [NUM_BUFFERS-1:0]             out_valid, out_ready, out_sop, out_eop;
  logic [NUM_BUFFERS-1:0][DATA_W-1:0] out_data;

  swchip dut (
    .clk         (clk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .sched_rst_n (sched_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_eop     (out_eop)
  );

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ----------------------------------------------------------------
  // Grant capture edges
  // ----------------------------------------------------------------

  // The func-mode multicycle path from clk_div2 to clk (2 setup, 1 hold)
  // holds only while a buffer loads grants on clk edges that are also
  // rising edges of clk_div2. Counted once per buffer and edge. Edges at
  // which the root reset is asserted are left out, because the divider is
  // held there and launches no grant. After a short rst_n pulse, B's phase
  // register still reads high at such an edge.
  realtime div2_rise = -1.0;
  always @(posedge dut.clk_div2) div2_rise = $realtime;

  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_capture
    bit      loads;
    realtime moment;
    always @(posedge dut.clk_root) begin
      loads  = dut.g_buffer[buffer].u_buffer.phase && dut.root_rst_n;
      moment = $realtime;
      #1;
      if (!test_mode && loads)
        check(div2_rise == moment, "a buffer loads a grant off a clk_div2 edge");
    end
  end

  // ----------------------------------------------------------------
  // Root reset release
  // ----------------------------------------------------------------

  // func.sdc sets no single-cycle setup from the root reset register
  // through the parser-to-buffer signals, which holds only while its
  // release edge changes none of them
  typedef struct packed {
    logic [NUM_PARSERS-1:0]             valid, ready, last, error;
    logic [NUM_PARSERS-1:0][DATA_W-1:0] data;
    logic [NUM_PARSERS-1:0][DESC_W-1:0] desc;
    logic [NUM_PARSERS-1:0][TAG_W-1:0]  tag;
  } links_t;

  function automatic links_t links();
    return {dut.pb_valid, dut.pb_ready, dut.pb_last, dut.pb_error, dut.pb_data, dut.pb_desc, dut.pb_tag};
  endfunction

  links_t  before_release;
  bit      was_in_reset;
  always @(posedge dut.clk_root) begin
    was_in_reset   = !dut.root_rst_n;
    before_release = links();
    #1;
    if (was_in_reset && dut.root_rst_n)
      check(links() === before_release, "root reset release changes a parser-to-buffer signal");
  end

  // ----------------------------------------------------------------
  // Packet contents
  // ----------------------------------------------------------------

  function automatic logic [31:0] scramble(int lane, int serial, int word, int part);
    logic [31:0] value;
    value = 32'h9e3779b9 * (lane + 1) ^ 32'h85ebca6b * (serial + 1) ^ 32'hc2b2ae35 * (word + 1) ^ 32'h27d4eb2f * (part + 1);
    value = value ^ (value >> 15);
    return value * 32'h2c1b3c6d;
  endfunction

  function automatic logic [DATA_W-1:0] header_word(int lane, int serial, int flow, int declared);
    logic [DATA_W-1:0] word;
    word = '0;
    for (int part = 0; part < DATA_W / 32; part++) word[part*32 +: 32] = scramble(lane, serial, 0, part);
    word[31:0]           = {16'(serial), 3'(lane), 13'(0)};
    word[FLOW_W-1:0]     = FLOW_W'(flow);
    word[FLOW_W +: LEN_W] = LEN_W'(declared - 1);
    return word;
  endfunction

  function automatic logic [DATA_W-1:0] payload_word(int lane, int serial, int word_index);
    logic [DATA_W-1:0] word;
    for (int part = 0; part < DATA_W / 32; part++) word[part*32 +: 32] = scramble(lane, serial, word_index, part);
    return word;
  endfunction

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  // Each stage on the way restarts its own round count
  function automatic logic [TAG_W-1:0] egress_tag(logic [DESC_W-1:0] desc);
    logic [TAG_W-1:0] tag;
    tag = iface(mix(tag_seed(desc), CHECK_DEPTH), IFACE_STEPS);
    tag = iface(mix(tag, REPORT_DEPTH), IFACE_STEPS);
    return iface(mix(tag, GRANT_DEPTH), IFACE_STEPS);
  endfunction

  // Record states
  localparam int FREE = 0, QUEUED = 1, DELIVERED = 2, DROPPED = 3, REJECTED = 4;

  int          record_state [LANES][RECORDS];
  int          record_flow  [LANES][RECORDS];
  int          record_words [LANES][RECORDS];
  logic [DATA_W-1:0] record_desc [LANES][RECORDS];
  longint      record_entry [LANES][RECORDS];
  bit          may_drop     [LANES][RECORDS];
  bit          must_drop    [LANES][RECORDS];

  int          order      [LANES][FLOW_SET][ORDER];
  int          order_head [LANES][FLOW_SET];
  int          order_tail [LANES][FLOW_SET];

  logic [SEQ_W-1:0]   model_seq   [LANES][FLOW_SET];
  logic [COUNT_W-1:0] model_count [LANES][FLOW_SET];

  int delivered = 0, dropped = 0, rejected = 0, truncated = 0;
  longint latest_lost = -1;

  task automatic clear_tables();
    for (int lane = 0; lane < LANES; lane++)
      for (int flow = 0; flow < FLOW_SET; flow++) begin
        model_seq[lane][flow]   = '0;
        model_count[lane][flow] = '0;
      end
  endtask

  function automatic int outstanding();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int flow = 0; flow < FLOW_SET; flow++)
        total += order_tail[lane][flow] - order_head[lane][flow];
    return total;
  endfunction

  function automatic int required();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int flow = 0; flow < FLOW_SET; flow++)
        for (int index = order_head[lane][flow]; index < order_tail[lane][flow]; index++)
          if (!may_drop[lane][order[lane][flow][index % ORDER]]) total++;
    return total;
  endfunction

  // Every packet queued when a reset starts may be lost, and after a reset
  // of clk's domain none of them may come out.
  task automatic mark_queued(input bit clk_domain);
    for (int lane = 0; lane < LANES; lane++)
      for (int flow = 0; flow < FLOW_SET; flow++)
        for (int index = order_head[lane][flow]; index < order_tail[lane][flow]; index++) begin
          may_drop[lane][order[lane][flow][index % ORDER]] = 1'b1;
          if (clk_domain) must_drop[lane][order[lane][flow][index % ORDER]] = 1'b1;
        end
  endtask

  task automatic mark_lost(input int lane, input int serial);
    record_state[lane][serial] = DROPPED;
    dropped++;
    if (record_entry[lane][serial] > latest_lost) latest_lost = record_entry[lane][serial];
  endtask

  // ----------------------------------------------------------------
  // Settling after resets
  // ----------------------------------------------------------------

  longint cycle = 0, unsettled_cycle = 0;

  wire [1:0] link0 = dut.g_buffer[0].u_buffer.link;
  wire [1:0] link1 = dut.g_buffer[1].u_buffer.link;
  wire       links_up = link0 == 2'd2 && link1 == 2'd2;

  wire unsettled = !rst_n || !sched_rst_n || !links_up;

  always @(posedge lane_clk) begin
    cycle <= cycle + 1;
    if (unsettled) unsettled_cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Scheduler reset window
  // ----------------------------------------------------------------

  longint sched_fall = -1, sched_loss_cycle = -1;
  int     sched_window_edges = 0;

  // A first word that enters a parser within this many edges after
  // sched_rst_n falls can reach its buffer before pb_ready falls, and the
  // flush then discards its packet. In func mode the first scheduler edge
  // after the fall is edge 1 or 2, as clk_div2 is low or high.
  function automatic int sched_window();
    if (test_mode) return RESET_STAGES;
    return (dut.clk_div2 ? 2 : 1) + 2 * RESET_STAGES;
  endfunction

  // Called as sched_rst_n falls, between two edges, so a first word taken
  // at edge k after the fall reads cycle as sched_fall + k - 1
  task automatic sched_reset_falls();
    sched_fall         = cycle;
    sched_window_edges = sched_window();
    sched_loss_cycle   = cycle + sched_window_edges - 1;
    latest_lost        = -1;
    mark_queued(1'b0);
  endtask

  // ----------------------------------------------------------------
  // Ingress drivers
  // ----------------------------------------------------------------

  bit     traffic = 1'b0, burst = 1'b0;
  int     rate = 70, bad_rate = 6;
  // Directed runs start packets on the masked lanes only, of a fixed
  // length and flow index where these are set
  logic [LANES-1:0] lanes_on = '1;
  int     fixed_words = 0, fixed_flow = -1;
  int     next_serial  [LANES];
  int     send_serial  [LANES];
  int     send_word    [LANES];
  int     send_words   [LANES];
  int     send_declared[LANES];
  int     send_flow    [LANES];
  bit     send_busy    [LANES];
  longint send_start   [LANES];

  // A packet of the given length is always declared right
  task automatic start_packet(input int lane, input int words = 0);
    int flow_index;
    send_serial[lane] = next_serial[lane] % RECORDS;
    next_serial[lane]++;
    flow_index         = $urandom % FLOW_SET;
    if (fixed_flow >= 0) flow_index = fixed_flow;
    send_flow[lane]    = flow_index;
    send_words[lane]   = words > 0 ? words : 1 + $urandom % MAX_WORDS;
    send_declared[lane] = send_words[lane];
    if (words == 0 && $urandom % 100 < bad_rate)
      send_declared[lane] = send_words[lane] == MAX_WORDS ? 1 : send_words[lane] + 1;
    send_word[lane]    = 0;
    send_busy[lane]    = 1'b1;
    record_state[lane][send_serial[lane]] = FREE;
  endtask

  task automatic present(input int lane);
    int serial = send_serial[lane];
    in_valid[lane] <= 1'b1;
    in_sop[lane]   <= send_word[lane] == 0;
    in_eop[lane]   <= send_word[lane] == send_words[lane] - 1;
    in_data[lane]  <= send_word[lane] == 0
                      ? header_word(lane, serial, send_flow[lane] * FLOW_STEP, send_declared[lane])
                      : payload_word(lane, serial, send_word[lane]);
  endtask

  // Header accepted: the parser's two tables advance
  task automatic take_header(input int lane);
    int serial = send_serial[lane];
    int flow   = send_flow[lane];
    logic [DESC_W-1:0] desc;
    desc = {model_count[lane][flow], model_seq[lane][flow], FLOW_W'(flow * FLOW_STEP)};
    record_desc[lane][serial]  = DATA_W'({egress_tag(desc), desc});
    record_flow[lane][serial]  = flow;
    record_words[lane][serial] = send_words[lane];
    record_entry[lane][serial] = cycle;
    may_drop[lane][serial]     = 1'b0;
    must_drop[lane][serial]    = 1'b0;
    send_start[lane]           = cycle;
    model_seq[lane][flow]      = model_seq[lane][flow] + 1'b1;
    model_count[lane][flow]    = model_count[lane][flow] + COUNT_W'(send_declared[lane]);
  endtask

  task automatic take_last(input int lane);
    int serial = send_serial[lane];
    int flow   = send_flow[lane];
    if (send_declared[lane] != send_words[lane]) begin
      record_state[lane][serial] = REJECTED;
      rejected++;
    end else begin
      record_state[lane][serial] = QUEUED;
      may_drop[lane][serial]     = send_start[lane] <= sched_loss_cycle;
      check(order_tail[lane][flow] - order_head[lane][flow] < ORDER, "order table overflow");
      order[lane][flow][order_tail[lane][flow] % ORDER] = serial;
      order_tail[lane][flow]++;
    end
    send_busy[lane] = 1'b0;
  endtask

  always @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ports_closed) check(!in_ready[lane], $sformatf("lane %0d ready while clk domain is in reset", lane));
      if (!rst_n) clear_tables();
      if (!rst_n && !burst) begin
        in_valid[lane]  <= 1'b0;
        send_busy[lane] = 1'b0;
      end else begin
        if (in_valid[lane] && in_ready[lane]) begin
          if (send_word[lane] == 0) take_header(lane);
          send_word[lane]++;
          if (send_word[lane] == send_words[lane]) take_last(lane);
        end
        // A presented word is held until accepted
        if (in_valid[lane] && !in_ready[lane]) begin
          in_valid[lane] <= 1'b1;
        end else if (!send_busy[lane] && traffic && lanes_on[lane] && (burst || $urandom % 100 < rate)) begin
          start_packet(lane, fixed_words);
          present(lane);
        end else if (send_busy[lane] && (burst || $urandom % 100 < rate)) begin
          present(lane);
        end else begin
          in_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Egress monitors
  // ----------------------------------------------------------------

  int                out_rate = 80;
  bit                egress_hold = 1'b0;
  bit                receiving [NUM_BUFFERS];
  longint            packet_start [NUM_BUFFERS];
  int                received  [NUM_BUFFERS];
  logic [DATA_W-1:0] packet    [NUM_BUFFERS][MAX_WORDS + 1];

  task automatic judge(input int buffer);
    int lane, serial, flow, words, slot;
    bit match;
    lane   = int'(packet[buffer][1][15:13]);
    serial = int'(packet[buffer][1][31:16]) % RECORDS;
    words  = received[buffer] - 1;
    if (lane >= LANES || lane / PER_BUFFER != buffer) begin
      check(1'b0, $sformatf("egress %0d: packet from lane %0d", buffer, lane));
    end else if (record_state[lane][serial] != QUEUED) begin
      check(1'b0, $sformatf("egress %0d: lane %0d packet %0d not expected (state %0d)",
                            buffer, lane, serial, record_state[lane][serial]));
    end else begin
      flow = record_flow[lane][serial];
      while (order_head[lane][flow] < order_tail[lane][flow] &&
             order[lane][flow][order_head[lane][flow] % ORDER] != serial) begin
        slot = order[lane][flow][order_head[lane][flow] % ORDER];
        check(may_drop[lane][slot], $sformatf("lane %0d flow %0d: packet %0d missing before %0d",
                                              lane, flow, slot, serial));
        mark_lost(lane, slot);
        order_head[lane][flow]++;
      end
      order_head[lane][flow]++;
      record_state[lane][serial] = DELIVERED;
      delivered++;
      check(!must_drop[lane][serial], $sformatf("lane %0d packet %0d survived a clk reset", lane, serial));

      match = words == record_words[lane][serial] && packet[buffer][0] == record_desc[lane][serial];
      for (int word = 1; word < words; word++)
        if (packet[buffer][word + 1] != payload_word(lane, serial, word)) match = 1'b0;
      check(match, $sformatf("egress %0d: lane %0d packet %0d contents (%0d words, desc %h expected %h)",
                             buffer, lane, serial, words, packet[buffer][0], record_desc[lane][serial]));
    end
  endtask

  always @(posedge lane_clk) begin
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) begin
      if (ports_closed)
        check(!out_valid[buffer], $sformatf("egress %0d valid while clk domain is in reset", buffer));
      if (!rst_n) begin
        if (receiving[buffer]) truncated++;
        receiving[buffer] = 1'b0;
      end else if (out_valid[buffer] && out_ready[buffer]) begin
        if (out_sop[buffer]) begin
          if (receiving[buffer]) begin
            check(unsettled || packet_start[buffer] <= unsettled_cycle,
                  $sformatf("egress %0d: packet cut without a reset", buffer));
            truncated++;
          end
          receiving[buffer]    = 1'b1;
          packet_start[buffer] = cycle;
          received[buffer]     = 0;
        end
        if (!receiving[buffer]) begin
          check(1'b0, $sformatf("egress %0d: word outside a packet", buffer));
        end else if (received[buffer] > MAX_WORDS) begin
          check(1'b0, $sformatf("egress %0d: packet longer than %0d words", buffer, MAX_WORDS + 1));
          receiving[buffer] = 1'b0;
        end else begin
          packet[buffer][received[buffer]] = out_data[buffer];
          received[buffer]++;
          if (out_eop[buffer]) begin
            receiving[buffer] = 1'b0;
            judge(buffer);
          end
        end
      end
      out_ready[buffer] <= !egress_hold && $urandom % 100 < out_rate;
    end
  end

  // ----------------------------------------------------------------
  // Transfer counts across the clock boundary
  // ----------------------------------------------------------------

  int grants_sent   [NUM_BUFFERS];
  int grants_taken  [NUM_BUFFERS];
  int dequeues      [NUM_BUFFERS];
  int reports_sent  [NUM_BUFFERS];
  int reports_taken [NUM_BUFFERS];
  int credits_sent  [NUM_BUFFERS];
  int credits_taken [NUM_BUFFERS];

  wire clk_sched = dut.clk_sched;

  // Counts restart while a link is down, because either reset flushes both sides
  always @(posedge lane_clk) begin
    if (link0 != 2'd2) begin
      grants_sent[0] = 0; grants_taken[0] = 0; dequeues[0] = 0;
      reports_sent[0] = 0; reports_taken[0] = 0; credits_sent[0] = 0; credits_taken[0] = 0;
    end else begin
      if (dut.g_buffer[0].u_buffer.grant_new)  grants_taken[0]++;
      if (dut.g_buffer[0].u_buffer.dequeue)    dequeues[0]++;
      if (dut.g_buffer[0].u_buffer.report_pop) reports_sent[0]++;
      if (dut.g_buffer[0].u_buffer.send_credit) credits_sent[0]++;
    end
    if (link1 != 2'd2) begin
      grants_sent[1] = 0; grants_taken[1] = 0; dequeues[1] = 0;
      reports_sent[1] = 0; reports_taken[1] = 0; credits_sent[1] = 0; credits_taken[1] = 0;
    end else begin
      if (dut.g_buffer[1].u_buffer.grant_new)  grants_taken[1]++;
      if (dut.g_buffer[1].u_buffer.dequeue)    dequeues[1]++;
      if (dut.g_buffer[1].u_buffer.report_pop) reports_sent[1]++;
      if (dut.g_buffer[1].u_buffer.send_credit) credits_sent[1]++;
    end
  end

  always @(posedge clk_sched) begin
    if (link0 == 2'd2) begin
      if (dut.u_sched.g_buffer[0].grant)   grants_sent[0]++;
      if (dut.u_sched.g_buffer[0].enqueue) reports_taken[0]++;
      if (dut.u_sched.g_buffer[0].credit_q && !dut.u_sched.g_buffer[0].clear) credits_taken[0]++;
    end
    if (link1 == 2'd2) begin
      if (dut.u_sched.g_buffer[1].grant)   grants_sent[1]++;
      if (dut.u_sched.g_buffer[1].enqueue) reports_taken[1]++;
      if (dut.u_sched.g_buffer[1].credit_q && !dut.u_sched.g_buffer[1].clear) credits_taken[1]++;
    end
  end

  task automatic check_counts(input string label);
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) begin
      check(grants_sent[buffer] == grants_taken[buffer] && grants_taken[buffer] == dequeues[buffer],
            $sformatf("%s buffer %0d: %0d grants sent, %0d taken, %0d dequeued", label, buffer,
                      grants_sent[buffer], grants_taken[buffer], dequeues[buffer]));
      check(reports_sent[buffer] == reports_taken[buffer],
            $sformatf("%s buffer %0d: %0d status reports sent, %0d taken", label, buffer,
                      reports_sent[buffer], reports_taken[buffer]));
      check(credits_sent[buffer] == credits_taken[buffer],
            $sformatf("%s buffer %0d: %0d credits sent, %0d taken", label, buffer,
                      credits_sent[buffer], credits_taken[buffer]));
      $display("%-12s buffer %0d: %0d grants, %0d reports, %0d credits", label, buffer,
               grants_sent[buffer], reports_sent[buffer], credits_sent[buffer]);
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic wait_links(input string label);
    int waited = 0;
    while (!links_up && waited < TIMEOUT) begin
      @(posedge lane_clk);
      waited++;
    end
    check(links_up, $sformatf("%s: links up within %0d cycles", label, TIMEOUT));
  endtask

  task automatic drain(input string label);
    int waited = 0;
    traffic = 1'b0;
    while ((required() != 0 || |send_busy_vector()) && waited < TIMEOUT) begin
      @(posedge lane_clk);
      waited++;
    end
    wait_cycles(400);
    check(required() == 0, $sformatf("%s: %0d packets still owed after %0d cycles", label, required(), waited));
    for (int lane = 0; lane < LANES; lane++)
      for (int flow = 0; flow < FLOW_SET; flow++)
        while (order_head[lane][flow] < order_tail[lane][flow]) begin
          mark_lost(lane, order[lane][flow][order_head[lane][flow] % ORDER]);
          order_head[lane][flow]++;
        end
    check_counts(label);
    $display("%-12s %0d delivered, %0d dropped by resets, %0d rejected, %0d cut", label,
             delivered, dropped, rejected, truncated);
  endtask

  function automatic logic [LANES-1:0] send_busy_vector();
    for (int lane = 0; lane < LANES; lane++) send_busy_vector[lane] = send_busy[lane];
  endfunction

  task automatic reset_mid_traffic(input bit clk_domain, input string label);
    traffic = 1'b1;
    wait_cycles(1500 + $urandom % 300);

    // Resets change on the falling edge, away from every register
    @(negedge lane_clk);
    if (clk_domain) begin
      rst_n = 1'b0;
      mark_queued(1'b1);
    end else begin
      sched_rst_n = 1'b0;
      sched_reset_falls();
    end
    wait_cycles(12);

    // Access on every lane in the first cycle after the reset ends
    burst = 1'b1;
    @(negedge lane_clk);
    if (clk_domain) rst_n = 1'b1;
    else            sched_rst_n = 1'b1;
    repeat (2) @(posedge lane_clk);
    for (int lane = 0; lane < LANES; lane++)
      check(in_valid[lane], $sformatf("%s: lane %0d access in the first cycle after reset", label, lane));
    burst = 1'b0;
    wait_links(label);
    wait_cycles(1500);
    drain(label);
    if (!clk_domain) show_window(label);
  endtask

  task automatic show_window(input string label);
    if (latest_lost < 0)
      $display("%-12s window %0d edges, no packet lost", label, sched_window_edges);
    else
      $display("%-12s window %0d edges, latest lost packet entered at edge %0d", label,
               sched_window_edges, latest_lost - sched_fall + 1);
  endtask

  // ----------------------------------------------------------------
  // Directed resets on idle lanes
  // ----------------------------------------------------------------

  localparam int ENTRY_EDGES = 16;

  int watched [LANES];

  task automatic quiet_lanes();
    out_rate = 100;
    burst    = 1'b1;
    wait_cycles(4);
  endtask

  task automatic offer(input int lane, input int words);
    start_packet(lane, words);
    present(lane);
    watched[lane] = send_serial[lane];
  endtask

  task automatic settle(input string label);
    wait_cycles(CLOSED_EDGES + 2);
    wait_links(label);
    drain(label);
    out_rate = 80;
    burst    = 1'b0;
  endtask

  // rst_n low for T/16 between two edges, and a one-word packet offered
  // on every lane as soon as it has risen
  task automatic reset_pulse(input string label);
    quiet_lanes();
    @(posedge lane_clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    mark_queued(1'b1);
    #(PERIOD / 16);
    rst_n = 1'b1;
    check(!dut.root_rst_n, $sformatf("%s: the pulse asserts the root reset", label));

    // The parsers clear their tables, although rst_n is low at no edge
    clear_tables();
    for (int lane = 0; lane < LANES; lane++) offer(lane, 1);
    settle(label);
    for (int lane = 0; lane < LANES; lane++)
      check(record_state[lane][watched[lane]] == DELIVERED,
            $sformatf("%s: lane %0d packet %0d offered after the pulse is lost", label, lane, watched[lane]));
  endtask

  // The first word of a packet offered from the cycle in which rst_n
  // falls and held through a reset of the given number of edges
  task automatic reset_held_word(input int edges, input string label);
    quiet_lanes();
    @(negedge lane_clk);
    rst_n = 1'b0;
    mark_queued(1'b1);
    for (int lane = 0; lane < LANES; lane++) offer(lane, 1 + $urandom % MAX_WORDS);
    repeat (edges) @(posedge lane_clk);
    @(negedge lane_clk);
    rst_n = 1'b1;
    settle(label);
    for (int lane = 0; lane < LANES; lane++)
      check(record_state[lane][watched[lane]] == DELIVERED,
            $sformatf("%s: lane %0d packet %0d held through the reset is lost", label, lane, watched[lane]));
  endtask

  // The lanes of each buffer offer their first words to enter at the last
  // edge of the window and at the edges after it (from edge 1 when the
  // window is empty). In func mode the fall is placed with clk_div2 low or
  // high.
  task automatic sched_reset_window(input bit div2_high, input string label);
    int entry [LANES];
    int last_entry = 0, offered [ENTRY_EDGES], lost [ENTRY_EDGES];
    string tally = "";

    quiet_lanes();
    do @(negedge lane_clk); while (!test_mode && dut.clk_div2 != div2_high);
    sched_rst_n = 1'b0;
    sched_reset_falls();

    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = (sched_window_edges > 0 ? sched_window_edges : 1) + lane % PER_BUFFER;
      if (entry[lane] > last_entry) last_entry = entry[lane];
    end
    for (int edge_index = 1; edge_index <= last_entry; edge_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (entry[lane] == edge_index) offer(lane, 2 + $urandom % (MAX_WORDS - 1));
      @(negedge lane_clk);
    end
    wait_cycles(12 - last_entry);
    @(negedge lane_clk);
    sched_rst_n = 1'b1;
    settle(label);

    for (int index = 0; index < ENTRY_EDGES; index++) begin
      offered[index] = 0;
      lost[index]    = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int serial = watched[lane];
      check(record_entry[lane][serial] - sched_fall + 1 == entry[lane],
            $sformatf("%s: lane %0d first word entered at edge %0d, not %0d", label, lane,
                      record_entry[lane][serial] - sched_fall + 1, entry[lane]));
      if (entry[lane] > sched_window_edges)
        check(record_state[lane][serial] == DELIVERED,
              $sformatf("%s: lane %0d packet %0d entering at edge %0d after the window of %0d is lost",
                        label, lane, serial, entry[lane], sched_window_edges));
      offered[entry[lane]]++;
      if (record_state[lane][serial] != DELIVERED) lost[entry[lane]]++;
    end
    for (int index = 0; index < ENTRY_EDGES; index++)
      if (offered[index] != 0) tally = {tally, $sformatf(", edge %0d %0d of %0d lost", index, lost[index], offered[index])};
    $display("%-12s window %0d edges%s", label, sched_window_edges, tally);
  endtask

  // ----------------------------------------------------------------
  // Words held ahead of an egress stall
  // ----------------------------------------------------------------

  // The figures of the datasheet's table of words held ahead of a stall
  // (section 5.4), written out for each build rather than derived from
  // swchip_pkg, so that a changed depth or size in the package fails the
  // check. A parser holds PARSER_FIFO_DEPTH + 1 words ahead of a stall at
  // its buffer port. With out_ready low, a lane that sends two-word packets
  // of one class accepts PARSER_FIFO_DEPTH + BUFFER_FIFO_DEPTH + the rows
  // of one ring.
`ifdef SWCHIP_REDUCED
`ifdef SWCHIP_PARSER_DROP
  localparam int PARSER_HELD = 13, LANE_HELD = 24;
`elsif SWCHIP_ARRANGEMENT_B
  localparam int PARSER_HELD = 9,  LANE_HELD = 20;
`else
  localparam int PARSER_HELD = 9,  LANE_HELD = 26;
`endif
`else
`ifdef SWCHIP_PARSER_DROP
  localparam int PARSER_HELD = 21, LANE_HELD = 46;
`elsif SWCHIP_ARRANGEMENT_B
  localparam int PARSER_HELD = 17, LANE_HELD = 42;
`else
  localparam int PARSER_HELD = 17, LANE_HELD = 53;
`endif
`endif
  localparam int STALL_QUIET = 64;

  int lane_taken [LANES];
  int lane_passed[LANES];

  always @(posedge lane_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane] && in_ready[lane])   lane_taken[lane]++;
      if (dut.pb_valid[lane] && dut.pb_ready[lane]) lane_passed[lane]++;
    end

  // One lane sends two-word packets of flow 0 back to back while every
  // out_ready is held low, until in_ready has stayed low for STALL_QUIET
  // edges. The words accepted at the lane's ports, and those of them still
  // in its parser, are then compared with the datasheet. out_ready is then
  // released and every packet must come out.
  task automatic egress_stall(input int lane, input string label);
    int quiet = 0, waited = 0, taken, held;
    quiet_lanes();
    egress_hold = 1'b1;
    wait_cycles(2);
    lane_taken[lane]  = 0;
    lane_passed[lane] = 0;
    lanes_on    = LANES'(1) << lane;
    fixed_words = 2;
    fixed_flow  = 0;
    traffic     = 1'b1;
    while (quiet < STALL_QUIET && waited < TIMEOUT) begin
      @(posedge lane_clk);
      waited++;
      quiet = in_ready[lane] ? 0 : quiet + 1;
    end
    taken = lane_taken[lane];
    held  = lane_taken[lane] - lane_passed[lane];
    check(quiet >= STALL_QUIET, $sformatf("%s: lane %0d stalls within %0d cycles", label, lane, TIMEOUT));
    check(held == PARSER_HELD, $sformatf("%s: lane %0d parser holds %0d words ahead of the stall, not %0d",
                                         label, lane, held, PARSER_HELD));
    check(taken == LANE_HELD, $sformatf("%s: lane %0d accepts %0d words with out_ready low, not %0d",
                                        label, lane, taken, LANE_HELD));
    $display("%-12s lane %0d: %0d words accepted with out_ready low, %0d in the parser", label, lane, taken, held);
    traffic     = 1'b0;
    egress_hold = 1'b0;
    lanes_on    = '1;
    fixed_words = 0;
    fixed_flow  = -1;
    settle(label);
  endtask

  task automatic run_mode(input bit mode, input string name);
    @(negedge lane_clk);
    rst_n       = 1'b0;
    sched_rst_n = 1'b0;
    traffic     = 1'b0;
    mark_queued(1'b1);
    wait_cycles(4);
    test_mode = mode;
    wait_cycles(8);
    @(negedge lane_clk);
    rst_n       = 1'b1;
    sched_rst_n = 1'b1;
    wait_links({name, " start"});

    traffic = 1'b1;
    wait_cycles(3000);
    drain({name, " traffic"});

    reset_mid_traffic(1'b1, {name, " clk rst"});
    reset_mid_traffic(1'b0, {name, " sched rst"});

    reset_pulse({name, " rst pulse"});
    for (int edges = 1; edges <= 6; edges++)
      reset_held_word(edges, $sformatf("%s rst %0d held", name, edges));

    if (mode) begin
      sched_reset_window(1'b0, {name, " sched window"});
    end else begin
      sched_reset_window(1'b0, {name, " sched div2 low"});
      sched_reset_window(1'b1, {name, " sched div2 high"});
    end

    for (int lane = 0; lane < LANES; lane++)
      egress_stall(lane, {name, " stall"});
  endtask

  // The build as tb/run.sh names it, which the script compares with its
  // arguments, so that a define that did not take effect fails the run
`ifdef SWCHIP_REDUCED
  localparam string BUILD_VARIANT = "reduced";
`else
  localparam string BUILD_VARIANT = "full";
`endif
`ifdef SWCHIP_ARRANGEMENT_B
  localparam string BUILD_ARRANGEMENT = "B";
`else
  localparam string BUILD_ARRANGEMENT = "A";
`endif

  initial begin
    $write("build %s %s", BUILD_VARIANT, BUILD_ARRANGEMENT);
`ifdef SWCHIP_PARSER_DROP
    $write(" drop");
`endif
    $display(", %0d lanes, parser FIFO %0d words, %0d reset stages", LANES, PARSER_FIFO_DEPTH, RESET_STAGES);

    in_valid  = '0;
    out_ready = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_serial[lane] = 0;
      send_busy[lane]   = 1'b0;
      for (int flow = 0; flow < FLOW_SET; flow++) begin
        order_head[lane][flow] = 0;
        order_tail[lane][flow] = 0;
      end
    end
    clear_tables();

    run_mode(1'b0, "func");
    run_mode(1'b1, "test");

    check(delivered > 0, "packets delivered");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "testbench failed");
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
