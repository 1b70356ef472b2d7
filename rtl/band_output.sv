// Band slot tracking, group admission, row retirement, division and the pixel bus.
module band_output #(
  parameter int FIFO_POINTER_WIDTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // group admission
  input  logic         group_valid,
  output logic         group_accept,
  input  logic         group_feed,
  input  logic         group_sof,
  input  logic         group_eof,
  input  logic [11:0]  group_height,
  input  logic [11:0]  group_ref_y,
  input  logic         aggregation_ready,
  input  logic         group_done,

  // retirement
  output logic [5:0]   retire_request,
  output logic [7:0]   retire_address,
  input  logic [5:0]   retire_accept,
  input  logic [5:0]   result_valid,
  input  logic [767:0] result_word,

  // pixel bus
  output logic [39:0]  pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_line_start,
  output logic         pix_frame_end,
  output logic         pix_feed,

  output logic         frames_increment,
  output logic [2:0]   zero_weight_increment
);

  localparam int FIFO_DEPTH = 1 << FIFO_POINTER_WIDTH;

  logic group_transfer;

  assign group_transfer = group_valid & group_accept;

  // FRAME RECORDS
  // Two frames at most hold rows of the band: the one being retired and the
  // one being claimed. Rows below record_due are complete.
  logic        record_valid [2];
  logic        record_closed [2];
  logic        record_feed [2];
  logic [11:0] record_height [2];
  logic [11:0] record_due [2];

  // CLAIM POINTER
  logic        claim_index;
  logic [11:0] claim_row;     // rows below are claimed
  logic [4:0]  claim_slot;    // claim_row mod 24
  logic [23:0] slot_busy;
  logic        frame_open;
  logic        claim_complete;

  assign frame_open = record_valid[claim_index] & ~record_closed[claim_index];
  assign claim_complete = ~record_valid[claim_index] | (claim_row == record_height[claim_index]);

  // GROUPS IN AGGREGATION
  logic [1:0]  inflight_count;
  logic        inflight_index [2];
  logic [11:0] inflight_ref_y [2];
  logic        inflight_eof [2];

  logic        admitted_index;
  logic        inflight_slot;
  logic        retire_index;   // frame being retired

  // ADMISSION CHECK
  logic [1:0]  descriptor_age;
  logic [11:0] check_end;      // first row below the group's band
  logic        check_starts;   // the group opens a frame
  logic [4:0]  check_count;    // rows to claim
  logic [23:0] check_mask;     // their slots
  logic        check_ok;
  logic        close_frame;

  always_ff @(posedge clk) begin
    logic [12:0] band_end;
    band_end = {1'b0, group_ref_y} + 13'd14;
    if (band_end > {1'b0, group_height}) begin
      check_end <= group_height;
    end
    else begin
      check_end <= band_end[11:0];
    end
  end

  // The claim state is copied into registers to keep this stage short. Every
  // change of it restarts the descriptor age, which gives the copy time to follow.
  logic        sampled_open;
  logic [11:0] sampled_claim_row;
  logic [4:0]  sampled_claim_slot;

  always_ff @(posedge clk) begin
    sampled_open <= frame_open;
    sampled_claim_row <= claim_row;
    sampled_claim_slot <= claim_slot;
  end

  // The count and the slot mask take a stage each, because the descriptor arrives
  // late through the half select. The check waits one more cycle of descriptor age.
  logic        sampled_sof;
  logic [4:0]  check_base_slot;

  always_ff @(posedge clk) begin
    sampled_sof <= group_sof;
  end

  always_ff @(posedge clk) begin
    logic        starts;
    logic [11:0] base_row;
    logic [12:0] rows;
    logic [4:0]  count;
    starts = sampled_sof | ~sampled_open;
    base_row = starts ? 12'd0 : sampled_claim_row;
    rows = {1'b0, check_end} - {1'b0, base_row};
    if (rows[12]) begin
      count = 5'd0;
    end
    else if (rows > 13'd24) begin
      count = 5'd24;
    end
    else begin
      count = rows[4:0];
    end
    check_starts <= starts;
    check_count <= count;
    check_base_slot <= starts ? 5'd0 : sampled_claim_slot;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 24; slot++) begin
      logic [5:0] distance;
      distance = 6'(slot) - {1'b0, check_base_slot};
      if (distance[5]) begin
        distance = distance + 6'd24;
      end
      check_mask[slot] <= (distance[4:0] < check_count);
    end
  end

  always_comb begin
    logic other_free;
    other_free = ~record_valid[claim_index] | ~record_valid[~claim_index];
    check_ok = (descriptor_age == 2'd3) & aggregation_ready & (inflight_count != 2'd2)
             & ~(|(check_mask & slot_busy));
    if (check_starts) begin
      check_ok = check_ok & ~frame_open & claim_complete & other_free;
    end
  end

  assign admitted_index = ~check_starts ? claim_index
                        : record_valid[claim_index] ? ~claim_index : retire_index;
  assign inflight_slot = inflight_count[0] & ~group_done;

  // A patch_sof group ends an open frame once all of that frame's groups are
  // in the bank queues.
  assign close_frame = group_valid & group_sof & frame_open & (inflight_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_age <= 2'd0;
      group_accept <= 1'b0;
    end
    else begin
      if (~group_valid | group_transfer | close_frame) begin
        descriptor_age <= 2'd0;
      end
      else if (descriptor_age != 2'd3) begin
        descriptor_age <= descriptor_age + 2'd1;
      end
      group_accept <= group_valid & ~group_transfer & ~close_frame & check_ok;
    end
  end

  // RETIREMENT POINTER
  logic [11:0] retire_row;
  logic [4:0]  retire_slot;
  logic [2:0]  retire_bank;
  logic [1:0]  retire_quarter;
  logic        row_active;
  logic [6:0]  issue_word;      // next word to request
  logic [6:0]  outstanding;     // requests without a result
  logic        row_start;
  logic        request_valid;
  logic        request_taken;
  logic        request_last;
  logic        request_next;
  logic        word_sent;
  logic [FIFO_POINTER_WIDTH:0] credit_used;
  logic        credit_return;
  logic        row_claimed;

  assign row_claimed = (retire_index != claim_index) | (retire_row < claim_row);
  assign row_start = ~row_active & record_valid[retire_index] & (retire_row < record_due[retire_index])
                   & row_claimed & (outstanding == 7'd0);
  assign request_taken = request_valid & (|(retire_accept & retire_request));
  assign word_sent = (issue_word >= 7'd2) & (issue_word <= 7'd61);
  assign request_next = row_active & ~issue_word[6] & (~request_valid | request_taken)
                      & (~word_sent | (credit_used != FIFO_DEPTH[FIFO_POINTER_WIDTH:0]));

  // The bank accept arrives late, so the row step behind it is computed a cycle
  // ahead. A row takes 64 requests, far more than the one cycle these trail by.
  logic        retire_final;
  logic [11:0] retire_following;

  always_ff @(posedge clk) begin
    retire_final <= (retire_row == record_height[retire_index] - 12'd1);
    retire_following <= retire_row + 12'd1;
  end

  // RETURNING ROW
  logic        return_feed;
  logic        return_last_row;
  logic [5:0]  return_word;
  logic        result_any;

  assign result_any = |result_valid;

  // CLAIMS, DUE ROWS AND RETIREMENT
  always_ff @(posedge clk) begin
    logic [23:0] busy_next;
    if (reset) begin
      for (int index = 0; index < 2; index++) begin
        record_valid[index] <= 1'b0;
        record_closed[index] <= 1'b0;
        record_feed[index] <= 1'b0;
        record_height[index] <= 12'd0;
        record_due[index] <= 12'd0;
        inflight_index[index] <= 1'b0;
        inflight_ref_y[index] <= 12'd0;
        inflight_eof[index] <= 1'b0;
      end
      claim_index <= 1'b0;
      claim_row <= 12'd0;
      claim_slot <= 5'd0;
      slot_busy <= 24'd0;
      inflight_count <= 2'd0;
      retire_index <= 1'b0;
      retire_row <= 12'd0;
      retire_slot <= 5'd0;
      retire_bank <= 3'd0;
      retire_quarter <= 2'd0;
      row_active <= 1'b0;
      issue_word <= 7'd0;
      outstanding <= 7'd0;
      request_valid <= 1'b0;
      request_last <= 1'b0;
      retire_request <= 6'd0;
      retire_address <= 8'd0;
      credit_used <= '0;
      return_feed <= 1'b0;
      return_last_row <= 1'b0;
      return_word <= 6'd0;
    end
    else begin
      busy_next = slot_busy;

      // admission
      if (group_transfer) begin
        logic [5:0] slot_end;
        if (check_starts) begin
          record_valid[admitted_index] <= 1'b1;
          record_feed[admitted_index] <= group_feed;
          record_height[admitted_index] <= group_height;
          record_due[admitted_index] <= 12'd0;
          claim_index <= admitted_index;
        end
        record_closed[admitted_index] <= group_eof;
        if (check_count != 5'd0) begin
          claim_row <= check_end;
          slot_end = {1'b0, (check_starts ? 5'd0 : claim_slot)} + {1'b0, check_count};
          claim_slot <= (slot_end >= 6'd24) ? 5'(slot_end - 6'd24) : slot_end[4:0];
        end
        busy_next = busy_next | check_mask;
      end

      // rows of a closed frame that no group claimed are claimed in order
      else if (record_valid[claim_index] & record_closed[claim_index] & ~claim_complete
               & ~slot_busy[claim_slot]) begin
        busy_next[claim_slot] = 1'b1;
        claim_row <= claim_row + 12'd1;
        claim_slot <= (claim_slot == 5'd23) ? 5'd0 : claim_slot + 5'd1;
      end

      if (close_frame) begin
        record_closed[claim_index] <= 1'b1;
        record_due[claim_index] <= record_height[claim_index];
      end

      // a finished group makes the rows above its band due
      if (group_done) begin
        if (inflight_eof[0]) begin
          record_due[inflight_index[0]] <= record_height[inflight_index[0]];
        end
        else if ((inflight_ref_y[0] >= 12'd6) & (inflight_ref_y[0] - 12'd6 > record_due[inflight_index[0]])) begin
          record_due[inflight_index[0]] <= inflight_ref_y[0] - 12'd6;
        end
        inflight_index[0] <= inflight_index[1];
        inflight_ref_y[0] <= inflight_ref_y[1];
        inflight_eof[0] <= inflight_eof[1];
      end
      if (group_transfer) begin
        inflight_index[inflight_slot] <= admitted_index;
        inflight_ref_y[inflight_slot] <= group_ref_y;
        inflight_eof[inflight_slot] <= group_eof;
      end
      inflight_count <= inflight_count + {1'b0, group_transfer} - {1'b0, group_done};

      // retirement requests
      if (row_start) begin
        row_active <= 1'b1;
        issue_word <= 7'd0;
        return_feed <= record_feed[retire_index];
        return_last_row <= (retire_row == record_height[retire_index] - 12'd1);
        return_word <= 6'd0;
      end
      if (request_taken) begin
        request_valid <= 1'b0;
        retire_request <= 6'd0;
      end
      if (request_next) begin
        request_valid <= 1'b1;
        request_last <= (issue_word == 7'd63);
        retire_request <= 6'(1 << retire_bank);
        retire_address <= {retire_quarter, issue_word[5:0]};
        issue_word <= issue_word + 7'd1;
      end
      outstanding <= outstanding + {6'd0, request_taken} - {6'd0, result_any};
      credit_used <= credit_used + {{FIFO_POINTER_WIDTH{1'b0}}, request_next & word_sent}
                                 - {{FIFO_POINTER_WIDTH{1'b0}}, credit_return};

      // the slot is free once its last clearing operation is queued
      if (request_taken & request_last) begin
        busy_next[retire_slot] = 1'b0;
        row_active <= 1'b0;
        if (retire_final) begin
          record_valid[retire_index] <= 1'b0;
          retire_index <= ~retire_index;
          retire_row <= 12'd0;
          retire_slot <= 5'd0;
          retire_bank <= 3'd0;
          retire_quarter <= 2'd0;
        end
        else begin
          retire_row <= retire_following;
          retire_slot <= (retire_slot == 5'd23) ? 5'd0 : retire_slot + 5'd1;
          retire_bank <= (retire_bank == 3'd5) ? 3'd0 : retire_bank + 3'd1;
          if (retire_bank == 3'd5) begin
            retire_quarter <= retire_quarter + 2'd1;
          end
        end
      end

      if (result_any) begin
        return_word <= return_word + 6'd1;
      end

      slot_busy <= busy_next;
    end
  end

  // RESULT CAPTURE
  logic         capture_clock;
  logic         capture_valid;
  logic [127:0] capture_word;
  logic         capture_line_start;
  logic         capture_frame_end;
  logic         capture_feed;
  logic         capture_sent;
  logic [127:0] result_merged;

  always_comb begin
    result_merged = 128'd0;
    for (int bank = 0; bank < 6; bank++) begin
      result_merged = result_merged | (result_word[128*bank +: 128] & {128{result_valid[bank]}});
    end
  end

  assign capture_sent = result_any & (return_word >= 6'd2) & (return_word <= 6'd61);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_sent | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_word <= result_merged;
    capture_line_start <= (return_word == 6'd2);
    capture_frame_end <= (return_word == 6'd61) & return_last_row;
    capture_feed <= return_feed;
  end

  // DIVIDER PIPELINE
  // Ten stages of one quotient bit each. The remainder stays below
  // weight << (bit + 1), so each step compares only twelve bits.
  logic [9:0]  step_valid;
  logic [9:0]  step_load;
  logic [87:0] step_remainder [10];
  logic [39:0] step_quotient [10];
  logic [43:0] step_divisor [10];
  logic [3:0]  step_zero [10];
  logic [2:0]  step_flags [10];
  logic [87:0] step_remainder_next [10];
  logic [39:0] step_quotient_next [10];

  assign step_load = {step_valid[8:0], capture_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      step_valid <= 10'd0;
      zero_weight_increment <= 3'd0;
    end
    else begin
      capture_valid <= capture_sent;
      step_valid <= step_load;
      zero_weight_increment <= capture_valid ? 3'(zero_weight_count(capture_word)) : 3'd0;
    end
  end

  function automatic logic [2:0] zero_weight_count(input logic [127:0] word);
    logic [2:0] count;
    count = 3'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      count = count + {2'd0, (word[32*pixel+21 +: 11] == 11'd0)};
    end
    return count;
  endfunction

  for (genvar stage = 0; stage < 10; stage++) begin : gen_step
    logic        step_clock;
    logic [87:0] remainder;
    logic [39:0] quotient;
    logic [43:0] divisor;
    logic [3:0]  zero;
    logic [2:0]  flags;

    assign step_remainder[stage] = remainder;
    assign step_quotient[stage] = quotient;
    assign step_divisor[stage] = divisor;
    assign step_zero[stage] = zero;
    assign step_flags[stage] = flags;

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_load[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (step_clock)
    );

    if (stage == 0) begin : gen_numerator
      // numerator is sum + weight / 2, so the quotient rounds to nearest
      always_ff @(posedge step_clock) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic [20:0] sum;
          logic [10:0] weight;
          sum = capture_word[32*pixel +: 21];
          weight = capture_word[32*pixel+21 +: 11];
          remainder[22*pixel +: 22] <= {1'b0, sum} + {12'd0, weight[10:1]};
          divisor[11*pixel +: 11] <= weight;
          zero[pixel] <= (weight == 11'd0);
        end
        quotient <= 40'd0;
        flags <= {capture_line_start, capture_frame_end, capture_feed};
      end
    end
    else begin : gen_next
      always_ff @(posedge step_clock) begin
        remainder <= step_remainder_next[stage-1];
        quotient <= step_quotient_next[stage-1];
        divisor <= step_divisor[stage-1];
        zero <= step_zero[stage-1];
        flags <= step_flags[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 0; stage < 10; stage++) begin
      step_remainder_next[stage] = step_remainder[stage];
      step_quotient_next[stage] = step_quotient[stage];
      for (int pixel = 0; pixel < 4; pixel++) begin
        int          bit_index;
        logic [11:0] top;
        logic [11:0] difference;
        bit_index = 9 - stage;
        top = step_remainder[stage][22*pixel + bit_index +: 12];
        difference = top - {1'b0, step_divisor[stage][11*pixel +: 11]};
        if (top >= {1'b0, step_divisor[stage][11*pixel +: 11]}) begin
          step_remainder_next[stage][22*pixel + bit_index +: 12] = difference;
          step_quotient_next[stage][10*pixel + bit_index] = 1'b1;
        end
      end
    end
  end

  // OUTPUT FIFO
  logic [42:0]                 fifo_entry [FIFO_DEPTH];
  logic [FIFO_POINTER_WIDTH-1:0] fifo_write_pointer;
  logic [FIFO_POINTER_WIDTH-1:0] fifo_read_pointer;
  logic [FIFO_POINTER_WIDTH:0]   fifo_count;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [39:0]                 fifo_pixels;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      fifo_pixels[10*pixel +: 10] = step_zero[9][pixel] ? 10'd0 : step_quotient_next[9][10*pixel +: 10];
    end
  end

  assign fifo_push = step_valid[9];
  assign fifo_pop = (fifo_count != '0) & (~pix_valid | pix_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      credit_return <= 1'b0;
    end
    else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {{FIFO_POINTER_WIDTH{1'b0}}, fifo_push} - {{FIFO_POINTER_WIDTH{1'b0}}, fifo_pop};
      credit_return <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= {step_flags[9], fifo_pixels};
    end
  end

  // PIXEL BUS
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
      pix_data <= 40'd0;
      pix_line_start <= 1'b0;
      pix_frame_end <= 1'b0;
      pix_feed <= 1'b0;
      frames_increment <= 1'b0;
    end
    else begin
      if (fifo_pop) begin
        pix_valid <= 1'b1;
        {pix_line_start, pix_frame_end, pix_feed, pix_data} <= fifo_entry[fifo_read_pointer];
      end
      else if (pix_ready) begin
        pix_valid <= 1'b0;
      end
      frames_increment <= pix_valid & pix_ready & pix_frame_end;
    end
  end

endmodule
