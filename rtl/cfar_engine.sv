// ==============================================================
// cfar_engine.sv  OS-CFAR judgement of a stream of window steps
// ==============================================================

module cfar_engine #(
  parameter int REF_CELLS = 8,
  parameter int TAG_BITS  = 1
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Steps
  input  logic                step_valid,
  input  logic                step_first,
  input  logic                step_real,
  input  logic [15:0]         step_data,
  input  logic                cut_judge,
  input  logic [8:0]          cut_bin,
  input  logic [TAG_BITS-1:0] step_tag,
  input  logic                hold,

  // Shot parameters, valid with step_first
  input  logic [7:0]          shot_scale,
  input  logic [4:0]          shot_rank,
  input  logic [15:0]         shot_strong,

  // One result per step
  output logic                result_valid,
  output logic                result_detection,
  output logic                result_candidate,
  output logic [8:0]          result_bin,
  output logic [15:0]         result_amplitude,
  output logic [TAG_BITS-1:0] result_tag,
  output logic                busy
);

  localparam int CELLS     = 2 * REF_CELLS;
  localparam int RANK_BITS = $clog2(CELLS);

  logic engine_clk;
  logic accept;

  assign accept = step_valid && !hold;

  // The pipeline stops while held or idle. Its clock also runs during
  // reset, so the asynchronous reset acts at a clock edge in simulation
  // even without a reset edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!reset_n || (!hold && (step_valid || busy))),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ============================================================
  // Entry stage
  // ============================================================

  logic                 entry_valid;
  logic                 entry_first;
  logic [15:0]          entry_value;
  logic                 entry_judge;
  logic [8:0]           entry_bin;
  logic [TAG_BITS-1:0]  entry_tag;
  logic [REF_CELLS-1:0] entry_slot;
  logic [REF_CELLS-1:0] next_slot;
  logic [4:0]           entry_rank;
  logic [7:0]           entry_scale;
  logic [15:0]          entry_strong;
  logic                 parameter_clk;

  // Real-cell flags, one step ahead of the values
  logic [REF_CELLS-1:0] leading_real;
  logic [REF_CELLS-1:0] lagging_real;
  logic [4:0]           guard_real;
  logic [4:0]           real_count;
  logic                 leading_drop_real;
  logic                 lagging_drop_real;

  assign next_slot         = {entry_slot[REF_CELLS-2:0], entry_slot[REF_CELLS-1]};
  assign leading_drop_real = |(next_slot & leading_real);
  assign lagging_drop_real = |(next_slot & lagging_real);

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid  <= 1'b0;
      entry_slot   <= REF_CELLS'(1);
      leading_real <= '0;
      lagging_real <= '0;
      guard_real   <= '0;
      real_count   <= '0;
    end else begin
      entry_valid <= step_valid;
      if (step_valid) begin
        entry_slot <= next_slot;
        if (step_first) begin
          leading_real <= next_slot & {REF_CELLS{step_real}};
          lagging_real <= '0;
          guard_real   <= '0;
          real_count   <= 5'(step_real);
        end else begin
          leading_real <= (leading_real & ~next_slot) | (next_slot & {REF_CELLS{step_real}});
          lagging_real <= (lagging_real & ~next_slot) | (next_slot & {REF_CELLS{guard_real[4]}});
          guard_real   <= {guard_real[3:0], leading_drop_real};
          real_count   <= real_count
                        + 5'(step_real)
                        + 5'(guard_real[4])
                        - 5'(leading_drop_real)
                        - 5'(lagging_drop_real);
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    entry_first <= step_first;
    entry_value <= step_real ? step_data : 16'hFFFF;
    entry_judge <= cut_judge;
    entry_bin   <= cut_bin;
    entry_tag   <= step_tag;
  end

  // Shot parameters
  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (accept && step_first),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    entry_rank   <= shot_rank;
    entry_scale  <= shot_scale;
    entry_strong <= shot_strong;
  end

  // ============================================================
  // Compare stage
  // ============================================================

  logic                 compare_valid;
  logic                 compare_judge;
  logic [8:0]           compare_bin;
  logic [TAG_BITS-1:0]  compare_tag;
  logic [9:0]           compare_product;
  logic                 compare_left_real;
  logic                 compare_right_real;
  logic [7:0]           compare_scale;
  logic [15:0]          compare_strong;

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= entry_valid;
    end
  end

  // Parameters move with the steps, so two shots can share the pipeline
  always_ff @(posedge engine_clk) begin
    compare_judge      <= entry_judge;
    compare_bin        <= entry_bin;
    compare_tag        <= entry_tag;
    compare_product    <= 10'(entry_rank) * 10'(real_count);
    compare_left_real  <= guard_real[3];
    compare_right_real <= guard_real[1];
    compare_scale      <= entry_scale;
    compare_strong     <= entry_strong;
  end

  // ============================================================
  // Window stage
  // ============================================================

  logic [CELLS-1:0][15:0]          cell_value;
  logic [CELLS-1:0]                cell_empty;
  logic [CELLS-1:0][RANK_BITS-1:0] cell_rank;
  logic [15:0]                     cut_value;
  logic [15:0]                     left_value;
  logic [15:0]                     right_value;

  cfar_window #(
    .REF_CELLS (REF_CELLS)
  ) u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (entry_valid && !hold),
    .first        (entry_first),
    .slot         (entry_slot),
    .insert_value (entry_value),
    .staged       (compare_valid),
    .advance      (compare_valid && !hold),
    .cell_value   (cell_value),
    .cell_empty   (cell_empty),
    .cell_rank    (cell_rank),
    .cut_value    (cut_value),
    .left_value   (left_value),
    .right_value  (right_value)
  );

  // Order statistic k = ceil(q * n / 2R), kept as the rank k - 1 of the
  // cell to select. The division is a ladder of compares with the
  // multiples of 2R, which holds for q, n <= 2R.
  logic [CELLS:0]       product_above;
  logic [RANK_BITS-1:0] order_rank;

  always_comb begin
    order_rank = '0;
    for (int j = 0; j <= CELLS; j++) begin
      product_above[j] = compare_product > 10'(j * CELLS);
    end
    for (int j = 1; j < CELLS; j++) begin
      if (product_above[j] && !product_above[j+1]) begin
        order_rank = order_rank | RANK_BITS'(j);
      end
    end
  end

  logic                 window_valid;
  logic                 window_judge;
  logic [8:0]           window_bin;
  logic [TAG_BITS-1:0]  window_tag;
  logic                 window_order_valid;
  logic [RANK_BITS-1:0] window_order_rank;
  logic                 window_left_real;
  logic                 window_right_real;
  logic [7:0]           window_scale;
  logic [15:0]          window_strong;

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= compare_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    window_judge       <= compare_judge;
    window_bin         <= compare_bin;
    window_tag         <= compare_tag;
    window_order_valid <= product_above[0];
    window_order_rank  <= order_rank;
    window_left_real   <= compare_left_real;
    window_right_real  <= compare_right_real;
    window_scale       <= compare_scale;
    window_strong      <= compare_strong;
  end

  // ============================================================
  // Select stage
  // ============================================================

  logic [CELLS-1:0] hit;
  logic [15:0]      threshold;
  logic [15:0]      left_neighbour;
  logic [15:0]      right_neighbour;
  logic             local_strong;

  always_comb begin
    threshold = '0;
    for (int e = 0; e < CELLS; e++) begin
      hit[e]    = window_order_valid && cell_rank[e] == window_order_rank;
      threshold = threshold | (cell_value[e] & {16{hit[e]}});
    end
    threshold = threshold | {16{|(hit & cell_empty)}};
  end

  // Neighbours outside the shot count as 0
  assign left_neighbour  = window_left_real ? left_value : 16'h0000;
  assign right_neighbour = window_right_real ? right_value : 16'h0000;
  assign local_strong    = cut_value >= window_strong
                        && cut_value >= left_neighbour
                        && cut_value > right_neighbour;

  logic                select_valid;
  logic                select_judge;
  logic [8:0]          select_bin;
  logic [TAG_BITS-1:0] select_tag;
  logic [15:0]         select_amplitude;
  logic [15:0]         select_threshold;
  logic                select_strong;
  logic [7:0]          select_scale;

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= window_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    select_judge     <= window_judge && window_order_valid;
    select_bin       <= window_bin;
    select_tag       <= window_tag;
    select_amplitude <= cut_value;
    select_threshold <= threshold;
    select_strong    <= local_strong;
    select_scale     <= window_scale;
  end

  // ============================================================
  // Product stage
  // ============================================================

  logic                product_valid;
  logic                product_judge;
  logic [8:0]          product_bin;
  logic [TAG_BITS-1:0] product_tag;
  logic [15:0]         product_amplitude;
  logic                product_strong;
  logic [19:0]         product_low;
  logic [19:0]         product_high;

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  // Threshold product split by scale nibble
  always_ff @(posedge engine_clk) begin
    product_judge     <= select_judge;
    product_bin       <= select_bin;
    product_tag       <= select_tag;
    product_amplitude <= select_amplitude;
    product_strong    <= select_strong;
    product_low       <= select_threshold * select_scale[3:0];
    product_high      <= select_threshold * select_scale[7:4];
  end

  // ============================================================
  // Result stage
  // ============================================================

  logic [23:0] threshold_scaled;
  logic        exceeds;

  // Exact test 16 * x > scale * X
  assign threshold_scaled = 24'(product_low) + {product_high, 4'h0};
  assign exceeds          = {4'h0, product_amplitude, 4'h0} > threshold_scaled;

  always_ff @(posedge engine_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    result_detection <= product_judge && exceeds;
    result_candidate <= product_judge && exceeds && product_strong;
    result_bin       <= product_bin;
    result_amplitude <= product_amplitude;
    result_tag       <= product_tag;
  end

  assign busy = entry_valid || compare_valid || window_valid || select_valid || product_valid || result_valid;

  // ============================================================
  // Checks
  // ============================================================

  // The ranks form a permutation, so exactly one cell holds rank k-1
  assert property (@(posedge clk) disable iff (!reset_n)
    !(window_valid && window_judge && window_order_valid) || (hit != 0 && (hit & (hit - 1)) == 0));
  assert property (@(posedge clk) disable iff (!reset_n)
    !compare_valid || compare_product <= 10'(CELLS * CELLS));

endmodule
