// ==============================================================
// cfar_slice.sv  Valid/ready register slice, full throughput
// ==============================================================

module cfar_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             in_take;

  // Ready comes from a register, so the downstream ready never reaches
  // the upstream logic in the same cycle. A word that arrives while the
  // main register stalls is parked in the skid register.
  assign in_ready  = !skid_valid;
  assign in_take   = in_valid && in_ready;
  assign main_load = !main_valid || out_ready;

  // Control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || in_take;
        skid_valid <= 1'b0;
      end else if (in_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_load && skid_valid) begin
      main_data <= skid_data;
    end else if (main_load && in_take) begin
      main_data <= in_data;
    end
    if (!main_load && in_take) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Checks
  assert property (@(posedge clk) disable iff (!reset_n) !skid_valid || main_valid);

endmodule
