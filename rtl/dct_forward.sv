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
  logic signed [21:0] row_first [8];
  logic signed [21:0] row_second [8];
  logic signed [16:0] row_result [8];

  always_ff @(posedge datapath_clock) begin
    for (int j = 0; j < 4; j++) begin
      row_even[j] <= $signed({2'b00, row_pixels[10*j +: 10]}) + $signed({2'b00, row_pixels[10*(7-j) +: 10]});
      row_odd[j] <= $signed({2'b00, row_pixels[10*j +: 10]}) - $signed({2'b00, row_pixels[10*(7-j) +: 10]});
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_row
    localparam int C0 = coefficient(u, 0);
    localparam int C1 = coefficient(u, 1);
    localparam int C2 = coefficient(u, 2);
    localparam int C3 = coefficient(u, 3);
    logic signed [11:0] operand [4];
    logic signed [21:0] product [4];
    logic signed [21:0] sum;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        operand[j] = (u % 2 == 0) ? row_even[j] : row_odd[j];
      end
    end

    // products, then their pairwise sums
    always_ff @(posedge datapath_clock) begin
      product[0] <= 22'(operand[0] * C0);
      product[1] <= 22'(operand[1] * C1);
      product[2] <= 22'(operand[2] * C2);
      product[3] <= 22'(operand[3] * C3);
    end

    always_ff @(posedge datapath_clock) begin
      row_first[u] <= product[0] + product[1];
      row_second[u] <= product[2] + product[3];
    end

    assign sum = row_first[u] + row_second[u] + 22'sd4;

    always_ff @(posedge datapath_clock) begin
      row_result[u] <= sum[19:3];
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

  always_ff @(posedge transpose_clock) begin
    if (transpose_shift) begin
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

  logic signed [17:0] column_even [4];
  logic signed [17:0] column_odd [4];
  logic signed [27:0] column_first [8];
  logic signed [27:0] column_second [8];
  logic signed [15:0] column_result [8];

  always_ff @(posedge datapath_clock) begin
    for (int i = 0; i < 4; i++) begin
      column_even[i] <= 18'(column_in[i]) + 18'(column_in[7 - i]);
      column_odd[i] <= 18'(column_in[i]) - 18'(column_in[7 - i]);
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_column
    localparam int C0 = coefficient(v, 0);
    localparam int C1 = coefficient(v, 1);
    localparam int C2 = coefficient(v, 2);
    localparam int C3 = coefficient(v, 3);
    logic signed [17:0] operand [4];
    logic signed [27:0] product [4];
    logic signed [27:0] sum;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        operand[i] = (v % 2 == 0) ? column_even[i] : column_odd[i];
      end
    end

    // products, then their pairwise sums
    always_ff @(posedge datapath_clock) begin
      product[0] <= 28'(operand[0] * C0);
      product[1] <= 28'(operand[1] * C1);
      product[2] <= 28'(operand[2] * C2);
      product[3] <= 28'(operand[3] * C3);
    end

    always_ff @(posedge datapath_clock) begin
      column_first[v] <= product[0] + product[1];
      column_second[v] <= product[2] + product[3];
    end

    assign sum = column_first[v] + column_second[v] + 28'sd1024;

    always_ff @(posedge datapath_clock) begin
      column_result[v] <= sum[26:11];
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

  always_ff @(posedge datapath_clock) begin
    if (column_valid[3] && !column_tag[3][0]) begin
      even_column <= odd_column;
    end
  end

  assign write_enable = column_valid[3] & column_tag[3][0];
  assign write_address = {column_tag[3][5:3], column_tag[3][2:1]};
  assign write_data = {odd_column, even_column};
  assign done = write_enable & (column_tag[3] == 6'd63);

endmodule
