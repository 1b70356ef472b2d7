// Buffer hand-over between the four group stages and the group descriptors.
module group_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         write_phase,

  // input stage
  output logic         buffer_free,
  output logic         buffer_index,
  input  logic         group_start,
  input  logic         start_feed,
  input  logic         start_sof,
  input  logic         start_eof,
  input  logic [9:0]   start_sigma,
  input  logic [7:0]   start_lambda,
  input  logic [11:0]  start_height,
  input  logic         selection_valid,
  input  logic         selection_buffer,
  input  logic [27:0]  selection_patches,

  // forward stage
  output logic         forward_start,
  output logic         forward_buffer,
  output logic         forward_half,
  output logic [27:0]  forward_patches,
  input  logic         forward_buffer_done,
  input  logic         slot_valid,
  input  logic [2:0]   slot_index,
  input  logic [7:0]   slot_x,
  input  logic [11:0]  slot_y,
  input  logic         slot_current,
  input  logic         forward_done,

  // stack stage
  output logic         stack_start,
  output logic         stack_read_half,
  output logic         stack_write_half,
  output logic [9:0]   stack_sigma,
  output logic [7:0]   stack_lambda,
  input  logic [9:0]   stack_survivors,
  input  logic         stack_done,

  // inverse stage
  output logic         inverse_start,
  output logic         inverse_half,
  input  logic         inverse_done,

  // descriptor towards aggregation
  output logic         group_valid,
  input  logic         group_accept,
  output logic         group_feed,
  output logic         group_sof,
  output logic         group_eof,
  output logic [11:0]  group_height,
  output logic [11:0]  group_ref_y,
  output logic [9:0]   group_survivors,
  output logic [63:0]  group_slot_x,
  output logic [95:0]  group_slot_y,
  output logic [7:0]   group_slot_current
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] SELECTED = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // PHASE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
    end
    else begin
      write_phase <= ~write_phase;
    end
  end

  // STAGE STATE
  logic [1:0] buffer_state [2];
  logic       input_pointer;
  logic       forward_busy;
  logic       stack_busy;
  logic       inverse_busy;
  logic       first_full [2];   // coefficient buffer C0 halves
  logic       second_full [2];  // coefficient buffer C1 halves

  assign buffer_index = input_pointer;
  assign buffer_free = (buffer_state[input_pointer] == FREE);

  // The forward stage writes in the phase of its first cycle, so it starts one
  // cycle before a write phase.
  assign forward_start = ~forward_busy & (buffer_state[forward_buffer] == SELECTED) & ~first_full[forward_half] & ~write_phase;
  assign stack_start = ~stack_busy & first_full[stack_read_half] & ~second_full[stack_write_half];
  assign group_valid = ~inverse_busy & second_full[inverse_half];
  assign inverse_start = group_valid & group_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      input_pointer <= 1'b0;
      forward_buffer <= 1'b0;
      forward_half <= 1'b0;
      forward_busy <= 1'b0;
      stack_read_half <= 1'b0;
      stack_write_half <= 1'b0;
      stack_busy <= 1'b0;
      inverse_half <= 1'b0;
      inverse_busy <= 1'b0;
      first_full[0] <= 1'b0;
      first_full[1] <= 1'b0;
      second_full[0] <= 1'b0;
      second_full[1] <= 1'b0;
    end
    else begin
      // input stage
      if (group_start) begin
        buffer_state[input_pointer] <= FILLING;
        input_pointer <= ~input_pointer;
      end
      if (selection_valid) begin
        buffer_state[selection_buffer] <= SELECTED;
      end

      // forward stage
      if (forward_start) begin
        buffer_state[forward_buffer] <= READING;
        forward_busy <= 1'b1;
      end
      if (forward_buffer_done) begin
        buffer_state[forward_buffer] <= FREE;
      end
      if (forward_done) begin
        forward_busy <= 1'b0;
        forward_buffer <= ~forward_buffer;
        forward_half <= ~forward_half;
        first_full[forward_half] <= 1'b1;
      end

      // stack stage
      if (stack_start) begin
        stack_busy <= 1'b1;
      end
      if (stack_done) begin
        stack_busy <= 1'b0;
        stack_read_half <= ~stack_read_half;
        stack_write_half <= ~stack_write_half;
        first_full[stack_read_half] <= 1'b0;
        second_full[stack_write_half] <= 1'b1;
      end

      // inverse stage
      if (inverse_start) begin
        inverse_busy <= 1'b1;
      end
      if (inverse_done) begin
        inverse_busy <= 1'b0;
        inverse_half <= ~inverse_half;
        second_full[inverse_half] <= 1'b0;
      end
    end
  end

  // DESCRIPTORS
  // One descriptor per candidate buffer and per coefficient buffer half.
  logic descriptor_clock;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (group_start | selection_valid | forward_start | slot_valid | stack_done | reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  logic [32:0] input_info [2];     // feed, sof, eof, sigma, lambda, height
  logic [27:0] input_patches [2];
  logic [32:0] first_info [2];
  logic [63:0] first_x [2];
  logic [95:0] first_y [2];
  logic [7:0]  first_current [2];
  logic [32:0] second_info [2];
  logic [63:0] second_x [2];
  logic [95:0] second_y [2];
  logic [7:0]  second_current [2];
  logic [9:0]  second_survivors [2];

  always_ff @(posedge descriptor_clock) begin
    if (group_start) begin
      input_info[input_pointer] <= {start_feed, start_sof, start_eof, start_sigma, start_lambda, start_height};
    end
    if (selection_valid) begin
      input_patches[selection_buffer] <= selection_patches;
    end
    if (forward_start) begin
      first_info[forward_half] <= input_info[forward_buffer];
    end
    // Constant indices here: Yosys mis-reads a variable part-select into an unpacked array element.
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_valid && forward_half == half[0] && slot_index == slot[2:0]) begin
          first_x[half][8*slot +: 8] <= slot_x;
          first_y[half][12*slot +: 12] <= slot_y;
          first_current[half][slot] <= slot_current;
        end
      end
    end
    if (stack_done) begin
      second_info[stack_write_half] <= first_info[stack_read_half];
      second_x[stack_write_half] <= first_x[stack_read_half];
      second_y[stack_write_half] <= first_y[stack_read_half];
      second_current[stack_write_half] <= first_current[stack_read_half];
      second_survivors[stack_write_half] <= stack_survivors;
    end
  end

  assign forward_patches = input_patches[forward_buffer];
  assign stack_sigma = first_info[stack_read_half][29:20];
  assign stack_lambda = first_info[stack_read_half][19:12];

  assign group_feed = second_info[inverse_half][32];
  assign group_sof = second_info[inverse_half][31];
  assign group_eof = second_info[inverse_half][30];
  assign group_height = second_info[inverse_half][11:0];
  assign group_ref_y = second_y[inverse_half][11:0];
  assign group_survivors = second_survivors[inverse_half];
  assign group_slot_x = second_x[inverse_half];
  assign group_slot_y = second_y[inverse_half];
  assign group_slot_current = second_current[inverse_half];

endmodule
