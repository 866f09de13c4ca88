`timescale 1ns/1ps

// The flip-flop output changes 20 ps after the clock edge, so that registers behind clock gates
// or zero-delay clock buffers still sample the old value in a zero-delay netlist.

`define SCAN_FLOP(cell) \
module cell (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

// latch open while the clock is low
`define CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg enabled; \
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
