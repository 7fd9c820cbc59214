// Behavioural model of sky130_sram_1kbyte_1rw1r_32x256_8
//
// Inputs are registered at the rising edge; the array is written and read
// after the falling edge, as in the macro. A read of the address that port 0
// writes in the same cycle returns X, since the macro does not define it.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input clk0,
    input csb0,
    input web0,
    input [3:0] wmask0,
    input [7:0] addr0,
    input [31:0] din0,
    output reg [31:0] dout0,
    input clk1,
    input csb1,
    input [7:0] addr1,
    output reg [31:0] dout1
);

  reg [31:0] mem [0:255];
  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [7:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [7:0] addr1_reg;
  integer byte_index;

  // register port 0
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // register port 1
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write and read port 0 after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  // read port 1 after the falling edge
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= 32'bx;
      end else begin
        dout1 <= mem[addr1_reg];
      end
    end
  end

endmodule
