// Simulation model of the kit's sky130_sram_1kbyte_1rw1r_8x1024_8 macro, written for this project
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input          clk0;
  input          csb0;
  input          web0;
  input  [0:0]   wmask0;
  input  [9:0]   addr0;
  input  [7:0]   din0;
  output [7:0]   dout0;
  input          clk1;
  input          csb1;
  input  [9:0]   addr1;
  output [7:0]   dout1;

  reg [7:0] mem [0:1023];

  reg         csb0_q;
  reg         web0_q;
  reg [0:0]   wmask0_q;
  reg [9:0]   addr0_q;
  reg [7:0]   din0_q;
  reg [7:0]   dout0_q;
  reg         csb1_q;
  reg [9:0]   addr1_q;
  reg [7:0]   dout1_q;

  integer byte_index;

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  // input registers
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // array access after the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (byte_index = 0; byte_index < 1; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          mem[addr0_q][8*byte_index +: 8] <= din0_q[8*byte_index +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0_q <= mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1_q <= mem[addr1_q];
    end
  end

  // A write and a read of one word in the same cycle return undefined data
  // in silicon, while this model would return the old word. The check
  // ignores unknown inputs of the first cycles after power-up.
  always @(negedge clk0) begin
    assert ((!csb0_q && !web0_q && !csb1_q && addr0_q == addr1_q) !== 1'b1)
      else $error("%m: port 0 writes word %0d while port 1 reads it", addr0_q);
  end

endmodule
