// One accumulator bank: queue of updates and retirements, and the read, add and write-back loop.
module bank_controller #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // updates from aggregation
  input  logic           update_valid,
  input  logic [1:0]     update_quarter,
  input  logic [5:0]     update_word,
  input  logic [1:0]     update_offset,
  input  logic [79:0]    update_pixels,    // eight estimates of one patch row
  input  logic [7:0]     update_weight,
  output logic           update_space,

  // retirement
  input  logic           retire_request,
  input  logic [7:0]     retire_address,
  output logic           retire_accept,
  output logic           result_valid,
  output logic [127:0]   result_word,

  output logic [2:0]     saturated_increment,
  output logic           cleared,

  // macro wrapper
  output logic           sram_enable,
  output logic           sram_write,
  output logic [7:0]     sram_address,
  output logic [127:0]   sram_write_data,
  input  logic [127:0]   sram_read_data,
  input  logic [127:0]   sram_written_data  // last word written, held in the wrapper
);

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  localparam int POINTER_WIDTH = index_width(QUEUE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(QUEUE_DEPTH - 1);
  localparam int ENTRY_WIDTH = 1 + 8 + 2 + 80 + 8;

  // QUEUE
  logic [ENTRY_WIDTH-1:0]   queue_entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  logic                     push;
  logic                     pop;
  logic [ENTRY_WIDTH-1:0]   push_entry;

  assign update_space = (queue_count != (POINTER_WIDTH+1)'(QUEUE_DEPTH));
  assign retire_accept = retire_request & cleared & (queue_count == '0) & ~update_valid;
  assign push = (update_valid & update_space) | retire_accept;

  always_comb begin
    if (retire_accept) begin
      push_entry = {1'b1, retire_address, 2'd0, 80'd0, 8'd0};
    end
    else begin
      push_entry = {1'b0, update_quarter, update_word, update_offset, update_pixels, update_weight};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  // Each entry has its own gate, so that an entry is loaded without a select.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_WIDTH'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign queue_entry[entry] = stored;
  end

  // HEAD ENTRY
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_retire;
  logic [7:0]             head_address;
  logic [1:0]             head_offset;
  logic [79:0]            head_pixels;
  logic [7:0]             head_weight;

  assign head = queue_entry[read_pointer];
  assign head_retire = head[ENTRY_WIDTH-1];
  assign head_address = head[ENTRY_WIDTH-2 -: 8];
  assign head_offset = head[ENTRY_WIDTH-10 -: 2];
  assign head_pixels = head[87:8];
  assign head_weight = head[7:0];

  // ISSUE
  // A read is issued at most every other cycle and never three cycles after
  // another one, because that cycle carries the write-back of the earlier read.
  logic       issue;
  logic       last_word;
  logic [1:0] word_index;
  logic [7:0] issue_address;
  logic [3:0] issue_mask;
  logic [39:0] issue_pixels;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  logic       head_settled;   // the head entry was in place last cycle

  assign issue = cleared & (queue_count != '0) & (head_settled | head_retire) & ~stage1_valid & ~stage3_valid;
  assign last_word = head_retire | (word_index == ((head_offset == 2'd0) ? 2'd1 : 2'd2));
  assign pop = issue & last_word;
  assign issue_address = head_retire ? head_address : {head_address[7:6], head_address[5:0] + {4'd0, word_index}};

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [3:0] position;
      logic [3:0] source;
      position = {word_index, 2'd0} + 4'(pixel);
      source = position - {2'd0, head_offset};
      issue_mask[pixel] = ~head_retire & (position >= {2'd0, head_offset}) & (source < 4'd8);
      issue_pixels[10*pixel +: 10] = head_pixels[10*source[2:0] +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= 2'd0;
    end
    else if (pop) begin
      word_index <= 2'd0;
    end
    else if (issue) begin
      word_index <= word_index + 2'd1;
    end
  end

  // LOOP PIPELINE
  // No read is issued in the cycle after an issue, so the stage 1 registers still
  // hold an operation while it is in stage 2, and stage 3 loads from them. Two
  // multipliers weight the estimates off the loop, lanes 0 and 1 in stage 1 and
  // lanes 2 and 3 in stage 2.
  logic        stage1_retire;
  logic [7:0]  stage1_address;
  logic [3:0]  stage1_mask;
  logic [39:0] stage1_pixels;
  logic [7:0]  stage1_weight;
  logic        stage3_retire;
  logic [7:0]  stage3_address;
  logic [3:0]  stage3_mask;
  logic [33:0] stage3_low_products;
  logic [33:0] stage3_high_products;
  logic [67:0] stage3_products;
  logic [7:0]  stage3_weight;
  logic        stage3_bypass;
  logic        last_valid;
  logic [7:0]  last_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      last_valid <= 1'b0;
    end
    else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      if (stage3_valid) begin
        last_valid <= 1'b1;
      end
    end
  end

  // STAGE REGISTERS
  logic stage1_clock;
  logic low_clock;
  logic stage3_clock;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_retire <= head_retire;
    stage1_address <= issue_address;
    stage1_mask <= issue_mask;
    stage1_pixels <= issue_pixels;
    stage1_weight <= head_weight;
  end

  // MULTIPLIERS
  // A product takes two cycles: partial products summed to a sum and a carry word,
  // then the carry chain. Lanes 0 and 1 start in the issue cycle from operands that
  // were loaded from the head a cycle earlier, which is why an update waits for a
  // settled head. A retirement has no products and issues at once. Lanes 2 and 3
  // start in stage 1 from the stage 1 registers.
  logic        operand_clock;
  logic [19:0] operand_pixels;
  logic [7:0]  operand_weight;
  logic [16:0] product_sum [2];
  logic [16:0] product_carry [2];
  logic [33:0] lane_products;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_settled <= 1'b0;
    end
    else begin
      head_settled <= (queue_count != '0);
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((queue_count != '0) | stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_pixels <= issue_pixels[19:0];
    operand_weight <= head_weight;
  end

  function automatic logic [16:0] sum3(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [16:0] carry3(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_ff @(posedge operand_clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [9:0]  pixel;
      logic [7:0]  weight;
      logic [16:0] terms [8];
      logic [16:0] first [6];
      logic [16:0] second [4];
      logic [16:0] third [3];
      pixel = stage1_valid ? stage1_pixels[10*(lane + 2) +: 10] : operand_pixels[10*lane +: 10];
      weight = stage1_valid ? stage1_weight : operand_weight;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        terms[bit_index] = weight[bit_index] ? (17'(pixel) << bit_index) : 17'd0;
      end
      for (int g = 0; g < 2; g++) begin
        first[2*g] = sum3(terms[3*g], terms[3*g + 1], terms[3*g + 2]);
        first[2*g + 1] = carry3(terms[3*g], terms[3*g + 1], terms[3*g + 2]);
      end
      first[4] = terms[6];
      first[5] = terms[7];
      for (int g = 0; g < 2; g++) begin
        second[2*g] = sum3(first[3*g], first[3*g + 1], first[3*g + 2]);
        second[2*g + 1] = carry3(first[3*g], first[3*g + 1], first[3*g + 2]);
      end
      third[0] = sum3(second[0], second[1], second[2]);
      third[1] = carry3(second[0], second[1], second[2]);
      third[2] = second[3];
      product_sum[lane] <= sum3(third[0], third[1], third[2]);
      product_carry[lane] <= carry3(third[0], third[1], third[2]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_products[17*lane +: 17] = product_sum[lane] + product_carry[lane];
    end
  end

  // The operation in stage 3 during stage 1's cycle is done with its products by
  // the end of that cycle, so lanes 0 and 1 load stage 3 directly.
  always_ff @(posedge low_clock) begin
    stage3_low_products <= lane_products;
  end

  // The read of this operation misses the write-back of the operation issued
  // two cycles earlier. The wrapper's write data register holds that result.
  always_ff @(posedge stage3_clock) begin
    stage3_retire <= stage1_retire;
    stage3_address <= stage1_address;
    stage3_mask <= stage1_mask;
    stage3_weight <= stage1_weight;
    stage3_high_products <= lane_products;
    stage3_bypass <= last_valid & (last_address == stage1_address);
  end

  assign stage3_products = {stage3_high_products, stage3_low_products};

  // ADD AND BYPASS SELECT
  logic [127:0] base_word;
  logic [127:0] added_word;
  logic [2:0]   saturated_count;

  assign base_word = stage3_bypass ? sram_written_data : sram_read_data;

  always_comb begin
    saturated_count = 3'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [20:0] sum;
      logic [10:0] weight;
      logic [11:0] weight_next;
      sum = base_word[32*pixel +: 21];
      weight = base_word[32*pixel+21 +: 11];
      weight_next = {1'b0, weight} + {4'd0, stage3_weight};
      if (stage3_retire) begin
        added_word[32*pixel +: 32] = 32'd0;
      end
      else if (stage3_mask[pixel] & weight_next[11]) begin
        added_word[32*pixel +: 32] = {weight, sum};
        saturated_count = saturated_count + 3'd1;
      end
      else if (stage3_mask[pixel]) begin
        added_word[32*pixel +: 32] = {weight_next[10:0], sum + {4'd0, stage3_products[17*pixel +: 17]}};
      end
      else begin
        added_word[32*pixel +: 32] = {weight, sum};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      last_address <= stage3_address;
    end
  end

  // RETIRED WORD
  // Registered here, next to the bank, because the six banks' words merge in band_output
  // across the east half of the die; band_output counts returns, so the extra cycle is free.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= stage3_valid & stage3_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_retire) begin
      result_word <= base_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated_increment <= 3'd0;
    end
    else begin
      saturated_increment <= stage3_valid ? saturated_count : 3'd0;
    end
  end

  // CLEAR AFTER RESET
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_address <= 8'd0;
      cleared <= 1'b0;
    end
    else if (~cleared) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        cleared <= 1'b1;
      end
    end
  end

  // MACRO PORT
  always_comb begin
    if (~cleared) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = clear_address;
      sram_write_data = 128'd0;
    end
    else if (stage3_valid) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = stage3_address;
      sram_write_data = added_word;
    end
    else begin
      sram_enable = issue;
      sram_write = 1'b0;
      sram_address = issue_address;
      sram_write_data = added_word;
    end
  end

endmodule
