// Behavioural model of the ASAP7 integrated clock gate, for each ICG cell name in a netlist.

// The Liberty view gives this cell as a state table, which read_liberty cannot import.
`define ASAP7_CLOCK_GATE(name) \
module name (GCLK, CLK, ENA, SE); \
  output GCLK; \
  input CLK; \
  input ENA; \
  input SE; \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule
