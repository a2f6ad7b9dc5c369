// ==============================================================
// reset_sync.sv  Reset synchronizer with test bypass
// ==============================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  // The tester drives the reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage[STAGES-1];

endmodule
