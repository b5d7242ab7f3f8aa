// Behavioural model of the kit's 512x32 1rw1r macro for Icarus, which can't elaborate the kit's own model.
// Inputs are registered on the rising edge, writes and reads happen on the falling edge, and the read data
// is unknown from 1 ns after the rising edge until 3 ns after the falling edge, as in the kit's model.
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  integer    byte_index;

  // port 0 inputs
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    #1 dout0 <= 32'bx;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (csb0_reg === 1'b0 && web0_reg === 1'b0 && ^addr0_reg !== 1'bx) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
          if (wmask0_reg[byte_index] !== 1'b0)
            mem[addr0_reg][byte_index*8 +: 8] = wmask0_reg[byte_index] ? din0_reg[byte_index*8 +: 8] : 8'bx;
      end else begin
        // an unknown select, enable or address corrupts the whole array
        for (byte_index = 0; byte_index < 512; byte_index = byte_index + 1)
          mem[byte_index] = 32'bx;
      end
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #3 mem[addr0_reg];
  end

  // port 1 inputs
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    #1 dout1 <= 32'bx;
  end

  // port 1 read
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #3 mem[addr1_reg];
    else if (csb1_reg !== 1'b1)
      dout1 <= #3 32'bx;
  end

endmodule
