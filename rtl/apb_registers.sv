// APB register file with the feed settings, control, status and counter copies.
module apb_registers (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // configuration transfer
  output logic [59:0] config_values,        // per feed {height, lambda, noise}, feed 1 above
  output logic        count_clear_request,
  output logic        transfer_pending,
  input  logic        transfer_start,
  input  logic        transfer_busy,

  // copies from the core
  input  logic        core_ready_copy,
  input  logic [15:0] frames_copy,
  input  logic [15:0] saturated_copy,
  input  logic [15:0] skipped_copy,
  input  logic [15:0] zero_weight_copy
);

  localparam logic [31:0] IDENTITY = 32'h0B3D0100;

  // ADDRESS MAP
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL      = 10'h001;
  localparam logic [9:0] ADDRESS_FEED0_NOISE  = 10'h004;
  localparam logic [9:0] ADDRESS_FEED0_LAMBDA = 10'h005;
  localparam logic [9:0] ADDRESS_FEED0_HEIGHT = 10'h006;
  localparam logic [9:0] ADDRESS_FEED1_NOISE  = 10'h008;
  localparam logic [9:0] ADDRESS_FEED1_LAMBDA = 10'h009;
  localparam logic [9:0] ADDRESS_FEED1_HEIGHT = 10'h00A;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h010;
  localparam logic [9:0] ADDRESS_FRAMES       = 10'h011;
  localparam logic [9:0] ADDRESS_SATURATED    = 10'h012;
  localparam logic [9:0] ADDRESS_SKIPPED      = 10'h013;
  localparam logic [9:0] ADDRESS_ZERO_WEIGHT  = 10'h014;

  logic [9:0]  feed0_noise;
  logic [7:0]  feed0_lambda;
  logic [11:0] feed0_height;
  logic [9:0]  feed1_noise;
  logic [7:0]  feed1_lambda;
  logic [11:0] feed1_height;
  logic [9:0]  word_address;
  logic        writable;
  logic        feed_register;
  logic        readable;
  logic        error;
  logic        write_access;
  logic [31:0] read_value;
  logic [11:0] height_written;

  assign word_address = apb_paddr[11:2];
  assign config_values = {feed1_height, feed1_lambda, feed1_noise, feed0_height, feed0_lambda, feed0_noise};

  // DECODE
  assign writable = (word_address == ADDRESS_CONTROL) | feed_register;
  assign feed_register = (word_address == ADDRESS_FEED0_NOISE)
                       | (word_address == ADDRESS_FEED0_LAMBDA)
                       | (word_address == ADDRESS_FEED0_HEIGHT)
                       | (word_address == ADDRESS_FEED1_NOISE)
                       | (word_address == ADDRESS_FEED1_LAMBDA)
                       | (word_address == ADDRESS_FEED1_HEIGHT);
  assign readable = writable
                  | (word_address == ADDRESS_ID)
                  | (word_address == ADDRESS_STATUS)
                  | (word_address == ADDRESS_FRAMES)
                  | (word_address == ADDRESS_SATURATED)
                  | (word_address == ADDRESS_SKIPPED)
                  | (word_address == ADDRESS_ZERO_WEIGHT);

  always_comb begin
    case (word_address)
      ADDRESS_ID:           read_value = IDENTITY;
      ADDRESS_FEED0_NOISE:  read_value = {22'd0, feed0_noise};
      ADDRESS_FEED0_LAMBDA: read_value = {24'd0, feed0_lambda};
      ADDRESS_FEED0_HEIGHT: read_value = {20'd0, feed0_height};
      ADDRESS_FEED1_NOISE:  read_value = {22'd0, feed1_noise};
      ADDRESS_FEED1_LAMBDA: read_value = {24'd0, feed1_lambda};
      ADDRESS_FEED1_HEIGHT: read_value = {20'd0, feed1_height};
      ADDRESS_STATUS:       read_value = {30'd0, transfer_pending | transfer_busy, core_ready_copy};
      ADDRESS_FRAMES:       read_value = {16'd0, frames_copy};
      ADDRESS_SATURATED:    read_value = {16'd0, saturated_copy};
      ADDRESS_SKIPPED:      read_value = {16'd0, skipped_copy};
      ADDRESS_ZERO_WEIGHT:  read_value = {16'd0, zero_weight_copy};
      default:              read_value = 32'd0;
    endcase
  end

  assign error = ~readable | (apb_pwrite & ~writable);
  assign write_access = apb_psel & apb_penable & apb_pwrite & ~apb_reset & ~error;
  assign height_written = (apb_pwdata[11:0] < 12'd8) ? 12'd8 : apb_pwdata[11:0];

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      feed0_noise <= 10'd16;
      feed0_lambda <= 8'd43;
      feed0_height <= 12'd2160;
      feed1_noise <= 10'd16;
      feed1_lambda <= 8'd43;
      feed1_height <= 12'd2160;
    end
    else if (write_access) begin
      case (word_address)
        ADDRESS_FEED0_NOISE:  feed0_noise <= apb_pwdata[9:0];
        ADDRESS_FEED0_LAMBDA: feed0_lambda <= apb_pwdata[7:0];
        ADDRESS_FEED0_HEIGHT: feed0_height <= height_written;
        ADDRESS_FEED1_NOISE:  feed1_noise <= apb_pwdata[9:0];
        ADDRESS_FEED1_LAMBDA: feed1_lambda <= apb_pwdata[7:0];
        ADDRESS_FEED1_HEIGHT: feed1_height <= height_written;
        default:              ;
      endcase
    end
  end

  // TRANSFER PENDING
  // A write in the cycle a transfer starts is left for the next transfer.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      transfer_pending <= 1'b0;
      count_clear_request <= 1'b0;
    end
    else begin
      transfer_pending <= (transfer_pending & ~transfer_start) | write_access;
      count_clear_request <= (count_clear_request & ~transfer_start)
                           | (write_access & (word_address == ADDRESS_CONTROL) & apb_pwdata[0]);
    end
  end

  // RESPONSE
  // Both flops also run in reset, so that an access whose setup phase falls
  // in the last reset cycle completes with the reset values.
  always_ff @(posedge pclk) begin
    apb_prdata <= (apb_psel & ~apb_pwrite) ? read_value : 32'd0;
    apb_pslverr <= apb_psel & error;
  end

endmodule
