// Turns an asynchronous active-low reset into a synchronous active-high reset for one clock domain.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset,
  output logic released  // high out of reset, straight from the last stage
);

  // ASAP7 has no scan flop with an asynchronous clear, so the reset input is
  // sampled as data and both assertion and release take two or three cycles.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  assign reset = ~stage[STAGES-1];
  assign released = stage[STAGES-1];

endmodule
