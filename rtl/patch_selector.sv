// Sorted list of the seven candidates closest to the reference.
module patch_selector (
  input  logic        clk,
  input  logic        reset,
  input  logic        distance_valid,
  input  logic [25:0] distance,
  input  logic [3:0]  distance_patch,
  input  logic        distance_buffer,
  output logic        selection_valid,
  output logic        selection_buffer,
  output logic [27:0] selection_patches  // slots 1 to 7, four bits each
);

  // SORTED LIST
  logic        entry_valid [7];
  logic [25:0] entry_distance [7];
  logic [3:0]  entry_patch [7];

  // Candidates arrive in patch order, so a new entry goes behind every equal one.
  // The compares are registered and the list moves a cycle later. Distances come
  // at most every fourth cycle, so the list has settled before the next compare.
  logic        compare_valid;
  logic        compare_first;
  logic [25:0] compare_distance;
  logic [3:0]  compare_patch;
  logic        compare_buffer;
  logic        current_valid [7];
  logic        goes_before [7];
  logic        insert_here [7];
  logic        previous_valid [7];
  logic [25:0] previous_distance [7];
  logic [3:0]  previous_patch [7];

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (distance_valid) begin
      compare_first <= (distance_patch == 4'd1);
      compare_distance <= distance;
      compare_patch <= distance_patch;
      compare_buffer <= distance_buffer;
      for (int index = 0; index < 7; index++) begin
        goes_before[index] <= ~entry_valid[index] | (distance_patch == 4'd1) | (distance < entry_distance[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      current_valid[index] = entry_valid[index] & ~compare_first;
    end
    insert_here[0] = goes_before[0];
    previous_valid[0] = 1'b0;
    previous_distance[0] = entry_distance[0];
    previous_patch[0] = entry_patch[0];
    for (int index = 1; index < 7; index++) begin
      insert_here[index] = goes_before[index] & ~goes_before[index - 1];
      previous_valid[index] = current_valid[index - 1];
      previous_distance[index] = entry_distance[index - 1];
      previous_patch[index] = entry_patch[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 7; index++) begin
        entry_valid[index] <= 1'b0;
      end
    end
    else if (compare_valid) begin
      for (int index = 0; index < 7; index++) begin
        if (insert_here[index]) begin
          entry_valid[index] <= 1'b1;
        end
        else if (goes_before[index]) begin
          entry_valid[index] <= previous_valid[index];
        end
        else begin
          entry_valid[index] <= current_valid[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int index = 0; index < 7; index++) begin
        if (insert_here[index]) begin
          entry_distance[index] <= compare_distance;
          entry_patch[index] <= compare_patch;
        end
        else if (goes_before[index]) begin
          entry_distance[index] <= previous_distance[index];
          entry_patch[index] <= previous_patch[index];
        end
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      selection_valid <= 1'b0;
      selection_buffer <= 1'b0;
    end
    else begin
      selection_valid <= compare_valid & (compare_patch == 4'd15);
      if (compare_valid) begin
        selection_buffer <= compare_buffer;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      selection_patches[4*index +: 4] = entry_patch[index];
    end
  end

endmodule
