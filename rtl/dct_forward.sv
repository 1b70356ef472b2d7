// Forward 8x8 integer DCT of the selected patches, rows then columns.
module dct_forward (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [27:0]  patches,        // patch of slots 1 to 7
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,
  output logic         buffer_done,
  output logic         slot_valid,
  output logic [2:0]   slot_index,
  output logic [7:0]   slot_x,
  output logic [11:0]  slot_y,
  output logic         slot_current,
  output logic         write_enable,
  output logic [4:0]   write_address,
  output logic [255:0] write_data,
  output logic         done
);

  `include "dct_arithmetic.svh"

  // corrections of the outputs
  function automatic int even_correction(input int m);
    return inverted_terms(even_coefficient(m, 0), even_coefficient(m, 1), even_coefficient(m, 2), even_coefficient(m, 3));
  endfunction

  function automatic int output_correction(input int v);
    if (v % 2 == 0) begin
      return even_correction(v / 2);
    end
    else begin
      return odd_correction(v / 2);
    end
  endfunction

  // SCHEDULE
  // Word w of the group is read in cycle 2w after start, its two rows enter the row
  // transform three and four cycles later, and word (slot, q) is written to the
  // coefficient buffer in cycle 20 + 8 slot + 2 q, always on the phase of cycle 0.
  // Stages added to either transform must keep the sum of both depths even.
  logic       running;
  logic [6:0] cycle;
  logic       datapath_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      cycle <= 7'd0;
    end
    else if (start) begin
      running <= 1'b1;
      cycle <= 7'd0;
    end
    else if (running) begin
      cycle <= cycle + 7'd1;
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running | reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // BUFFER READS
  logic [4:0] read_word;
  logic [2:0] read_slot;
  logic [3:0] read_patch;

  assign read_word = cycle[5:1];
  assign read_slot = read_word[4:2];
  assign read_patch = (read_slot == 3'd0) ? 4'd0 : patches[4*(read_slot - 3'd1) +: 4];
  assign read_enable = running & (cycle < 7'd64) & ~cycle[0];
  assign read_address = {read_patch, read_word[1:0]};

  logic       return_valid [3];
  logic [4:0] return_word [3];
  logic       second_valid;
  logic [4:0] second_word;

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
    return_word[0] <= read_word;
    return_word[1] <= return_word[0];
    return_word[2] <= return_word[1];
    second_word <= return_word[2];
  end

  assign buffer_done = second_valid & (second_word == 5'd31);

  // SLOT POSITIONS
  assign slot_valid = return_valid[2] & (return_word[2][1:0] == 2'd0);
  assign slot_index = return_word[2][4:2];
  assign slot_x = read_data[167:160];
  assign slot_y = read_data[179:168];
  assign slot_current = read_data[180];

  // ROW TRANSFORM
  logic        row_valid [4];
  logic [79:0] row_pixels;

  assign row_pixels = second_valid ? read_data[159:80] : read_data[79:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        row_valid[stage] <= 1'b0;
      end
    end
    else begin
      row_valid[0] <= return_valid[2] | second_valid;
      for (int stage = 1; stage < 4; stage++) begin
        row_valid[stage] <= row_valid[stage - 1];
      end
    end
  end

  logic signed [11:0] row_even [4];
  logic signed [11:0] row_odd [4];
  logic signed [12:0] row_even_sum [2];         // e0 + e3, e1 + e2
  logic signed [12:0] row_even_difference [2];  // e0 - e3, e1 - e2
  logic signed [18:0] row_times_89 [4];
  logic signed [18:0] row_times_75 [4];
  logic signed [18:0] row_times_50 [4];
  logic signed [18:0] row_times_18 [4];
  logic signed [13:0] row_flat [2];             // rows 0 and 4 over 64
  logic signed [19:0] row_rotate [4];           // rows 2 and 6
  logic signed [19:0] row_first [4];            // odd rows, inputs 0 and 1
  logic signed [19:0] row_second [4];           // odd rows, inputs 2 and 3
  logic signed [21:0] row_sum [8];
  logic signed [16:0] row_result [8];

  always_ff @(posedge datapath_clock) begin
    for (int j = 0; j < 4; j++) begin
      row_even[j] <= $signed({2'b00, row_pixels[10*j +: 10]}) + $signed({2'b00, row_pixels[10*(7-j) +: 10]});
      row_odd[j] <= $signed({2'b00, row_pixels[10*j +: 10]}) - $signed({2'b00, row_pixels[10*(7-j) +: 10]});
    end
  end

  // even butterfly and odd products
  always_ff @(posedge datapath_clock) begin
    for (int k = 0; k < 2; k++) begin
      row_even_sum[k] <= 13'(row_even[k]) + 13'(row_even[3 - k]);
      row_even_difference[k] <= 13'(row_even[k]) - 13'(row_even[3 - k]);
    end
    for (int j = 0; j < 4; j++) begin
      row_times_89[j] <= 19'(row_odd[j] * 89);
      row_times_75[j] <= 19'(row_odd[j] * 75);
      row_times_50[j] <= 19'(row_odd[j] * 50);
      row_times_18[j] <= 19'(row_odd[j] * 18);
    end
  end

  // even products and odd pairwise sums
  always_ff @(posedge datapath_clock) begin
    row_flat[0] <= 14'(row_even_sum[0]) + 14'(row_even_sum[1]);
    row_flat[1] <= 14'(row_even_sum[0]) - 14'(row_even_sum[1]);
    row_rotate[0] <= 20'(row_even_difference[0] * 83);
    row_rotate[1] <= 20'(row_even_difference[1] * 36);
    row_rotate[2] <= 20'(row_even_difference[0] * 36);
    row_rotate[3] <= 20'(row_even_difference[1] * 83);
    row_first[0] <= row_times_89[0] + row_times_75[1];
    row_second[0] <= row_times_50[2] + row_times_18[3];
    row_first[1] <= row_times_75[0] - row_times_18[1];
    row_second[1] <= row_times_89[2] + row_times_50[3];  // subtracted
    row_first[2] <= row_times_50[0] - row_times_89[1];
    row_second[2] <= row_times_18[2] + row_times_75[3];
    row_first[3] <= row_times_18[0] - row_times_50[1];
    row_second[3] <= row_times_75[2] - row_times_89[3];
  end

  always_comb begin
    row_sum[0] = row_flat[0] * 64 + 22'sd4;
    row_sum[4] = row_flat[1] * 64 + 22'sd4;
    row_sum[2] = row_rotate[0] + row_rotate[1] + 22'sd4;
    row_sum[6] = row_rotate[2] - row_rotate[3] + 22'sd4;
    row_sum[1] = row_first[0] + row_second[0] + 22'sd4;
    row_sum[3] = row_first[1] - row_second[1] + 22'sd4;
    row_sum[5] = row_first[2] + row_second[2] + 22'sd4;
    row_sum[7] = row_first[3] + row_second[3] + 22'sd4;
  end

  always_ff @(posedge datapath_clock) begin
    for (int u = 0; u < 8; u++) begin
      row_result[u] <= row_sum[u][19:3];
    end
  end

  // TRANSPOSE
  // One register array alternates between shifting up and shifting left, so a slot
  // enters as rows while the previous one leaves as columns.
  logic               transpose_clock;
  logic               transpose_shift;
  logic [6:0]         push_count;
  logic               direction;
  logic signed [16:0] matrix [8][8];
  logic signed [16:0] column_in [8];

  assign transpose_shift = row_valid[3] | (push_count >= 7'd64 && push_count < 7'd72);
  assign direction = push_count[3];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      push_count <= 7'd0;
    end
    else if (transpose_shift) begin
      push_count <= push_count + 7'd1;
    end
  end

  clock_gate u_transpose_gate (
    .clk         (clk),
    .enable      (transpose_shift | reset),
    .test_enable (scan_en),
    .gated_clk   (transpose_clock)
  );

  // The gate follows the shift, so the array needs no enable of its own.
  always_ff @(posedge transpose_clock) begin
    if (!direction) begin
      for (int r = 0; r < 7; r++) begin
        for (int c = 0; c < 8; c++) begin
          matrix[r][c] <= matrix[r + 1][c];
        end
      end
      for (int c = 0; c < 8; c++) begin
        matrix[7][c] <= row_result[c];
      end
    end
    else begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 7; c++) begin
          matrix[r][c] <= matrix[r][c + 1];
        end
        matrix[r][7] <= row_result[r];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      column_in[index] = direction ? matrix[index][0] : matrix[0][index];
    end
  end

  // COLUMN TRANSFORM
  logic       column_valid [4];
  logic [5:0] column_tag [4];  // slot and column

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        column_valid[stage] <= 1'b0;
      end
    end
    else begin
      column_valid[0] <= transpose_shift & (push_count >= 7'd8);
      for (int stage = 1; stage < 4; stage++) begin
        column_valid[stage] <= column_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_tag[0] <= push_count[5:0] - 6'd8;
    for (int stage = 1; stage < 4; stage++) begin
      column_tag[stage] <= column_tag[stage - 1];
    end
  end

  // The carry chain of each output is split at bit 13 over stages three and four.
  logic signed [17:0] column_even [4];
  logic signed [17:0] column_odd [4];
  logic [26:0]        column_sum_word [8];
  logic [26:0]        column_carry_word [8];
  logic [2:0]         column_low [8];           // carry out, bits 12 and 11
  logic [13:0]        column_high_sum [8];
  logic [13:0]        column_high_carry [8];
  logic signed [15:0] column_result [8];

  always_ff @(posedge datapath_clock) begin
    for (int i = 0; i < 4; i++) begin
      column_even[i] <= 18'(column_in[i]) + 18'(column_in[7 - i]);
      column_odd[i] <= 18'(column_in[i]) - 18'(column_in[7 - i]);
    end
  end

  // outputs as sum and carry words
  always_ff @(posedge datapath_clock) begin
    for (int m = 0; m < 4; m++) begin
      logic [511:0] even_terms;
      logic [511:0] odd_terms;
      logic [63:0] even_pair;
      logic [63:0] odd_pair;
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < 4; n++) begin
          even_terms[32*(4*i + n) +: 32] = term(32'(column_even[i]), even_coefficient(m, i), n);
          odd_terms[32*(4*i + n) +: 32] = term(32'(column_odd[i]), odd_coefficient(m, i), n);
        end
      end
      even_pair = carry_save(even_terms);
      odd_pair = carry_save(odd_terms);
      column_sum_word[2*m] <= even_pair[58:32];
      column_carry_word[2*m] <= even_pair[26:0];
      column_sum_word[2*m + 1] <= odd_pair[58:32];
      column_carry_word[2*m + 1] <= odd_pair[26:0];
    end
  end

  // low part
  always_ff @(posedge datapath_clock) begin
    for (int v = 0; v < 8; v++) begin
      logic [31:0] rounding;
      logic [31:0] sum_word;
      logic [31:0] carry_word;
      logic [13:0] low;
      rounding = 32'(1024 + output_correction(v));
      sum_word = sum3(32'(column_sum_word[v]), 32'(column_carry_word[v]), rounding);
      carry_word = carry3(32'(column_sum_word[v]), 32'(column_carry_word[v]), rounding);
      low = {1'b0, sum_word[12:0]} + {1'b0, carry_word[12:0]};
      column_low[v] <= {low[13], low[12:11]};
      column_high_sum[v] <= sum_word[26:13];
      column_high_carry[v] <= carry_word[26:13];
    end
  end

  // high part
  always_ff @(posedge datapath_clock) begin
    for (int v = 0; v < 8; v++) begin
      logic [13:0] high;
      high = column_high_sum[v] + column_high_carry[v] + 14'(column_low[v][2]);
      column_result[v] <= {high, column_low[v][1:0]};
    end
  end

  // COEFFICIENT WRITES
  // A word holds the even column in lanes 0 to 7 and the odd column in lanes 8 to 15.
  logic [127:0] even_column;
  logic [127:0] odd_column;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      odd_column[16*v +: 16] = column_result[v];
    end
  end

  logic even_clock;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((column_valid[3] & ~column_tag[3][0]) | reset),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_column <= odd_column;
  end

  assign write_enable = column_valid[3] & column_tag[3][0];
  assign write_address = {column_tag[3][5:3], column_tag[3][2:1]};
  assign write_data = {odd_column, even_column};
  assign done = write_enable & (column_tag[3] == 6'd63);

endmodule
