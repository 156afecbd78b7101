module nlss_clock_reset (
  input  wire       clk,
  input  wire       reg_clk,
  input  wire       rst_n,
  input  wire       reg_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] partition_enable,
  input  wire       histogram_enable,
  input  wire       detector_enable,
  output wire       core_port_reset_n,
  output wire       core_reg_port_reset_n,
  output wire       reg_port_reset_n,
  output reg        core_reset_n,
  output reg  [3:0] partition_reset_n,
  output reg        reg_reset_n,
  output wire [3:0] partition_clk,
  output wire       histogram_clk,
  output wire       detector_clk
);

  // synchronizers, asserted asynchronously
  nlss_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_port_reset_n)
  );

  // the core reset as the register port sees it, released on reg_clk
  nlss_reset_sync u_core_reg_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reg_port_reset_n)
  );

  nlss_reset_sync u_reg_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_port_reset_n)
  );

  // reset distribution
  always @(posedge clk) begin
    core_reset_n <= core_port_reset_n;
    partition_reset_n <= {4{core_port_reset_n}};
  end

  always @(posedge reg_clk) begin
    reg_reset_n <= reg_port_reset_n;
  end

  // root gates stay open during reset and 8 cycles after it
  reg [3:0] hold_count;

  always @(posedge clk) begin
    if (!core_reset_n)
      hold_count <= 4'd8;
    else if (hold_count != 4'd0)
      hold_count <= hold_count - 4'd1;
  end

  wire hold = ~core_reset_n | (hold_count != 4'd0);

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_partition
      nlss_clock_gate u_gate (
        .clk         (clk),
        .enable      (partition_enable[p] | hold),
        .test_enable (scan_en),
        .gated_clk   (partition_clk[p])
      );
    end
  endgenerate

  nlss_clock_gate u_histogram_gate (
    .clk         (clk),
    .enable      (histogram_enable | hold),
    .test_enable (scan_en),
    .gated_clk   (histogram_clk)
  );

  nlss_clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (detector_enable | hold),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

endmodule
