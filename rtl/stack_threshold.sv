// Haar transform along the stack, hard threshold, survivor count and inverse Haar.
module stack_threshold (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_phase,   // writers use the coefficient buffers in this phase
  input  logic         start,
  input  logic [9:0]   sigma,
  input  logic [7:0]   lambda,
  output logic         read_enable,
  output logic [4:0]   read_address,
  input  logic [255:0] read_data,
  output logic         write_enable,
  output logic [4:0]   write_address,
  output logic [255:0] write_data,
  output logic [9:0]   survivors,
  output logic         done
);

  localparam int DEPTH = 8;
  localparam int SHIFTS = 8 + DEPTH;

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

  // THRESHOLDS
  logic        threshold_clock;
  logic [2:0]  threshold_step;
  logic [9:0]  sigma_register;
  logic [7:0]  lambda_register;
  logic [17:0] product;
  logic [14:0] threshold_base;
  logic signed [19:0] threshold_first;
  logic signed [19:0] threshold_second;
  logic signed [19:0] threshold_third;
  logic signed [19:0] negative_first;
  logic signed [19:0] negative_second;
  logic signed [19:0] negative_third;

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_step <= 3'd0;
    end
    else if (start) begin
      threshold_step <= 3'd1;
    end
    else if (threshold_step != 3'd0) begin
      threshold_step <= threshold_step + 3'd1;
    end
  end

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (start | (threshold_step != 3'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  assign threshold_base = product[17:3];

  always_ff @(posedge threshold_clock) begin
    if (start) begin
      sigma_register <= sigma;
      lambda_register <= lambda;
    end
    if (threshold_step == 3'd1) begin
      product <= sigma_register * lambda_register;
    end
    if (threshold_step == 3'd2) begin
      threshold_first <= 20'((24'(threshold_base) * 24'd23) >> 4);
      threshold_second <= 20'((24'(threshold_base) * 24'd32) >> 4);
      threshold_third <= 20'((24'(threshold_base) * 24'd45) >> 4);
    end
    if (threshold_step == 3'd3) begin
      negative_first <= -threshold_first;
      negative_second <= -threshold_second;
      negative_third <= -threshold_third;
    end
  end

  // REGISTER BLOCKS
  // Two blocks of eight words take coefficient groups q in turn. A block is loaded
  // word by word, shifted two lanes a cycle through the Haar pipelines and back in at
  // lanes 14 and 15, and written out word by word.
  logic [255:0] block [2][8];
  logic         block_load [2];
  logic         shifting [2];
  logic [4:0]   shift_count [2];
  logic         block_full [2];
  logic [3:0]   arrivals [2];
  logic         processed [2];
  logic [3:0]   fill_allowed [2];
  logic         draining [2];
  logic [3:0]   drain_slot [2];

  logic [127:0] result [2];  // Haar pipeline outputs, eight slots of 16 bits each

  // READS
  logic [2:0] read_q;
  logic [2:0] read_slot;
  logic       read_block;

  assign read_block = read_q[0];
  assign read_enable = running & ~write_phase & (read_q < 3'd4) & (fill_allowed[read_block] > {1'b0, read_slot});
  assign read_address = {read_slot, read_q[1:0]};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_q <= 3'd0;
      read_slot <= 3'd0;
    end
    else if (read_enable) begin
      read_slot <= read_slot + 3'd1;
      if (read_slot == 3'd7) begin
        read_q <= read_q + 3'd1;
      end
    end
  end

  logic       return_valid [3];
  logic [3:0] return_tag [3];  // block and slot

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        return_valid[stage] <= 1'b0;
      end
    end
    else begin
      return_valid[0] <= read_enable;
      return_valid[1] <= return_valid[0];
      return_valid[2] <= return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_tag[0] <= {read_block, read_slot};
    return_tag[1] <= return_tag[0];
    return_tag[2] <= return_tag[1];
  end

  // PROCESSING ORDER
  logic [2:0] process_q;
  logic       process_block;
  logic       unit_free;
  logic       process_start;
  logic [2:0] drain_q;
  logic       drain_block;
  logic       drain_write;

  assign process_block = process_q[0];
  assign unit_free = ~((shifting[0] & (shift_count[0] < 5'd8)) | (shifting[1] & (shift_count[1] < 5'd8)));
  assign process_start = running & (process_q < 3'd4) & block_full[process_block] & unit_free;

  assign drain_block = drain_q[0];
  assign drain_write = running & write_phase & draining[drain_block];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      process_q <= 3'd0;
      drain_q <= 3'd0;
    end
    else begin
      if (process_start) begin
        process_q <= process_q + 3'd1;
      end
      if (drain_write && drain_slot[drain_block] == 4'd7) begin
        drain_q <= drain_q + 3'd1;
      end
    end
  end

  // BLOCK CONTROL
  for (genvar x = 0; x < 2; x++) begin : g_block_control
    logic arrival;
    logic last_read;

    assign arrival = return_valid[2] & (return_tag[2][3] == x);
    assign last_read = read_enable & (read_block == x) & (read_slot == 3'd7);

    always_ff @(posedge clk) begin
      if (reset || start) begin
        shifting[x] <= 1'b0;
        shift_count[x] <= 5'd0;
        block_full[x] <= 1'b0;
        arrivals[x] <= 4'd0;
        processed[x] <= 1'b0;
        fill_allowed[x] <= 4'd8;
        draining[x] <= 1'b0;
        drain_slot[x] <= 4'd0;
      end
      else begin
        if (arrival) begin
          if (arrivals[x] == 4'd7) begin
            arrivals[x] <= 4'd0;
            block_full[x] <= 1'b1;
          end
          else begin
            arrivals[x] <= arrivals[x] + 4'd1;
          end
        end

        if (process_start && process_block == x) begin
          block_full[x] <= 1'b0;
          shifting[x] <= 1'b1;
          shift_count[x] <= 5'd0;
        end
        else if (shifting[x]) begin
          shift_count[x] <= shift_count[x] + 5'd1;
          if (shift_count[x] == 5'(SHIFTS - 1)) begin
            shifting[x] <= 1'b0;
            processed[x] <= 1'b1;
          end
        end

        if (processed[x] && !draining[x] && drain_block == x && drain_q < 3'd4) begin
          processed[x] <= 1'b0;
          draining[x] <= 1'b1;
          drain_slot[x] <= 4'd0;
        end
        else if (drain_write && drain_block == x) begin
          drain_slot[x] <= drain_slot[x] + 4'd1;
          if (drain_slot[x] == 4'd7) begin
            draining[x] <= 1'b0;
          end
        end

        if (last_read) begin
          fill_allowed[x] <= 4'd0;
        end
        else if (drain_write && drain_block == x) begin
          fill_allowed[x] <= fill_allowed[x] + 4'd1;
        end
      end
    end

    assign block_load[x] = arrival;
  end

  // BLOCK DATA
  logic block_clock;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load[0] | block_load[1] | shifting[0] | shifting[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 8; s++) begin
        if (block_load[x] && return_tag[2][2:0] == 3'(s)) begin
          block[x][s] <= read_data;
        end
        else if (shifting[x]) begin
          block[x][s] <= {result[1][16*s +: 16], result[0][16*s +: 16], block[x][s][255:32]};
        end
      end
    end
  end

  // WRITES
  // The word select fans out to all 4,096 block bits and C1 sits across the die, so
  // a write leaves two cycles after its drain slot, still in the write phase: the
  // first cycle registers a one-hot select, the second the selected word.
  logic         drain_last;
  logic         pick_valid;
  logic [15:0]  pick;
  logic [4:0]   pick_address;
  logic         pick_last;
  logic         word_valid;
  logic [4:0]   word_address;
  logic         word_last;
  logic [255:0] drain_word;
  logic         word_clock;

  assign drain_last = drain_write & (drain_q == 3'd3) & (drain_slot[drain_block] == 4'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
    else begin
      pick_valid <= drain_write;
      pick_last <= drain_last;
      word_valid <= pick_valid;
      word_last <= pick_last;
    end
  end

  always_ff @(posedge clk) begin
    pick <= 16'(drain_write) << {drain_block, drain_slot[drain_block][2:0]};
    pick_address <= {drain_slot[drain_block][2:0], drain_q[1:0]};
    word_address <= pick_address;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pick_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    logic [255:0] selected;
    selected = '0;
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 8; s++) begin
        selected = selected | ({256{pick[8*x + s]}} & block[x][s]);
      end
    end
    drain_word <= selected;
  end

  assign write_enable = word_valid;
  assign write_address = word_address;
  assign write_data = drain_word;
  assign done = word_last;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    else begin
      return value[15:0];
    end
  endfunction

  // HAAR PIPELINE
  // Two positions a cycle, lanes 0 and 1 of the block being processed.
  logic       stage_valid [DEPTH];
  logic       input_valid;
  logic       input_block;
  logic [3:0] unit_count [2];

  assign input_valid = (shifting[0] & (shift_count[0] < 5'd8)) | (shifting[1] & (shift_count[1] < 5'd8));
  assign input_block = shifting[1] & (shift_count[1] < 5'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end
    else begin
      stage_valid[0] <= input_valid;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  logic haar_clock;

  clock_gate u_haar_gate (
    .clk         (clk),
    .enable      (running | reset),
    .test_enable (scan_en),
    .gated_clk   (haar_clock)
  );

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic signed [15:0] h [8];

    // The block select gets its own stage ahead of the adders.
    always_ff @(posedge haar_clock) begin
      for (int s = 0; s < 8; s++) begin
        h[s] <= block[input_block][s][16*unit +: 16];
      end
    end

    // level one and two
    logic signed [16:0] a [4];
    logic signed [16:0] first_d1 [4];
    logic signed [17:0] first_b [2];
    logic signed [17:0] first_d2 [2];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        a[k] = 17'(h[2*k]) + 17'(h[2*k+1]);
      end
    end

    always_ff @(posedge haar_clock) begin
      for (int k = 0; k < 4; k++) begin
        first_d1[k] <= 17'(h[2*k]) - 17'(h[2*k+1]);
      end
      for (int k = 0; k < 2; k++) begin
        first_b[k] <= 18'(a[2*k]) + 18'(a[2*k+1]);
        first_d2[k] <= 18'(a[2*k]) - 18'(a[2*k+1]);
      end
    end

    // level three, threshold of d1 and d2
    logic signed [18:0] second_c;
    logic signed [18:0] second_d3;
    logic signed [16:0] second_d1 [4];
    logic signed [17:0] second_d2 [2];
    logic [5:0]         second_keep;
    logic               keep_d1 [4];
    logic               keep_d2 [2];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        keep_d1[k] = (20'(first_d1[k]) >= threshold_first) | (20'(first_d1[k]) <= negative_first);
      end
      for (int k = 0; k < 2; k++) begin
        keep_d2[k] = (20'(first_d2[k]) >= threshold_second) | (20'(first_d2[k]) <= negative_second);
      end
    end

    always_ff @(posedge haar_clock) begin
      second_c <= 19'(first_b[0]) + 19'(first_b[1]);
      second_d3 <= 19'(first_b[0]) - 19'(first_b[1]);
      for (int k = 0; k < 4; k++) begin
        second_d1[k] <= keep_d1[k] ? first_d1[k] : 17'sd0;
      end
      for (int k = 0; k < 2; k++) begin
        second_d2[k] <= keep_d2[k] ? first_d2[k] : 18'sd0;
      end
      second_keep <= {keep_d2[1], keep_d2[0], keep_d1[3], keep_d1[2], keep_d1[1], keep_d1[0]};
    end

    // threshold of c and d3
    logic               keep_c;
    logic               keep_d3;
    logic signed [18:0] kept_c;
    logic signed [18:0] kept_d3;
    logic signed [16:0] kept_d1 [4];
    logic signed [17:0] kept_d2 [2];
    logic [2:0]         kept_count;
    logic               kept_flag_c;
    logic               kept_flag_d3;

    assign keep_c = (20'(second_c) >= threshold_third) | (20'(second_c) <= negative_third);
    assign keep_d3 = (20'(second_d3) >= threshold_third) | (20'(second_d3) <= negative_third);

    always_ff @(posedge haar_clock) begin
      kept_c <= keep_c ? second_c : 19'sd0;
      kept_d3 <= keep_d3 ? second_d3 : 19'sd0;
      for (int k = 0; k < 4; k++) begin
        kept_d1[k] <= second_d1[k];
      end
      for (int k = 0; k < 2; k++) begin
        kept_d2[k] <= second_d2[k];
      end
      kept_count <= 3'(second_keep[0]) + 3'(second_keep[1]) + 3'(second_keep[2]) + 3'(second_keep[3]) + 3'(second_keep[4]) + 3'(second_keep[5]);
      kept_flag_c <= keep_c;
      kept_flag_d3 <= keep_d3;
    end

    // inverse level three
    logic signed [19:0] third_sum;
    logic signed [19:0] third_difference;
    logic signed [18:0] third_b [2];
    logic signed [16:0] third_d1 [4];
    logic signed [17:0] third_d2 [2];
    logic [3:0]         third_count;

    assign third_sum = 20'(kept_c) + 20'(kept_d3);
    assign third_difference = 20'(kept_c) - 20'(kept_d3);

    always_ff @(posedge haar_clock) begin
      third_b[0] <= third_sum[19:1];
      third_b[1] <= third_difference[19:1];
      for (int k = 0; k < 4; k++) begin
        third_d1[k] <= kept_d1[k];
      end
      for (int k = 0; k < 2; k++) begin
        third_d2[k] <= kept_d2[k];
      end
      third_count <= 4'(kept_count) + 4'(kept_flag_c) + 4'(kept_flag_d3);
    end

    // inverse level two
    logic signed [19:0] level_two_sum [2];
    logic signed [19:0] level_two_difference [2];
    logic signed [18:0] fourth_a [4];
    logic signed [16:0] fourth_d1 [4];

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        level_two_sum[k] = 20'(third_b[k]) + 20'(third_d2[k]);
        level_two_difference[k] = 20'(third_b[k]) - 20'(third_d2[k]);
      end
    end

    always_ff @(posedge haar_clock) begin
      for (int k = 0; k < 2; k++) begin
        fourth_a[2*k] <= level_two_sum[k][19:1];
        fourth_a[2*k+1] <= level_two_difference[k][19:1];
      end
      for (int k = 0; k < 4; k++) begin
        fourth_d1[k] <= third_d1[k];
      end
    end

    // inverse level one and saturation
    logic signed [19:0] level_one_sum [4];
    logic signed [19:0] level_one_difference [4];
    logic signed [18:0] half_sum [4];
    logic signed [18:0] half_difference [4];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        level_one_sum[k] = 20'(fourth_a[k]) + 20'(fourth_d1[k]);
        level_one_difference[k] = 20'(fourth_a[k]) - 20'(fourth_d1[k]);
      end
    end

    always_ff @(posedge haar_clock) begin
      for (int k = 0; k < 4; k++) begin
        half_sum[k] <= level_one_sum[k][19:1];
        half_difference[k] <= level_one_difference[k][19:1];
      end
    end

    always_ff @(posedge haar_clock) begin
      for (int k = 0; k < 4; k++) begin
        result[unit][32*k +: 16] <= saturate(half_sum[k]);
        result[unit][32*k+16 +: 16] <= saturate(half_difference[k]);
      end
    end

    assign unit_count[unit] = third_count;
  end

  // SURVIVOR COUNT
  always_ff @(posedge clk) begin
    if (reset || start) begin
      survivors <= 10'd0;
    end
    else if (stage_valid[4]) begin
      survivors <= survivors + 10'(unit_count[0]) + 10'(unit_count[1]);
    end
  end

endmodule
