diff --git a/tb/bm3d_ht_tb.sv b/tb/bm3d_ht_tb.sv
index fad2417..9930daa 100644
--- a/tb/bm3d_ht_tb.sv
+++ b/tb/bm3d_ht_tb.sv
@@ -16,7 +16,7 @@ module bm3d_ht_tb;
   localparam logic [11:0] ADDRESS_SATURATED = 12'h048;
   localparam logic [11:0] ADDRESS_SKIPPED = 12'h04C;
   localparam logic [11:0] ADDRESS_ZERO_WEIGHT = 12'h050;
-  localparam logic [31:0] IDENTITY = 32'h0B3D0101;
+  localparam logic [31:0] IDENTITY = 32'h0B3D0102;
 
   // EVENT CODES (as written by the case generator)
   localparam int EVENT_WRITE = 1;
@@ -32,6 +32,9 @@ module bm3d_ht_tb;
   localparam int MAXIMUM_FRAMES = 64;
   localparam int MAXIMUM_BEATS = 65536;
   localparam int LONG_STALL_CYCLES = 14000;
+  localparam int MODEL_FRAME = -1;       // expectation computed by the bench
+  localparam int MODEL_ROWS = 32;
+  localparam real APB_PERIOD_NS = 10.0;
 
   // PORTS
   logic clk = 1'b0;
@@ -152,6 +155,259 @@ module bm3d_ht_tb;
     end
   endtask
 
+  // REFERENCE MODEL
+  // The stored cases hold no frame at the registers' reset values, so the bench computes one.
+  int transform [0:7][0:7] = '{
+    '{64, 64, 64, 64, 64, 64, 64, 64},
+    '{89, 75, 50, 18, -18, -50, -75, -89},
+    '{83, 36, -36, -83, -83, -36, 36, 83},
+    '{75, -18, -89, -50, 50, 89, 18, -75},
+    '{64, -64, -64, 64, 64, -64, -64, 64},
+    '{50, -89, 18, 75, -75, -18, 89, -50},
+    '{36, -83, 83, -36, -36, 83, -83, 36},
+    '{18, -50, 75, -89, 89, -75, 50, -18}
+  };
+  // Loop bounds are variables so that Verilator keeps these loops rolled.
+  int block_size = 8;
+  int group_patches = 16;
+  int row_beats = 60;
+  int modelled_rows = MODEL_ROWS;
+  int model_sums [0:MODEL_ROWS-1][0:255];
+  int model_weights [0:MODEL_ROWS-1][0:255];
+  logic [39:0] model_beats [0:MODEL_ROWS*60-1];
+  int model_height = 8;
+  bit model_feed = 1'b0;
+  int model_saturated = 0;
+  int model_skipped = 0;
+  int model_zero_weight = 0;
+
+  function automatic int magnitude(input int value);
+    return value < 0 ? -value : value;
+  endfunction
+
+  function automatic void forward_transform(input int pixels [0:7][0:7], output int coefficients [0:7][0:7]);
+    int rows [0:7][0:7];
+    int total;
+    for (int i = 0; i < block_size; i++)
+      for (int u = 0; u < block_size; u++) begin
+        total = 0;
+        for (int j = 0; j < block_size; j++) total += transform[u][j] * pixels[i][j];
+        rows[i][u] = (total + 4) >>> 3;
+      end
+    for (int v = 0; v < block_size; v++)
+      for (int u = 0; u < block_size; u++) begin
+        total = 0;
+        for (int i = 0; i < block_size; i++) total += transform[v][i] * rows[i][u];
+        coefficients[v][u] = (total + 1024) >>> 11;
+      end
+  endfunction
+
+  function automatic void inverse_transform(input int coefficients [0:7][0:7], output int pixels [0:7][0:7]);
+    int columns [0:7][0:7];
+    int total;
+    for (int i = 0; i < block_size; i++)
+      for (int u = 0; u < block_size; u++) begin
+        total = 0;
+        for (int v = 0; v < block_size; v++) total += transform[v][i] * coefficients[v][u];
+        columns[i][u] = (total + 64) >>> 7;
+      end
+    for (int i = 0; i < block_size; i++)
+      for (int j = 0; j < block_size; j++) begin
+        total = 0;
+        for (int u = 0; u < block_size; u++) total += transform[u][j] * columns[i][u];
+        total = (total + 256) >>> 9;
+        pixels[i][j] = total < 0 ? 0 : (total > 1023 ? 1023 : total);
+      end
+  endfunction
+
+  function automatic int saturate16(input int value);
+    return value < -32768 ? -32768 : (value > 32767 ? 32767 : value);
+  endfunction
+
+  task automatic model_group(input int frame, input int group, input int noise, input int factor);
+    logic [47:0] descriptor [0:15];
+    int pixels [0:15][0:7][0:7];
+    int block [0:7][0:7];
+    int coefficients [0:7][0:7];
+    int stack [0:7][0:7][0:7];
+    int distance [0:15];
+    int slot_patch [0:7];
+    bit used [0:15];
+    int h [0:7];
+    int a [0:3];
+    int d1 [0:3];
+    int b [0:1];
+    int d2 [0:1];
+    int c;
+    int d3;
+    int base;
+    int limit1;
+    int limit2;
+    int limit3;
+    int survivors;
+    int weight;
+    int best;
+    int low;
+    int high;
+    int x;
+    int y;
+
+    // patches and distances
+    for (int p = 0; p < group_patches; p++) begin
+      descriptor[p] = patch_descriptor(frame, group, p);
+      for (int i = 0; i < block_size; i++)
+        for (int j = 0; j < block_size; j++)
+          pixels[p][i][j] = int'(image_memory[int'(descriptor[p][47:44]) * 8192 +
+                                              ((int'(descriptor[p][43:32]) + i) & 31) * 256 +
+                                              ((int'(descriptor[p][31:24]) + j) & 255)]);
+      distance[p] = 0;
+      for (int i = 0; i < block_size; i++)
+        for (int j = 0; j < block_size; j++)
+          distance[p] += (pixels[p][i][j] - pixels[0][i][j]) * (pixels[p][i][j] - pixels[0][i][j]);
+      used[p] = 1'b0;
+    end
+
+    // selection, ties to the lower patch
+    slot_patch[0] = 0;
+    for (int s = 1; s < block_size; s++) begin
+      best = -1;
+      for (int p = 1; p < group_patches; p++)
+        if (!used[p] && (best < 0 || distance[p] < distance[best])) best = p;
+      used[best] = 1'b1;
+      slot_patch[s] = best;
+    end
+
+    // forward transform
+    for (int s = 0; s < block_size; s++) begin
+      for (int i = 0; i < block_size; i++)
+        for (int j = 0; j < block_size; j++) block[i][j] = pixels[slot_patch[s]][i][j];
+      forward_transform(block, coefficients);
+      for (int v = 0; v < block_size; v++)
+        for (int u = 0; u < block_size; u++) stack[s][v][u] = coefficients[v][u];
+    end
+
+    // stack transform and threshold
+    base = (factor * noise) >> 3;
+    limit1 = (base * 23) >> 4;
+    limit2 = (base * 32) >> 4;
+    limit3 = (base * 45) >> 4;
+    survivors = 0;
+    for (int v = 0; v < block_size; v++)
+      for (int u = 0; u < block_size; u++) begin
+        for (int s = 0; s < block_size; s++) h[s] = stack[s][v][u];
+        for (int k = 0; k < 4; k++) begin
+          a[k] = h[2 * k] + h[2 * k + 1];
+          d1[k] = h[2 * k] - h[2 * k + 1];
+        end
+        for (int k = 0; k < 2; k++) begin
+          b[k] = a[2 * k] + a[2 * k + 1];
+          d2[k] = a[2 * k] - a[2 * k + 1];
+        end
+        c = b[0] + b[1];
+        d3 = b[0] - b[1];
+        for (int k = 0; k < 4; k++)
+          if (magnitude(d1[k]) >= limit1) survivors++;
+          else d1[k] = 0;
+        for (int k = 0; k < 2; k++)
+          if (magnitude(d2[k]) >= limit2) survivors++;
+          else d2[k] = 0;
+        if (magnitude(c) >= limit3 || (v == 0 && u == 0)) survivors++;
+        else c = 0;
+        if (magnitude(d3) >= limit3) survivors++;
+        else d3 = 0;
+
+        b[0] = (c + d3) >>> 1;
+        b[1] = (c - d3) >>> 1;
+        for (int k = 0; k < 2; k++) begin
+          a[2 * k] = (b[k] + d2[k]) >>> 1;
+          a[2 * k + 1] = (b[k] - d2[k]) >>> 1;
+        end
+        for (int k = 0; k < 4; k++) begin
+          stack[2 * k][v][u] = saturate16((a[k] + d1[k]) >>> 1);
+          stack[2 * k + 1][v][u] = saturate16((a[k] - d1[k]) >>> 1);
+        end
+      end
+    weight = 128 / (survivors > 0 ? survivors : 1);
+    if (weight < 1) weight = 1;
+
+    // aggregation
+    low = int'(descriptor[0][19:8]) - 6;
+    if (low < 0) low = 0;
+    high = int'(descriptor[0][19:8]) + 6;
+    if (high > model_height - 8) high = model_height - 8;
+    for (int s = 0; s < block_size; s++) begin
+      x = int'(descriptor[slot_patch[s]][7:0]);
+      y = int'(descriptor[slot_patch[s]][19:8]);
+      if (!descriptor[slot_patch[s]][20]) continue;
+      if (y < low || y > high || x > 248) begin
+        model_skipped++;
+        continue;
+      end
+      if (y + 8 > MODEL_ROWS) fail($sformatf("model: patch at row %0d is outside the modelled rows", y));
+      for (int v = 0; v < block_size; v++)
+        for (int u = 0; u < block_size; u++) coefficients[v][u] = stack[s][v][u];
+      inverse_transform(coefficients, block);
+      for (int i = 0; i < block_size; i++)
+        for (int j = 0; j < block_size; j++) begin
+          if (model_weights[y + i][x + j] + weight > 2047) model_saturated++;
+          else begin
+            model_sums[y + i][x + j] += block[i][j] * weight;
+            model_weights[y + i][x + j] += weight;
+          end
+        end
+    end
+  endtask
+
+  task automatic model_frame(input int frame, input int noise, input int factor, input int height);
+    int pixel;
+    int column;
+    model_height = height;
+    model_feed = frame_feed(frame);
+    model_saturated = 0;
+    model_skipped = 0;
+    model_zero_weight = 0;
+    for (int r = 0; r < modelled_rows; r++)
+      for (int k = 0; k < 256; k++) begin
+        model_sums[r][k] = 0;
+        model_weights[r][k] = 0;
+      end
+    for (int g = 0; g < frame_groups(frame); g++) model_group(frame, g, noise, factor);
+
+    // output rows, those past the model at weight 0
+    for (int r = 0; r < modelled_rows; r++)
+      for (int beat = 0; beat < row_beats; beat++) begin
+        model_beats[r * 60 + beat] = '0;
+        for (int m = 0; m < 4; m++) begin
+          column = 8 + 4 * beat + m;
+          if (model_weights[r][column] == 0) begin
+            pixel = 0;
+            if (r < height) model_zero_weight++;
+          end else pixel = (model_sums[r][column] + (model_weights[r][column] >> 1)) / model_weights[r][column];
+          model_beats[r * 60 + beat][10 * m +: 10] = pixel[9:0];
+        end
+      end
+    if (height > MODEL_ROWS) model_zero_weight += (height - MODEL_ROWS) * 240;
+  endtask
+
+  // settings of a stored frame, from the last register set written before it
+  function automatic int stored_setting(input int frame, input int field);
+    for (int f = frame; f >= 0; f--)
+      if (frame_programmed(f)) return frame_word(f, 10 + 3 * int'(frame_feed(frame)) + field);
+    return -1;
+  endfunction
+
+  task automatic compare_model(input int frame);
+    for (int k = 0; k < frame_height(frame) * 60; k++)
+      if (model_beats[k] !== pixel_memory[frame_word(frame, 2) + k])
+        fail($sformatf("model: frame %0d row %0d beat %0d is %010x, stored %010x", frame, k / 60, k % 60,
+                       model_beats[k], pixel_memory[frame_word(frame, 2) + k]));
+    if (model_saturated != frame_word(frame, 6) || model_skipped != frame_word(frame, 7) ||
+        model_zero_weight != frame_word(frame, 8))
+      fail($sformatf("model: frame %0d counts %0d %0d %0d, stored %0d %0d %0d", frame, model_saturated,
+                     model_skipped, model_zero_weight, frame_word(frame, 6), frame_word(frame, 7),
+                     frame_word(frame, 8)));
+  endtask
+
   // CLOCKS
   initial begin
     real high_ns;
@@ -208,8 +464,18 @@ module bm3d_ht_tb;
     if (!presetn && apb_low_cycles >= 3 && apb_pready !== 1'b0) fail("apb_pready high during APB reset");
   end
 
+  // patch_ready while the core waits for the APB side
+  bit ready_watch = 1'b0;
+  bit ready_seen = 1'b0;
+
+  always @(negedge clk) begin
+    if (ready_watch && patch_ready === 1'b1) fail("patch_ready high before the APB side left reset");
+    if (patch_ready === 1'b1) ready_seen = 1'b1;
+  end
+
   // APB MASTER
   bit apb_lock = 1'b0;
+  realtime apb_setup_time = 0.0;
 
   task automatic apb_acquire();
     while (apb_lock) @(negedge pclk);
@@ -229,6 +495,8 @@ module bm3d_ht_tb;
     apb_pwrite = write;
     apb_paddr = address;
     apb_pwdata = write ? write_data : $urandom;
+    @(posedge pclk);
+    apb_setup_time = $realtime;
     @(negedge pclk);
     apb_penable = 1'b1;
     waits = 0;
@@ -286,12 +554,9 @@ module bm3d_ht_tb;
   endtask
 
   task automatic write_register_set(input int frame);
-    apb_write(ADDRESS_FEED0_NOISE, frame_word(frame, 10));
-    apb_write(ADDRESS_FEED0_LAMBDA, frame_word(frame, 11));
-    apb_write(ADDRESS_FEED0_HEIGHT, frame_word(frame, 12));
-    apb_write(ADDRESS_FEED1_NOISE, frame_word(frame, 13));
-    apb_write(ADDRESS_FEED1_LAMBDA, frame_word(frame, 14));
-    apb_write(ADDRESS_FEED1_HEIGHT, frame_word(frame, 15));
+    logic [11:0] addresses [$] = '{ADDRESS_FEED0_NOISE, ADDRESS_FEED0_LAMBDA, ADDRESS_FEED0_HEIGHT,
+                                   ADDRESS_FEED1_NOISE, ADDRESS_FEED1_LAMBDA, ADDRESS_FEED1_HEIGHT};
+    foreach (addresses[k]) apb_write(addresses[k], frame_word(frame, 10 + k));
   endtask
 
   task automatic program_registers(input int frame);
@@ -319,6 +584,7 @@ module bm3d_ht_tb;
   int event_queue [$];
   int event_frame_queue [$];
   bit event_busy = 1'b0;
+  bit drive_model = 1'b0;
 
   function automatic bit driver_idle();
     return drive_frame > drive_last && (!offered || offered_junk);
@@ -384,7 +650,7 @@ module bm3d_ht_tb;
     if (drive_beat == 0) begin
       group_time[frame_word(drive_frame, 1) + drive_group] = cycle + 1;
       if (first_beat_cycle < 0) first_beat_cycle = cycle + 1;
-      if (drive_group == 0) expect_queue.push_back(drive_frame);
+      if (drive_group == 0) expect_queue.push_back(drive_model ? MODEL_FRAME : drive_frame);
     end
     if (header[3] && drive_beat == int'(header[13:8])) begin
       event_queue.push_back(int'(header[31:16]));
@@ -494,6 +760,34 @@ module bm3d_ht_tb;
     zero_weight_sum = 0;
   endtask
 
+  task automatic consume_model_beat();
+    logic [39:0] expected;
+    expected = output_beat < MODEL_ROWS * 60 ? model_beats[output_beat] : 40'h0;
+    if (pix_data !== expected)
+      fail($sformatf("frame at reset values, row %0d beat %0d (columns %0d to %0d): pix_data %010x, expected %010x",
+                     output_beat / 60, output_beat % 60, 8 + 4 * (output_beat % 60), 11 + 4 * (output_beat % 60),
+                     pix_data, expected));
+    if (pix_line_start !== (output_beat % 60 == 0))
+      fail($sformatf("frame at reset values, row %0d beat %0d: pix_line_start %b", output_beat / 60,
+                     output_beat % 60, pix_line_start));
+    if (pix_frame_end !== (output_beat == model_height * 60 - 1))
+      fail($sformatf("frame at reset values, row %0d beat %0d: pix_frame_end %b", output_beat / 60,
+                     output_beat % 60, pix_frame_end));
+    if (pix_feed !== model_feed)
+      fail($sformatf("frame at reset values, row %0d: pix_feed %b", output_beat / 60, pix_feed));
+    output_beat++;
+    if (output_beat == model_height * 60) begin
+      void'(expect_queue.pop_front());
+      output_beat = 0;
+      frames_done++;
+      counted_frames++;
+      saturated_sum += model_saturated;
+      skipped_sum += model_skipped;
+      zero_weight_sum += model_zero_weight;
+      last_pixel_cycle = cycle + 1;
+    end
+  endtask
+
   task automatic consume_pixel_beat();
     int frame;
     int height;
@@ -505,6 +799,10 @@ module bm3d_ht_tb;
     if (expect_queue.size() == 0)
       fail($sformatf("unexpected pixel beat %010x", pix_data));
     frame = expect_queue[0];
+    if (frame == MODEL_FRAME) begin
+      consume_model_beat();
+      return;
+    end
     height = frame_height(frame);
     variants = frame_word(frame, 5);
     if (output_beat == 0) variant_mask = (1 << variants) - 1;
@@ -699,6 +997,8 @@ module bm3d_ht_tb;
   endtask
 
   task automatic check_counters(input int frames_expected);
+    logic [11:0] addresses [$] = '{ADDRESS_FRAMES, ADDRESS_SATURATED, ADDRESS_SKIPPED, ADDRESS_ZERO_WEIGHT};
+    logic [31:0] counts [$] = '{0, 0, 0, 0};
     logic [31:0] frames;
     logic [31:0] saturated;
     logic [31:0] skipped;
@@ -711,10 +1011,11 @@ module bm3d_ht_tb;
     skipped_expected = skipped_sum > 65535 ? 65535 : skipped_sum;
     zero_expected = zero_weight_sum > 65535 ? 65535 : zero_weight_sum;
     forever begin
-      apb_read(ADDRESS_FRAMES, frames);
-      apb_read(ADDRESS_SATURATED, saturated);
-      apb_read(ADDRESS_SKIPPED, skipped);
-      apb_read(ADDRESS_ZERO_WEIGHT, zero_weight);
+      foreach (addresses[k]) apb_read(addresses[k], counts[k]);
+      frames = counts[0];
+      saturated = counts[1];
+      skipped = counts[2];
+      zero_weight = counts[3];
       if (frames == frames_expected && saturated == saturated_expected && skipped == skipped_expected &&
           zero_weight == zero_expected) break;
       polls++;
@@ -928,6 +1229,294 @@ module bm3d_ht_tb;
     apb_expect(ADDRESS_ID, IDENTITY, "identity after the flat areas");
   endtask
 
+  // RESET OVERLAP
+  bit traffic_stop = 1'b0;
+  realtime core_fall_time = 0.0;
+
+  function automatic real copy_age_ns();
+    return 13.0 * APB_PERIOD_NS + 10.0 * period_ns;
+  endfunction
+
+  // random value, never the reset value
+  function automatic logic [31:0] random_setting(input logic [11:0] address);
+    case (address)
+      ADDRESS_FEED0_NOISE, ADDRESS_FEED1_NOISE: return 17 + $urandom % 1000;
+      ADDRESS_FEED0_LAMBDA, ADDRESS_FEED1_LAMBDA: return 44 + $urandom % 200;
+      ADDRESS_FEED0_HEIGHT, ADDRESS_FEED1_HEIGHT: return 8 + $urandom % 2000;
+      default: return $urandom % 2;
+    endcase
+  endfunction
+
+  task automatic expect_registers(input logic [11:0] addresses [$], input logic [31:0] values [$], input string what);
+    foreach (addresses[k]) apb_expect(addresses[k], values[k], what);
+  endtask
+
+  // STATUS and the counters read back to back while rst_n is held low
+  task automatic counters_in_core_reset();
+    logic [11:0] addresses [$] = '{ADDRESS_STATUS, ADDRESS_FRAMES, ADDRESS_SATURATED, ADDRESS_SKIPPED,
+                                   ADDRESS_ZERO_WEIGHT};
+    int frames [$] = '{0, 2};
+    int expected [$];
+    logic [31:0] previous [$];
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] old;
+    realtime fall_time;
+    realtime deadline;
+    realtime first_zero [$];
+    real hold_ns;
+    int focus;
+    int k = 0;
+
+    // two frames counted
+    foreach (frames[f]) stream_case(frames[f], frames[f]);
+    wait_outputs("frames before the long core reset");
+    #(copy_age_ns());
+    expected = '{1, counted_frames, saturated_sum, skipped_sum, zero_weight_sum};
+    foreach (addresses[i]) begin
+      apb_read(addresses[i], data);
+      if (data !== (expected[i] > 65535 ? 65535 : expected[i]))
+        fail($sformatf("before the long core reset: register %03x reads %08x, expected %08x", addresses[i], data,
+                       expected[i]));
+      previous.push_back(data);
+      first_zero.push_back(-1.0);
+    end
+
+    // rst_n low for microseconds
+    hold_ns = 5000.0 + $urandom % 3000;
+    do focus = $urandom % addresses.size();
+    while (previous[focus] == 0);
+    @(negedge clk);
+    #(period_ns * ($urandom % 100) / 100.0);
+    rst_n = 1'b0;
+    fall_time = $realtime;
+    deadline = fall_time + 4.0 * period_ns + copy_age_ns();
+    fork
+      begin
+        #(hold_ns);
+        flush_expectations();
+        rst_n = 1'b1;
+      end
+      // One register is read alone around the copy age bound, then all of them in turn.
+      while (rst_n === 1'b0) begin
+        if ($realtime - fall_time < 2.0 * copy_age_ns()) k = focus;
+        apb_read(addresses[k], data);
+        value = data;
+        old = previous[k];
+        if (k == 0) begin
+          if (data[31:2] != 0) fail($sformatf("STATUS %08x in core reset", data));
+          value = data & 32'h1;
+          old = previous[k] & 32'h1;
+        end
+        if (apb_setup_time > deadline && value != 0)
+          fail($sformatf("register %03x reads %08x in core reset, %0.1f ns after rst_n fell (copy age bound %0.1f ns)",
+                         addresses[k], data, apb_setup_time - fall_time, deadline - fall_time));
+        if (value != 0 && value != old)
+          fail($sformatf("register %03x reads %08x in core reset, neither %08x nor 0", addresses[k], data, old));
+        if (value == 0 && first_zero[k] < 0.0) first_zero[k] = apb_setup_time - fall_time;
+        k = (k + 1) % addresses.size();
+      end
+    join
+    $display("long core reset of %0.0f ns: register %03x first read 0 at %0.1f ns, bound %0.1f ns", hold_ns,
+             addresses[focus], first_zero[focus], deadline - fall_time);
+
+    // counters clear, registers kept, and the core's own transfer brings them
+    wait_core_ready("after the long core reset");
+    expect_registers('{ADDRESS_FRAMES, ADDRESS_SATURATED, ADDRESS_SKIPPED, ADDRESS_ZERO_WEIGHT, ADDRESS_FEED0_NOISE},
+                     '{0, 0, 0, 0, frame_word(2, 10)}, "after the long core reset");
+    stream_frames(2, 2);
+    wait_outputs("frame after the long core reset");
+    check_counters(counted_frames);
+  endtask
+
+  // write that starts a configuration transfer shortly before the resets
+  task automatic write_in_flight();
+    logic [11:0] addresses [$] = '{ADDRESS_FEED0_NOISE, ADDRESS_FEED0_LAMBDA, ADDRESS_FEED0_HEIGHT,
+                                   ADDRESS_FEED1_NOISE, ADDRESS_FEED1_LAMBDA, ADDRESS_FEED1_HEIGHT, ADDRESS_CONTROL};
+    logic [11:0] address;
+    address = addresses[$urandom % addresses.size()];
+    apb_acquire();
+    @(negedge pclk);
+    apb_write_abortable(address, random_setting(address));
+    apb_release();
+  endtask
+
+  // presetn falls apb_delay after rst_n (before it when negative)
+  task automatic overlapping_resets(input real apb_delay, input real core_low_ns, input real apb_low_ns);
+    real core_at;
+    real apb_at;
+    real lead;
+    bit stale_write;
+    bit apb_released = 1'b0;
+    stale_write = $urandom % 4 != 0;
+    lead = ($urandom % 1200) / 10.0;
+    core_at = apb_delay < 0.0 ? -apb_delay : 0.0;
+    apb_at = core_at + apb_delay;
+    if (lead > apb_at) begin
+      core_at += lead - apb_at;
+      apb_at = lead;
+    end
+    #(($urandom % 1000) / 100.0);
+
+    fork
+      if (stale_write) begin
+        #(apb_at - lead);
+        write_in_flight();
+      end
+      begin
+        #(core_at);
+        rst_n = 1'b0;
+        core_fall_time = $realtime;
+        #(core_low_ns);
+        rst_n = 1'b1;
+      end
+      begin
+        #(apb_at);
+        presetn = 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        #(apb_low_ns);
+        presetn = 1'b1;
+        apb_released = 1'b1;
+        // No transfer can start before the APB side leaves reset, two or three pclk edges after the release.
+        fork
+          begin
+            repeat (2) @(posedge pclk);
+            ready_watch = 1'b0;
+          end
+        join_none
+      end
+      begin
+        @(negedge rst_n);
+        repeat (6) @(posedge clk);
+        ready_watch = !apb_released;
+        ready_seen = 1'b0;
+        traffic_stop = 1'b1;
+        drive_model = 1'b1;
+        jump_frame = 0;
+        drive_last = -1;
+        drive_junk = 1'b1;
+        flush_expectations();
+      end
+    join
+  endtask
+
+  task automatic reset_overlap_case(input real apb_delay, input real core_low_ns, input real apb_low_ns);
+    logic [11:0] feed_addresses [$] = '{ADDRESS_FEED0_NOISE, ADDRESS_FEED0_LAMBDA, ADDRESS_FEED0_HEIGHT,
+                                        ADDRESS_FEED1_NOISE, ADDRESS_FEED1_LAMBDA, ADDRESS_FEED1_HEIGHT};
+    logic [31:0] settings [$];
+    string what;
+    logic [31:0] status;
+    bit feed1_traffic;
+    int polls = 0;
+    longint start;
+    realtime deadline;
+    what = $sformatf("presetn %0.1f ns after rst_n, low %0.1f and %0.1f ns", apb_delay, core_low_ns, apb_low_ns);
+
+    // random start state
+    feed1_traffic = $urandom % 2 != 0;
+    foreach (feed_addresses[k]) begin
+      if (k < 3) settings.push_back(frame_word(0, 10 + k));
+      else if (feed1_traffic) settings.push_back(frame_word(2, 10 + k));
+      else settings.push_back(random_setting(feed_addresses[k]));
+      apb_write(feed_addresses[k], settings[k]);
+    end
+    wait_core_ready(what);
+    gap_percent = $urandom % 16;
+    stall_percent = $urandom % 8;
+    traffic_stop = 1'b0;
+    fork
+      begin
+        stream_frames(0, 0);
+        if (feed1_traffic && !traffic_stop) stream_frames(3, 3);
+      end
+    join_none
+    repeat ($urandom % 3000) @(negedge clk);
+
+    overlapping_resets(apb_delay, core_low_ns, apb_low_ns);
+
+    // First read in the first cycle after presetn rises, then until the core is ready. A read within the copy age
+    // of the core reset may still show the core's state from before it.
+    deadline = core_fall_time + 4.0 * period_ns + copy_age_ns();
+    do begin
+      apb_read(ADDRESS_STATUS, status);
+      if (status[31:2] != 0) fail($sformatf("%s: STATUS %08x", what, status));
+      if (status[0] && apb_setup_time > deadline && polls == 0)
+        fail($sformatf("%s: CORE_READY in the first read after the resets, %0.1f ns after rst_n fell", what,
+                       apb_setup_time - core_fall_time));
+      if (status[0] && apb_setup_time > deadline && !ready_seen)
+        fail($sformatf("%s: CORE_READY before patch_ready rose, %0.1f ns after rst_n fell", what,
+                       apb_setup_time - core_fall_time));
+      polls++;
+      if (polls > 2000) fail($sformatf("%s: CORE_READY never returned (STATUS %08x)", what, status));
+    end while (status != 32'h1 || apb_setup_time <= deadline);
+
+    // reset values, no register written
+    expect_registers('{ADDRESS_CONTROL, ADDRESS_FEED0_NOISE, ADDRESS_FEED0_LAMBDA, ADDRESS_FEED0_HEIGHT,
+                       ADDRESS_FEED1_NOISE, ADDRESS_FEED1_LAMBDA, ADDRESS_FEED1_HEIGHT, ADDRESS_FRAMES,
+                       ADDRESS_SATURATED, ADDRESS_SKIPPED, ADDRESS_ZERO_WEIGHT},
+                     '{0, 16, 43, 2160, 16, 43, 2160, 0, 0, 0, 0}, what);
+
+    // first frame at the reset values
+    stream_frames(0, 0);
+    start = cycle;
+    while (!(expect_queue.size() > 0 && output_beat >= MODEL_ROWS * 60)) begin
+      @(negedge clk);
+      if (cycle - start > watchdog_cycles) fail($sformatf("%s: first frame did not come out", what));
+    end
+    #(copy_age_ns());
+    expect_registers('{ADDRESS_FRAMES, ADDRESS_SATURATED, ADDRESS_SKIPPED},
+                     '{0, model_saturated > 65535 ? 65535 : model_saturated, model_skipped}, what);
+    $display("reset overlap, %s: %0d rows checked", what, MODEL_ROWS);
+
+    // cut the rest of the frame
+    drive_model = 1'b0;
+    core_reset_pulse(-1, -1, 1'b0);
+  endtask
+
+  task automatic test_reset_overlap();
+    real minimum_delays [$] = '{0.0, 3.0, 5.0, 8.0, 11.0, 13.0, 15.0, -7.0, -24.0};
+    real late_leads [$] = '{30.0, 22.0, 14.0, 6.0, 1.0, 27.0, 9.0};
+    real late_apb_lows [$] = '{1200.0, 1200.0, 1200.0, 1200.0, 1200.0, 40.0, 40.0};
+    int model_frames [$] = '{0, 2, 3, 0};
+    bit stored;
+    real apb_delays [$];
+    real core_lows [$];
+    real apb_lows [$];
+    int only = -1;
+
+    // +overlap=N runs case N alone
+    void'($value$plusargs("overlap=%d", only));
+
+    // Model against the stored frames, then frame 0 at the reset values (16, 43, 2160). Frame 1 of this case
+    // predates release 1.2 and is left out.
+    foreach (model_frames[k]) begin
+      stored = k < model_frames.size() - 1;
+      model_frame(model_frames[k], stored ? stored_setting(model_frames[k], 0) : 16,
+                  stored ? stored_setting(model_frames[k], 1) : 43, stored ? frame_height(model_frames[k]) : 2160);
+      if (stored) compare_model(model_frames[k]);
+    end
+
+    if (only < 0) counters_in_core_reset();
+
+    // both resets at their minimum lengths
+    foreach (minimum_delays[k]) begin
+      apb_delays.push_back(minimum_delays[k]);
+      core_lows.push_back(16.0 * period_ns);
+      apb_lows.push_back(40.0);
+    end
+
+    // long rst_n, presetn falling in its last 30 ns
+    foreach (late_leads[k]) begin
+      apb_delays.push_back(1000.0 - late_leads[k]);
+      core_lows.push_back(1000.0);
+      apb_lows.push_back(late_apb_lows[k]);
+    end
+
+    foreach (apb_delays[k])
+      if (only < 0 || only == k) reset_overlap_case(apb_delays[k], core_lows[k], apb_lows[k]);
+  endtask
+
   // MAIN
   initial begin
     string path;
@@ -936,6 +1525,7 @@ module bm3d_ht_tb;
     case (test_name)
       "workload", "stalls", "core_reset", "apb_reset", "sweep_core", "sweep_apb", "feeds", "edges", "extremes",
       "registers", "flat_areas": case_name = test_name;
+      "reset_overlap": case_name = "extremes";
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $error("unknown test");
@@ -972,6 +1562,7 @@ module bm3d_ht_tb;
       "sweep_apb": test_sweep_apb();
       "registers": test_registers();
       "flat_areas": test_flat_areas();
+      "reset_overlap": test_reset_overlap();
       default: test_resets();
     endcase
     if (event_queue.size() != 0) fail("events left unhandled");
