// ------------------------------------------------------------------
// swchip_fifo.sv  Register FIFO with a registered ready
// ------------------------------------------------------------------

module swchip_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FREE_WRITE = 1'b0,
  parameter int RESERVE = 0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic             ready
);

  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] read_ptr, write_ptr;
  logic [PTR_W:0]   count, count_next;

  function automatic logic [PTR_W-1:0] next(logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  assign head       = entry[read_ptr];
  assign empty      = count == 0;
  assign full       = count == (PTR_W+1)'(DEPTH);
  assign count_next = count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      ready     <= 1'b0;
    end else begin
      if (push) write_ptr <= next(write_ptr);
      if (pop)  read_ptr  <= next(read_ptr);
      count <= count_next;
      ready <= count_next < (PTR_W+1)'(DEPTH - RESERVE);
    end
  end

  // With FREE_WRITE the free entry under the write pointer is written in
  // every cycle that the FIFO is not full, so push drives the pointers only.
  always_ff @(posedge clk)
    if (FREE_WRITE ? !full : push) entry[write_ptr] <= push_data;

endmodule
