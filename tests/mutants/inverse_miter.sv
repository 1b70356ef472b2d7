module inverse_miter (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         write_phase,
  input  logic         start,
  input  logic [255:0] read_data,
  input  logic         estimate_ready
);

  localparam int OUTPUT_WIDTH = 1 + 5 + 1 + 3 + 3 + 3 + 80 + 1 + 1;

  // RESET
  // A reset lasts two cycles at least, far below the 16-cycle minimum at rst_n.
  logic reset_held;
  logic reset;

  always_ff @(posedge clk) begin
    reset_held <= reset_request;
  end

  assign reset = reset_request | reset_held;

  // ORIGINAL AND MUTANT
  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;

  dct_inverse u_original (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .write_phase     (write_phase),
    .start           (start),
    .read_enable     (original_outputs[0]),
    .read_address    (original_outputs[5:1]),
    .read_data       (read_data),
    .estimate_valid  (original_outputs[6]),
    .estimate_ready  (estimate_ready),
    .estimate_slot   (original_outputs[9:7]),
    .estimate_row    (original_outputs[12:10]),
    .estimate_column (original_outputs[15:13]),
    .estimate_pixels (original_outputs[95:16]),
    .estimate_last   (original_outputs[96]),
    .done            (original_outputs[97])
  );

  dct_inverse_mutant u_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .write_phase     (write_phase),
    .start           (start),
    .read_enable     (mutant_outputs[0]),
    .read_address    (mutant_outputs[5:1]),
    .read_data       (read_data),
    .estimate_valid  (mutant_outputs[6]),
    .estimate_ready  (estimate_ready),
    .estimate_slot   (mutant_outputs[9:7]),
    .estimate_row    (mutant_outputs[12:10]),
    .estimate_column (mutant_outputs[15:13]),
    .estimate_pixels (mutant_outputs[95:16]),
    .estimate_last   (mutant_outputs[96]),
    .done            (mutant_outputs[97])
  );

  // COMPARISON
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

`ifdef INVARIANTS
  // Every register of both copies agrees, except column_valid[1] in the second cycle of a
  // reset, after a first cycle that cleared column_valid[0]. Asserted alongside the outputs,
  // these make the comparison inductive.
  always_comb begin
    if (reset_held) begin
      assert (u_original.column_valid[0] == 1'b0);
    end
    if (u_original.column_valid[1] != u_mutant.column_valid[1]) begin
      assert (reset_held);
    end
    assert (u_original.read_buffer != 2'd3);
    assert (u_original.row_buffer != 2'd3);
    assert (u_original.running == u_mutant.running);
    assert (u_original.read_slot == u_mutant.read_slot);
    assert (u_original.read_q == u_mutant.read_q);
    assert (u_original.read_buffer == u_mutant.read_buffer);
    assert (u_original.second_valid == u_mutant.second_valid);
    assert (u_original.second_tag == u_mutant.second_tag);
    assert (u_original.row_slot == u_mutant.row_slot);
    assert (u_original.row_index == u_mutant.row_index);
    assert (u_original.row_buffer == u_mutant.row_buffer);
    assert (u_original.estimate_valid == u_mutant.estimate_valid);
    assert (u_original.half == u_mutant.half);
    assert (u_original.estimate_slot == u_mutant.estimate_slot);
    assert (u_original.estimate_row == u_mutant.estimate_row);
    assert (u_original.column_valid[0] == u_mutant.column_valid[0]);
    assert (u_original.column_valid[2] == u_mutant.column_valid[2]);
    assert (u_original.column_valid[3] == u_mutant.column_valid[3]);
    for (int i = 0; i < 3; i++) begin
      assert (u_original.return_valid[i] == u_mutant.return_valid[i]);
      assert (u_original.return_tag[i] == u_mutant.return_tag[i]);
      assert (u_original.buffer_filling[i] == u_mutant.buffer_filling[i]);
      assert (u_original.buffer_full[i] == u_mutant.buffer_full[i]);
      assert (u_original.written_columns[i] == u_mutant.written_columns[i]);
    end
    for (int i = 0; i < 4; i++) begin
      assert (u_original.column_tag[i] == u_mutant.column_tag[i]);
      assert (u_original.row_valid[i] == u_mutant.row_valid[i]);
      assert (u_original.row_tag[i] == u_mutant.row_tag[i]);
      assert (u_original.column_even_sum[i] == u_mutant.column_even_sum[i]);
      assert (u_original.column_even_carry[i] == u_mutant.column_even_carry[i]);
      assert (u_original.column_odd_sum[i] == u_mutant.column_odd_sum[i]);
      assert (u_original.column_odd_carry[i] == u_mutant.column_odd_carry[i]);
      assert (u_original.row_even_sum[i] == u_mutant.row_even_sum[i]);
      assert (u_original.row_even_carry[i] == u_mutant.row_even_carry[i]);
      assert (u_original.row_odd_sum[i] == u_mutant.row_odd_sum[i]);
      assert (u_original.row_odd_carry[i] == u_mutant.row_odd_carry[i]);
    end
    for (int i = 0; i < 8; i++) begin
      assert (u_original.column_in[i] == u_mutant.column_in[i]);
      assert (u_original.column_low[i] == u_mutant.column_low[i]);
      assert (u_original.column_high_sum[i] == u_mutant.column_high_sum[i]);
      assert (u_original.column_high_carry[i] == u_mutant.column_high_carry[i]);
      assert (u_original.column_result[i] == u_mutant.column_result[i]);
      assert (u_original.row_in[i] == u_mutant.row_in[i]);
      assert (u_original.row_low[i] == u_mutant.row_low[i]);
      assert (u_original.row_high_sum[i] == u_mutant.row_high_sum[i]);
      assert (u_original.row_high_carry[i] == u_mutant.row_high_carry[i]);
      assert (u_original.row_result[i] == u_mutant.row_result[i]);
      assert (u_original.estimate[i] == u_mutant.estimate[i]);
    end
    for (int x = 0; x < 3; x++) begin
      for (int i = 0; i < 8; i++) begin
        for (int c = 0; c < 8; c++) begin
          assert (u_original.matrix[x][i][c] == u_mutant.matrix[x][i][c]);
        end
      end
    end
  end
`endif

endmodule
