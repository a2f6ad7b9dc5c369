// ==============================================================
// cfar_egress.sv  Reply FIFO, word merge and output stream
// ==============================================================

module cfar_egress #(
  parameter int REPLY_DEPTH = 8  // power of two
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  // Lane words
  input  logic [3:0]       word_valid,
  input  logic [3:0][28:0] word_data,
  input  logic [3:0]       word_old,
  output logic [3:0]       word_ready,

  // Replies from the ingress
  input  logic             reply_valid,
  input  logic [1:0]       reply_tag,
  input  logic [7:0]       reply_address,
  input  logic [15:0]      reply_data,
  output logic             reply_pop,

  // Output stream
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast
);

  localparam int POINTER_BITS = $clog2(REPLY_DEPTH);

  // ============================================================
  // Reply FIFO
  // ============================================================

  logic [25:0]             reply_storage [REPLY_DEPTH];
  logic [POINTER_BITS-1:0] reply_write_pointer;
  logic [POINTER_BITS-1:0] reply_read_pointer;
  logic [POINTER_BITS:0]   reply_count;
  logic                    reply_empty;
  logic                    reply_full;
  logic [25:0]             reply_head;
  logic                    storage_clk;

  assign reply_empty = reply_count == '0;
  assign reply_full  = reply_count == (POINTER_BITS+1)'(REPLY_DEPTH);
  assign reply_head  = reply_storage[reply_read_pointer];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_write_pointer <= '0;
      reply_read_pointer  <= '0;
      reply_count         <= '0;
    end else begin
      if (reply_valid) begin
        reply_write_pointer <= reply_write_pointer + 1'b1;
      end
      if (reply_pop) begin
        reply_read_pointer <= reply_read_pointer + 1'b1;
      end
      reply_count <= reply_count + (POINTER_BITS+1)'(reply_valid) - (POINTER_BITS+1)'(reply_pop);
    end
  end

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (reply_valid),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (reply_valid) begin
      reply_storage[reply_write_pointer] <= {reply_tag, reply_address, reply_data};
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(reply_valid && reply_full));
  assert property (@(posedge clk) disable iff (!reset_n) !(reply_pop && reply_empty));

  // ============================================================
  // Merge
  // ============================================================

  // Words of shots whose last beat is in go first, in round robin over
  // the lanes. The remaining lane words and the replies share a second
  // round robin that runs only when no such word waits.
  logic [3:0]  old_request;
  logic [4:0]  new_request;
  logic [3:0]  old_masked;
  logic [4:0]  new_masked;
  logic [3:0]  old_grant;
  logic [4:0]  new_choice;
  logic [4:0]  new_grant;
  logic [3:0]  old_mask;
  logic [4:0]  new_mask;
  logic        any_old;
  logic        any_request;
  logic        output_ready;
  logic        issue;
  logic [32:0] merged_word;

  // Each mask holds the sources after the last grant, which win first.
  // The lowest set bit is then found with one subtraction.
  function automatic logic [3:0] lowest4(input logic [3:0] value);
    return value & (~value + 4'd1);
  endfunction

  function automatic logic [4:0] lowest5(input logic [4:0] value);
    return value & (~value + 5'd1);
  endfunction

  assign old_request = word_valid & word_old;
  assign any_old     = |old_request;
  assign new_request = {!reply_empty, word_valid};
  assign old_masked  = old_request & old_mask;
  assign new_masked  = new_request & new_mask;
  assign old_grant   = (old_masked != '0) ? lowest4(old_masked) : lowest4(old_request);
  assign new_choice  = (new_masked != '0) ? lowest5(new_masked) : lowest5(new_request);
  assign new_grant   = any_old ? '0 : new_choice;

  assign any_request = any_old || new_request != '0;
  assign issue       = any_request && output_ready;
  assign word_ready  = (old_grant | new_grant[3:0]) & {4{output_ready}};
  assign reply_pop   = new_grant[4] && output_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      old_mask <= '0;
      new_mask <= '0;
    end else if (issue) begin
      if (any_old) begin
        old_mask <= ~(old_grant | (old_grant - 4'd1));
      end else begin
        new_mask <= ~(new_grant | (new_grant - 5'd1));
      end
    end
  end

  // Word format {tlast, type, channel or tag, payload}
  always_comb begin
    merged_word = {1'b1, 2'b10, reply_head[25:24], 4'b0000, reply_head[23:0]};
    for (int n = 0; n < 4; n++) begin
      if (old_grant[n] || new_grant[n]) begin
        merged_word = {word_data[n][28], 1'b0, word_data[n][28], 2'(n), word_data[n][27:0]};
      end
    end
  end

  // ============================================================
  // Output registers
  // ============================================================

  // The merge sits between the lanes and the output registers sit at the
  // east pins, about 1.5 mm apart, so the merged word takes one register
  // slice on the way.
  logic        merged_valid;
  logic        merged_ready;
  logic [32:0] merged_data;

  cfar_slice #(
    .WIDTH (33)
  ) u_merge (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (any_request),
    .in_data   (merged_word),
    .in_ready  (output_ready),
    .out_valid (merged_valid),
    .out_data  (merged_data),
    .out_ready (merged_ready)
  );

  logic output_last;

  cfar_slice #(
    .WIDTH (33)
  ) u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (merged_valid),
    .in_data   (merged_data),
    .in_ready  (merged_ready),
    .out_valid (m_axis_tvalid),
    .out_data  ({output_last, m_axis_tdata}),
    .out_ready (m_axis_tready)
  );

  // The slice's data registers have no reset, so tlast is qualified by
  // tvalid. It is then low from reset on instead of unknown until the
  // first word.
  assign m_axis_tlast = output_last && m_axis_tvalid;

  assert property (@(posedge clk) disable iff (!reset_n) (({old_grant, new_grant} & ({old_grant, new_grant} - 1'b1)) == '0));

endmodule
