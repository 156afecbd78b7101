module nlss_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg stage1_n;
  reg stage2_n;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // test mode hands the reset pin straight to the scan flops
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
