module bank_enable_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         update_valid,
  input  logic [1:0]   update_quarter,
  input  logic [5:0]   update_word,
  input  logic [1:0]   update_offset,
  input  logic [79:0]  update_pixels,
  input  logic [7:0]   update_weight,
  input  logic         retire_request,
  input  logic [7:0]   retire_address,
  input  logic [127:0] array_word,
  input  logic [127:0] original_idle_word,
  input  logic [127:0] mutant_idle_word
);

  localparam int OUTPUT_WIDTH = 1 + 1 + 1 + 128 + 3 + 1;

  // ORIGINAL
  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic         original_enable;
  logic         original_write;
  logic [7:0]   original_address;
  logic [127:0] original_write_data;
  logic [127:0] original_read_data;
  logic [127:0] original_written_data;
  logic         original_macro_enable;
  logic         original_macro_write;
  logic [7:0]   original_macro_address;
  logic [127:0] original_macro_write_data;
  logic [127:0] original_macro_read;

  bank_controller u_original_controller (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .update_valid        (update_valid),
    .update_quarter      (update_quarter),
    .update_word         (update_word),
    .update_offset       (update_offset),
    .update_pixels       (update_pixels),
    .update_weight       (update_weight),
    .update_space        (original_outputs[0]),
    .retire_request      (retire_request),
    .retire_address      (retire_address),
    .retire_accept       (original_outputs[1]),
    .result_valid        (original_outputs[2]),
    .result_word         (original_outputs[130:3]),
    .saturated_increment (original_outputs[133:131]),
    .cleared             (original_outputs[134]),
    .sram_enable         (original_enable),
    .sram_write          (original_write),
    .sram_address        (original_address),
    .sram_write_data     (original_write_data),
    .sram_read_data      (original_read_data),
    .sram_written_data   (original_written_data)
  );

  sram_256x128 u_original_bank (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .chip_enable      (original_enable),
    .write_enable     (original_write),
    .address          (original_address),
    .write_data       (original_write_data),
    .read_data        (original_read_data),
    .read_valid       (),
    .written_data     (original_written_data),
    .macro_rd_out     (original_macro_read),
    .macro_addr_in    (original_macro_address),
    .macro_we_in      (original_macro_write),
    .macro_wd_in      (original_macro_write_data),
    .macro_ce_in      (original_macro_enable)
  );

  // MUTANT
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;
  logic         mutant_enable;
  logic         mutant_write;
  logic [7:0]   mutant_address;
  logic [127:0] mutant_write_data;
  logic [127:0] mutant_read_data;
  logic [127:0] mutant_written_data;
  logic         mutant_macro_enable;
  logic         mutant_macro_write;
  logic [7:0]   mutant_macro_address;
  logic [127:0] mutant_macro_write_data;
  logic [127:0] mutant_macro_read;

  bank_controller_mutant u_mutant_controller (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .update_valid        (update_valid),
    .update_quarter      (update_quarter),
    .update_word         (update_word),
    .update_offset       (update_offset),
    .update_pixels       (update_pixels),
    .update_weight       (update_weight),
    .update_space        (mutant_outputs[0]),
    .retire_request      (retire_request),
    .retire_address      (retire_address),
    .retire_accept       (mutant_outputs[1]),
    .result_valid        (mutant_outputs[2]),
    .result_word         (mutant_outputs[130:3]),
    .saturated_increment (mutant_outputs[133:131]),
    .cleared             (mutant_outputs[134]),
    .sram_enable         (mutant_enable),
    .sram_write          (mutant_write),
    .sram_address        (mutant_address),
    .sram_write_data     (mutant_write_data),
    .sram_read_data      (mutant_read_data),
    .sram_written_data   (mutant_written_data)
  );

  sram_256x128_mutant u_mutant_bank (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .chip_enable      (mutant_enable),
    .write_enable     (mutant_write),
    .address          (mutant_address),
    .write_data       (mutant_write_data),
    .read_data        (mutant_read_data),
    .read_valid       (),
    .written_data     (mutant_written_data),
    .macro_rd_out     (mutant_macro_read),
    .macro_addr_in    (mutant_macro_address),
    .macro_we_in      (mutant_macro_write),
    .macro_wd_in      (mutant_macro_write_data),
    .macro_ce_in      (mutant_macro_enable)
  );

  // SHARED ARRAY
  // Both copies write the same words (asserted below), so they hold one array. A read takes
  // any word, the same one for both copies in a cycle where both read, and a macro that is
  // not enabled returns any value, as the kit's model returns X.
  always_ff @(posedge clk) begin
    original_macro_read <= original_macro_enable ? array_word : original_idle_word;
    mutant_macro_read <= mutant_macro_enable ? array_word : mutant_idle_word;
  end

  // COMPARISON
  logic original_writes;
  logic mutant_writes;

  assign original_writes = original_macro_enable & original_macro_write;
  assign mutant_writes = mutant_macro_enable & mutant_macro_write;

  always_comb begin
    assert (original_outputs == mutant_outputs);
    assert (original_writes == mutant_writes);
    if (original_writes) begin
      assert (original_macro_address == mutant_macro_address);
      assert (original_macro_write_data == mutant_macro_write_data);
    end
    if (original_macro_enable && mutant_macro_enable) begin
      assert (original_macro_address == mutant_macro_address);
    end
  end

endmodule
