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

  // DCT MATRIX
  function automatic int coefficient(input int row, input int column);
    logic [63:0] packed_row;
    case (row)
      0: packed_row = {8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64};
      1: packed_row = {-8'sd89, -8'sd75, -8'sd50, -8'sd18, 8'sd18, 8'sd50, 8'sd75, 8'sd89};
      2: packed_row = {8'sd83, 8'sd36, -8'sd36, -8'sd83, -8'sd83, -8'sd36, 8'sd36, 8'sd83};
      3: packed_row = {-8'sd75, 8'sd18, 8'sd89, 8'sd50, -8'sd50, -8'sd89, -8'sd18, 8'sd75};
      4: packed_row = {8'sd64, -8'sd64, -8'sd64, 8'sd64, 8'sd64, -8'sd64, -8'sd64, 8'sd64};
      5: packed_row = {-8'sd50, 8'sd89, -8'sd18, -8'sd75, 8'sd75, 8'sd18, -8'sd89, 8'sd50};
      6: packed_row = {8'sd36, -8'sd83, 8'sd83, -8'sd36, -8'sd36, 8'sd83, -8'sd83, 8'sd36};
      default: packed_row = {-8'sd18, 8'sd50, -8'sd75, 8'sd89, -8'sd89, 8'sd75, -8'sd50, 8'sd18};
    endcase
    return int'($signed(packed_row[8*column +: 8]));
  endfunction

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

  logic signed [26:0] column_even_first [4];
  logic signed [26:0] column_even_second [4];
  logic signed [26:0] column_odd_first [4];
  logic signed [26:0] column_odd_second [4];
  logic signed [26:0] column_even [4];
  logic signed [26:0] column_odd [4];
  logic signed [17:0] column_result [8];

  for (genvar i = 0; i < 4; i++) begin : g_column
    localparam int E0 = coefficient(0, i);
    localparam int E2 = coefficient(2, i);
    localparam int E4 = coefficient(4, i);
    localparam int E6 = coefficient(6, i);
    localparam int O1 = coefficient(1, i);
    localparam int O3 = coefficient(3, i);
    localparam int O5 = coefficient(5, i);
    localparam int O7 = coefficient(7, i);
    logic signed [26:0] product [8];
    logic signed [26:0] sum;
    logic signed [26:0] difference;

    // products, then their pairwise sums
    always_ff @(posedge column_clock) begin
      product[0] <= 27'(column_in[0] * E0);
      product[1] <= 27'(column_in[1] * O1);
      product[2] <= 27'(column_in[2] * E2);
      product[3] <= 27'(column_in[3] * O3);
      product[4] <= 27'(column_in[4] * E4);
      product[5] <= 27'(column_in[5] * O5);
      product[6] <= 27'(column_in[6] * E6);
      product[7] <= 27'(column_in[7] * O7);
    end

    always_ff @(posedge column_clock) begin
      column_even_first[i] <= product[0] + product[2];
      column_even_second[i] <= product[4] + product[6];
      column_odd_first[i] <= product[1] + product[3];
      column_odd_second[i] <= product[5] + product[7];
    end

    always_ff @(posedge column_clock) begin
      column_even[i] <= column_even_first[i] + column_even_second[i] + 27'sd64;
      column_odd[i] <= column_odd_first[i] + column_odd_second[i];
    end

    assign sum = column_even[i] + column_odd[i];
    assign difference = column_even[i] - column_odd[i];

    always_ff @(posedge column_clock) begin
      column_result[i] <= sum[24:7];
      column_result[7 - i] <= difference[24:7];
    end
  end

  // TRANSPOSE BUFFERS
  logic signed [17:0] matrix [3][8][8];
  logic               matrix_clock;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (column_write[0] | column_write[1] | column_write[2] | row_shift[0] | row_shift[1] | row_shift[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (matrix_clock)
  );

  always_ff @(posedge matrix_clock) begin
    for (int x = 0; x < 3; x++) begin
      if (column_write[x]) begin
        for (int i = 0; i < 8; i++) begin
          matrix[x][i][column_tag[4][2:0]] <= column_result[i];
        end
      end
      else if (row_shift[x]) begin
        for (int i = 0; i < 7; i++) begin
          for (int j = 0; j < 8; j++) begin
            matrix[x][i][j] <= matrix[x][i + 1][j];
          end
        end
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

  logic row_clock;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((running & advance) | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  // The buffer select gets its own stage ahead of the multipliers.
  always_ff @(posedge row_clock) begin
    if (advance) begin
      for (int u = 0; u < 8; u++) begin
        row_in[u] <= matrix[row_buffer][0][u];
      end
    end
  end

  logic signed [28:0] row_even_first [4];
  logic signed [28:0] row_even_second [4];
  logic signed [28:0] row_odd_first [4];
  logic signed [28:0] row_odd_second [4];
  logic signed [28:0] row_even [4];
  logic signed [28:0] row_odd [4];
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

  for (genvar j = 0; j < 4; j++) begin : g_row
    localparam int E0 = coefficient(0, j);
    localparam int E2 = coefficient(2, j);
    localparam int E4 = coefficient(4, j);
    localparam int E6 = coefficient(6, j);
    localparam int O1 = coefficient(1, j);
    localparam int O3 = coefficient(3, j);
    localparam int O5 = coefficient(5, j);
    localparam int O7 = coefficient(7, j);
    logic signed [28:0] product [8];
    logic signed [28:0] sum;
    logic signed [28:0] difference;

    // products, then their pairwise sums
    always_ff @(posedge row_clock) begin
      if (advance) begin
        product[0] <= 29'(row_in[0] * E0);
        product[1] <= 29'(row_in[1] * O1);
        product[2] <= 29'(row_in[2] * E2);
        product[3] <= 29'(row_in[3] * O3);
        product[4] <= 29'(row_in[4] * E4);
        product[5] <= 29'(row_in[5] * O5);
        product[6] <= 29'(row_in[6] * E6);
        product[7] <= 29'(row_in[7] * O7);
      end
    end

    always_ff @(posedge row_clock) begin
      if (advance) begin
        row_even_first[j] <= product[0] + product[2];
        row_even_second[j] <= product[4] + product[6];
        row_odd_first[j] <= product[1] + product[3];
        row_odd_second[j] <= product[5] + product[7];
      end
    end

    always_ff @(posedge row_clock) begin
      if (advance) begin
        row_even[j] <= row_even_first[j] + row_even_second[j] + 29'sd256;
        row_odd[j] <= row_odd_first[j] + row_odd_second[j];
      end
    end

    assign sum = row_even[j] + row_odd[j];
    assign difference = row_even[j] - row_odd[j];

    always_ff @(posedge row_clock) begin
      if (advance) begin
        row_result[j] <= sum[28:9];
        row_result[7 - j] <= difference[28:9];
      end
    end

    always_ff @(posedge row_clock) begin
      if (advance) begin
        estimate[j] <= clamp(row_result[j]);
        estimate[7 - j] <= clamp(row_result[7 - j]);
      end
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
