// Transform pipeline from the patch bus to the estimate stream, with its four buffer macros.
module group_pipeline #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic [10:0]         reset,        // one register of the core reset for each unit
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic                core_ready,

  // patch bus
  input  logic [159:0]        patch_data,
  input  logic                patch_valid,
  output logic                patch_ready,
  input  logic                patch_start,
  input  logic [7:0]          patch_x,
  input  logic [11:0]         patch_y,
  input  logic                patch_current,
  input  logic                patch_sof,
  input  logic                patch_eof,
  input  logic                patch_feed,

  // configuration shadow, feed 1 in the upper half
  input  logic [19:0]         config_noise,
  input  logic [15:0]         config_lambda,
  input  logic [23:0]         config_height,

  // group descriptor
  output logic                group_valid,
  input  logic                group_accept,
  output logic                group_feed,
  output logic                group_sof,
  output logic                group_eof,
  output logic [11:0]         group_height,
  output logic [11:0]         group_ref_y,
  output logic [9:0]          group_survivors,
  output logic [8*8-1:0]      group_slot_x,
  output logic [8*12-1:0]     group_slot_y,
  output logic [7:0]          group_slot_current,

  // estimate stream
  output logic                estimate_valid,
  input  logic                estimate_ready,
  output logic [2:0]          estimate_slot,
  output logic [2:0]          estimate_row,
  output logic [2:0]          estimate_column,
  output logic [LANES*10-1:0] estimate_pixels,
  output logic                estimate_last
);

  logic write_phase;

  // INPUT STAGE
  logic         buffer_free;
  logic         buffer_index;
  logic         group_start;
  logic         start_feed;
  logic         start_sof;
  logic         start_eof;
  logic [9:0]   start_sigma;
  logic [7:0]   start_lambda;
  logic [11:0]  start_height;
  logic         input_write_valid;
  logic         input_write_buffer;
  logic [5:0]   input_write_address;
  logic [255:0] input_write_data;
  logic         beat_valid;
  logic [159:0] beat_data;
  logic [159:0] beat_reference;
  logic [3:0]   beat_patch;
  logic         beat_last;
  logic         beat_buffer;
  logic         distance_valid;
  logic [25:0]  distance;
  logic [3:0]   distance_patch;
  logic         distance_buffer;
  logic         selection_valid;
  logic         selection_buffer;
  logic [27:0]  selection_patches;

  patch_input u_patch_input (
    .clk            (clk),
    .reset          (reset[0]),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .patch_data     (patch_data),
    .patch_valid    (patch_valid),
    .patch_ready    (patch_ready),
    .patch_start    (patch_start),
    .patch_x        (patch_x),
    .patch_y        (patch_y),
    .patch_current  (patch_current),
    .patch_sof      (patch_sof),
    .patch_eof      (patch_eof),
    .patch_feed     (patch_feed),
    .config_noise   (config_noise),
    .config_lambda  (config_lambda),
    .config_height  (config_height),
    .buffer_free    (buffer_free),
    .buffer_index   (buffer_index),
    .group_start    (group_start),
    .group_feed     (start_feed),
    .group_sof      (start_sof),
    .group_eof      (start_eof),
    .group_sigma    (start_sigma),
    .group_lambda   (start_lambda),
    .group_height   (start_height),
    .write_valid    (input_write_valid),
    .write_buffer   (input_write_buffer),
    .write_address  (input_write_address),
    .write_data     (input_write_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_reference (beat_reference),
    .beat_patch     (beat_patch),
    .beat_last      (beat_last),
    .beat_buffer    (beat_buffer)
  );

  distance_engine u_distance_engine (
    .clk             (clk),
    .reset           (reset[1]),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_reference  (beat_reference),
    .beat_patch      (beat_patch),
    .beat_last       (beat_last),
    .beat_buffer     (beat_buffer),
    .distance_valid  (distance_valid),
    .distance        (distance),
    .distance_patch  (distance_patch),
    .distance_buffer (distance_buffer)
  );

  patch_selector u_patch_selector (
    .clk               (clk),
    .reset             (reset[2]),
    .distance_valid    (distance_valid),
    .distance          (distance),
    .distance_patch    (distance_patch),
    .distance_buffer   (distance_buffer),
    .selection_valid   (selection_valid),
    .selection_buffer  (selection_buffer),
    .selection_patches (selection_patches)
  );

  // GROUP CONTROL
  logic         forward_start;
  logic         forward_buffer;
  logic         forward_half;
  logic [27:0]  forward_patches;
  logic         forward_buffer_done;
  logic         slot_valid;
  logic [2:0]   slot_index;
  logic [7:0]   slot_x;
  logic [11:0]  slot_y;
  logic         slot_current;
  logic         forward_done;
  logic         stack_start;
  logic         stack_read_half;
  logic         stack_write_half;
  logic [9:0]   stack_sigma;
  logic [7:0]   stack_lambda;
  logic [9:0]   stack_survivors;
  logic         stack_done;
  logic         inverse_start;
  logic         inverse_half;
  logic         inverse_done;

  group_control u_group_control (
    .clk                 (clk),
    .reset               (reset[3]),
    .scan_en             (scan_en),
    .write_phase         (write_phase),
    .buffer_free         (buffer_free),
    .buffer_index        (buffer_index),
    .group_start         (group_start),
    .start_feed          (start_feed),
    .start_sof           (start_sof),
    .start_eof           (start_eof),
    .start_sigma         (start_sigma),
    .start_lambda        (start_lambda),
    .start_height        (start_height),
    .selection_valid     (selection_valid),
    .selection_buffer    (selection_buffer),
    .selection_patches   (selection_patches),
    .forward_start       (forward_start),
    .forward_buffer      (forward_buffer),
    .forward_half        (forward_half),
    .forward_patches     (forward_patches),
    .forward_buffer_done (forward_buffer_done),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .slot_x              (slot_x),
    .slot_y              (slot_y),
    .slot_current        (slot_current),
    .forward_done        (forward_done),
    .stack_start         (stack_start),
    .stack_read_half     (stack_read_half),
    .stack_write_half    (stack_write_half),
    .stack_sigma         (stack_sigma),
    .stack_lambda        (stack_lambda),
    .stack_survivors     (stack_survivors),
    .stack_done          (stack_done),
    .inverse_start       (inverse_start),
    .inverse_half        (inverse_half),
    .inverse_done        (inverse_done),
    .group_valid         (group_valid),
    .group_accept        (group_accept),
    .group_feed          (group_feed),
    .group_sof           (group_sof),
    .group_eof           (group_eof),
    .group_height        (group_height),
    .group_ref_y         (group_ref_y),
    .group_survivors     (group_survivors),
    .group_slot_x        (group_slot_x),
    .group_slot_y        (group_slot_y),
    .group_slot_current  (group_slot_current)
  );

  // CANDIDATE BUFFERS
  // The input stage writes one buffer while the forward stage reads the other.
  logic         forward_read_enable;
  logic [5:0]   forward_read_address;
  logic [255:0] candidate_read_data [2];
  logic         candidate_enable [2];
  logic         candidate_write [2];
  logic [5:0]   candidate_address [2];

  for (genvar k = 0; k < 2; k++) begin : g_candidate
    assign candidate_write[k] = input_write_valid & (input_write_buffer == k);
    assign candidate_enable[k] = candidate_write[k] | (forward_read_enable & (forward_buffer == k));
    assign candidate_address[k] = candidate_write[k] ? input_write_address : forward_read_address;
  end

  sram_64x256 u_buffer_b0 (
    .clk          (clk),
    .reset        (reset[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (candidate_enable[0]),
    .write_enable (candidate_write[0]),
    .address      (candidate_address[0]),
    .write_data   (input_write_data),
    .read_data    (candidate_read_data[0])
  );

  sram_64x256 u_buffer_b1 (
    .clk          (clk),
    .reset        (reset[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (candidate_enable[1]),
    .write_enable (candidate_write[1]),
    .address      (candidate_address[1]),
    .write_data   (input_write_data),
    .read_data    (candidate_read_data[1])
  );

  // FORWARD TRANSFORM
  logic         forward_write_enable;
  logic [4:0]   forward_write_address;
  logic [255:0] forward_write_data;

  dct_forward u_dct_forward (
    .clk           (clk),
    .reset         (reset[6]),
    .scan_en       (scan_en),
    .start         (forward_start),
    .patches       (forward_patches),
    .read_enable   (forward_read_enable),
    .read_address  (forward_read_address),
    .read_data     (candidate_read_data[forward_buffer]),
    .buffer_done   (forward_buffer_done),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_x        (slot_x),
    .slot_y        (slot_y),
    .slot_current  (slot_current),
    .write_enable  (forward_write_enable),
    .write_address (forward_write_address),
    .write_data    (forward_write_data),
    .done          (forward_done)
  );

  // COEFFICIENT BUFFERS
  // Writers own the write phase and readers the other phase of every macro.
  logic         stack_read_enable;
  logic [4:0]   stack_read_address;
  logic [255:0] first_read_data;
  logic         stack_write_enable;
  logic [4:0]   stack_write_address;
  logic [255:0] stack_write_data;
  logic         inverse_read_enable;
  logic [4:0]   inverse_read_address;
  logic [255:0] second_read_data;

  sram_64x256 u_coeff_c0 (
    .clk          (clk),
    .reset        (reset[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (write_phase ? forward_write_enable : stack_read_enable),
    .write_enable (write_phase),
    .address      (write_phase ? {forward_half, forward_write_address} : {stack_read_half, stack_read_address}),
    .write_data   (forward_write_data),
    .read_data    (first_read_data)
  );

  stack_threshold u_stack_threshold (
    .clk           (clk),
    .reset         (reset[8]),
    .scan_en       (scan_en),
    .write_phase   (write_phase),
    .start         (stack_start),
    .sigma         (stack_sigma),
    .lambda        (stack_lambda),
    .read_enable   (stack_read_enable),
    .read_address  (stack_read_address),
    .read_data     (first_read_data),
    .write_enable  (stack_write_enable),
    .write_address (stack_write_address),
    .write_data    (stack_write_data),
    .survivors     (stack_survivors),
    .done          (stack_done)
  );

  sram_64x256 u_coeff_c1 (
    .clk          (clk),
    .reset        (reset[9]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .chip_enable  (write_phase ? stack_write_enable : inverse_read_enable),
    .write_enable (write_phase),
    .address      (write_phase ? {stack_write_half, stack_write_address} : {inverse_half, inverse_read_address}),
    .write_data   (stack_write_data),
    .read_data    (second_read_data)
  );

  // INVERSE TRANSFORM
  dct_inverse #(
    .LANES (LANES)
  ) u_dct_inverse (
    .clk             (clk),
    .reset           (reset[10]),
    .scan_en         (scan_en),
    .write_phase     (write_phase),
    .start           (inverse_start),
    .read_enable     (inverse_read_enable),
    .read_address    (inverse_read_address),
    .read_data       (second_read_data),
    .estimate_valid  (estimate_valid),
    .estimate_ready  (estimate_ready),
    .estimate_slot   (estimate_slot),
    .estimate_row    (estimate_row),
    .estimate_column (estimate_column),
    .estimate_pixels (estimate_pixels),
    .estimate_last   (estimate_last),
    .done            (inverse_done)
  );

endmodule
