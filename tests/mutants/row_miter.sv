module row_miter (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         start_request,
  input  logic [255:0] read_data,
  input  logic         ready_request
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

  // GROUP CONTROL
  // The phase toggles from reset, and a group starts only while the stage is idle.
  logic write_phase;
  logic busy;
  logic start;
  logic done;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      write_phase <= ~write_phase;
      if (start) begin
        busy <= 1'b1;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign start = start_request & ~busy & ~reset;

  // BACK-PRESSURE
  // Assumed: aggregation holds the stage off no earlier than the beat of slot 5 row 3.
  // A hold comes only from a full bank queue. EARLY_BACK_PRESSURE moves the limit one
  // beat earlier, where a hold stops the row side on buffer 2.
`ifdef EARLY_BACK_PRESSURE
  localparam logic [5:0] FIRST_HOLD = {3'd5, 3'd2};
`else
  localparam logic [5:0] FIRST_HOLD = {3'd5, 3'd3};
`endif

  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;
  logic                    estimate_ready;

  assign estimate_ready = ready_request | ({original_outputs[9:7], original_outputs[12:10]} < FIRST_HOLD);
  assign done = original_outputs[97];

  // ORIGINAL AND MUTANT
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

`ifndef ROW_SIDE_ONLY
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
`endif

  // FACTS OF THE ORIGINAL
  // The row side never waits on buffer 2 in the middle of a group. Outside a group
  // buffer 2 is empty, and columns reach each buffer in order. ROW_SIDE_ONLY proves
  // these, and the comparison with INVARIANTS assumes them.
  logic facts;
  logic buffer_two_write;

  assign buffer_two_write = u_original.column_valid[3] & (u_original.column_tag[3][4:3] == 2'd2);

  always_comb begin
    facts = 1'b1;
    if (u_original.running && u_original.row_slot < 4'd8 && u_original.row_buffer == 2'd2) begin
      facts &= u_original.row_issue;
    end
    if (u_original.row_buffer == 2'd2 && !(u_original.running && u_original.row_slot < 4'd8)) begin
      facts &= (u_original.row_index == 3'd0) & ~u_original.buffer_full[2] & ~u_original.buffer_filling[2]
             & (u_original.written_columns[2] == 3'd0) & ~buffer_two_write;
    end
    if (buffer_two_write) begin
      facts &= (u_original.column_tag[3][2:0] == u_original.written_columns[2]) & u_original.buffer_filling[2]
             & ~u_original.buffer_full[2];
    end
    if (!u_original.running) begin
      facts &= ~u_original.estimate_valid;
      for (int stage = 0; stage < 4; stage++) begin
        facts &= ~u_original.row_valid[stage];
      end
    end
    facts &= (u_original.read_buffer != 2'd3) & (u_original.row_buffer != 2'd3);
  end

`ifdef ROW_SIDE_ONLY
  always_comb begin
    assert (facts);
  end
`else
  // COMPARISON
  // Aggregation takes the estimate pixels only with estimate_valid.
  always_comb begin
    assert (original_outputs[15:0] == mutant_outputs[15:0]);
    assert (original_outputs[97:96] == mutant_outputs[97:96]);
    if (original_outputs[6]) begin
      assert (original_outputs[95:16] == mutant_outputs[95:16]);
    end
  end
`endif

`ifdef INVARIANTS
  // Control and column registers agree. Buffer 2 agrees where it is full or already
  // written in this fill, and each row stage where its row is valid.
  always_comb begin
    assume (facts);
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
    for (int i = 0; i < 3; i++) begin
      assert (u_original.return_valid[i] == u_mutant.return_valid[i]);
      assert (u_original.return_tag[i] == u_mutant.return_tag[i]);
      assert (u_original.buffer_filling[i] == u_mutant.buffer_filling[i]);
      assert (u_original.buffer_full[i] == u_mutant.buffer_full[i]);
      assert (u_original.written_columns[i] == u_mutant.written_columns[i]);
    end
    for (int i = 0; i < 4; i++) begin
      assert (u_original.column_valid[i] == u_mutant.column_valid[i]);
      assert (u_original.column_tag[i] == u_mutant.column_tag[i]);
      assert (u_original.row_valid[i] == u_mutant.row_valid[i]);
      assert (u_original.row_tag[i] == u_mutant.row_tag[i]);
      assert (u_original.column_even_sum[i] == u_mutant.column_even_sum[i]);
      assert (u_original.column_even_carry[i] == u_mutant.column_even_carry[i]);
      assert (u_original.column_odd_sum[i] == u_mutant.column_odd_sum[i]);
      assert (u_original.column_odd_carry[i] == u_mutant.column_odd_carry[i]);
      if (u_original.row_valid[1]) begin
        assert (u_original.row_even_sum[i] == u_mutant.row_even_sum[i]);
        assert (u_original.row_even_carry[i] == u_mutant.row_even_carry[i]);
        assert (u_original.row_odd_sum[i] == u_mutant.row_odd_sum[i]);
        assert (u_original.row_odd_carry[i] == u_mutant.row_odd_carry[i]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      assert (u_original.column_in[i] == u_mutant.column_in[i]);
      assert (u_original.column_low[i] == u_mutant.column_low[i]);
      assert (u_original.column_high_sum[i] == u_mutant.column_high_sum[i]);
      assert (u_original.column_high_carry[i] == u_mutant.column_high_carry[i]);
      assert (u_original.column_result[i] == u_mutant.column_result[i]);
      if (u_original.row_valid[0]) begin
        assert (u_original.row_in[i] == u_mutant.row_in[i]);
      end
      if (u_original.row_valid[2]) begin
        assert (u_original.row_low[i] == u_mutant.row_low[i]);
        assert (u_original.row_high_sum[i] == u_mutant.row_high_sum[i]);
        assert (u_original.row_high_carry[i] == u_mutant.row_high_carry[i]);
      end
      if (u_original.row_valid[3]) begin
        assert (u_original.row_result[i] == u_mutant.row_result[i]);
      end
      if (u_original.estimate_valid) begin
        assert (u_original.estimate[i] == u_mutant.estimate[i]);
      end
    end
    for (int x = 0; x < 3; x++) begin
      for (int i = 0; i < 8; i++) begin
        for (int c = 0; c < 8; c++) begin
          if (x < 2 || u_original.buffer_full[2] || c < u_original.written_columns[2]) begin
            assert (u_original.matrix[x][i][c] == u_mutant.matrix[x][i][c]);
          end
        end
      end
    end
  end
`endif

endmodule
