`timescale 1ns/1ps

module bm3d_ht_xcheck;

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
  logic pix_ready = 1'b1;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  always #0.4715 clk = ~clk;

  initial begin
    #3.2;
    forever #5.0 pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  integer core_cycles = 0;
  integer apb_cycles = 0;
  integer unknown = 0;
  integer beats = 0;
  bit frame_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n) core_cycles = core_cycles + 1;
    if (core_cycles > 4 && ^{patch_ready, pix_valid, pix_line_start, pix_frame_end, pix_feed, scan_out} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown core output at %0t: patch_ready %b pix_valid %b pix_line_start %b pix_frame_end %b pix_feed %b scan_out %b",
                 $time, patch_ready, pix_valid, pix_line_start, pix_frame_end, pix_feed, scan_out);
    end
    if (pix_valid === 1'b1) begin
      beats = beats + 1;
      if (pix_frame_end === 1'b1) frame_seen = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (presetn) apb_cycles = apb_cycles + 1;
    if (apb_cycles > 4 && ^{apb_pready, apb_pslverr} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown APB output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  // STIMULUS
  task apb_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] status;
  integer polls;

  initial begin
    #30.0;
    rst_n = 1'b1;
    #30.0;
    presetn = 1'b1;

    apb_access(1'b1, 12'h018, 32'd8, status);
    apb_access(1'b1, 12'h014, 32'd20, status);
    polls = 0;
    status = 32'h0;
    while (status[1:0] !== 2'b01 && polls < 200) begin
      apb_access(1'b0, 12'h040, 32'h0, status);
      polls = polls + 1;
    end
    apb_access(1'b0, 12'h0FC, 32'h0, status);

    // one group, a frame of its own
    for (integer beat = 0; beat < 64; beat = beat + 1) begin
      @(negedge clk);
      patch_valid = 1'b1;
      for (integer i = 0; i < 16; i = i + 1) patch_data[10 * i +: 10] = (beat * 37 + i * 11) % 1024;
      patch_start = beat == 0;
      patch_sof = beat == 0;
      patch_eof = beat == 0;
      patch_feed = 1'b0;
      patch_x = 8'd20 + beat / 4;
      patch_y = 12'd0;
      patch_current = 1'b1;
      @(posedge clk);
      while (patch_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    patch_valid = 1'b0;

    polls = 0;
    while (!frame_seen && polls < 20000) begin
      @(negedge clk);
      polls = polls + 1;
    end
    repeat (100) @(negedge clk);

    if (!frame_seen) $display("XCHECK FAIL no frame came out (%0d pixel beats)", beats);
    else if (unknown > 0) $display("XCHECK FAIL %0d samples of an unknown control output", unknown);
    else $display("XCHECK PASS %0d clk cycles, %0d pixel beats, no unknown control output", core_cycles, beats);
    $finish;
  end

endmodule
