// ==============================================================
// cfar_fifo.sv  Register FIFO with clock-gated storage
// ==============================================================

module cfar_fifo #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  assign empty = count == '0;
  assign full  = count == COUNT_BITS'(DEPTH);
  assign head  = storage[read_pointer];

  // Pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Storage, one clock gate per word
  for (genvar w = 0; w < DEPTH; w++) begin : word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge word_clk) begin
      data <= push_data;
    end

    assign storage[w] = data;
  end

  // Checks
  assert property (@(posedge clk) disable iff (!reset_n) !(push && full));
  assert property (@(posedge clk) disable iff (!reset_n) !(pop && empty));

endmodule
