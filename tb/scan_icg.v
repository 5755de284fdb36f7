// Clock gate models for the scan shift simulation

// Latch the enable while the clock is low and gate the clock with it
// The liberty describes this cell as an integrated clock gate with a state table, which read_liberty leaves out.
`define SCAN_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_ICG(ICGx1_ASAP7_75t_L)
`SCAN_ICG(ICGx1_ASAP7_75t_R)
`SCAN_ICG(ICGx1_ASAP7_75t_SL)

`undef SCAN_ICG
