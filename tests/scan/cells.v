// Models of the ASAP7 cells that the Liberty files give no function

// Clock gate. The enable latch is open while CLK is low, and SE opens the
// gate as ENA does.
`define ASAP7_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Taps, fillers and decaps, which have only supply pins
`define ASAP7_NO_LOGIC(name) \
module name (); \
endmodule
