// ==============================================================
// sram_1p_256x16.sv  Envelope table, single port
// ==============================================================

module sram_1p_256x16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // Pin registers
  // They have no asynchronous reset, so a reset edge near the clock edge
  // can never corrupt an address or data bit of a write in flight.
  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_address;
  logic [15:0] pin_write_data;
  logic [15:0] macro_read_data;

  always_ff @(posedge clk) begin
    pin_enable     <= enable && reset_n;
    pin_write      <= enable && write && reset_n;
    pin_read       <= enable && !write && reset_n;
    pin_address    <= address;
    pin_write_data <= write_data;
  end

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_address),
    .A_DIN       (pin_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000)
  );

  // Read data register at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
