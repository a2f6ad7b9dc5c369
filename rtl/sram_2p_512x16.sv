// ==============================================================
// sram_2p_512x16.sv  Residual bank, write port B, read port A
// ==============================================================

module sram_2p_512x16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data
);

  // Pin registers
  // They have no asynchronous reset, so a reset edge near the clock edge
  // can never corrupt an address or data bit of a write in flight.
  logic        pin_read_enable;
  logic [8:0]  pin_read_address;
  logic        pin_write_enable;
  logic [8:0]  pin_write_address;
  logic [15:0] pin_write_data;
  logic [15:0] macro_read_data;

  always_ff @(posedge clk) begin
    pin_read_enable   <= read_enable && reset_n;
    pin_write_enable  <= write_enable && reset_n;
    pin_read_address  <= read_address;
    pin_write_address <= write_address;
    pin_write_data    <= write_data;
  end

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_read_enable),
    .A_WEN       (1'b0),
    .A_REN       (pin_read_enable),
    .A_ADDR      (pin_read_address),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (pin_write_enable),
    .B_WEN       (pin_write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (pin_write_address),
    .B_DIN       (pin_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h000),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // Read data register at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
