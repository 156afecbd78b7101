module nlss_diffusion_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift clock, 100 MHz
  logic clk = 1'b0;

  always #5 clk = ~clk;

  wire [3:0]  scan_in;
  wire [3:0]  scan_out;
  wire        in_ready;
  wire [31:0] out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_user;
  wire [15:0] grad_data;
  wire        grad_valid;

  nlss_diffusion dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_data       (32'd0),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_last       (1'b0),
    .in_user       (1'b0),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_last      (out_last),
    .out_user      (out_user),
    .cfg_step      (16'd0),
    .cfg_inv_k2    (16'd0),
    .cfg_recompute (1'b0),
    .cfg_width     (10'd0),
    .cfg_height    (9'd0),
    .grad_data     (grad_data),
    .grad_valid    (grad_valid),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  nlss_scan_checker #(
    .CHAINS (4),
    .LEVEL  ("nlss_diffusion")
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
