module nlss_stream_stage #(
  parameter WIDTH = 34
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] in_data,
  input  wire             in_valid,
  output wire             in_ready,
  output reg  [WIDTH-1:0] out_data,
  output reg              out_valid,
  input  wire             out_ready
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire main_clk;
  wire skid_clk;

  // in_ready is the complement of skid_valid, so it comes from a flop
  assign in_ready = ~skid_valid;

  wire take = in_valid & ~skid_valid;
  wire main_free = ~out_valid | out_ready;
  wire main_load = main_free & (skid_valid | take);
  wire skid_load = take & ~main_free;

  // handshake state
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free)
        out_valid <= skid_valid | take;
      if (main_free)
        skid_valid <= 1'b0;
      else if (take)
        skid_valid <= 1'b1;
    end
  end

  // data registers on their own gates
  nlss_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  nlss_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
