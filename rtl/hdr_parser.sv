// ------------------------------------------------------------------
// hdr_parser.sv  Ingress header parser with two flow tables
// ------------------------------------------------------------------

module hdr_parser
  import swchip_pkg::*;
#(
  parameter int FIFO_DEPTH   = PARSER_FIFO_DEPTH,
  parameter int CHECK_ROUNDS = CHECK_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,

  // Ingress lane
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [DATA_W-1:0] in_data,
  input  logic              in_sop,
  input  logic              in_eop,

  // Packet buffer port
  output logic              pb_valid,
  input  logic              pb_ready,
  output logic [DATA_W-1:0] pb_data,
  output logic              pb_last,
  output logic              pb_error,
  output logic [DESC_W-1:0] pb_desc,
  output logic [TAG_W-1:0]  pb_tag
);

  localparam int FLOWS = 1 << FLOW_W;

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
  // The ingress FIFO writes on the stage alone, so that rst_n reaches no
  // register but the stage. A word written at the edge where rst_n is low
  // and the stage still high was not taken at the port, and the clear at
  // the next edge removes it.
`define SWCHIP_INGRESS_PUSH (in_valid & fifo_ready & ~sweep & reset_n)
`else
`define SWCHIP_RESET_N rst_n
`define SWCHIP_LANE_OPEN rst_n
`define SWCHIP_INGRESS_PUSH (in_valid & in_ready)
`endif

  // ----------------------------------------------------------------
  // Table sweep after reset
  // ----------------------------------------------------------------

  logic              sweep;
  logic [FLOW_W-1:0] sweep_flow;

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) begin
      sweep      <= 1'b1;
      sweep_flow <= '0;
    end else if (sweep) begin
      sweep_flow <= sweep_flow + 1'b1;
      if (sweep_flow == FLOW_W'(FLOWS - 1)) sweep <= 1'b0;
    end

  // ----------------------------------------------------------------
  // Ingress FIFO
  // ----------------------------------------------------------------

  logic              fifo_ready, fifo_empty, fifo_pop;
  logic [DATA_W+1:0] fifo_head;

  assign in_ready = fifo_ready & ~sweep & `SWCHIP_LANE_OPEN;

  swchip_fifo #(.WIDTH(DATA_W + 2), .DEPTH(FIFO_DEPTH), .FREE_WRITE(PARSER_FREE_WRITE)) u_ingress (
    .clk       (clk),
    .clear     (!`SWCHIP_RESET_N),
    .push      (`SWCHIP_INGRESS_PUSH),
    .push_data ({in_sop, in_eop, in_data}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (),
    .ready     (fifo_ready)
  );

  logic              head_sop, head_eop;
  logic [DATA_W-1:0] head_data;

  assign {head_sop, head_eop, head_data} = fifo_head;

  // ----------------------------------------------------------------
  // Flow tables
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    TABLE_IDLE, TABLE_READ, TABLE_CAPTURE, TABLE_WRITE, TABLE_DONE
  } table_state_t;

  table_state_t           table_state;
  logic [FLOW_W-1:0]      flow_q;
  logic [LEN_W-1:0]       length_q;
  logic [SEQ_W-1:0]       seq_q;
  logic [COUNT_W-1:0]     count_q;
  logic                   table_ce, table_we;
  logic [SRAM_ADDR_W-1:0] table_addr;
  logic [SRAM_BITS-1:0]   seq_wd, count_wd, seq_rd, count_rd;
  logic                   eop_pop;

  wire table_start = table_state == TABLE_IDLE && !fifo_empty && head_sop && !sweep;

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE:    if (table_start) table_state <= TABLE_READ;
        TABLE_READ:    table_state <= TABLE_CAPTURE;
        TABLE_CAPTURE: table_state <= TABLE_WRITE;
        TABLE_WRITE:   table_state <= TABLE_DONE;
        default:       if (eop_pop) table_state <= TABLE_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (table_start) begin
      flow_q   <= head_data[FLOW_W-1:0];
      length_q <= head_data[FLOW_W +: LEN_W];
    end
    if (table_state == TABLE_CAPTURE) begin
      seq_q   <= seq_rd[SEQ_W-1:0];
      count_q <= count_rd[COUNT_W-1:0];
    end
  end

  assign table_ce   = `SWCHIP_RESET_N & (sweep | table_state == TABLE_READ | table_state == TABLE_WRITE);
  assign table_we   = sweep | table_state == TABLE_WRITE;
  assign table_addr = SRAM_ADDR_W'(sweep ? sweep_flow : flow_q);
  wire [SEQ_W-1:0]   seq_next   = seq_q + 1'b1;
  wire [COUNT_W-1:0] count_next = count_q + COUNT_W'(length_q) + 1'b1;

  assign seq_wd   = sweep ? '0 : SRAM_BITS'(seq_next);
  assign count_wd = sweep ? '0 : SRAM_BITS'(count_next);

`ifdef SWCHIP_REDUCED
  fakeram7_64x21 u_seq_table (
`else
  fakeram7_256x32 u_seq_table (
`endif
    .clk     (clk),
    .ce_in   (table_ce),
    .we_in   (table_we),
    .addr_in (table_addr),
    .wd_in   (seq_wd),
    .rd_out  (seq_rd)
  );

`ifdef SWCHIP_REDUCED
  fakeram7_64x21 u_count_table (
`else
  fakeram7_256x32 u_count_table (
`endif
    .clk     (clk),
    .ce_in   (table_ce),
    .we_in   (table_we),
    .addr_in (table_addr),
    .wd_in   (count_wd),
    .rd_out  (count_rd)
  );

  // ----------------------------------------------------------------
  // Word path and length check
  // ----------------------------------------------------------------

  logic             out_valid_q, out_last_q, out_error_q;
  logic [DATA_W-1:0] out_data_q;
  logic [DESC_W-1:0] out_desc_q;
  logic [TAG_W-1:0]  out_tag_q;
  logic [LEN_W:0]    words;
  logic              overlong;

  wire out_free  = !out_valid_q || pb_ready;
  wire in_packet = table_state != TABLE_IDLE;
  wire word_ok   = head_eop ? table_state == TABLE_DONE : in_packet;

  // Words past the longest legal packet are dropped, and the packet is then
  // marked bad at its end, so a runaway source cannot fill a buffer ring.
  wire drop_word = !head_eop && words == (LEN_W+1)'(MAX_WORDS);
  wire stray     = !in_packet && !head_sop;

  assign fifo_pop = !fifo_empty && (stray || (word_ok && (drop_word || out_free)));
  assign eop_pop  = fifo_pop && head_eop && word_ok;

  wire forward = fifo_pop && word_ok && !drop_word;

  wire [LEN_W:0]    total      = words + 1'b1;
  wire              bad_length = overlong || total != (LEN_W+1)'(length_q) + 1'b1;
  wire [DESC_W-1:0] desc       = {count_q, seq_q, flow_q};

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N) begin
      words    <= '0;
      overlong <= 1'b0;
    end else if (fifo_pop && word_ok) begin
      if (head_eop) begin
        words    <= '0;
        overlong <= 1'b0;
      end else if (drop_word) begin
        overlong <= 1'b1;
      end else begin
        words <= total;
      end
    end

  always_ff @(posedge clk)
    if (!`SWCHIP_RESET_N)        out_valid_q <= 1'b0;
    else if (out_free) out_valid_q <= forward;

  always_ff @(posedge clk)
    if (out_free && forward) begin
      out_data_q  <= head_data;
      out_last_q  <= head_eop;
      out_error_q <= bad_length;
      out_desc_q  <= desc;
      out_tag_q   <= tag_seed(desc);
    end

  // ----------------------------------------------------------------
  // Descriptor check stage
  // ----------------------------------------------------------------

  // The stage keeps its own hierarchy, so that ABC maps it for its own
  // delay. Flattened, it lay off the block's critical path and its adder
  // was mapped as a ripple chain, which missed the stage budget.
  (* keep_hierarchy *)
  swchip_mix #(.ROUNDS(CHECK_ROUNDS)) u_check (
    .tag_in  (out_tag_q),
    .tag_out (pb_tag)
  );

  assign pb_valid = out_valid_q & `SWCHIP_RESET_N;
  assign pb_data  = out_data_q;
  assign pb_last  = out_last_q;
  assign pb_error = out_error_q;
  assign pb_desc  = out_desc_q;

endmodule

`undef SWCHIP_RESET_N
`undef SWCHIP_LANE_OPEN
`undef SWCHIP_INGRESS_PUSH
