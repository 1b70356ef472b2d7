// Configuration and counter handshakes between the APB clock and the core clock.
module config_sync (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic [59:0] config_values,        // per feed {height, lambda, noise}, feed 1 above
  input  logic        count_clear_request,
  input  logic        transfer_pending,
  output logic        transfer_start,
  output logic        transfer_busy,
  output logic        core_ready_copy,
  output logic [15:0] frames_copy,
  output logic [15:0] saturated_copy,
  output logic [15:0] skipped_copy,
  output logic [15:0] zero_weight_copy,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        band_cleared,
  output logic        core_ready,
  output logic [19:0] config_noise,
  output logic [15:0] config_lambda,
  output logic [23:0] config_height,
  input  logic        frames_increment,
  input  logic [17:0] saturated_increment,  // three bits per bank
  input  logic [3:0]  skipped_increment,
  input  logic [2:0]  zero_weight_increment
);

  // CONFIGURATION REQUEST, APB SIDE
  // The snapshot has no reset, so that an APB reset never changes data that
  // the core may be sampling.
  logic        config_request;
  logic [60:0] config_snapshot;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic        core_asks;
  logic        core_asks_sync;

  synchronizer u_config_acknowledge_sync (
    .clk      (pclk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  synchronizer u_core_asks_sync (
    .clk      (pclk),
    .data_in  (core_asks),
    .data_out (core_asks_sync)
  );

  assign transfer_start = ~apb_reset & (transfer_pending | core_asks_sync)
                        & ~config_request & ~config_acknowledge_sync;
  assign transfer_busy = core_asks_sync | config_request | config_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      config_request <= 1'b0;
    end
    else if (transfer_start) begin
      config_request <= 1'b1;
    end
    else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      config_snapshot <= {count_clear_request, config_values};
    end
  end

  // CONFIGURATION REQUEST, CORE SIDE
  logic        config_request_sync;
  logic        config_take;
  logic        config_loaded;
  logic        count_clear;

  synchronizer u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_take = config_request_sync & ~config_acknowledge;
  assign count_clear = config_take & config_snapshot[60];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
      core_asks <= 1'b1;
      config_loaded <= 1'b0;
      core_ready <= 1'b0;
      config_noise <= {10'd16, 10'd16};
      config_lambda <= {8'd43, 8'd43};
      config_height <= {12'd2160, 12'd2160};
    end
    else begin
      if (config_take) begin
        config_acknowledge <= 1'b1;
        core_asks <= 1'b0;
        config_loaded <= 1'b1;
        config_noise <= {config_snapshot[39:30], config_snapshot[9:0]};
        config_lambda <= {config_snapshot[47:40], config_snapshot[17:10]};
        config_height <= {config_snapshot[59:48], config_snapshot[29:18]};
      end
      else if (~config_request_sync) begin
        config_acknowledge <= 1'b0;
      end
      core_ready <= band_cleared & config_loaded;
    end
  end

  // COUNTERS
  logic [15:0] frames;
  logic [15:0] saturated;
  logic [15:0] skipped;
  logic [15:0] zero_weight;
  logic [4:0]  saturated_total;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      saturated_total <= 5'd0;
    end
    else begin
      saturated_total <= {2'd0, saturated_increment[2:0]} + {2'd0, saturated_increment[5:3]}
                       + {2'd0, saturated_increment[8:6]} + {2'd0, saturated_increment[11:9]}
                       + {2'd0, saturated_increment[14:12]} + {2'd0, saturated_increment[17:15]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | count_clear) begin
      frames <= 16'd0;
      saturated <= 16'd0;
      skipped <= 16'd0;
      zero_weight <= 16'd0;
    end
    else begin
      frames <= saturating_add(frames, {4'd0, frames_increment});
      saturated <= saturating_add(saturated, saturated_total);
      skipped <= saturating_add(skipped, {1'b0, skipped_increment});
      zero_weight <= saturating_add(zero_weight, {2'd0, zero_weight_increment});
    end
  end

  // COUNTER COPY, CORE SIDE
  logic        count_request;
  logic [64:0] count_snapshot;
  logic        count_acknowledge;
  logic        count_acknowledge_sync;

  synchronizer u_count_acknowledge_sync (
    .clk      (clk),
    .data_in  (count_acknowledge),
    .data_out (count_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_request <= 1'b0;
    end
    else if (~count_request & ~count_acknowledge_sync) begin
      count_request <= 1'b1;
    end
    else if (count_request & count_acknowledge_sync) begin
      count_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~core_reset & ~count_request & ~count_acknowledge_sync) begin
      count_snapshot <= {core_ready, zero_weight, skipped, saturated, frames};
    end
  end

  // COUNTER COPY, APB SIDE
  logic count_request_sync;

  synchronizer u_count_request_sync (
    .clk      (pclk),
    .data_in  (count_request),
    .data_out (count_request_sync)
  );

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      count_acknowledge <= 1'b0;
      core_ready_copy <= 1'b0;
      frames_copy <= 16'd0;
      saturated_copy <= 16'd0;
      skipped_copy <= 16'd0;
      zero_weight_copy <= 16'd0;
    end
    else if (count_request_sync & ~count_acknowledge) begin
      count_acknowledge <= 1'b1;
      {core_ready_copy, zero_weight_copy, skipped_copy, saturated_copy, frames_copy} <= count_snapshot;
    end
    else if (~count_request_sync) begin
      count_acknowledge <= 1'b0;
    end
  end

endmodule
