// ==============================================================
// cfar_window.sv  Rank-sorted reference window with guard line
// ==============================================================

module cfar_window #(
  parameter int REF_CELLS = 8
) (
  input  logic                                            clk,
  input  logic                                            scan_en,

  // Step entering the compare stage
  input  logic                                            load,
  input  logic                                            first,
  input  logic [REF_CELLS-1:0]                            slot,
  input  logic [15:0]                                     insert_value,

  // Step in the compare stage
  input  logic                                            staged,
  input  logic                                            advance,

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

  // Step in the compare stage
  logic                            step_first;
  logic [REF_CELLS-1:0]            step_slot;
  logic [15:0]                     step_value;
  logic                            step_full;
  logic [CELLS-1:0]                leading_below;
  logic [CELLS-1:0]                lagging_below;
  logic                            lagging_under;
  logic [CELLS-1:0]                leading_drop_below;
  logic [CELLS-1:0]                lagging_drop_below;

  // ============================================================
  // Compare stage
  // ============================================================

  // The next step is compared with the window as the staged step leaves
  // it. The two cells that the staged step replaces take their compares
  // from the staged inserts, and a staged first step empties the rest.
  logic             insert_full;
  logic [15:0]      staged_lagging_value;
  logic             staged_lagging_empty;
  logic [15:0]      next_lagging_value;
  logic             next_lagging_empty;
  logic             next_lagging_full;
  logic             next_lagging_under;

  // The next step's lagging insert is guard cell 3 while a step is
  // staged, else guard cell 4. It is kept in its own register, one cycle
  // ahead, to keep the staged flag out of the compares.
  logic lagging_clk;

  clock_gate u_lagging_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (scan_en),
    .gated_clk   (lagging_clk)
  );

  always_ff @(posedge lagging_clk) begin
    if (load && advance) begin
      next_lagging_value <= guard_value[2];
      next_lagging_empty <= first || step_first || guard_empty[2];
    end else if (load) begin
      next_lagging_value <= guard_value[3];
      next_lagging_empty <= first || guard_empty[3];
    end else begin
      next_lagging_value <= guard_value[3];
      next_lagging_empty <= step_first || guard_empty[3];
    end
  end

  always_comb begin
    insert_full          = insert_value == 16'hFFFF;
    staged_lagging_value = guard_value[4];
    staged_lagging_empty = step_first || guard_empty[4];
    next_lagging_full    = next_lagging_empty || next_lagging_value == 16'hFFFF;
    next_lagging_under   = next_lagging_empty ? insert_full : next_lagging_value <= insert_value;
  end

  // Inserts against the staged inserts
  logic             leading_below_staged;
  logic             leading_below_staged_lagging;
  logic             lagging_below_staged;
  logic             lagging_below_staged_lagging;

  always_comb begin
    leading_below_staged         = insert_value < step_value;
    leading_below_staged_lagging = staged_lagging_empty ? !insert_full
                                                        : insert_value < staged_lagging_value;
    lagging_below_staged         = !next_lagging_empty && next_lagging_value < step_value;
    lagging_below_staged_lagging = staged_lagging_empty ? !next_lagging_full
                                                        : !next_lagging_empty
                                                          && next_lagging_value < staged_lagging_value;
  end

  // Drops against the staged inserts
  logic [RANK_BITS-1:0] next_leading_drop_rank;
  logic [RANK_BITS-1:0] next_lagging_drop_rank;
  logic [REF_CELLS-1:0] slot_below;
  logic                 leading_drop_below_staged;
  logic                 leading_drop_below_staged_lagging;
  logic                 lagging_drop_below_staged;
  logic                 lagging_drop_below_staged_lagging;

  always_comb begin
    next_leading_drop_rank            = '0;
    next_lagging_drop_rank            = '0;
    slot_below                        = '0;
    leading_drop_below_staged         = 1'b1;
    leading_drop_below_staged_lagging = 1'b1;
    lagging_drop_below_staged         = 1'b1;
    lagging_drop_below_staged_lagging = 1'b1;
    for (int j = 0; j < REF_CELLS; j++) begin
      next_leading_drop_rank  = next_leading_drop_rank | (cell_rank[j] & {RANK_BITS{slot[j]}});
      next_lagging_drop_rank  = next_lagging_drop_rank | (cell_rank[REF_CELLS+j] & {RANK_BITS{slot[j]}});
      for (int i = 0; i < j; i++) begin
        slot_below[j] = slot_below[j] | slot[i];
      end
      if (slot[j]) begin
        leading_drop_below_staged         = !leading_below[j];
        leading_drop_below_staged_lagging = !lagging_below[j];
        lagging_drop_below_staged         = !leading_below[REF_CELLS+j];
        lagging_drop_below_staged_lagging = !lagging_below[REF_CELLS+j];
      end
    end
  end

  // Inserts, every cell
  logic [CELLS-1:0] next_leading_below;
  logic [CELLS-1:0] next_lagging_below;

  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      if (cell_empty[e] || (staged && step_first)) begin
        next_leading_below[e] = !insert_full;
        next_lagging_below[e] = !next_lagging_full;
      end else begin
        next_leading_below[e] = insert_value < cell_value[e];
        next_lagging_below[e] = !next_lagging_empty && next_lagging_value < cell_value[e];
      end
    end
    for (int j = 0; j < REF_CELLS; j++) begin
      if (staged && step_slot[j]) begin
        next_leading_below[j]           = leading_below_staged;
        next_lagging_below[j]           = lagging_below_staged;
        next_leading_below[REF_CELLS+j] = leading_below_staged_lagging;
        next_lagging_below[REF_CELLS+j] = lagging_below_staged_lagging;
      end
    end
  end

  // Drops, every cell. A step keeps the order of the cells it does not
  // replace, so the drops compare with the ranks from before the staged
  // step. A staged first step keeps the other cells in slot order, below
  // its lagging insert and below a full-scale leading insert.
  logic [CELLS-1:0] next_leading_drop_below;
  logic [CELLS-1:0] next_lagging_drop_below;

  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      next_leading_drop_below[e] = next_leading_drop_rank < cell_rank[e];
      next_lagging_drop_below[e] = next_lagging_drop_rank < cell_rank[e];
    end
    for (int j = 0; j < REF_CELLS; j++) begin
      if (staged && step_first) begin
        next_leading_drop_below[j]           = step_slot[j] ? step_full : slot_below[j];
        next_lagging_drop_below[j]           = step_slot[j] && step_full;
        next_leading_drop_below[REF_CELLS+j] = 1'b1;
        next_lagging_drop_below[REF_CELLS+j] = step_slot[j] || slot_below[j];
      end else if (staged && step_slot[j]) begin
        next_leading_drop_below[j]           = leading_drop_below_staged;
        next_lagging_drop_below[j]           = lagging_drop_below_staged;
        next_leading_drop_below[REF_CELLS+j] = leading_drop_below_staged_lagging;
        next_lagging_drop_below[REF_CELLS+j] = lagging_drop_below_staged_lagging;
      end
    end
  end

  logic compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // The cells that the next step drops are marked below both inserts,
  // so that the insert ranks count only the cells that stay.
  always_ff @(posedge compare_clk) begin
    step_first         <= first;
    step_slot          <= slot;
    step_value         <= insert_value;
    step_full          <= insert_full;
    leading_below      <= next_leading_below | {slot, slot};
    lagging_below      <= next_lagging_below | {slot, slot};
    lagging_under      <= next_lagging_under;
    leading_drop_below <= next_leading_drop_below;
    lagging_drop_below <= next_lagging_drop_below;
  end

  // ============================================================
  // Rank update
  // ============================================================

  logic [RANK_BITS-1:0]            leading_rank;
  logic [RANK_BITS-1:0]            lagging_rank;
  logic [CELLS-1:0][RANK_BITS-1:0] moved_rank;

  // An insert sorts above every cell of equal value, and the leading
  // insert above the lagging one, so the ranks remain a permutation.
  always_comb begin
    leading_rank = RANK_BITS'(lagging_under);
    lagging_rank = RANK_BITS'(!lagging_under);
    for (int e = 0; e < CELLS; e++) begin
      leading_rank = leading_rank + RANK_BITS'(!leading_below[e]);
      lagging_rank = lagging_rank + RANK_BITS'(!lagging_below[e]);
    end
  end

  // Cells that stay
  always_comb begin
    for (int e = 0; e < CELLS; e++) begin
      moved_rank[e] = cell_rank[e]
                    + RANK_BITS'(leading_below[e])
                    + RANK_BITS'(lagging_below[e])
                    - RANK_BITS'(leading_drop_below[e])
                    - RANK_BITS'(lagging_drop_below[e]);
    end
  end

  // A first step finds every cell empty, ranked in slot order
  logic [RANK_BITS-1:0]            first_drop;
  logic [CELLS-1:0][RANK_BITS-1:0] first_rank;

  always_comb begin
    first_drop = '0;
    for (int j = 0; j < REF_CELLS; j++) begin
      first_drop = first_drop | (RANK_BITS'(j) & {RANK_BITS{step_slot[j]}});
    end
    for (int e = 0; e < CELLS; e++) begin
      first_rank[e] = RANK_BITS'(e)
                    + RANK_BITS'(!step_full)
                    - RANK_BITS'(first_drop < RANK_BITS'(e))
                    - RANK_BITS'(first_drop + RANK_BITS'(REF_CELLS) < RANK_BITS'(e));
    end
    for (int j = 0; j < REF_CELLS; j++) begin
      if (step_slot[j]) begin
        first_rank[j]           = step_full ? RANK_BITS'(CELLS - 1) : '0;
        first_rank[REF_CELLS+j] = step_full ? RANK_BITS'(CELLS - 2) : RANK_BITS'(CELLS - 1);
      end
    end
  end

  // ============================================================
  // Ranks, flags and guard line
  // ============================================================

  logic [15:0] leaving_value;
  logic        leaving_empty;

  always_comb begin
    leaving_value = '0;
    leaving_empty = 1'b0;
    for (int j = 0; j < REF_CELLS; j++) begin
      leaving_value = leaving_value | (cell_value[j] & {16{step_slot[j]}});
      leaving_empty = leaving_empty | (cell_empty[j] & step_slot[j]);
    end
  end

  logic window_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < REF_CELLS; j++) begin
      if (step_first) begin
        cell_rank[j]             <= first_rank[j];
        cell_rank[REF_CELLS+j]   <= first_rank[REF_CELLS+j];
      end else if (step_slot[j]) begin
        cell_rank[j]             <= leading_rank;
        cell_rank[REF_CELLS+j]   <= lagging_rank;
      end else begin
        cell_rank[j]             <= moved_rank[j];
        cell_rank[REF_CELLS+j]   <= moved_rank[REF_CELLS+j];
      end
      if (step_slot[j]) begin
        cell_empty[j]            <= 1'b0;
        cell_empty[REF_CELLS+j]  <= staged_lagging_empty;
      end else begin
        cell_empty[j]            <= step_first || cell_empty[j];
        cell_empty[REF_CELLS+j]  <= step_first || cell_empty[REF_CELLS+j];
      end
    end
    guard_value <= {guard_value[3:0], leaving_value};
    guard_empty <= step_first ? 5'b11111 : {guard_empty[3:0], leaving_empty};
  end

  // ============================================================
  // Values, one clock gate per slot
  // ============================================================

  for (genvar j = 0; j < REF_CELLS; j++) begin : slot_store
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && step_slot[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [15:0] leading_value;
    logic [15:0] lagging_value;

    // The lagging value is kept raw, its empty flag covers the rest
    always_ff @(posedge slot_clk) begin
      leading_value <= step_value;
      lagging_value <= guard_value[4];
    end

    assign cell_value[j]           = leading_value;
    assign cell_value[REF_CELLS+j] = lagging_value;
  end

  assign cut_value   = guard_value[2];
  assign left_value  = guard_value[3];
  assign right_value = guard_value[1];

endmodule
