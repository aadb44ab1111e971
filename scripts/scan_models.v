// Scan simulation models

// Clock gate
// read_liberty leaves out integrated clock gates, so the latch is written here.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  // Open the gate while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Program SRAM stub
// Shift mode never reads a macro, so its outputs stay low.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 64'd0;
endmodule

// Descriptor SRAM stub
module fakeram7_64x28 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [27:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [27:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 28'd0;
endmodule
