// ------------------------------------------------------------------
// swchip.sv  Switch test chip top level
// ------------------------------------------------------------------

module swchip
  import swchip_pkg::*;
#(
  parameter int NUM_PARSERS = swchip_pkg::NUM_PARSERS,
  parameter int IFACE_DEPTH = swchip_iface_pkg::IFACE_STEPS
) (
  input  logic                                 clk,
  input  logic                                 test_clk,
  input  logic                                 test_mode,
  input  logic                                 rst_n,
  input  logic                                 sched_rst_n,

  // Ingress lanes
  input  logic [NUM_PARSERS-1:0]                 in_valid,
  output logic [NUM_PARSERS-1:0]                 in_ready,
  input  logic [NUM_PARSERS-1:0][DATA_W-1:0]     in_data,
  input  logic [NUM_PARSERS-1:0]                 in_sop,
  input  logic [NUM_PARSERS-1:0]                 in_eop,

  // Egress lanes
  output logic [NUM_BUFFERS-1:0]               out_valid,
  input  logic [NUM_BUFFERS-1:0]               out_ready,
  output logic [NUM_BUFFERS-1:0][DATA_W-1:0]   out_data,
  output logic [NUM_BUFFERS-1:0]               out_sop,
  output logic [NUM_BUFFERS-1:0]               out_eop
);

  localparam int PER_BUFFER = NUM_PARSERS / NUM_BUFFERS;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic clk_root, clk_div2, clk_sched;
  logic root_rst_n, sched_sync_rst_n;

  swchip_clkmux u_rootmux (
    .A (clk),
    .B (test_clk),
    .S (test_mode),
    .Y (clk_root)
  );

  swchip_rstsync u_root_rstsync (
    .clk    (clk_root),
    .arst_n (rst_n),
    .rst_n  (root_rst_n)
  );

  swchip_clkdiv2 u_div (
    .clk      (clk_root),
    .rst_n    (root_rst_n),
    .clk_div2 (clk_div2)
  );

  swchip_clkmux u_bypass (
    .A (clk_div2),
    .B (clk_root),
    .S (test_mode),
    .Y (clk_sched)
  );

  swchip_rstsync u_sched_rstsync (
    .clk    (clk_sched),
    .arst_n (sched_rst_n),
    .rst_n  (sched_sync_rst_n)
  );

  // The buffers register this, so it is high one cycle before each root
  // clock edge that is also an active edge of clk_div2.
  wire sched_phase = test_mode | clk_div2;

  // ----------------------------------------------------------------
  // Parsers
  // ----------------------------------------------------------------

  logic [NUM_PARSERS-1:0]             pb_valid, pb_ready, pb_last, pb_error;
  logic [NUM_PARSERS-1:0][DATA_W-1:0] pb_data;
  logic [NUM_PARSERS-1:0][DESC_W-1:0] pb_desc;
  logic [NUM_PARSERS-1:0][TAG_W-1:0]  pb_tag, pb_tag_top;

  for (genvar lane = 0; lane < NUM_PARSERS; lane++) begin : g_parser
    hdr_parser u_parser (
      .clk      (clk_root),
      .rst_n    (root_rst_n),
      .in_valid (in_valid[lane]),
      .in_ready (in_ready[lane]),
      .in_data  (in_data[lane]),
      .in_sop   (in_sop[lane]),
      .in_eop   (in_eop[lane]),
      .pb_valid (pb_valid[lane]),
      .pb_ready (pb_ready[lane]),
      .pb_data  (pb_data[lane]),
      .pb_last  (pb_last[lane]),
      .pb_error (pb_error[lane]),
      .pb_desc  (pb_desc[lane]),
      .pb_tag   (pb_tag[lane])
    );

    swchip_iface #(.STEPS(IFACE_DEPTH)) u_parser_stage (
      .tag_in  (pb_tag[lane]),
      .tag_out (pb_tag_top[lane])
    );
  end

  // ----------------------------------------------------------------
  // Buffers
  // ----------------------------------------------------------------

  logic [NUM_BUFFERS-1:0]             status_up, status_enqueue, status_credit;
  logic [NUM_BUFFERS-1:0][RING_W-1:0] status_ring;
  logic [NUM_BUFFERS-1:0][LEN_W-1:0]  status_length;
  logic [NUM_BUFFERS-1:0][TAG_W-1:0]  status_tag, status_tag_top;
  logic [NUM_BUFFERS-1:0][1:0]        grant_state;
  logic [NUM_BUFFERS-1:0]             grant_valid;
  logic [NUM_BUFFERS-1:0][RING_W-1:0] grant_ring;
  logic [NUM_BUFFERS-1:0][LEN_W-1:0]  grant_length;
  logic [NUM_BUFFERS-1:0][TAG_W-1:0]  grant_tag, grant_tag_top;

  for (genvar buffer = 0; buffer < NUM_BUFFERS; buffer++) begin : g_buffer
    localparam int FIRST = buffer * PER_BUFFER;

    pkt_buffer u_buffer (
      .clk            (clk_root),
      .rst_n          (root_rst_n),
      .sched_phase    (sched_phase),
      .pb_valid       (pb_valid[FIRST +: PER_BUFFER]),
      .pb_ready       (pb_ready[FIRST +: PER_BUFFER]),
      .pb_data        (pb_data[FIRST +: PER_BUFFER]),
      .pb_last        (pb_last[FIRST +: PER_BUFFER]),
      .pb_error       (pb_error[FIRST +: PER_BUFFER]),
      .pb_desc        (pb_desc[FIRST +: PER_BUFFER]),
      .pb_tag         (pb_tag_top[FIRST +: PER_BUFFER]),
      .status_up      (status_up[buffer]),
      .status_enqueue (status_enqueue[buffer]),
      .status_ring    (status_ring[buffer]),
      .status_length  (status_length[buffer]),
      .status_tag     (status_tag[buffer]),
      .status_credit  (status_credit[buffer]),
      .grant_state    (grant_state[buffer]),
      .grant_valid    (grant_valid[buffer]),
      .grant_ring     (grant_ring[buffer]),
      .grant_length   (grant_length[buffer]),
      .grant_tag      (grant_tag_top[buffer]),
      .out_valid      (out_valid[buffer]),
      .out_ready      (out_ready[buffer]),
      .out_data       (out_data[buffer]),
      .out_sop        (out_sop[buffer]),
      .out_eop        (out_eop[buffer])
    );

    swchip_iface #(.STEPS(IFACE_DEPTH)) u_status_stage (
      .tag_in  (status_tag[buffer]),
      .tag_out (status_tag_top[buffer])
    );

    swchip_iface #(.STEPS(IFACE_DEPTH)) u_grant_stage (
      .tag_in  (grant_tag[buffer]),
      .tag_out (grant_tag_top[buffer])
    );
  end

  // ----------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------

  out_sched u_sched (
    .clk            (clk_sched),
    .rst_n          (sched_sync_rst_n),
    .status_up      (status_up),
    .status_enqueue (status_enqueue),
    .status_ring    (status_ring),
    .status_length  (status_length),
    .status_tag     (status_tag_top),
    .status_credit  (status_credit),
    .grant_state    (grant_state),
    .grant_valid    (grant_valid),
    .grant_ring     (grant_ring),
    .grant_length   (grant_length),
    .grant_tag      (grant_tag)
  );

endmodule
