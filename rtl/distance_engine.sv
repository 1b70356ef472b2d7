// Sum of squared differences between each candidate patch and the reference.
module distance_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [159:0] beat_data,
  input  logic [159:0] beat_reference,
  input  logic [3:0]   beat_patch,
  input  logic         beat_last,
  input  logic         beat_buffer,
  output logic         distance_valid,
  output logic [25:0]  distance,
  output logic [3:0]   distance_patch,
  output logic         distance_buffer
);

  // STAGE CONTROL
  // valid, last beat, buffer and patch travel beside the data
  logic       tag_valid [8];
  logic       tag_last [8];
  logic       tag_buffer [8];
  logic [3:0] tag_patch [8];
  logic       active;
  logic       data_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 8; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end
    else begin
      tag_valid[0] <= beat_valid;
      for (int stage = 1; stage < 8; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_last[0] <= beat_last;
    tag_buffer[0] <= beat_buffer;
    tag_patch[0] <= beat_patch;
    for (int stage = 1; stage < 8; stage++) begin
      tag_last[stage] <= tag_last[stage - 1];
      tag_buffer[stage] <= tag_buffer[stage - 1];
      tag_patch[stage] <= tag_patch[stage - 1];
    end
  end

  assign active = beat_valid | tag_valid[0] | tag_valid[1] | tag_valid[2] | tag_valid[3] | tag_valid[4] | tag_valid[5] | reset;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // ABSOLUTE DIFFERENCES
  logic signed [10:0] difference [16];
  logic [9:0]         magnitude [16];

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      difference[pixel] = $signed({1'b0, beat_data[10*pixel +: 10]}) - $signed({1'b0, beat_reference[10*pixel +: 10]});
    end
  end

  always_ff @(posedge data_clock) begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      magnitude[pixel] <= difference[pixel][10] ? 10'(-difference[pixel]) : difference[pixel][9:0];
    end
  end

  // SQUARES
  // The square is split on the upper and lower five bits and finished a cycle later.
  logic [14:0] product_high [16];
  logic [14:0] product_low [16];
  logic [19:0] square [16];

  always_ff @(posedge data_clock) begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      product_high[pixel] <= magnitude[pixel] * magnitude[pixel][9:5];
      product_low[pixel] <= magnitude[pixel] * magnitude[pixel][4:0];
    end
  end

  always_ff @(posedge data_clock) begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      square[pixel] <= {product_high[pixel], 5'd0} + {5'd0, product_low[pixel]};
    end
  end

  // ADDER TREE
  // One two-input add per level keeps each stage within the clock.
  logic [20:0] pair_sum [8];
  logic [21:0] quarter_sum [4];
  logic [22:0] half_sum [2];
  logic [23:0] beat_sum;

  always_ff @(posedge data_clock) begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_sum[pair] <= 21'(square[2*pair]) + 21'(square[2*pair+1]);
    end
  end

  always_ff @(posedge data_clock) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_sum[quarter] <= 22'(pair_sum[2*quarter]) + 22'(pair_sum[2*quarter+1]);
    end
  end

  always_ff @(posedge data_clock) begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] <= 23'(quarter_sum[2*half]) + 23'(quarter_sum[2*half+1]);
    end
  end

  always_ff @(posedge data_clock) begin
    beat_sum <= 24'(half_sum[0]) + 24'(half_sum[1]);
  end

  // PATCH ACCUMULATOR
  // Four beats of a patch arrive in order, the last one closes the sum.
  logic [25:0] accumulator;
  logic        first_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b1;
      accumulator <= 26'd0;
    end
    else if (tag_valid[6]) begin
      accumulator <= (first_beat ? 26'd0 : accumulator) + 26'(beat_sum);
      first_beat <= tag_last[6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      distance_valid <= 1'b0;
    end
    else begin
      distance_valid <= tag_valid[6] & tag_last[6];
    end
  end

  assign distance = accumulator;
  assign distance_patch = tag_patch[7];
  assign distance_buffer = tag_buffer[7];

endmodule
