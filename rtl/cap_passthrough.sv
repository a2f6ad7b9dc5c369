// ==============================================================
// cap_passthrough.sv  Two-stage waveform pass-through on clk_cap
// ==============================================================

module cap_passthrough (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic [7:0]   in_side,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [7:0]   out_side
);

  logic [127:0] stage1_data;
  logic         stage1_valid;
  logic [7:0]   stage1_side;
  logic [127:0] stage2_data;
  logic         stage2_valid;
  logic [7:0]   stage2_side;

  // Valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Data and sideband
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_side <= in_side;
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign out_data  = stage2_data;
  assign out_valid = stage2_valid;
  assign out_side  = stage2_side;

endmodule
