// ------------------------------------------------------------------
// swchip_workload_tb.sv  Full-load traffic for power and IR drop
// ------------------------------------------------------------------

`timescale 1ns/1ps

module swchip_workload_tb;
  import swchip_pkg::*;

  localparam int LANES      = NUM_PARSERS;
  localparam int PER_BUFFER = LANES / NUM_BUFFERS;
  localparam int RECORDS    = 1 << 12;
  localparam int START      = 4000;
  localparam int TRAFFIC    = 3000;
  localparam int DRAIN      = 20000;

  // ----------------------------------------------------------------
  // Clocks and chip
  // ----------------------------------------------------------------

  // A block on the divided clock passes the chip period first, since the
  // first +period_ns on the command line wins.
  realtime period = 1.2;
  logic    clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2) clk = ~clk;
  end

  // Functional mode, with the test clock running at 2T
  logic test_clk = 1'b0, test_mode = 1'b0;
  always @(posedge clk) test_clk <= ~test_clk;

  logic rst_n = 1'b0, sched_rst_n = 1'b0;

  logic [LANES-1:0]                   in_valid = '0, in_ready, in_sop = '0, in_eop = '0;
  logic [LANES-1:0][DATA_W-1:0]       in_data = '0;
  logic [NUM_BUFFERS-1:0]             out_valid, out_sop, out_eop;
  logic [NUM_BUFFERS-1:0]             out_ready = '0;
  logic [NUM_BUFFERS-1:0][DATA_W-1:0] out_data;

  swchip dut (.*);

  // ----------------------------------------------------------------
  // Packet words
  // ----------------------------------------------------------------

  function automatic logic [31:0] scramble(int lane, int serial, int word, int part);
    logic [31:0] value;
    value = 32'h9e3779b9 * (lane + 1) ^ 32'h85ebca6b * (serial + 1) ^ 32'hc2b2ae35 * (word + 1) ^ 32'h27d4eb2f * (part + 1);
    value = value ^ (value >> 15);
    return value * 32'h2c1b3c6d;
  endfunction

  function automatic logic [DATA_W-1:0] packet_word(int lane, int serial, int word, int flow, int words);
    logic [DATA_W-1:0] value;
    for (int part = 0; part < DATA_W / 32; part++) value[part*32 +: 32] = scramble(lane, serial, word, part);
    if (word == 0) begin
      value[31:0]            = {16'(serial), 3'(lane), 13'(0)};
      value[FLOW_W-1:0]      = FLOW_W'(flow);
      value[FLOW_W +: LEN_W] = LEN_W'(words - 1);
    end
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------

  // Every lane offers a word in every cycle of the traffic window, so the
  // parsers and buffers run at the rate that the egress lanes allow.
  bit traffic = 1'b0;
  int sent [LANES], word_of [LANES], words_of [LANES], flow_of [LANES];
  int record_words [LANES][RECORDS], record_flow [LANES][RECORDS];
  bit taken [LANES];

  task automatic present(input int lane);
    in_valid[lane] <= 1'b1;
    in_sop[lane]   <= word_of[lane] == 0;
    in_eop[lane]   <= word_of[lane] == words_of[lane] - 1;
    in_data[lane]  <= packet_word(lane, sent[lane] % RECORDS, word_of[lane], flow_of[lane], words_of[lane]);
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane] && in_ready[lane]) begin
        taken[lane] = 1'b1;
        word_of[lane]++;
        if (word_of[lane] == words_of[lane]) begin
          sent[lane]++;
          word_of[lane] = 0;
        end
      end
      if (word_of[lane] == 0 && !traffic) begin
        in_valid[lane] <= 1'b0;
      end else begin
        if (word_of[lane] == 0) begin
          words_of[lane] = 1 + $urandom % MAX_WORDS;
          flow_of[lane]  = $urandom % (1 << FLOW_W);
          record_words[lane][sent[lane] % RECORDS] = words_of[lane];
          record_flow[lane][sent[lane] % RECORDS]  = flow_of[lane];
        end
        present(lane);
      end
    end
  end

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  int failures = 0, delivered [LANES];
  int received [NUM_BUFFERS], lane_in [NUM_BUFFERS], serial_in [NUM_BUFFERS];

  task automatic fail(input string what);
    failures++;
    if (failures <= 10) $display("error at %0.1f ns: %s", $realtime, what);
  endtask

  always @(posedge clk) begin
    int lane, serial;
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) begin
      out_ready[buffer] <= rst_n;
      if (out_valid[buffer] && out_ready[buffer]) begin
        if (out_sop[buffer]) received[buffer] = 0;
        if (received[buffer] == 1) begin
          lane_in[buffer]   = int'(out_data[buffer][15:13]);
          serial_in[buffer] = int'(out_data[buffer][31:16]) % RECORDS;
          if (lane_in[buffer] >= LANES || lane_in[buffer] / PER_BUFFER != buffer) begin
            fail($sformatf("egress %0d: packet from lane %0d", buffer, lane_in[buffer]));
            lane_in[buffer] = -1;
          end
        end
        if (received[buffer] >= 1 && lane_in[buffer] >= 0) begin
          lane   = lane_in[buffer];
          serial = serial_in[buffer];
          if (out_data[buffer] !== packet_word(lane, serial, received[buffer] - 1, record_flow[lane][serial],
                                               record_words[lane][serial]))
            fail($sformatf("egress %0d: lane %0d packet %0d word %0d", buffer, lane, serial, received[buffer] - 1));
          if (out_eop[buffer]) begin
            if (received[buffer] != record_words[lane][serial])
              fail($sformatf("egress %0d: lane %0d packet %0d has %0d words, %0d sent", buffer, lane, serial,
                             received[buffer], record_words[lane][serial]));
            delivered[lane]++;
          end
        end
        received[buffer]++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  function automatic bit all_taken();
    all_taken = 1'b1;
    for (int lane = 0; lane < LANES; lane++) all_taken &= taken[lane];
  endfunction

  function automatic bit drained();
    drained = 1'b1;
    for (int lane = 0; lane < LANES; lane++) drained &= delivered[lane] == sent[lane] && word_of[lane] == 0;
  endfunction

  initial begin
    int waited;

    // Resets are released on a falling edge, away from every register
    repeat (10) @(negedge clk);
    {rst_n, sched_rst_n} = 2'b11;

    // The window opens once every lane has had a word accepted
    traffic = 1'b1;
    waited  = 0;
    while (!all_taken() && waited < START) begin
      @(posedge clk);
      waited++;
    end
    if (!all_taken()) fail($sformatf("a lane took no word within %0d cycles of reset", START));
    $display("FIGURE traffic_start_ns %0.3f", $realtime);
    repeat (TRAFFIC) @(posedge clk);
    $display("FIGURE traffic_end_ns %0.3f", $realtime);

    traffic = 1'b0;
    waited  = 0;
    while (!drained() && waited < DRAIN) begin
      @(posedge clk);
      waited++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d packets sent, %0d delivered", lane, sent[lane], delivered[lane]);
      if (sent[lane] == 0 || delivered[lane] != sent[lane])
        fail($sformatf("lane %0d: %0d of %0d packets delivered", lane, delivered[lane], sent[lane]));
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
