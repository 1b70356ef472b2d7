// Patch bus input stage with skid buffer, reference register and candidate buffer writes.
module patch_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_ready,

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

  // configuration shadow
  input  logic [19:0]  config_noise,
  input  logic [15:0]  config_lambda,
  input  logic [23:0]  config_height,

  // candidate buffer claim
  input  logic         buffer_free,
  input  logic         buffer_index,
  output logic         group_start,
  output logic         group_feed,
  output logic         group_sof,
  output logic         group_eof,
  output logic [9:0]   group_sigma,
  output logic [7:0]   group_lambda,
  output logic [11:0]  group_height,

  // candidate buffer write
  output logic         write_valid,
  output logic         write_buffer,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,

  // distance engine feed
  output logic         beat_valid,
  output logic [159:0] beat_data,
  output logic [159:0] beat_reference,
  output logic [3:0]   beat_patch,
  output logic         beat_last,
  output logic         beat_buffer
);

  localparam int ENTRY_WIDTH = 160 + 8 + 12 + 1 + 6 + 3;

  // PIN REGISTERS
  logic                   pin_valid;
  logic [159:0]           pin_data;
  logic                   pin_start;
  logic [7:0]             pin_x;
  logic [11:0]            pin_y;
  logic                   pin_current;
  logic                   pin_sof;
  logic                   pin_eof;
  logic                   pin_feed;
  logic [19:0]            pin_noise;
  logic [15:0]            pin_lambda;
  logic [23:0]            pin_height;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end
    else begin
      pin_valid <= patch_valid & patch_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= patch_data;
    pin_start <= patch_start;
    pin_x <= patch_x;
    pin_y <= patch_y;
    pin_current <= patch_current;
    pin_sof <= patch_sof;
    pin_eof <= patch_eof;
    pin_feed <= patch_feed;
    pin_noise <= config_noise;
    pin_lambda <= config_lambda;
    pin_height <= config_height;
  end

  // BEAT COUNT AND RESYNCHRONIZATION
  logic       resynchronizing;
  logic [5:0] beat_count;
  logic [5:0] pin_beat;
  logic       push;

  assign pin_beat = resynchronizing ? 6'd0 : beat_count;
  assign push = pin_valid & (~resynchronizing | (pin_start & pin_sof));

  always_ff @(posedge clk) begin
    if (reset) begin
      resynchronizing <= 1'b1;
      beat_count <= 6'd0;
    end
    else if (push) begin
      resynchronizing <= 1'b0;
      beat_count <= pin_beat + 6'd1;
    end
  end

  // FRAME SETTINGS
  // Taken from the shadow as it stood when the first beat of a frame was accepted.
  logic [9:0]  frame_sigma;
  logic [7:0]  frame_lambda;
  logic [11:0] frame_height;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_sigma <= 10'd0;
      frame_lambda <= 8'd0;
      frame_height <= 12'd0;
    end
    else if (push && pin_beat == 6'd0 && pin_sof) begin
      frame_sigma <= pin_feed ? pin_noise[19:10] : pin_noise[9:0];
      frame_lambda <= pin_feed ? pin_lambda[15:8] : pin_lambda[7:0];
      frame_height <= pin_feed ? pin_height[23:12] : pin_height[11:0];
    end
  end

  // SKID BUFFER
  logic [ENTRY_WIDTH-1:0] pin_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry [2];
  logic                   skid_head;
  logic                   skid_tail;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   head_valid;
  logic [5:0]             head_beat;
  logic                   pop;
  logic                   bypass;
  logic                   skid_write;

  assign pin_entry = {pin_feed, pin_eof, pin_sof, pin_beat, pin_current, pin_y, pin_x, pin_data};
  assign head_entry = (skid_count != 2'd0) ? skid_entry[skid_head] : pin_entry;
  assign head_valid = (skid_count != 2'd0) | push;
  assign head_beat = head_entry[186:181];

  // A group may start only on a free candidate buffer.
  assign pop = head_valid & ((head_beat != 6'd0) | buffer_free);
  assign bypass = (skid_count == 2'd0) & push & pop;
  assign skid_write = push & ~bypass;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_write && !(pop && skid_count != 2'd0)) begin
      skid_count_next = skid_count + 2'd1;
    end
    else if (!skid_write && pop && skid_count != 2'd0) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (skid_write) begin
        skid_tail <= ~skid_tail;
      end
      if (pop && skid_count != 2'd0) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_write) begin
      skid_entry[skid_tail] <= pin_entry;
    end
  end

  // READY
  // Counts the beat that may be accepted this cycle as if it were taken, so that
  // ready does not depend on patch_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      patch_ready <= 1'b0;
    end
    else begin
      patch_ready <= core_ready & ({1'b0, skid_count_next} + {2'b00, patch_ready} <= 3'd1);
    end
  end

  // BEAT STAGE
  logic         beat_clock;
  logic         stage_valid;
  logic [159:0] stage_data;
  logic [7:0]   stage_x;
  logic [11:0]  stage_y;
  logic         stage_current;
  logic [5:0]   stage_beat;
  logic         stage_sof;
  logic         stage_eof;
  logic         stage_feed;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      write_buffer <= 1'b0;
    end
    else begin
      stage_valid <= pop;
      if (pop && head_beat == 6'd0) begin
        write_buffer <= buffer_index;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    {stage_feed, stage_eof, stage_sof, stage_beat, stage_current, stage_y, stage_x, stage_data} <= head_entry;
  end

  // GROUP CLAIM
  assign group_start = stage_valid & (stage_beat == 6'd0);
  assign group_feed = stage_feed;
  assign group_sof = stage_sof;
  assign group_eof = stage_eof;
  assign group_sigma = frame_sigma;
  assign group_lambda = frame_lambda;
  assign group_height = frame_height;

  // BUFFER WRITE
  assign write_valid = stage_valid;
  assign write_address = stage_beat;
  assign write_data = (stage_beat[1:0] == 2'd0) ? {75'd0, stage_current, stage_y, stage_x, stage_data} : {96'd0, stage_data};

  // REFERENCE REGISTER
  logic         reference_clock;
  logic [159:0] reference [4];

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((stage_valid & (stage_beat[5:2] == 4'd0)) | reset),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    if (stage_valid && stage_beat[5:2] == 4'd0) begin
      reference[stage_beat[1:0]] <= stage_data;
    end
  end

  // DISTANCE FEED
  assign beat_valid = stage_valid & (stage_beat[5:2] != 4'd0);
  assign beat_data = stage_data;
  assign beat_reference = reference[stage_beat[1:0]];
  assign beat_patch = stage_beat[5:2];
  assign beat_last = (stage_beat[1:0] == 2'd3);
  assign beat_buffer = write_buffer;

endmodule
