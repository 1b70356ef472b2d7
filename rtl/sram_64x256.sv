// Registered wrapper around one 64x256 single-port SRAM macro.
module sram_64x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data   // valid from the third cycle after the request
);

  logic         enable_register;
  logic         write_register;
  logic [5:0]   address_register;
  logic [255:0] write_data_register;
  logic         read_returning;
  logic [255:0] macro_data;
  logic         write_clock;
  logic         read_clock;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_register <= 1'b0;
      write_register <= 1'b0;
      read_returning <= 1'b0;
    end
    else begin
      enable_register <= chip_enable;
      write_register <= chip_enable & write_enable;
      read_returning <= enable_register & ~write_register;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_enable) begin
      address_register <= address;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((chip_enable & write_enable) | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_register <= write_data;
  end

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_register),
    .we_in   (write_register),
    .wd_in   (write_data_register),
    .clk     (clk),
    .ce_in   (enable_register & ~scan_mode)
  );

  // READ CAPTURE
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returning | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (read_returning) begin
      read_data <= macro_data;
    end
  end

endmodule
