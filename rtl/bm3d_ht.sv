// Hard-threshold collaborative filter slice: transform pipeline, accumulator band, pixel output and registers.
module bm3d_ht #(
  parameter int LANES = 8
) (
  // core
  input  logic         clk,
  input  logic         rst_n,

  // patch bus
  input  logic [159:0] patch_data,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic         patch_start,
  input  logic [7:0]   patch_x,
  input  logic [11:0]  patch_y,
  input  logic         patch_current,
  input  logic         patch_sof,
  input  logic         patch_eof,
  input  logic         patch_feed,

  // pixel bus
  output logic [39:0]  pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_line_start,
  output logic         pix_frame_end,
  output logic         pix_feed,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // RESETS
  localparam int CORE_RESETS = 26;
  logic       core_released;
  logic [CORE_RESETS-1:0] core_reset;
  logic apb_reset;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (),
    .released   (core_released)
  );

  // One register of the core reset for each unit, so that no reset net spans the die
  // and every clock gate's enable sees its reset from nearby.
  for (genvar unit = 0; unit < CORE_RESETS; unit++) begin : gen_core_reset
    reset_register u_reset_register (
      .clk      (clk),
      .released (core_released),
      .reset    (core_reset[unit])
    );
  end

  // pready follows the synchronized APB reset directly
  reset_synchronizer u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset      (apb_reset),
    .released   (apb_pready)
  );

  // TRANSFORM PIPELINE
  logic                core_ready;
  logic [19:0]         config_noise;
  logic [15:0]         config_lambda;
  logic [23:0]         config_height;
  logic                group_valid;
  logic                group_accept;
  logic                group_feed;
  logic                group_sof;
  logic                group_eof;
  logic [11:0]         group_height;
  logic [11:0]         group_ref_y;
  logic [9:0]          group_survivors;
  logic [63:0]         group_slot_x;
  logic [95:0]         group_slot_y;
  logic [7:0]          group_slot_current;
  logic                estimate_valid;
  logic                estimate_ready;
  logic [2:0]          estimate_slot;
  logic [2:0]          estimate_row;
  logic [2:0]          estimate_column;
  logic [LANES*10-1:0] estimate_pixels;
  logic                estimate_last;

  group_pipeline #(
    .LANES (LANES)
  ) u_pipeline (
    .clk                (clk),
    .reset              (core_reset[10:0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .core_ready         (core_ready),
    .patch_data         (patch_data),
    .patch_valid        (patch_valid),
    .patch_ready        (patch_ready),
    .patch_start        (patch_start),
    .patch_x            (patch_x),
    .patch_y            (patch_y),
    .patch_current      (patch_current),
    .patch_sof          (patch_sof),
    .patch_eof          (patch_eof),
    .patch_feed         (patch_feed),
    .config_noise       (config_noise),
    .config_lambda      (config_lambda),
    .config_height      (config_height),
    .group_valid        (group_valid),
    .group_accept       (group_accept),
    .group_feed         (group_feed),
    .group_sof          (group_sof),
    .group_eof          (group_eof),
    .group_height       (group_height),
    .group_ref_y        (group_ref_y),
    .group_survivors    (group_survivors),
    .group_slot_x       (group_slot_x),
    .group_slot_y       (group_slot_y),
    .group_slot_current (group_slot_current),
    .estimate_valid     (estimate_valid),
    .estimate_ready     (estimate_ready),
    .estimate_slot      (estimate_slot),
    .estimate_row       (estimate_row),
    .estimate_column    (estimate_column),
    .estimate_pixels    (estimate_pixels),
    .estimate_last      (estimate_last)
  );

  // AGGREGATION
  logic         aggregation_ready;
  logic         group_done;
  logic [5:0]   update_valid;
  logic [1:0]   update_quarter;
  logic [5:0]   update_word;
  logic [1:0]   update_offset;
  logic [79:0]  update_pixels;
  logic [7:0]   update_weight;
  logic [5:0]   update_space;
  logic [3:0]   skipped_increment;

  aggregation #(
    .LANES (LANES)
  ) u_aggregation (
    .clk                (clk),
    .reset              (core_reset[11]),
    .scan_en            (scan_en),
    .group_valid        (group_valid),
    .group_transfer     (group_valid & group_accept),
    .group_height       (group_height),
    .group_ref_y        (group_ref_y),
    .group_survivors    (group_survivors),
    .group_slot_x       (group_slot_x),
    .group_slot_y       (group_slot_y),
    .group_slot_current (group_slot_current),
    .aggregation_ready  (aggregation_ready),
    .estimate_valid     (estimate_valid),
    .estimate_ready     (estimate_ready),
    .estimate_slot      (estimate_slot),
    .estimate_row       (estimate_row),
    .estimate_column    (estimate_column),
    .estimate_pixels    (estimate_pixels),
    .estimate_last      (estimate_last),
    .update_valid       (update_valid),
    .update_quarter     (update_quarter),
    .update_word        (update_word),
    .update_offset      (update_offset),
    .update_pixels      (update_pixels),
    .update_weight      (update_weight),
    .update_space       (update_space),
    .group_done         (group_done),
    .skipped_increment  (skipped_increment)
  );

  // ACCUMULATOR BANKS
  logic [5:0]   retire_request;
  logic [7:0]   retire_address;
  logic [5:0]   retire_accept;
  logic [5:0]   result_valid;
  logic [767:0] result_word;
  logic [17:0]  saturated_increment;
  logic [5:0]   bank_cleared;
  logic [5:0]   sram_enable;
  logic [5:0]   sram_write;
  logic [7:0]   sram_address [6];
  logic [127:0] sram_write_data [6];
  logic [127:0] sram_read_data [6];
  logic [127:0] sram_written_data [6];
  logic [5:0]   sram_read_valid;

  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
    bank_controller u_bank_controller (
      .clk                 (clk),
      .reset               (core_reset[12 + bank]),
      .scan_en             (scan_en),
      .update_valid        (update_valid[bank]),
      .update_quarter      (update_quarter),
      .update_word         (update_word),
      .update_offset       (update_offset),
      .update_pixels       (update_pixels),
      .update_weight       (update_weight),
      .update_space        (update_space[bank]),
      .retire_request      (retire_request[bank]),
      .retire_address      (retire_address),
      .retire_accept       (retire_accept[bank]),
      .result_valid        (result_valid[bank]),
      .result_word         (result_word[128*bank +: 128]),
      .saturated_increment (saturated_increment[3*bank +: 3]),
      .cleared             (bank_cleared[bank]),
      .sram_enable         (sram_enable[bank]),
      .sram_write          (sram_write[bank]),
      .sram_address        (sram_address[bank]),
      .sram_write_data     (sram_write_data[bank]),
      .sram_read_data      (sram_read_data[bank]),
      .sram_written_data   (sram_written_data[bank])
    );
  end

  sram_256x128 u_bank_a0 (
    .clk          (clk),
    .reset        (core_reset[18]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0]),
    .read_valid   (sram_read_valid[0]),
    .written_data (sram_written_data[0])
  );

  sram_256x128 u_bank_a1 (
    .clk          (clk),
    .reset        (core_reset[19]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1]),
    .read_valid   (sram_read_valid[1]),
    .written_data (sram_written_data[1])
  );

  sram_256x128 u_bank_a2 (
    .clk          (clk),
    .reset        (core_reset[20]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2]),
    .read_valid   (sram_read_valid[2]),
    .written_data (sram_written_data[2])
  );

  sram_256x128 u_bank_a3 (
    .clk          (clk),
    .reset        (core_reset[21]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3]),
    .read_valid   (sram_read_valid[3]),
    .written_data (sram_written_data[3])
  );

  sram_256x128 u_bank_a4 (
    .clk          (clk),
    .reset        (core_reset[22]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[4]),
    .write_enable (sram_write[4]),
    .address      (sram_address[4]),
    .write_data   (sram_write_data[4]),
    .read_data    (sram_read_data[4]),
    .read_valid   (sram_read_valid[4]),
    .written_data (sram_written_data[4])
  );

  sram_256x128 u_bank_a5 (
    .clk          (clk),
    .reset        (core_reset[23]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (sram_enable[5]),
    .write_enable (sram_write[5]),
    .address      (sram_address[5]),
    .write_data   (sram_write_data[5]),
    .read_data    (sram_read_data[5]),
    .read_valid   (sram_read_valid[5]),
    .written_data (sram_written_data[5])
  );

  // BAND AND PIXEL OUTPUT
  logic       frames_increment;
  logic [2:0] zero_weight_increment;

  band_output u_band_output (
    .clk                   (clk),
    .reset                 (core_reset[24]),
    .scan_en               (scan_en),
    .group_valid           (group_valid),
    .group_accept          (group_accept),
    .group_feed            (group_feed),
    .group_sof             (group_sof),
    .group_eof             (group_eof),
    .group_height          (group_height),
    .group_ref_y           (group_ref_y),
    .aggregation_ready     (aggregation_ready),
    .group_done            (group_done),
    .retire_request        (retire_request),
    .retire_address        (retire_address),
    .retire_accept         (retire_accept),
    .result_valid          (result_valid),
    .result_word           (result_word),
    .pix_data              (pix_data),
    .pix_valid             (pix_valid),
    .pix_ready             (pix_ready),
    .pix_line_start        (pix_line_start),
    .pix_frame_end         (pix_frame_end),
    .pix_feed              (pix_feed),
    .frames_increment      (frames_increment),
    .zero_weight_increment (zero_weight_increment)
  );

  // REGISTERS AND CLOCK CROSSING
  logic [59:0] config_values;
  logic        count_clear_request;
  logic        transfer_pending;
  logic        transfer_start;
  logic        transfer_busy;
  logic        core_ready_copy;
  logic [15:0] frames_copy;
  logic [15:0] saturated_copy;
  logic [15:0] skipped_copy;
  logic [15:0] zero_weight_copy;

  apb_registers u_apb_registers (
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pslverr         (apb_pslverr),
    .config_values       (config_values),
    .count_clear_request (count_clear_request),
    .transfer_pending    (transfer_pending),
    .transfer_start      (transfer_start),
    .transfer_busy       (transfer_busy),
    .core_ready_copy     (core_ready_copy),
    .frames_copy         (frames_copy),
    .saturated_copy      (saturated_copy),
    .skipped_copy        (skipped_copy),
    .zero_weight_copy    (zero_weight_copy)
  );

  config_sync u_config_sync (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .config_values         (config_values),
    .count_clear_request   (count_clear_request),
    .transfer_pending      (transfer_pending),
    .transfer_start        (transfer_start),
    .transfer_busy         (transfer_busy),
    .core_ready_copy       (core_ready_copy),
    .frames_copy           (frames_copy),
    .saturated_copy        (saturated_copy),
    .skipped_copy          (skipped_copy),
    .zero_weight_copy      (zero_weight_copy),
    .clk                   (clk),
    .core_reset            (core_reset[25]),
    .band_cleared          (&bank_cleared),
    .core_ready            (core_ready),
    .config_noise          (config_noise),
    .config_lambda         (config_lambda),
    .config_height         (config_height),
    .frames_increment      (frames_increment),
    .saturated_increment   (saturated_increment),
    .skipped_increment     (skipped_increment),
    .zero_weight_increment (zero_weight_increment)
  );

endmodule
