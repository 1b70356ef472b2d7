// Inverse 8x8 integer DCT of the filtered slots, columns then rows, as clamped estimates.
module dct_inverse #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               write_phase,   // writers use the coefficient buffers in this phase
  input  logic               start,
  output logic               read_enable,
  output logic [4:0]         read_address,
  input  logic [255:0]       read_data,
  output logic               estimate_valid,
  input  logic               estimate_ready,
  output logic [2:0]         estimate_slot,
  output logic [2:0]         estimate_row,
  output logic [2:0]         estimate_column,
  output logic [LANES*10-1:0] estimate_pixels,
  output logic               estimate_last,
  output logic               done
);

  logic running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
    end
    else if (done) begin
      running <= 1'b0;
    end
  end

  // TRANSPOSE BUFFER STATE
  // Slots take the three buffers in turn. The column side fills one buffer while
  // the row side empties another, and the third hides the fill latency.
  logic       buffer_filling [3];
  logic       buffer_full [3];
  logic       column_write [3];
  logic       row_shift [3];
  logic [2:0] written_columns [3];
  logic [3:0] row_slot;
  logic [2:0] row_index;
  logic [1:0] row_buffer;
  logic       row_issue;
  logic       advance;
  logic       half;

  // COLUMN READS
  logic [3:0] read_slot;
  logic [1:0] read_q;
  logic [1:0] read_buffer;
  assign read_enable = running & ~write_phase & (read_slot < 4'd8) & ((read_q != 2'd0) | (~buffer_filling[read_buffer] & ~buffer_full[read_buffer]));
  assign read_address = {read_slot[2:0], read_q};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_slot <= 4'd0;
      read_q <= 2'd0;
      read_buffer <= 2'd0;
    end
    else if (read_enable) begin
      read_q <= read_q + 2'd1;
      if (read_q == 2'd3) begin
        read_slot <= read_slot + 4'd1;
        read_buffer <= (read_buffer == 2'd2) ? 2'd0 : read_buffer + 2'd1;
      end
    end
  end

  logic       return_valid [3];
  logic [3:0] return_tag [3];  // buffer and q
  logic       second_valid;
  logic [3:0] second_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_valid[2] <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      return_valid[0] <= read_enable;
      return_valid[1] <= return_valid[0];
      return_valid[2] <= return_valid[1];
      second_valid <= return_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    return_tag[0] <= {read_buffer, read_q};
    return_tag[1] <= return_tag[0];
    return_tag[2] <= return_tag[1];
    second_tag <= return_tag[2];
  end

  // COLUMN TRANSFORM
  logic               column_valid [5];
  logic [4:0]         column_tag [5];  // buffer and column
  logic [127:0]       column_word;
  logic signed [15:0] column_in [8];

  assign column_word = second_valid ? read_data[255:128] : read_data[127:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++) begin
        column_valid[stage] <= 1'b0;
      end
    end
    else begin
      column_valid[0] <= return_valid[2] | second_valid;
      for (int stage = 1; stage < 5; stage++) begin
        column_valid[stage] <= column_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_tag[0] <= second_valid ? {second_tag, 1'b1} : {return_tag[2], 1'b0};
    for (int stage = 1; stage < 5; stage++) begin
      column_tag[stage] <= column_tag[stage - 1];
    end
  end

  logic column_clock;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (running | reset),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  // The column select gets its own stage ahead of the multipliers.
  always_ff @(posedge column_clock) begin
    for (int v = 0; v < 8; v++) begin
      column_in[v] <= column_word[16*v +: 16];
    end
  end

  // Even-odd decomposition: the odd inputs give the odd halves from 16 products,
  // the even inputs the even halves from four products and a butterfly.
  logic signed [16:0] column_flat_input [2];     // G0 + G4, G0 - G4
  logic signed [22:0] column_times_89 [4];       // inputs 1, 3, 5, 7
  logic signed [22:0] column_times_75 [4];
  logic signed [22:0] column_times_50 [4];
  logic signed [22:0] column_times_18 [4];
  logic signed [22:0] column_times_83 [2];       // inputs 2, 6
  logic signed [22:0] column_times_36 [2];
  logic signed [16:0] column_flat [2];
  logic signed [23:0] column_rotate [2];
  logic signed [23:0] column_odd_first [4];
  logic signed [23:0] column_odd_second [4];
  logic signed [23:0] column_even [4];
  logic signed [23:0] column_odd [4];
  logic signed [17:0] column_result [8];

  // products
  always_ff @(posedge column_clock) begin
    column_flat_input[0] <= 17'(column_in[0]) + 17'(column_in[4]);
    column_flat_input[1] <= 17'(column_in[0]) - 17'(column_in[4]);
    for (int k = 0; k < 4; k++) begin
      column_times_89[k] <= 23'(column_in[2*k + 1] * 89);
      column_times_75[k] <= 23'(column_in[2*k + 1] * 75);
      column_times_50[k] <= 23'(column_in[2*k + 1] * 50);
      column_times_18[k] <= 23'(column_in[2*k + 1] * 18);
    end
    for (int k = 0; k < 2; k++) begin
      column_times_83[k] <= 23'(column_in[4*k + 2] * 83);
      column_times_36[k] <= 23'(column_in[4*k + 2] * 36);
    end
  end

  // pairwise sums
  always_ff @(posedge column_clock) begin
    column_flat[0] <= column_flat_input[0];
    column_flat[1] <= column_flat_input[1];
    column_rotate[0] <= column_times_83[0] + column_times_36[1];
    column_rotate[1] <= column_times_36[0] - column_times_83[1];
    column_odd_first[0] <= column_times_89[0] + column_times_75[1];
    column_odd_second[0] <= column_times_50[2] + column_times_18[3];
    column_odd_first[1] <= column_times_75[0] - column_times_18[1];
    column_odd_second[1] <= column_times_89[2] + column_times_50[3];  // subtracted
    column_odd_first[2] <= column_times_50[0] - column_times_89[1];
    column_odd_second[2] <= column_times_18[2] + column_times_75[3];
    column_odd_first[3] <= column_times_18[0] - column_times_50[1];
    column_odd_second[3] <= column_times_75[2] - column_times_89[3];
  end

  // even and odd halves
  always_ff @(posedge column_clock) begin
    column_even[0] <= column_flat[0] * 64 + column_rotate[0] + 24'sd64;
    column_even[1] <= column_flat[1] * 64 + column_rotate[1] + 24'sd64;
    column_even[2] <= column_flat[1] * 64 - column_rotate[1] + 24'sd64;
    column_even[3] <= column_flat[0] * 64 - column_rotate[0] + 24'sd64;
    column_odd[0] <= column_odd_first[0] + column_odd_second[0];
    column_odd[1] <= column_odd_first[1] - column_odd_second[1];
    column_odd[2] <= column_odd_first[2] + column_odd_second[2];
    column_odd[3] <= column_odd_first[3] + column_odd_second[3];
  end

  for (genvar i = 0; i < 4; i++) begin : g_column
    logic signed [26:0] sum;
    logic signed [26:0] difference;

    assign sum = column_even[i] + column_odd[i];
    assign difference = column_even[i] - column_odd[i];

    always_ff @(posedge column_clock) begin
      column_result[i] <= sum[24:7];
      column_result[7 - i] <= difference[24:7];
    end
  end

  // TRANSPOSE BUFFERS
  // Every column of every buffer has its own gate, so that a column write or a row
  // shift loads it without an enable. The last row takes the column input on a
  // shift, because a shifted buffer is rewritten before it is read again.
  logic signed [17:0] matrix [3][8][8];

  for (genvar x = 0; x < 3; x++) begin : g_matrix
    for (genvar c = 0; c < 8; c++) begin : g_matrix_column
      logic               buffer_clock;
      logic signed [17:0] stored [8];

      clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      ((column_write[x] & (column_tag[4][2:0] == 3'(c))) | row_shift[x] | reset),
        .test_enable (scan_en),
        .gated_clk   (buffer_clock)
      );

      always_ff @(posedge buffer_clock) begin
        for (int i = 0; i < 7; i++) begin
          stored[i] <= column_write[x] ? column_result[i] : stored[i + 1];
        end
        stored[7] <= column_result[7];
      end

      for (genvar i = 0; i < 8; i++) begin : g_stored
        assign matrix[x][i][c] = stored[i];
      end
    end
  end

  for (genvar x = 0; x < 3; x++) begin : g_buffer
    assign column_write[x] = column_valid[4] & (column_tag[4][4:3] == 2'(x));

    always_ff @(posedge clk) begin
      if (reset || start) begin
        buffer_filling[x] <= 1'b0;
        buffer_full[x] <= 1'b0;
        written_columns[x] <= 3'd0;
      end
      else begin
        if (read_enable && read_buffer == 2'(x) && read_q == 2'd0) begin
          buffer_filling[x] <= 1'b1;
        end
        if (column_write[x]) begin
          written_columns[x] <= written_columns[x] + 3'd1;
          if (written_columns[x] == 3'd7) begin
            buffer_filling[x] <= 1'b0;
            buffer_full[x] <= 1'b1;
          end
        end
        if (row_shift[x] && row_index == 3'd7) begin
          buffer_full[x] <= 1'b0;
        end
      end
    end
  end

  // ROW SIDE
  // Every row register moves only when the estimate register can take a new row,
  // so back-pressure stops the row transform without losing data.
  logic       row_valid [5];
  logic [5:0] row_tag [5];  // slot and row

  assign advance = ~estimate_valid | (estimate_ready & ((LANES == 8) | half));
  assign row_issue = advance & running & (row_slot < 4'd8) & buffer_full[row_buffer];

  for (genvar x = 0; x < 3; x++) begin : g_row_shift
    assign row_shift[x] = row_issue & (row_buffer == 2'(x));
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      row_slot <= 4'd0;
      row_index <= 3'd0;
      row_buffer <= 2'd0;
    end
    else if (row_issue) begin
      row_index <= row_index + 3'd1;
      if (row_index == 3'd7) begin
        row_slot <= row_slot + 4'd1;
        row_buffer <= (row_buffer == 2'd2) ? 2'd0 : row_buffer + 2'd1;
      end
    end
  end

  logic signed [17:0] row_in [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++) begin
        row_valid[stage] <= 1'b0;
      end
      estimate_valid <= 1'b0;
      half <= 1'b0;
    end
    else begin
      if (advance) begin
        row_valid[0] <= row_issue;
        for (int stage = 1; stage < 5; stage++) begin
          row_valid[stage] <= row_valid[stage - 1];
        end
        estimate_valid <= row_valid[4];
        half <= 1'b0;
      end
      else if (estimate_valid && estimate_ready) begin
        half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++) begin
        row_tag[stage] <= 6'd0;
      end
      estimate_slot <= 3'd0;
      estimate_row <= 3'd0;
    end
    else if (advance) begin
      row_tag[0] <= {row_slot[2:0], row_index};
      for (int stage = 1; stage < 5; stage++) begin
        row_tag[stage] <= row_tag[stage - 1];
      end
      {estimate_slot, estimate_row} <= row_tag[4];
    end
  end

  // The gate follows advance, so the row registers need no enable of their own.
  logic row_clock;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((running & advance) | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  // The buffer select gets its own stage ahead of the multipliers.
  always_ff @(posedge row_clock) begin
    for (int u = 0; u < 8; u++) begin
      row_in[u] <= matrix[row_buffer][0][u];
    end
  end

  logic signed [18:0] row_flat_input [2];     // Q0 + Q4, Q0 - Q4
  logic signed [24:0] row_times_89 [4];       // inputs 1, 3, 5, 7
  logic signed [24:0] row_times_75 [4];
  logic signed [24:0] row_times_50 [4];
  logic signed [24:0] row_times_18 [4];
  logic signed [24:0] row_times_83 [2];       // inputs 2, 6
  logic signed [24:0] row_times_36 [2];
  logic signed [18:0] row_flat [2];
  logic signed [25:0] row_rotate [2];
  logic signed [25:0] row_odd_first [4];
  logic signed [25:0] row_odd_second [4];
  logic signed [25:0] row_even [4];
  logic signed [25:0] row_odd [4];
  logic signed [19:0] row_result [8];
  logic [9:0]         estimate [8];

  function automatic logic [9:0] clamp(input logic signed [19:0] shifted);
    if (shifted < 20'sd0) begin
      return 10'd0;
    end
    else if (shifted > 20'sd1023) begin
      return 10'd1023;
    end
    else begin
      return shifted[9:0];
    end
  endfunction

  // products
  always_ff @(posedge row_clock) begin
    row_flat_input[0] <= 19'(row_in[0]) + 19'(row_in[4]);
    row_flat_input[1] <= 19'(row_in[0]) - 19'(row_in[4]);
    for (int k = 0; k < 4; k++) begin
      row_times_89[k] <= 25'(row_in[2*k + 1] * 89);
      row_times_75[k] <= 25'(row_in[2*k + 1] * 75);
      row_times_50[k] <= 25'(row_in[2*k + 1] * 50);
      row_times_18[k] <= 25'(row_in[2*k + 1] * 18);
    end
    for (int k = 0; k < 2; k++) begin
      row_times_83[k] <= 25'(row_in[4*k + 2] * 83);
      row_times_36[k] <= 25'(row_in[4*k + 2] * 36);
    end
  end

  // pairwise sums
  always_ff @(posedge row_clock) begin
    row_flat[0] <= row_flat_input[0];
    row_flat[1] <= row_flat_input[1];
    row_rotate[0] <= row_times_83[0] + row_times_36[1];
    row_rotate[1] <= row_times_36[0] - row_times_83[1];
    row_odd_first[0] <= row_times_89[0] + row_times_75[1];
    row_odd_second[0] <= row_times_50[2] + row_times_18[3];
    row_odd_first[1] <= row_times_75[0] - row_times_18[1];
    row_odd_second[1] <= row_times_89[2] + row_times_50[3];  // subtracted
    row_odd_first[2] <= row_times_50[0] - row_times_89[1];
    row_odd_second[2] <= row_times_18[2] + row_times_75[3];
    row_odd_first[3] <= row_times_18[0] - row_times_50[1];
    row_odd_second[3] <= row_times_75[2] - row_times_89[3];
  end

  // even and odd halves
  always_ff @(posedge row_clock) begin
    row_even[0] <= row_flat[0] * 64 + row_rotate[0] + 26'sd256;
    row_even[1] <= row_flat[1] * 64 + row_rotate[1] + 26'sd256;
    row_even[2] <= row_flat[1] * 64 - row_rotate[1] + 26'sd256;
    row_even[3] <= row_flat[0] * 64 - row_rotate[0] + 26'sd256;
    row_odd[0] <= row_odd_first[0] + row_odd_second[0];
    row_odd[1] <= row_odd_first[1] - row_odd_second[1];
    row_odd[2] <= row_odd_first[2] + row_odd_second[2];
    row_odd[3] <= row_odd_first[3] + row_odd_second[3];
  end

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic signed [28:0] sum;
    logic signed [28:0] difference;

    assign sum = row_even[j] + row_odd[j];
    assign difference = row_even[j] - row_odd[j];

    always_ff @(posedge row_clock) begin
      row_result[j] <= sum[28:9];
      row_result[7 - j] <= difference[28:9];
    end

    always_ff @(posedge row_clock) begin
      estimate[j] <= clamp(row_result[j]);
      estimate[7 - j] <= clamp(row_result[7 - j]);
    end
  end

  // ESTIMATE BEAT
  logic [79:0] estimate_row_pixels;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      estimate_row_pixels[10*j +: 10] = estimate[j];
    end
  end

  if (LANES == 8) begin : g_eight
    assign estimate_pixels = estimate_row_pixels;
    assign estimate_column = 3'd0;
  end
  else begin : g_four
    assign estimate_pixels = half ? estimate_row_pixels[79:40] : estimate_row_pixels[39:0];
    assign estimate_column = half ? 3'd4 : 3'd0;
  end

  assign estimate_last = (estimate_slot == 3'd7) & (estimate_row == 3'd7) & ((LANES == 8) | half);
  assign done = estimate_valid & estimate_ready & estimate_last;

endmodule
