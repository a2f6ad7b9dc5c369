// ==============================================================
// cfar_window.sv  Rank-sorted reference window with guard line
// ==============================================================

module cfar_window #(
  parameter int REF_CELLS = 8
) (
  input  logic                                            clk,
  input  logic                                            scan_en,

  // Step
  input  logic                                            advance,
  input  logic                                            first,
  input  logic [REF_CELLS-1:0]                            slot,
  input  logic [15:0]                                     insert_value,

  // Reference cells, leading slots first, then lagging slots
  output logic [2*REF_CELLS-1:0][15:0]                    cell_value,
  output logic [2*REF_CELLS-1:0]                          cell_empty,
  output logic [2*REF_CELLS-1:0][$clog2(2*REF_CELLS)-1:0] cell_rank,

  // Cell under test and its neighbours
  output logic [15:0]                                     cut_value,
  output logic [15:0]                                     left_value,
  output logic [15:0]                                     right_value
);

  localparam int CELLS     = 2 * REF_CELLS;
  localparam int RANK_BITS = $clog2(CELLS);

  // An empty cell reads as full scale. A first step empties the whole
  // window instead of writing full scale into every value register.

  // Guard line, newest cell at index 0
  // Cells 1 and 3 are the guard cells next to the cell under test at 2.
  logic [4:0][15:0]                guard_value;
  logic [4:0]                      guard_empty;

  logic [CELLS-1:0]                empty_now;
  logic [CELLS-1:0][RANK_BITS-1:0] old_rank;
  logic [CELLS-1:0]                dropped;
  logic                            lagging_empty;
  logic [15:0]                     lagging_insert;
  logic                            leading_full;
  logic                            lagging_full;
  logic [15:0]                     leaving_value;
  logic                            leaving_empty;
  logic [RANK_BITS-1:0]            leading_drop_rank;
  logic [RANK_BITS-1:0]            lagging_drop_rank;
  logic [CELLS-1:0]                leading_below;
  logic [CELLS-1:0]                lagging_below;
  logic [RANK_BITS-1:0]            leading_rank;
  logic [RANK_BITS-1:0]            lagging_rank;
  logic [CELLS-1:0][RANK_BITS-1:0] moved_rank;

  // ============================================================
  // Window seen by the step
  // ============================================================

  // A first step sees every cell empty, ranked in slot order
  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      empty_now[e] = first || cell_empty[e];
      old_rank[e]  = first ? RANK_BITS'(e) : cell_rank[e];
    end
    dropped        = {slot, slot};
    lagging_empty  = first || guard_empty[4];
    lagging_insert = lagging_empty ? 16'hFFFF : guard_value[4];
    leading_full   = insert_value == 16'hFFFF;
    lagging_full   = lagging_insert == 16'hFFFF;
  end

  // Dropped cells
  always_comb begin
    leading_drop_rank = '0;
    lagging_drop_rank = '0;
    leaving_value     = '0;
    leaving_empty     = first;
    for (int j = 0; j < REF_CELLS; j++) begin
      leading_drop_rank = leading_drop_rank | (old_rank[j] & {RANK_BITS{slot[j]}});
      lagging_drop_rank = lagging_drop_rank | (old_rank[REF_CELLS+j] & {RANK_BITS{slot[j]}});
      leaving_value     = leaving_value | (cell_value[j] & {16{slot[j]}});
      leaving_empty     = leaving_empty | (cell_empty[j] & slot[j]);
    end
  end

  // ============================================================
  // Rank update
  // ============================================================

  // An insert sorts above every cell of equal value, and the leading
  // insert above the lagging one, so the ranks remain a permutation.
  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      leading_below[e] = empty_now[e] ? !leading_full : insert_value < cell_value[e];
      lagging_below[e] = empty_now[e] ? !lagging_full : lagging_insert < cell_value[e];
    end
  end

  // Inserts
  always_comb begin
    leading_rank = RANK_BITS'(lagging_insert <= insert_value);
    lagging_rank = RANK_BITS'(insert_value < lagging_insert);
    for (int e = 0; e < CELLS; e++) begin
      leading_rank = leading_rank + RANK_BITS'(!dropped[e] && !leading_below[e]);
      lagging_rank = lagging_rank + RANK_BITS'(!dropped[e] && !lagging_below[e]);
    end
  end

  // Cells that stay
  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      moved_rank[e] = old_rank[e]
                    + RANK_BITS'(leading_below[e])
                    + RANK_BITS'(lagging_below[e])
                    - RANK_BITS'(leading_drop_rank < old_rank[e])
                    - RANK_BITS'(lagging_drop_rank < old_rank[e]);
    end
  end

  // ============================================================
  // Ranks, flags and guard line
  // ============================================================

  logic window_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < REF_CELLS; j++) begin
      if (slot[j]) begin
        cell_rank[j]             <= leading_rank;
        cell_rank[REF_CELLS+j]   <= lagging_rank;
        cell_empty[j]            <= 1'b0;
        cell_empty[REF_CELLS+j]  <= lagging_empty;
      end else begin
        cell_rank[j]             <= moved_rank[j];
        cell_rank[REF_CELLS+j]   <= moved_rank[REF_CELLS+j];
        cell_empty[j]            <= empty_now[j];
        cell_empty[REF_CELLS+j]  <= empty_now[REF_CELLS+j];
      end
    end
    guard_value <= {guard_value[3:0], leaving_value};
    guard_empty <= first ? 5'b11111 : {guard_empty[3:0], leaving_empty};
  end

  // ============================================================
  // Values, one clock gate per slot
  // ============================================================

  for (genvar j = 0; j < REF_CELLS; j++) begin : slot_store
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && slot[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [15:0] leading_value;
    logic [15:0] lagging_value;

    // The lagging value is kept raw, its empty flag covers the rest
    always_ff @(posedge slot_clk) begin
      leading_value <= insert_value;
      lagging_value <= guard_value[4];
    end

    assign cell_value[j]           = leading_value;
    assign cell_value[REF_CELLS+j] = lagging_value;
  end

  assign cut_value   = guard_value[2];
  assign left_value  = guard_value[3];
  assign right_value = guard_value[1];

endmodule
