module stack_miter (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         write_phase,
  input  logic         start_request,
  input  logic [9:0]   sigma,
  input  logic [7:0]   lambda,
  input  logic [255:0] read_data
);

  localparam int OUTPUT_WIDTH = 1 + 5 + 1 + 5 + 256 + 10 + 1;

  // RESET
  // A reset lasts two cycles at least, far below the 16-cycle minimum at rst_n.
  logic reset_held;
  logic reset;

  always_ff @(posedge clk) begin
    reset_held <= reset_request;
  end

  assign reset = reset_request | reset_held;

  // START
  // group_control starts the stage only while its stack_busy is low, which a start sets and
  // the stage's done or a reset clears.
  logic busy;
  logic start;
  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;

  assign start = start_request & ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
    end
    else if (original_outputs[OUTPUT_WIDTH-1]) begin
      busy <= 1'b0;
    end
  end

  // ORIGINAL AND MUTANT
  stack_threshold u_original (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_phase   (write_phase),
    .start         (start),
    .sigma         (sigma),
    .lambda        (lambda),
    .read_enable   (original_outputs[0]),
    .read_address  (original_outputs[5:1]),
    .read_data     (read_data),
    .write_enable  (original_outputs[6]),
    .write_address (original_outputs[11:7]),
    .write_data    (original_outputs[267:12]),
    .survivors     (original_outputs[277:268]),
    .done          (original_outputs[278])
  );

  stack_threshold_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_phase   (write_phase),
    .start         (start),
    .sigma         (sigma),
    .lambda        (lambda),
    .read_enable   (mutant_outputs[0]),
    .read_address  (mutant_outputs[5:1]),
    .read_data     (read_data),
    .write_enable  (mutant_outputs[6]),
    .write_address (mutant_outputs[11:7]),
    .write_data    (mutant_outputs[267:12]),
    .survivors     (mutant_outputs[277:268]),
    .done          (mutant_outputs[278])
  );

  // COMPARISON
`ifdef SHIFTING_ONLY
  // Control only: the outputs other than write_data and survivors, and every control register.
  // shifting[1] may differ in the second cycle of a reset alone. The data that it shifts then
  // (block 1 and the Haar pipeline) is not compared here.
  always_comb begin
    assert (original_outputs[11:0] == mutant_outputs[11:0]);
    assert (original_outputs[278] == mutant_outputs[278]);
    if (!reset) begin
      assert (u_original.shifting[1] == u_mutant.shifting[1]);
    end
    if (u_original.shifting[1] != u_mutant.shifting[1]) begin
      assert (reset_held);
    end
    if (reset_held) begin
      assert (!u_original.running);
    end
    assert (u_original.running == u_mutant.running);
    assert (u_original.threshold_step == u_mutant.threshold_step);
    assert (u_original.read_q == u_mutant.read_q);
    assert (u_original.read_slot == u_mutant.read_slot);
    assert (u_original.process_q == u_mutant.process_q);
    assert (u_original.drain_q == u_mutant.drain_q);
    assert (u_original.shifting[0] == u_mutant.shifting[0]);
    assert (u_original.pick_valid == u_mutant.pick_valid);
    assert (u_original.pick_last == u_mutant.pick_last);
    assert (u_original.word_valid == u_mutant.word_valid);
    assert (u_original.word_last == u_mutant.word_last);
    assert (u_original.pick == u_mutant.pick);
    assert (u_original.pick_address == u_mutant.pick_address);
    assert (u_original.word_address == u_mutant.word_address);
    for (int i = 0; i < 3; i++) begin
      assert (u_original.return_valid[i] == u_mutant.return_valid[i]);
      assert (u_original.return_tag[i] == u_mutant.return_tag[i]);
    end
    for (int x = 0; x < 2; x++) begin
      assert (u_original.shift_count[x] == u_mutant.shift_count[x]);
      assert (u_original.block_full[x] == u_mutant.block_full[x]);
      assert (u_original.arrivals[x] == u_mutant.arrivals[x]);
      assert (u_original.processed[x] == u_mutant.processed[x]);
      assert (u_original.fill_allowed[x] == u_mutant.fill_allowed[x]);
      assert (u_original.draining[x] == u_mutant.draining[x]);
      assert (u_original.drain_slot[x] == u_mutant.drain_slot[x]);
    end
    for (int i = 0; i < 8; i++) begin
      assert (u_original.stage_valid[i] == u_mutant.stage_valid[i]);
    end
  end
`else
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end
`endif

endmodule
