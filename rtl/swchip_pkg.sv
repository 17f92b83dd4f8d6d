// ------------------------------------------------------------------
// swchip_pkg.sv  Sizes, shared functions and reset stage of swchip
// ------------------------------------------------------------------

package swchip_pkg;

  // ----------------------------------------------------------------
  // Arrangement and variant
  // ----------------------------------------------------------------

`ifdef SWCHIP_ARRANGEMENT_B
  localparam int NUM_PARSERS  = 6;
  localparam int RESET_STAGES = 1;
`else
  localparam int NUM_PARSERS  = 4;
  localparam int RESET_STAGES = 0;
`endif

`ifdef SWCHIP_REDUCED
  localparam int DATA_W            = 32;
  localparam int FLOW_W            = 4;
  localparam int CLASS_W           = 1;
  localparam int SEQ_W             = 8;
  localparam int COUNT_W           = 12;
  localparam int TAG_W             = 8;
`ifdef SWCHIP_PARSER_DROP
  localparam int PARSER_FIFO_DEPTH = 12;
`else
  localparam int PARSER_FIFO_DEPTH = 8;
`endif
  localparam int BUFFER_FIFO_DEPTH = 2;
  localparam int HEAD_DEPTH        = 1;
  localparam int LEN_W             = 4;
  localparam int SRAM_ROWS         = 64;
  localparam int SRAM_BITS         = 21;
`else
  localparam int DATA_W            = 128;
  localparam int FLOW_W            = 8;
  localparam int CLASS_W           = 2;
  localparam int SEQ_W             = 16;
  localparam int COUNT_W           = 32;
  localparam int TAG_W             = 16;
`ifdef SWCHIP_PARSER_DROP
  localparam int PARSER_FIFO_DEPTH = 20;
`else
  localparam int PARSER_FIFO_DEPTH = 16;
`endif
  localparam int BUFFER_FIFO_DEPTH = 5;
  localparam int HEAD_DEPTH        = 5;
  localparam int LEN_W             = 5;
  localparam int SRAM_ROWS         = 256;
  localparam int SRAM_BITS         = 32;
`endif

  // B's parsers, the drop's included, write the free entry of the ingress
  // FIFO in every cycle, so that the input's valid drives the pointers only
  // and not the enable of every entry.
`ifdef SWCHIP_ARRANGEMENT_B
  localparam bit PARSER_FREE_WRITE = 1'b1;
`else
  localparam bit PARSER_FREE_WRITE = 1'b0;
`endif

  // The flow tables and the data banks are fakeram7_64x21 macros in the
  // reduced chip and fakeram7_256x32 in the full one; hdr_parser and
  // pkt_buffer pick the master by the same define. The reduced chip's
  // shorter packets (LEN_W) let a 16-row ring hold the longest one.
  localparam int SRAM_ADDR_W = $clog2(SRAM_ROWS);

  // Partition-side stage depths in mixing rounds. Each partition keeps one
  // round on its sending side, and the top-level stage alone is tuned
  // (swchip_iface), so the paths can be lengthened without hardening the
  // partitions again.
  localparam int CHECK_DEPTH  = 1;
  localparam int REPORT_DEPTH = 1;
  localparam int GRANT_DEPTH  = 1;

  // ----------------------------------------------------------------
  // Derived sizes
  // ----------------------------------------------------------------

  localparam int NUM_BUFFERS        = 2;
  localparam int PARSERS_PER_BUFFER = NUM_PARSERS / NUM_BUFFERS;
  localparam int NUM_CLASSES        = 1 << CLASS_W;
  localparam int MAX_WORDS          = 1 << LEN_W;
  localparam int DESC_W             = FLOW_W + SEQ_W + COUNT_W;

  // Packet buffer rings, one for each input and class
  localparam int CELL_WORDS   = 2;
  localparam int NUM_BANKS    = 8;
  localparam int BANK_BITS    = CELL_WORDS * DATA_W / NUM_BANKS;
  localparam int ROW_BITS     = NUM_BANKS * BANK_BITS;
  localparam int BANK_ROWS    = SRAM_ROWS;
  localparam int NUM_RINGS    = PARSERS_PER_BUFFER * NUM_CLASSES;
  localparam int RING_W       = $clog2(NUM_RINGS);

  // Scheduler queue memories, two for each buffer
  localparam int QUEUE_ROWS       = 64;
  localparam int QUEUES_PER_MEM   = NUM_RINGS / 2;
  localparam int QUEUE_DEPTH      = QUEUE_ROWS / QUEUES_PER_MEM;
  localparam int QUEUE_PTR_W      = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_W          = LEN_W + TAG_W;

  // Link states sent by the scheduler
  localparam logic [1:0] LINK_FLUSH = 2'd0;
  localparam logic [1:0] LINK_WAIT  = 2'd1;
  localparam logic [1:0] LINK_UP    = 2'd2;

  // ----------------------------------------------------------------
  // Check tag
  // ----------------------------------------------------------------

  function automatic logic [TAG_W-1:0] mix_round(logic [TAG_W-1:0] value, int round);
    logic [TAG_W-1:0] rotated;
    logic [15:0]      constant;
    rotated  = {value[TAG_W-4:0], value[TAG_W-1:TAG_W-3]};
    constant = 16'h9e37 ^ (16'(round) * 16'h3c6b);
    return (value + rotated) ^ constant[TAG_W-1:0];
  endfunction

  function automatic logic [TAG_W-1:0] mix(logic [TAG_W-1:0] value, int rounds);
    for (int round = 0; round < rounds; round++)
      value = mix_round(value, round);
    return value;
  endfunction

  function automatic logic [TAG_W-1:0] tag_seed(logic [DESC_W-1:0] desc);
    logic [TAG_W-1:0] seed;
    seed = '0;
    for (int bit_index = 0; bit_index < DESC_W; bit_index++)
      seed[bit_index % TAG_W] ^= desc[bit_index];
    return seed;
  endfunction

endpackage

// ------------------------------------------------------------------
// Partition reset stage
// ------------------------------------------------------------------

// Each stage registers the top's synchronized reset on the partition's own
// clock, so the reset's path across the die ends at one register and its
// spread inside the partition is timed there. Assertion and release both
// come one cycle later for each stage.
module swchip_reset_stage #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk)
    stage_n <= STAGES'({stage_n, rst_n});

  assign reset_n = stage_n[STAGES-1];
endmodule
