module nlss_diff_conductance (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        recompute,

  input  wire [15:0] gradient_square,
  input  wire [15:0] inv_k2,
  input  wire [11:0] lower_conductance,

  output reg  [11:0] conductance,
  output reg  [11:0] conductance_late
);

  // G[i] = floor(16380 / (4 + i) + 1/2), entry i at bits 12i+11 to 12i
  localparam [767:0] TABLE = {
    12'd244, 12'd248, 12'd252, 12'd256, 12'd260, 12'd264, 12'd269, 12'd273,
    12'd278, 12'd282, 12'd287, 12'd293, 12'd298, 12'd303, 12'd309, 12'd315,
    12'd321, 12'd328, 12'd334, 12'd341, 12'd349, 12'd356, 12'd364, 12'd372,
    12'd381, 12'd390, 12'd400, 12'd410, 12'd420, 12'd431, 12'd443, 12'd455,
    12'd468, 12'd482, 12'd496, 12'd512, 12'd528, 12'd546, 12'd565, 12'd585,
    12'd607, 12'd630, 12'd655, 12'd683, 12'd712, 12'd745, 12'd780, 12'd819,
    12'd862, 12'd910, 12'd964, 12'd1024, 12'd1092, 12'd1170, 12'd1260, 12'd1365,
    12'd1489, 12'd1638, 12'd1820, 12'd2048, 12'd2340, 12'd2730, 12'd3276, 12'd4095
  };

  reg [17:0] ratio;

  wire product_clk;
  wire table_clk;

  wire [31:0] product = 32'(gradient_square) * 32'(inv_k2);
  wire [5:0] index = ratio[17:6] != 12'd0 ? 6'd63 : ratio[5:0];
  wire [11:0] entry = TABLE[12*index +: 12];

  nlss_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & recompute | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  nlss_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always @(posedge product_clk) begin
    ratio <= 18'(product >> 14);
  end

  // without recompute the conductance that came with the pixel goes on
  always @(posedge table_clk) begin
    conductance <= recompute ? entry : lower_conductance;
    conductance_late <= conductance;
  end

endmodule
