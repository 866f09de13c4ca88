// The ASAP7 clock-gate cell as a black box, for reader_equiv.ys.
module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
