// Window rule, group weight and the split of estimate rows into accumulator bank updates.
module aggregation #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // group descriptor
  input  logic                group_valid,
  input  logic                group_transfer,
  input  logic [11:0]         group_height,
  input  logic [11:0]         group_ref_y,
  input  logic [9:0]          group_survivors,
  input  logic [63:0]         group_slot_x,
  input  logic [95:0]         group_slot_y,
  input  logic [7:0]          group_slot_current,
  output logic                aggregation_ready,  // previous group's last beat taken

  // estimates
  input  logic                estimate_valid,
  output logic                estimate_ready,
  input  logic [2:0]          estimate_slot,
  input  logic [2:0]          estimate_row,
  input  logic [2:0]          estimate_column,
  input  logic [LANES*10-1:0] estimate_pixels,
  input  logic                estimate_last,

  // bank updates
  output logic [5:0]          update_valid,
  output logic [1:0]          update_quarter,
  output logic [5:0]          update_word,
  output logic [1:0]          update_offset,
  output logic [79:0]         update_pixels,
  output logic [7:0]          update_weight,
  input  logic [5:0]          update_space,

  output logic                group_done,
  output logic [3:0]          skipped_increment
);

  // GROUP PREPARATION
  // The descriptor is stable while group_valid is high, and the admission
  // logic in band_output waits at least two cycles, so both stages are settled.
  logic        descriptor_clock;
  logic [11:0] window_low;
  logic [11:0] window_high;
  logic [7:0]  weight_quotient;
  logic        weight_small;
  logic        weight_large;
  logic [15:0] row_block_mod3;  // (y / 8) mod 3 for each slot
  logic [7:0]  prepared_aggregate;
  logic [39:0] prepared_slot_base;
  logic [7:0]  prepared_weight;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (group_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    logic [7:0]  quotient_count;
    logic [12:0] high_limit;
    window_low <= (group_ref_y >= 12'd6) ? group_ref_y - 12'd6 : 12'd0;
    high_limit = {1'b0, group_ref_y} + 13'd6;
    window_high <= (high_limit > {1'b0, group_height - 12'd8}) ? group_height - 12'd8 : high_limit[11:0];
    weight_small <= (group_survivors <= 10'd1);
    weight_large <= (group_survivors > 10'd128);

    // 128 / N for N from 2 to 128 is the number of quotients q with q * N <= 128
    quotient_count = 8'd0;
    for (int quotient = 1; quotient <= 64; quotient++) begin
      quotient_count = quotient_count + {7'd0, (group_survivors[7:0] <= 8'(128 / quotient))};
    end
    weight_quotient <= quotient_count;

    for (int slot = 0; slot < 8; slot++) begin
      logic [1:0] modulo;
      modulo = 2'd0;
      for (int bit_index = 11; bit_index >= 3; bit_index--) begin
        logic [2:0] doubled;
        doubled = {modulo, group_slot_y[12*slot+bit_index]};
        modulo = (doubled >= 3'd3) ? 2'(doubled - 3'd3) : doubled[1:0];
      end
      row_block_mod3[2*slot +: 2] <= modulo;
    end
  end

  always_ff @(posedge descriptor_clock) begin
    if (weight_small) begin
      prepared_weight <= 8'd128;
    end
    else if (weight_large) begin
      prepared_weight <= 8'd1;
    end
    else begin
      prepared_weight <= weight_quotient;
    end

    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] top_row;
      top_row = group_slot_y[12*slot +: 12];
      prepared_aggregate[slot] <= group_slot_current[slot]
                                & (top_row >= window_low)
                                & (top_row <= window_high)
                                & (group_slot_x[8*slot +: 8] <= 8'd248);
      prepared_slot_base[5*slot +: 5] <= {row_block_mod3[2*slot +: 2], top_row[2:0]};
    end
  end

  // CURRENT GROUP
  logic [7:0]  current_aggregate;
  logic [63:0] current_x;
  logic [39:0] current_slot_base;
  logic [7:0]  current_weight;
  logic [3:0]  skipped_count;

  always_comb begin
    skipped_count = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      skipped_count = skipped_count + {3'd0, group_slot_current[slot] & ~prepared_aggregate[slot]};
    end
  end

  always_ff @(posedge descriptor_clock) begin
    if (group_transfer) begin
      current_aggregate <= prepared_aggregate;
      current_x <= group_slot_x;
      current_slot_base <= prepared_slot_base;
      current_weight <= prepared_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skipped_increment <= 4'd0;
      aggregation_ready <= 1'b1;
    end
    else begin
      skipped_increment <= group_transfer ? skipped_count : 4'd0;
      if (group_transfer) begin
        aggregation_ready <= 1'b0;
      end
      else if (estimate_valid & estimate_ready & estimate_last) begin
        aggregation_ready <= 1'b1;
      end
    end
  end

  // BEAT DECODE
  localparam int BEAT_WIDTH = 1 + 1 + 1 + 6 + 2 + 6 + 2 + 8 + LANES * 10;

  logic [BEAT_WIDTH-1:0] decoded_beat;

  always_comb begin
    logic [4:0] slot_base;
    logic [4:0] band_slot;
    logic [5:0] bank;
    logic [1:0] quarter;
    logic [7:0] column;
    logic       second_half;
    slot_base = current_slot_base[5*estimate_slot +: 5];
    band_slot = slot_base + {2'd0, estimate_row};
    if (band_slot >= 5'd24) begin
      band_slot = band_slot - 5'd24;
    end
    quarter = 2'd0;
    bank = 6'd0;
    for (int index = 0; index < 24; index++) begin
      if (band_slot == 5'(index)) begin
        quarter = 2'(index / 6);
        bank = 6'(1 << (index % 6));
      end
    end
    column = current_x[8*estimate_slot +: 8] + {5'd0, estimate_column};
    second_half = (LANES == 4) & estimate_column[2];
    decoded_beat = {current_aggregate[estimate_slot], estimate_last, second_half, bank, quarter,
                    column[7:2], column[1:0], current_weight, estimate_pixels};
  end

  // INPUT SKID
  logic [BEAT_WIDTH-1:0] skid_entry [2];
  logic                  skid_write_pointer;
  logic                  skid_read_pointer;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  advance;
  logic                  stage1_valid;
  logic                  entry_valid;

  assign skid_push = estimate_valid & estimate_ready;
  assign skid_pop = (skid_count != 2'd0) & advance;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      estimate_ready <= 1'b0;
    end
    else begin
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
      estimate_ready <= (skid_count_next != 2'd2);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    logic skid_clock;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_push & (skid_write_pointer == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    logic [BEAT_WIDTH-1:0] stored;

    always_ff @(posedge skid_clock) begin
      stored <= decoded_beat;
    end

    assign skid_entry[entry] = stored;
  end

  // STAGE 1: BEAT REGISTER
  logic [BEAT_WIDTH-1:0] stage1_beat;

  logic stage1_clock;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (skid_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_beat <= skid_entry[skid_read_pointer];
  end

  // STAGE 2: ROW ENTRY
  localparam int ADDRESS_WIDTH = 1 + 1 + 1 + 6 + 2 + 6 + 2;

  logic [ADDRESS_WIDTH-1:0] stage1_address;
  logic                     stage1_aggregate;
  logic                     stage1_last;
  logic                     stage1_second_half;
  logic                     row_complete;
  logic                     entry_aggregate;
  logic                     entry_last;
  logic [5:0]               entry_bank;
  logic [1:0]               entry_quarter;
  logic [5:0]               entry_word;
  logic [1:0]               entry_offset;
  logic [79:0]              entry_pixels;
  logic [7:0]               entry_weight;

  assign stage1_address = stage1_beat[BEAT_WIDTH-1 -: ADDRESS_WIDTH];
  assign stage1_aggregate = stage1_address[ADDRESS_WIDTH-1];
  assign stage1_last = stage1_address[ADDRESS_WIDTH-2];
  assign stage1_second_half = stage1_address[ADDRESS_WIDTH-3];
  assign row_complete = (LANES == 8) | stage1_second_half;

  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((advance & stage1_valid & row_complete) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  generate
    if (LANES == 8) begin : gen_full_row
      always_ff @(posedge entry_clock) begin
        entry_pixels <= stage1_beat[79:0];
        entry_word <= stage1_address[7:2];
        entry_offset <= stage1_address[1:0];
      end
    end
    else begin : gen_half_row
      // the first half of a row carries the row's start column
      logic [39:0] first_half;
      logic [7:0]  first_column;
      logic        half_clock;

      clock_gate u_half_gate (
        .clk         (clk),
        .enable      ((advance & stage1_valid & ~stage1_second_half) | reset),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
      );

      always_ff @(posedge half_clock) begin
        first_half <= stage1_beat[39:0];
        first_column <= stage1_address[7:0];
      end

      always_ff @(posedge entry_clock) begin
        entry_pixels <= {stage1_beat[39:0], first_half};
        entry_word <= first_column[7:2];
        entry_offset <= first_column[1:0];
      end
    end
  endgenerate

  always_ff @(posedge entry_clock) begin
    entry_aggregate <= stage1_aggregate;
    entry_last <= stage1_last;
    entry_bank <= stage1_address[15:10];
    entry_quarter <= stage1_address[9:8];
    entry_weight <= stage1_beat[LANES*10 +: 8];
  end

  // PIPELINE CONTROL
  logic stall;

  assign stall = entry_valid & entry_aggregate & ~(|(entry_bank & update_space));
  assign advance = ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      entry_valid <= 1'b0;
    end
    else if (advance) begin
      stage1_valid <= (skid_count != 2'd0);
      entry_valid <= stage1_valid & row_complete;
    end
  end

  // BANK PUSH
  assign update_valid = {6{entry_valid & entry_aggregate}} & entry_bank & update_space;
  assign update_quarter = entry_quarter;
  assign update_word = entry_word;
  assign update_offset = entry_offset;
  assign update_pixels = entry_pixels;
  assign update_weight = entry_weight;
  assign group_done = entry_valid & entry_last & advance;

endmodule
