module band_miter (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         group_valid,
  input  logic         group_feed,
  input  logic         group_sof,
  input  logic         group_eof,
  input  logic [11:0]  group_height,
  input  logic [11:0]  group_ref_y,
  input  logic         aggregation_ready,
  input  logic         done_request,
  input  logic [5:0]   retire_accept,
  input  logic [5:0]   result_valid,
  input  logic [767:0] result_word,
  input  logic         pix_ready
);

  localparam int OUTPUT_WIDTH = 1 + 6 + 8 + 40 + 1 + 1 + 1 + 1 + 1 + 3;

  // RESET
  // A reset lasts two cycles at least, far below the 16-cycle minimum at rst_n.
  logic reset_held;
  logic reset;

  always_ff @(posedge clk) begin
    reset_held <= reset_request;
  end

  assign reset = reset_request | reset_held;

  // GROUPS IN AGGREGATION
  // Aggregation, reset with this unit, ends only groups that were taken here: each
  // transfer starts one group in the inverse stage, and its last estimate ends it.
  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;
  logic [2:0] outstanding;
  logic       transfer;
  logic       group_done;

  assign transfer = group_valid & original_outputs[0];
  assign group_done = done_request & (outstanding != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 3'd0;
    end
    else begin
      outstanding <= outstanding + {2'd0, transfer} - {2'd0, group_done};
    end
  end

  // ORIGINAL AND MUTANT
  band_output u_original (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .group_valid           (group_valid),
    .group_accept          (original_outputs[0]),
    .group_feed            (group_feed),
    .group_sof             (group_sof),
    .group_eof             (group_eof),
    .group_height          (group_height),
    .group_ref_y           (group_ref_y),
    .aggregation_ready     (aggregation_ready),
    .group_done            (group_done),
    .retire_request        (original_outputs[6:1]),
    .retire_address        (original_outputs[14:7]),
    .retire_accept         (retire_accept),
    .result_valid          (result_valid),
    .result_word           (result_word),
    .pix_data              (original_outputs[54:15]),
    .pix_valid             (original_outputs[55]),
    .pix_ready             (pix_ready),
    .pix_line_start        (original_outputs[56]),
    .pix_frame_end         (original_outputs[57]),
    .pix_feed              (original_outputs[58]),
    .frames_increment      (original_outputs[59]),
    .zero_weight_increment (original_outputs[62:60])
  );

  band_output_mutant u_mutant (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .group_valid           (group_valid),
    .group_accept          (mutant_outputs[0]),
    .group_feed            (group_feed),
    .group_sof             (group_sof),
    .group_eof             (group_eof),
    .group_height          (group_height),
    .group_ref_y           (group_ref_y),
    .aggregation_ready     (aggregation_ready),
    .group_done            (group_done),
    .retire_request        (mutant_outputs[6:1]),
    .retire_address        (mutant_outputs[14:7]),
    .retire_accept         (retire_accept),
    .result_valid          (result_valid),
    .result_word           (result_word),
    .pix_data              (mutant_outputs[54:15]),
    .pix_valid             (mutant_outputs[55]),
    .pix_ready             (pix_ready),
    .pix_line_start        (mutant_outputs[56]),
    .pix_frame_end         (mutant_outputs[57]),
    .pix_feed              (mutant_outputs[58]),
    .frames_increment      (mutant_outputs[59]),
    .zero_weight_increment (mutant_outputs[62:60])
  );

  // COMPARISON
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

`ifdef INVARIANTS
  // Every register of both copies agrees, except an entry of inflight_eof that holds no group.
  // Asserted alongside the outputs, these make the comparison inductive.
  always_comb begin
    assert (outstanding == {1'b0, u_original.inflight_count});
    assert (u_original.inflight_count != 2'd3);
    if (u_original.inflight_count != 2'd0) begin
      assert (u_original.inflight_eof[0] == u_mutant.inflight_eof[0]);
    end
    if (u_original.inflight_count == 2'd2) begin
      assert (u_original.inflight_eof[1] == u_mutant.inflight_eof[1]);
    end
    for (int i = 0; i < 2; i++) begin
      assert (u_original.record_valid[i] == u_mutant.record_valid[i]);
      assert (u_original.record_closed[i] == u_mutant.record_closed[i]);
      assert (u_original.record_feed[i] == u_mutant.record_feed[i]);
      assert (u_original.record_height[i] == u_mutant.record_height[i]);
      assert (u_original.record_due[i] == u_mutant.record_due[i]);
      assert (u_original.inflight_index[i] == u_mutant.inflight_index[i]);
      assert (u_original.inflight_ref_y[i] == u_mutant.inflight_ref_y[i]);
    end
    assert (u_original.inflight_count == u_mutant.inflight_count);
    assert (u_original.claim_index == u_mutant.claim_index);
    assert (u_original.claim_row == u_mutant.claim_row);
    assert (u_original.claim_slot == u_mutant.claim_slot);
    assert (u_original.slot_busy == u_mutant.slot_busy);
    assert (u_original.retire_index == u_mutant.retire_index);
    assert (u_original.retire_row == u_mutant.retire_row);
    assert (u_original.retire_slot == u_mutant.retire_slot);
    assert (u_original.retire_bank == u_mutant.retire_bank);
    assert (u_original.retire_quarter == u_mutant.retire_quarter);
    assert (u_original.row_active == u_mutant.row_active);
    assert (u_original.issue_word == u_mutant.issue_word);
    assert (u_original.outstanding == u_mutant.outstanding);
    assert (u_original.request_valid == u_mutant.request_valid);
    assert (u_original.request_last == u_mutant.request_last);
    assert (u_original.retire_request == u_mutant.retire_request);
    assert (u_original.retire_address == u_mutant.retire_address);
    assert (u_original.credit_used == u_mutant.credit_used);
    assert (u_original.return_feed == u_mutant.return_feed);
    assert (u_original.return_last_row == u_mutant.return_last_row);
    assert (u_original.return_word == u_mutant.return_word);
    assert (u_original.descriptor_age == u_mutant.descriptor_age);
    assert (u_original.group_accept == u_mutant.group_accept);
    assert (u_original.check_end == u_mutant.check_end);
    assert (u_original.sampled_open == u_mutant.sampled_open);
    assert (u_original.sampled_claim_row == u_mutant.sampled_claim_row);
    assert (u_original.sampled_claim_slot == u_mutant.sampled_claim_slot);
    assert (u_original.sampled_sof == u_mutant.sampled_sof);
    assert (u_original.check_starts == u_mutant.check_starts);
    assert (u_original.check_count == u_mutant.check_count);
    assert (u_original.check_base_slot == u_mutant.check_base_slot);
    assert (u_original.check_mask == u_mutant.check_mask);
    assert (u_original.retire_final == u_mutant.retire_final);
    assert (u_original.retire_following == u_mutant.retire_following);
    assert (u_original.capture_valid == u_mutant.capture_valid);
    assert (u_original.step_valid == u_mutant.step_valid);
    assert (u_original.fifo_write_pointer == u_mutant.fifo_write_pointer);
    assert (u_original.fifo_read_pointer == u_mutant.fifo_read_pointer);
    assert (u_original.fifo_count == u_mutant.fifo_count);
    assert (u_original.credit_return == u_mutant.credit_return);
    assert (u_original.pix_valid == u_mutant.pix_valid);
    assert (u_original.capture_word == u_mutant.capture_word);
    assert (u_original.capture_line_start == u_mutant.capture_line_start);
    assert (u_original.capture_frame_end == u_mutant.capture_frame_end);
    assert (u_original.capture_feed == u_mutant.capture_feed);
    for (int i = 0; i < 10; i++) begin
      assert (u_original.step_remainder[i] == u_mutant.step_remainder[i]);
      assert (u_original.step_quotient[i] == u_mutant.step_quotient[i]);
      assert (u_original.step_divisor[i] == u_mutant.step_divisor[i]);
      assert (u_original.step_zero[i] == u_mutant.step_zero[i]);
      assert (u_original.step_flags[i] == u_mutant.step_flags[i]);
    end
    for (int i = 0; i < 16; i++) begin
      assert (u_original.fifo_entry[i] == u_mutant.fifo_entry[i]);
    end
  end
`endif

endmodule
