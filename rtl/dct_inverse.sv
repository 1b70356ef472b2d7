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

  `include "dct_arithmetic.svh"

  // The inverse reads the tables by column. The odd table is symmetric, so only the
  // even correction needs a column version.
  function automatic int even_correction(input int j);
    return inverted_terms(even_coefficient(0, j), even_coefficient(1, j), even_coefficient(2, j), even_coefficient(3, j));
  endfunction

  // even half plus or minus odd half plus a constant, as a sum and a carry word
  function automatic logic [63:0] combine(input logic [31:0] even_sum, input logic [31:0] even_carry,
                                          input logic [31:0] odd_sum, input logic [31:0] odd_carry,
                                          input logic subtract, input logic [31:0] constant);
    logic [31:0] odd_first;
    logic [31:0] odd_second;
    logic [31:0] sum_word;
    logic [31:0] carry_word;
    logic [31:0] next_sum;
    logic [31:0] next_carry;
    odd_first = subtract ? ~odd_sum : odd_sum;
    odd_second = subtract ? ~odd_carry : odd_carry;
    sum_word = sum3(even_sum, even_carry, odd_first);
    carry_word = carry3(even_sum, even_carry, odd_first);
    next_sum = sum3(sum_word, carry_word, odd_second);
    next_carry = carry3(sum_word, carry_word, odd_second);
    return {sum3(next_sum, next_carry, constant), carry3(next_sum, next_carry, constant)};
  endfunction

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
  logic               column_valid [4];
  logic [4:0]         column_tag [4];  // buffer and column
  logic [127:0]       column_word;
  logic signed [15:0] column_in [8];

  assign column_word = second_valid ? read_data[255:128] : read_data[127:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        column_valid[stage] <= 1'b0;
      end
    end
    else begin
      column_valid[0] <= return_valid[2] | second_valid;
      for (int stage = 1; stage < 4; stage++) begin
        column_valid[stage] <= column_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_tag[0] <= second_valid ? {second_tag, 1'b1} : {return_tag[2], 1'b0};
    for (int stage = 1; stage < 4; stage++) begin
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

  // The column select gets its own stage ahead of the adder trees.
  always_ff @(posedge column_clock) begin
    for (int v = 0; v < 8; v++) begin
      column_in[v] <= column_word[16*v +: 16];
    end
  end

  // The even and odd halves are each kept as a sum word and a carry word, so the
  // products and their sums take no carry chain. The final carry chain is split at
  // bit 12 over two stages.
  logic [24:0]        column_even_sum [4];
  logic [24:0]        column_even_carry [4];
  logic [24:0]        column_odd_sum [4];
  logic [24:0]        column_odd_carry [4];
  logic [5:0]         column_low [8];           // carry out, bits 11 to 7
  logic [12:0]        column_high_sum [8];
  logic [12:0]        column_high_carry [8];
  logic signed [17:0] column_result [8];

  // halves
  always_ff @(posedge column_clock) begin
    for (int j = 0; j < 4; j++) begin
      logic [511:0] even_terms;
      logic [511:0] odd_terms;
      logic [63:0] even_pair;
      logic [63:0] odd_pair;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          even_terms[32*(4*k + n) +: 32] = term(32'(column_in[2*k]), even_coefficient(k, j), n);
          odd_terms[32*(4*k + n) +: 32] = term(32'(column_in[2*k + 1]), odd_coefficient(k, j), n);
        end
      end
      even_pair = carry_save(even_terms);
      odd_pair = carry_save(odd_terms);
      column_even_sum[j] <= even_pair[56:32];
      column_even_carry[j] <= even_pair[24:0];
      column_odd_sum[j] <= odd_pair[56:32];
      column_odd_carry[j] <= odd_pair[24:0];
    end
  end

  // outputs, low part
  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 8; i++) begin
      logic [63:0] pair;
      logic [12:0] low;
      if (i < 4) begin
        pair = combine(32'(column_even_sum[i]), 32'(column_even_carry[i]), 32'(column_odd_sum[i]), 32'(column_odd_carry[i]), 1'b0, 32'(64 + even_correction(i) + odd_correction(i)));
      end
      else begin
        pair = combine(32'(column_even_sum[7 - i]), 32'(column_even_carry[7 - i]), 32'(column_odd_sum[7 - i]), 32'(column_odd_carry[7 - i]), 1'b1, 32'(64 + even_correction(7 - i) - odd_correction(7 - i) + 2));
      end
      low = {1'b0, pair[43:32]} + {1'b0, pair[11:0]};
      column_low[i] <= {low[12], low[11:7]};
      column_high_sum[i] <= pair[56:44];
      column_high_carry[i] <= pair[24:12];
    end
  end

  // outputs, high part
  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 8; i++) begin
      logic [12:0] high;
      high = column_high_sum[i] + column_high_carry[i] + 13'(column_low[i][5]);
      column_result[i] <= {high, column_low[i][4:0]};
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
        .enable      ((column_write[x] & (column_tag[3][2:0] == 3'(c))) | row_shift[x] | reset),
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
    assign column_write[x] = column_valid[3] & (column_tag[3][4:3] == 2'(x));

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
  logic       row_valid [4];
  logic [5:0] row_tag [4];  // slot and row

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
      for (int stage = 0; stage < 4; stage++) begin
        row_valid[stage] <= 1'b0;
      end
      estimate_valid <= 1'b0;
      half <= 1'b0;
    end
    else begin
      if (advance) begin
        row_valid[0] <= row_issue;
        for (int stage = 1; stage < 4; stage++) begin
          row_valid[stage] <= row_valid[stage - 1];
        end
        estimate_valid <= row_valid[3];
        half <= 1'b0;
      end
      else if (estimate_valid && estimate_ready) begin
        half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        row_tag[stage] <= 6'd0;
      end
      estimate_slot <= 3'd0;
      estimate_row <= 3'd0;
    end
    else if (advance) begin
      row_tag[0] <= {row_slot[2:0], row_index};
      for (int stage = 1; stage < 4; stage++) begin
        row_tag[stage] <= row_tag[stage - 1];
      end
      {estimate_slot, estimate_row} <= row_tag[3];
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

  // The buffer select gets its own stage ahead of the adder trees.
  always_ff @(posedge row_clock) begin
    for (int u = 0; u < 8; u++) begin
      row_in[u] <= matrix[row_buffer][0][u];
    end
  end

  // Same arithmetic as the columns, with the final carry chain split at bit 13.
  logic [26:0]        row_even_sum [4];
  logic [26:0]        row_even_carry [4];
  logic [26:0]        row_odd_sum [4];
  logic [26:0]        row_odd_carry [4];
  logic [4:0]         row_low [8];              // carry out, bits 12 to 9
  logic [13:0]        row_high_sum [8];
  logic [13:0]        row_high_carry [8];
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

  // halves
  always_ff @(posedge row_clock) begin
    for (int j = 0; j < 4; j++) begin
      logic [511:0] even_terms;
      logic [511:0] odd_terms;
      logic [63:0] even_pair;
      logic [63:0] odd_pair;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          even_terms[32*(4*k + n) +: 32] = term(32'(row_in[2*k]), even_coefficient(k, j), n);
          odd_terms[32*(4*k + n) +: 32] = term(32'(row_in[2*k + 1]), odd_coefficient(k, j), n);
        end
      end
      even_pair = carry_save(even_terms);
      odd_pair = carry_save(odd_terms);
      row_even_sum[j] <= even_pair[58:32];
      row_even_carry[j] <= even_pair[26:0];
      row_odd_sum[j] <= odd_pair[58:32];
      row_odd_carry[j] <= odd_pair[26:0];
    end
  end

  // outputs, low part
  always_ff @(posedge row_clock) begin
    for (int j = 0; j < 8; j++) begin
      logic [63:0] pair;
      logic [13:0] low;
      if (j < 4) begin
        pair = combine(32'(row_even_sum[j]), 32'(row_even_carry[j]), 32'(row_odd_sum[j]), 32'(row_odd_carry[j]), 1'b0, 32'(256 + even_correction(j) + odd_correction(j)));
      end
      else begin
        pair = combine(32'(row_even_sum[7 - j]), 32'(row_even_carry[7 - j]), 32'(row_odd_sum[7 - j]), 32'(row_odd_carry[7 - j]), 1'b1, 32'(256 + even_correction(7 - j) - odd_correction(7 - j) + 2));
      end
      low = {1'b0, pair[44:32]} + {1'b0, pair[12:0]};
      row_low[j] <= {low[13], low[12:9]};
      row_high_sum[j] <= pair[58:45];
      row_high_carry[j] <= pair[26:13];
    end
  end

  // outputs, high part, then clamp
  always_ff @(posedge row_clock) begin
    for (int j = 0; j < 8; j++) begin
      logic [13:0] high;
      high = row_high_sum[j] + row_high_carry[j] + 14'(row_low[j][4]);
      row_result[j] <= 20'($signed({high, row_low[j][3:0]}));
    end
  end

  always_ff @(posedge row_clock) begin
    for (int j = 0; j < 8; j++) begin
      estimate[j] <= clamp(row_result[j]);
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
