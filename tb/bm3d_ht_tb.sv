`timescale 1ns/1ps

module bm3d_ht_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FEED0_NOISE = 12'h010;
  localparam logic [11:0] ADDRESS_FEED0_LAMBDA = 12'h014;
  localparam logic [11:0] ADDRESS_FEED0_HEIGHT = 12'h018;
  localparam logic [11:0] ADDRESS_FEED1_NOISE = 12'h020;
  localparam logic [11:0] ADDRESS_FEED1_LAMBDA = 12'h024;
  localparam logic [11:0] ADDRESS_FEED1_HEIGHT = 12'h028;
  localparam logic [11:0] ADDRESS_STATUS = 12'h040;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h044;
  localparam logic [11:0] ADDRESS_SATURATED = 12'h048;
  localparam logic [11:0] ADDRESS_SKIPPED = 12'h04C;
  localparam logic [11:0] ADDRESS_ZERO_WEIGHT = 12'h050;
  localparam logic [31:0] IDENTITY = 32'h0B3D0100;

  // EVENT CODES (as written by the case generator)
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_LONG_STALL = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_CORE_RESET_JUMP = 4;
  localparam int EVENT_APB_RESET = 5;
  localparam int EVENT_BOTH_RESETS = 6;

  localparam int IMAGE_WORDS = 8 * 32 * 256;
  localparam int GROUP_WORDS = 17;
  localparam int MAXIMUM_GROUPS = 2048;
  localparam int MAXIMUM_FRAMES = 64;
  localparam int MAXIMUM_BEATS = 65536;
  localparam int LONG_STALL_CYCLES = 14000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [159:0] patch_data = '0;
  logic patch_valid = 1'b0;
  logic patch_ready;
  logic patch_start = 1'b0;
  logic [7:0] patch_x = '0;
  logic [11:0] patch_y = '0;
  logic patch_current = 1'b0;
  logic patch_sof = 1'b0;
  logic patch_eof = 1'b0;
  logic patch_feed = 1'b0;
  logic [39:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic pix_line_start;
  logic pix_frame_end;
  logic pix_feed;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bm3d_ht dut (
    .clk(clk),
    .rst_n(rst_n),
    .patch_data(patch_data),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_start(patch_start),
    .patch_x(patch_x),
    .patch_y(patch_y),
    .patch_current(patch_current),
    .patch_sof(patch_sof),
    .patch_eof(patch_eof),
    .patch_feed(patch_feed),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_line_start(pix_line_start),
    .pix_frame_end(pix_frame_end),
    .pix_feed(pix_feed),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TEST DATA
  logic [9:0] image_memory [0:IMAGE_WORDS-1];
  logic [47:0] group_memory [0:MAXIMUM_GROUPS*GROUP_WORDS-1];
  logic [31:0] frame_memory [0:(MAXIMUM_FRAMES+1)*16-1];
  logic [39:0] pixel_memory [0:MAXIMUM_BEATS-1];

  string test_name = "workload";
  string case_name = "workload";
  real period_ns = 0.943;
  int frame_count = 0;
  longint cycle = 0;
  bit failed = 1'b0;

  function automatic int frame_word(int frame, int index);
    return int'(frame_memory[16 * (frame + 1) + index]);
  endfunction

  function automatic bit frame_programmed(int frame);
    return frame_memory[16 * (frame + 1) + 9][0];
  endfunction

  function automatic bit frame_feed(int frame);
    return frame_memory[16 * (frame + 1) + 4][0];
  endfunction

  function automatic int frame_groups(int frame);
    return frame_word(frame, 0);
  endfunction

  function automatic int frame_height(int frame);
    return frame_word(frame, 3);
  endfunction

  function automatic logic [47:0] group_header(int frame, int group);
    return group_memory[(frame_word(frame, 1) + group) * GROUP_WORDS];
  endfunction

  function automatic logic [47:0] patch_descriptor(int frame, int group, int patch_number);
    return group_memory[(frame_word(frame, 1) + group) * GROUP_WORDS + 1 + patch_number];
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, time %0t, cycle %0d)", reason, test_name, $time, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // RESET MONITORS
  int core_low_cycles = 0;
  int core_high_cycles = 100000;
  bit core_reset_seen = 1'b0;
  int apb_low_cycles = 0;
  int apb_high_cycles = 100000;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
      core_reset_seen <= 1'b1;
    end else begin
      core_low_cycles <= 0;
      core_high_cycles <= core_high_cycles + 1;
    end
    if (!rst_n && core_low_cycles >= 4) begin
      if (patch_ready !== 1'b0) fail("patch_ready high during core reset");
      if (pix_valid !== 1'b0) fail("pix_valid high during core reset");
    end
    if (rst_n && core_reset_seen && core_high_cycles < 256 && patch_ready !== 1'b0)
      fail($sformatf("patch_ready high %0d cycles after core reset release, before the band clear", core_high_cycles));
  end

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_low_cycles <= apb_low_cycles + 1;
      apb_high_cycles <= 0;
    end else begin
      apb_low_cycles <= 0;
      apb_high_cycles <= apb_high_cycles + 1;
    end
    if (!presetn && apb_low_cycles >= 3 && apb_pready !== 1'b0) fail("apb_pready high during APB reset");
  end

  // APB MASTER
  bit apb_lock = 1'b0;

  task automatic apb_acquire();
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (presetn && apb_high_cycles > 4) fail($sformatf("APB wait state at address %03x outside reset", address));
      waits++;
      if (waits > 1000) fail("APB access never completed");
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_acquire();
    apb_access(1'b1, address, data, unused, error);
    apb_release();
    if (error !== expect_error)
      fail($sformatf("write %03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_acquire();
    apb_access(1'b0, address, 32'h0, data, error);
    apb_release();
    if (error !== expect_error)
      fail($sformatf("read %03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, expected));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      if (status[31:2] != 0) fail($sformatf("STATUS unused bits set: %08x", status));
      polls++;
      if (polls > 2000) fail($sformatf("%s: CORE_READY never returned (STATUS %08x)", what, status));
    end while (status[1:0] != 2'b01);
  endtask

  task automatic write_register_set(input int frame);
    apb_write(ADDRESS_FEED0_NOISE, frame_word(frame, 10));
    apb_write(ADDRESS_FEED0_LAMBDA, frame_word(frame, 11));
    apb_write(ADDRESS_FEED0_HEIGHT, frame_word(frame, 12));
    apb_write(ADDRESS_FEED1_NOISE, frame_word(frame, 13));
    apb_write(ADDRESS_FEED1_LAMBDA, frame_word(frame, 14));
    apb_write(ADDRESS_FEED1_HEIGHT, frame_word(frame, 15));
  endtask

  task automatic program_registers(input int frame);
    write_register_set(frame);
    wait_core_ready("register programming");
  endtask

  // PATCH DRIVER
  int drive_frame = 0;
  int drive_last = -1;
  int drive_group = 0;
  int drive_beat = 0;
  int jump_frame = -1;
  bit drive_junk = 1'b0;
  bit offered = 1'b0;
  bit offered_junk = 1'b0;
  bit take_pending = 1'b0;
  int gap_percent = 0;
  int gap_left = 0;
  bit gaps_off = 1'b0;
  longint group_time [0:MAXIMUM_GROUPS-1];
  longint first_beat_cycle = -1;
  longint progress_cycle = 0;
  int expect_queue [$];
  int event_queue [$];
  int event_frame_queue [$];
  bit event_busy = 1'b0;

  function automatic bit driver_idle();
    return drive_frame > drive_last && (!offered || offered_junk);
  endfunction

  function automatic logic [159:0] beat_pixels(int frame, int group, int beat);
    logic [47:0] descriptor;
    logic [159:0] data;
    int image;
    int source_x;
    int source_y;
    int row;
    int column;
    descriptor = patch_descriptor(frame, group, beat / 4);
    source_x = int'(descriptor[31:24]);
    source_y = int'(descriptor[43:32]);
    image = int'(descriptor[46:44]);
    for (int i = 0; i < 16; i++) begin
      row = (source_y + 2 * (beat % 4) + i / 8) & 31;
      column = (source_x + i % 8) & 255;
      data[10 * i +: 10] = image_memory[image * 8192 + row * 256 + column];
    end
    return data;
  endfunction

  task automatic drive_random();
    patch_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    patch_x = $urandom;
    patch_y = $urandom;
    patch_current = $urandom;
    patch_start = $urandom;
    patch_sof = $urandom;
    patch_eof = $urandom;
    patch_feed = $urandom;
    if (patch_start) patch_sof = 1'b0;
  endtask

  task automatic drive_beat_now();
    logic [47:0] header;
    logic [47:0] descriptor;
    drive_random();
    patch_data = beat_pixels(drive_frame, drive_group, drive_beat);
    if (drive_beat % 4 == 0) begin
      descriptor = patch_descriptor(drive_frame, drive_group, drive_beat / 4);
      patch_x = descriptor[7:0];
      patch_y = descriptor[19:8];
      patch_current = descriptor[20];
    end
    if (drive_beat == 0) begin
      header = group_header(drive_frame, drive_group);
      patch_start = 1'b1;
      patch_sof = header[0];
      patch_eof = header[1];
      patch_feed = header[2];
    end
  endtask

  task automatic beat_taken();
    logic [47:0] header;
    progress_cycle = cycle;
    if (offered_junk) return;
    header = group_header(drive_frame, drive_group);
    if (drive_beat == 0) begin
      group_time[frame_word(drive_frame, 1) + drive_group] = cycle + 1;
      if (first_beat_cycle < 0) first_beat_cycle = cycle + 1;
      if (drive_group == 0) expect_queue.push_back(drive_frame);
    end
    if (header[3] && drive_beat == int'(header[13:8])) begin
      event_queue.push_back(int'(header[31:16]));
      event_frame_queue.push_back(drive_frame);
    end
    drive_beat++;
    if (drive_beat == 64) begin
      drive_beat = 0;
      drive_group++;
      if (drive_group == frame_groups(drive_frame)) begin
        drive_group = 0;
        drive_frame++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (take_pending) begin
      beat_taken();
      offered = 1'b0;
    end
    if (jump_frame >= 0) begin
      drive_frame = jump_frame;
      drive_group = 0;
      drive_beat = 0;
      jump_frame = -1;
      offered = 1'b0;
      offered_junk = 1'b0;
      gap_left = 0;
    end
    if (drive_junk && drive_frame <= drive_last) drive_junk = 1'b0;
    if (!offered) begin
      if (drive_frame <= drive_last) begin
        if (gap_left == 0 && !gaps_off && gap_percent > 0 && ($urandom % 100) < gap_percent) gap_left = 1 + $urandom % 6;
        if (gaps_off) gap_left = 0;
        if (gap_left > 0) begin
          gap_left--;
          patch_valid = 1'b0;
          drive_random();
        end else begin
          drive_beat_now();
          patch_valid = 1'b1;
          offered = 1'b1;
          offered_junk = 1'b0;
        end
      end else if (drive_junk) begin
        drive_random();
        patch_valid = 1'b1;
        offered = 1'b1;
        offered_junk = 1'b1;
      end else begin
        patch_valid = 1'b0;
        drive_random();
      end
    end
    take_pending = offered && patch_ready === 1'b1;
  end

  task automatic stream_frames(input int first, input int last);
    drive_frame = first;
    drive_group = 0;
    drive_beat = 0;
    drive_last = last;
    while (!driver_idle()) @(negedge clk);
  endtask

  task automatic stream_case(input int first, input int last);
    int frame = first;
    int segment_last;
    while (frame <= last) begin
      segment_last = frame;
      while (segment_last + 1 <= last && !frame_programmed(segment_last + 1)) segment_last++;
      if (frame_programmed(frame)) begin
        while (event_queue.size() > 0 || event_busy) @(negedge clk);
        program_registers(frame);
      end
      stream_frames(frame, segment_last);
      frame = segment_last + 1;
    end
  endtask

  // PIXEL CHECKER
  int stall_percent = 0;
  int stall_left = 0;
  longint long_stall_end = 0;
  bit long_stall_active = 1'b0;
  int longest_ready_low = 0;
  int ready_low_run = 0;
  int output_beat = 0;
  int variant_mask = 0;
  int frames_done = 0;
  int counted_frames = 0;
  int saturated_sum = 0;
  int skipped_sum = 0;
  int zero_weight_sum = 0;
  int variant_seen [0:3];
  longint last_pixel_cycle = 0;
  bit held_valid = 1'b0;
  logic [42:0] held_beat = '0;

  task automatic flush_expectations();
    expect_queue.delete();
    output_beat = 0;
    counted_frames = 0;
    saturated_sum = 0;
    skipped_sum = 0;
    zero_weight_sum = 0;
  endtask

  task automatic consume_pixel_beat();
    int frame;
    int height;
    int variants;
    int base;
    int mask;
    logic [39:0] expected;
    progress_cycle = cycle;
    if (expect_queue.size() == 0)
      fail($sformatf("unexpected pixel beat %010x", pix_data));
    frame = expect_queue[0];
    height = frame_height(frame);
    variants = frame_word(frame, 5);
    if (output_beat == 0) variant_mask = (1 << variants) - 1;
    base = frame_word(frame, 2);
    mask = variant_mask;
    for (int v = 0; v < variants; v++) begin
      if (pixel_memory[base + v * height * 60 + output_beat] !== pix_data) mask &= ~(1 << v);
    end
    expected = pixel_memory[base + output_beat];
    if (mask == 0)
      fail($sformatf("frame %0d row %0d beat %0d (columns %0d to %0d): pix_data %010x, expected %010x",
                     frame, output_beat / 60, output_beat % 60, 8 + 4 * (output_beat % 60),
                     11 + 4 * (output_beat % 60), pix_data, expected));
    variant_mask = mask;
    if (pix_line_start !== (output_beat % 60 == 0))
      fail($sformatf("frame %0d row %0d beat %0d: pix_line_start %b", frame, output_beat / 60, output_beat % 60,
                     pix_line_start));
    if (pix_frame_end !== (output_beat == height * 60 - 1))
      fail($sformatf("frame %0d row %0d beat %0d: pix_frame_end %b", frame, output_beat / 60, output_beat % 60,
                     pix_frame_end));
    if (pix_feed !== frame_feed(frame))
      fail($sformatf("frame %0d row %0d: pix_feed %b", frame, output_beat / 60, pix_feed));
    output_beat++;
    if (output_beat == height * 60) begin
      void'(expect_queue.pop_front());
      output_beat = 0;
      frames_done++;
      counted_frames++;
      saturated_sum += frame_word(frame, 6);
      skipped_sum += frame_word(frame, 7);
      zero_weight_sum += frame_word(frame, 8);
      if (variants > 1) for (int v = 0; v < 4; v++) if (variant_mask == (1 << v)) variant_seen[v]++;
      last_pixel_cycle = cycle + 1;
    end
  endtask

  always @(negedge clk) begin
    bit ready;
    if (held_valid && core_high_cycles > 6 && core_low_cycles == 0) begin
      if (pix_valid !== 1'b1 || {pix_line_start, pix_frame_end, pix_feed, pix_data} !== held_beat)
        fail("pixel bus changed while stalled");
    end
    if (long_stall_active && cycle >= long_stall_end) begin
      long_stall_active = 1'b0;
      gaps_off = 1'b0;
      if (longest_ready_low < 1000)
        fail($sformatf("patch_ready fell for only %0d cycles in the long pixel stall", longest_ready_low));
    end
    if (long_stall_active) begin
      if (patch_valid && !patch_ready) begin
        ready_low_run++;
        if (ready_low_run > longest_ready_low) longest_ready_low = ready_low_run;
      end else ready_low_run = 0;
    end
    ready = 1'b1;
    if (long_stall_active) ready = 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (stall_percent > 0 && ($urandom % 100) < stall_percent) begin
      stall_left = $urandom % 24;
      ready = 1'b0;
    end
    pix_ready = ready;
    if (rst_n && pix_valid === 1'b1 && ready) consume_pixel_beat();
    held_valid = pix_valid === 1'b1 && !ready && rst_n;
    held_beat = {pix_line_start, pix_frame_end, pix_feed, pix_data};
  end

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(negedge clk) begin
    if (!(driver_idle() && expect_queue.size() == 0) && cycle - progress_cycle > 60000 && !long_stall_active)
      fail("no progress on the patch or pixel bus for 60000 cycles");
  end

  initial begin
    #(500_000.0);
    fail("watchdog: run exceeded 500 us of simulated time");
  end

  // RESETS
  task automatic core_reset_pulse(input int next_frame, input int last_frame, input bit apb_too);
    @(negedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    if (apb_too) presetn = 1'b0;
    #(period_ns * 16.0);
    if (next_frame >= 0) begin
      jump_frame = next_frame;
      drive_last = last_frame;
      drive_junk = 1'b1;
    end
    flush_expectations();
    rst_n = 1'b1;
    if (apb_too) begin
      #(40.0 - period_ns * 16.0);
      presetn = 1'b1;
    end
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    #1.3;
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    apb_expect(ADDRESS_ID, IDENTITY, what);
    apb_expect(ADDRESS_CONTROL, 32'd0, what);
    apb_expect(ADDRESS_FEED0_NOISE, 32'd16, what);
    apb_expect(ADDRESS_FEED0_LAMBDA, 32'd43, what);
    apb_expect(ADDRESS_FEED0_HEIGHT, 32'd2160, what);
    apb_expect(ADDRESS_FEED1_NOISE, 32'd16, what);
    apb_expect(ADDRESS_FEED1_LAMBDA, 32'd43, what);
    apb_expect(ADDRESS_FEED1_HEIGHT, 32'd2160, what);
    apb_read(ADDRESS_STATUS, data);
    if (data[31:2] != 0) fail($sformatf("%s: STATUS %08x", what, data));
  endtask

  // first access after the APB reset: a read, started in the first pclk cycle after release
  task automatic apb_reset_and_first_access(input bit both, input int next_frame = -1, input int last_frame = -1);
    logic [31:0] data;
    apb_acquire();
    if (both) begin
      core_reset_pulse(next_frame, last_frame, 1'b1);
    end else begin
      apb_reset_pulse();
    end
    apb_release();
    apb_read(ADDRESS_FEED0_LAMBDA, data);
    if (data !== 32'd43) fail($sformatf("first read after APB reset: FEED0_LAMBDA %08x", data));
    check_reset_values("after APB reset");
  endtask

  // EVENTS
  initial begin : event_handler
    int code;
    int frame;
    int argument;
    logic [31:0] data;
    forever begin
      while (event_queue.size() == 0) @(negedge clk);
      event_busy = 1'b1;
      code = event_queue[0] & 255;
      argument = (event_queue[0] >> 8) & 255;
      frame = event_frame_queue.pop_front();
      $display("event %0d in frame %0d at cycle %0d", code, frame, cycle);
      case (code)
        EVENT_WRITE: write_register_set(argument);
        EVENT_LONG_STALL: begin
          long_stall_end = cycle + LONG_STALL_CYCLES;
          long_stall_active = 1'b1;
          longest_ready_low = 0;
          ready_low_run = 0;
          gaps_off = 1'b1;
        end
        EVENT_CORE_RESET, EVENT_CORE_RESET_JUMP: begin
          if (argument > 0) begin
            while (!(expect_queue.size() > 0 && output_beat >= argument * 60)) @(negedge clk);
            $display("core reset after %0d beats of frame %0d", output_beat, expect_queue[0]);
          end
          fork
            begin
              @(posedge rst_n);
              apb_read(ADDRESS_STATUS, data);
            end
          join_none
          if (code == EVENT_CORE_RESET_JUMP) core_reset_pulse(frame + 1, drive_last, 1'b0);
          else core_reset_pulse(-1, drive_last, 1'b0);
        end
        EVENT_APB_RESET: apb_reset_and_first_access(1'b0);
        EVENT_BOTH_RESETS: apb_reset_and_first_access(1'b1, frame + 1, frame);
        default: fail($sformatf("unknown event code %0d", code));
      endcase
      void'(event_queue.pop_front());
      event_busy = 1'b0;
    end
  end

  // CHECKS AT THE END
  task automatic wait_outputs(input string what);
    longint start = cycle;
    while (!(driver_idle() && expect_queue.size() == 0)) begin
      @(negedge clk);
      if (cycle - start > watchdog_cycles) fail($sformatf("%s: outputs did not complete", what));
    end
  endtask

  task automatic check_counters(input int frames_expected);
    logic [31:0] frames;
    logic [31:0] saturated;
    logic [31:0] skipped;
    logic [31:0] zero_weight;
    int polls = 0;
    int saturated_expected;
    int skipped_expected;
    int zero_expected;
    saturated_expected = saturated_sum > 65535 ? 65535 : saturated_sum;
    skipped_expected = skipped_sum > 65535 ? 65535 : skipped_sum;
    zero_expected = zero_weight_sum > 65535 ? 65535 : zero_weight_sum;
    forever begin
      apb_read(ADDRESS_FRAMES, frames);
      apb_read(ADDRESS_SATURATED, saturated);
      apb_read(ADDRESS_SKIPPED, skipped);
      apb_read(ADDRESS_ZERO_WEIGHT, zero_weight);
      if (frames == frames_expected && saturated == saturated_expected && skipped == skipped_expected &&
          zero_weight == zero_expected) break;
      polls++;
      if (polls > 400)
        fail($sformatf("counters FRAMES %0d SATURATED %0d SKIPPED %0d ZERO_WEIGHT %0d, expected %0d %0d %0d %0d",
                       frames, saturated, skipped, zero_weight, frames_expected, saturated_expected,
                       skipped_expected, zero_expected));
    end
    $display("counters FRAMES %0d SATURATED %0d SKIPPED %0d ZERO_WEIGHT %0d", frames, saturated, skipped,
             zero_weight);
  endtask

  task automatic finish_case();
    wait_outputs("end of case");
    check_counters(counted_frames);
  endtask

  // TESTS
  task automatic test_workload();
    longint worst = 0;
    longint interval;
    longint change;
    int first;
    stream_case(0, frame_count - 1);
    wait_outputs("workload");
    for (int f = 0; f < frame_count; f++) begin
      first = frame_word(f, 1);
      for (int g = 9; g < frame_groups(f); g++) begin
        interval = group_time[first + g] - group_time[first + g - 1];
        if (interval > worst) worst = interval;
      end
    end
    change = 0;
    for (int f = 1; f < frame_count; f++) begin
      interval = group_time[frame_word(f, 1) + 8] - group_time[frame_word(f, 1) - 1] - 8 * 128;
      if (interval > change) change = interval;
    end
    $display("FIGURE group_cycles %0d", worst);
    $display("FIGURE frame_change_cycles %0d", change);
    $display("FIGURE cycles %0d", last_pixel_cycle - first_beat_cycle);
    if (worst > 128) fail($sformatf("group_cycles %0d over 128", worst));
    if (change > 2000) fail($sformatf("frame change costs %0d cycles more than eight groups", change));
    check_counters(counted_frames);
  endtask

  task automatic test_stalls();
    gap_percent = 20;
    stall_percent = 12;
    stream_case(0, frame_count - 1);
    finish_case();
    if (longest_ready_low < 1000) fail("the long pixel stall did not reach patch_ready");
    $display("long stall: patch_ready low for %0d cycles", longest_ready_low);
  endtask

  task automatic test_resets();
    gap_percent = 5;
    stall_percent = 5;
    stream_case(0, frame_count - 1);
    finish_case();
  endtask

  // rst_n swept across a configuration transfer; the core then holds the written registers
  task automatic test_sweep_core();
    real offset;
    stream_case(0, 0);
    wait_outputs("first frame");
    for (int f = 1; f < frame_count - 1; f++) begin
      offset = 8.0 + 3.77 * (f - 1);
      @(negedge pclk);
      fork
        apb_write(ADDRESS_FEED0_LAMBDA, frame_word(f, 11));
        begin
          #(offset);
          core_reset_pulse(f, f, 1'b0);
        end
      join
      wait_outputs($sformatf("frame after core reset at %0.1f ns", offset));
      wait_core_ready($sformatf("core reset at %0.1f ns", offset));
    end
    stream_case(frame_count - 1, frame_count - 1);
    finish_case();
  endtask

  // write that the master abandons when presetn falls
  task automatic apb_write_abortable(input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = presetn;
    while (presetn && apb_pready !== 1'b1) @(negedge pclk);
    if (presetn) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // presetn swept across a configuration transfer; the core keeps the old or the new settings whole
  task automatic test_sweep_apb();
    real offset;
    logic [31:0] data;
    stream_case(0, 0);
    wait_outputs("first frame");
    for (int f = 1; f < frame_count - 1; f++) begin
      offset = 1.3 + 3.77 * (f - 1);
      apb_acquire();
      @(negedge pclk);
      fork
        apb_write_abortable(ADDRESS_FEED0_LAMBDA, frame_word(f, 11));
        begin
          #(offset);
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      apb_release();
      apb_read(ADDRESS_FEED0_LAMBDA, data);
      if (data !== 32'd43) fail($sformatf("FEED0_LAMBDA %0d after APB reset at %0.1f ns", data, offset));
      apb_expect(ADDRESS_FEED0_HEIGHT, 32'd2160, "after APB reset");
      apb_expect(ADDRESS_FEED1_NOISE, 32'd16, "after APB reset");
      stream_frames(f, f);
      wait_outputs($sformatf("frame after APB reset at %0.1f ns", offset));
      program_registers(f);
    end
    stream_case(frame_count - 1, frame_count - 1);
    finish_case();
    $display("APB reset sweep: old configuration taken %0d times, new %0d times", variant_seen[0], variant_seen[1]);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit busy_seen;
    logic [11:0] unmapped [0:11] = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h054, 12'h058,
                                     12'h080, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [0:5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FRAMES, ADDRESS_SATURATED,
                                     ADDRESS_SKIPPED, ADDRESS_ZERO_WEIGHT};
    logic [11:0] feed_registers [0:5] = '{ADDRESS_FEED0_NOISE, ADDRESS_FEED0_LAMBDA, ADDRESS_FEED0_HEIGHT,
                                          ADDRESS_FEED1_NOISE, ADDRESS_FEED1_LAMBDA, ADDRESS_FEED1_HEIGHT};
    logic [31:0] masks [0:5] = '{32'h3FF, 32'hFF, 32'hFFF, 32'h3FF, 32'hFF, 32'hFFF};

    check_reset_values("after power-up");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after power-up");
    for (int k = 0; k < 4; k++) apb_expect(ADDRESS_FRAMES + 4 * k, 32'd0, "counter after power-up");

    // unmapped addresses
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, 1'b1);
      if (data !== 32'd0) fail($sformatf("unmapped read %03x returns %08x", unmapped[k], data));
      apb_write(unmapped[k], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (read_only[k]) apb_write(read_only[k], 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after refused writes");
    check_reset_values("after refused writes");

    // widths and unused bits
    foreach (feed_registers[k]) begin
      apb_write(feed_registers[k], 32'hFFFF_FFFF);
      apb_expect(feed_registers[k], masks[k], "all ones");
      apb_write(feed_registers[k], 32'h5A5A_5A5A);
      apb_expect(feed_registers[k], 32'h5A5A_5A5A & masks[k], "pattern");
      apb_write(feed_registers[k] | 12'h3, 32'hA5A5_A5A5 & masks[k]);
      apb_expect(feed_registers[k] | 12'h2, 32'hA5A5_A5A5 & masks[k], "byte address bits ignored");
    end

    // height clamp
    apb_write(ADDRESS_FEED0_HEIGHT, 32'd0);
    apb_expect(ADDRESS_FEED0_HEIGHT, 32'd8, "height 0");
    apb_write(ADDRESS_FEED0_HEIGHT, 32'd7);
    apb_expect(ADDRESS_FEED0_HEIGHT, 32'd8, "height 7");
    apb_write(ADDRESS_FEED1_HEIGHT, 32'h1005);
    apb_expect(ADDRESS_FEED1_HEIGHT, 32'd8, "height 5 with high bits");
    apb_write(ADDRESS_FEED1_HEIGHT, 32'd9);
    apb_expect(ADDRESS_FEED1_HEIGHT, 32'd9, "height 9");
    apb_write(ADDRESS_FEED1_HEIGHT, 32'd8);
    apb_expect(ADDRESS_FEED1_HEIGHT, 32'd8, "height 8");

    // transfer busy after a write
    apb_write(ADDRESS_FEED0_NOISE, 32'd77);
    apb_read(ADDRESS_STATUS, data);
    busy_seen = data[1];
    wait_core_ready("after a write");
    if (!busy_seen) fail("TRANSFER_BUSY not seen right after a write");
    apb_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");

    // frames with clamped heights, then the counters and COUNT_CLEAR
    stream_case(0, 0);
    wait_outputs("register frames");
    check_counters(counted_frames);
    apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    wait_core_ready("CONTROL written with COUNT_CLEAR low");
    check_counters(counted_frames);
    apb_write(ADDRESS_CONTROL, 32'h1);
    apb_expect(ADDRESS_CONTROL, 32'd0, "CONTROL after COUNT_CLEAR");
    wait_core_ready("COUNT_CLEAR");
    flush_expectations();
    check_counters(0);
    stream_case(1, frame_count - 1);
    finish_case();
  endtask

  // MAIN
  initial begin
    string path;
    for (int v = 0; v < 4; v++) variant_seen[v] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload", "stalls", "core_reset", "apb_reset", "sweep_core", "sweep_apb", "feeds", "edges", "extremes",
      "registers": case_name = test_name;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    path = "tests/cases/";
    $readmemh({path, "common/images.hex"}, image_memory);
    $readmemh({path, case_name, "/frames.hex"}, frame_memory);
    $readmemh({path, case_name, "/groups.hex"}, group_memory);
    $readmemh({path, case_name, "/pixels.hex"}, pixel_memory);
    frame_count = int'(frame_memory[0]);
    if (frame_count < 1 || frame_count > MAXIMUM_FRAMES) begin
      $display("BENCH FAIL case %s not readable", case_name);
      $error("case data");
      $finish;
    end
    $display("test %s: %0d frames, %0d groups, %0d pixel beats, clk period %0.3f ns", test_name, frame_count,
             frame_memory[1], frame_memory[2], period_ns);

    // power-up reset, both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    #(period_ns * 24.0);
    rst_n = 1'b1;
    #(50.0 - period_ns * 24.0);
    presetn = 1'b1;
    wait_core_ready("power-up");

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "sweep_core": test_sweep_core();
      "sweep_apb": test_sweep_apb();
      "registers": test_registers();
      default: test_resets();
    endcase
    if (event_queue.size() != 0) fail("events left unhandled");
    $display("frames checked %0d, cycles %0d", frames_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
