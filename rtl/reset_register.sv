// One register of a synchronized reset, built on a kit flop so that synthesis keeps every copy.
module reset_register (
  input  logic clk,
  input  logic released,  // high out of reset, from the synchronizer
  output logic reset
);

  // The flop's output is inverted, so it gives the active-high reset.
  DFFHQNx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (released),
    .QN  (reset)
  );

endmodule
