module nlss_diff_window (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         advance,

  input  wire [31:0]  pixel,
  input  wire [383:0] read_words,
  input  wire         odd_tag,
  input  wire         flush_tag,

  output wire [63:0]  input_pair,
  output wire [139:0] column_levels,
  output wire [31:0]  centre_right,
  output wire [31:0]  centre,
  output wire [31:0]  centre_left,
  output wire [31:0]  upper,
  output wire [19:0]  lower_level,
  output wire [19:0]  lower_level_late,
  output wire [11:0]  lower_conductance
);

  reg [31:0] pixel_d1;
  reg [31:0] pixel_d2;

  // one column of the seven rows y to y-6
  reg [31:0] column0;
  reg [19:0] column1;
  reg [19:0] column2;
  reg [31:0] column3;
  reg [31:0] column4;
  reg [31:0] column5;
  reg [19:0] column6;

  // rows y-3, y-4 and y-5 wait for the conductance of row y-3
  reg [17:4][19:0] lower_levels;
  reg [15:4][11:0] lower_conductances;
  reg [17:4][31:0] middle_pixels;
  reg [16:4][31:0] upper_pixels;

  wire window_clk;
  wire lower_clk;
  wire middle_clk;
  wire upper_clk;

  // pixel of each buffered row at this column
  wire [31:0] buffer0 = odd_tag ? read_words[63:32] : read_words[31:0];
  wire [19:0] buffer1 = odd_tag ? read_words[115:96] : read_words[83:64];
  wire [31:0] buffer2 = odd_tag ? read_words[191:160] : read_words[159:128];
  wire [31:0] buffer3 = odd_tag ? read_words[255:224] : read_words[223:192];
  wire [31:0] buffer4 = odd_tag ? read_words[319:288] : read_words[287:256];
  wire [19:0] buffer5 = odd_tag ? read_words[371:352] : read_words[339:320];

  nlss_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  nlss_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  nlss_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  nlss_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  // flush rows repeat the last image row, which buffer 0 keeps
  always @(posedge window_clk) begin
    pixel_d1 <= pixel;
    pixel_d2 <= pixel_d1;
    column0 <= flush_tag ? buffer0 : pixel_d2;
    column1 <= buffer0[19:0];
    column2 <= buffer1;
    column3 <= buffer2;
    column4 <= buffer3;
    column5 <= buffer4;
    column6 <= buffer5;
  end

  always @(posedge lower_clk) begin
    lower_levels <= {lower_levels[16:4], column3[19:0]};
    lower_conductances <= {lower_conductances[14:4], column3[31:20]};
  end

  always @(posedge middle_clk) begin
    middle_pixels <= {middle_pixels[16:4], column4};
  end

  always @(posedge upper_clk) begin
    upper_pixels <= {upper_pixels[15:4], column5};
  end

  assign input_pair = {pixel_d2, column0};
  assign column_levels = {column6, column5[19:0], column4[19:0], column3[19:0], column2, column1, column0[19:0]};
  assign centre_right = middle_pixels[15];
  assign centre = middle_pixels[16];
  assign centre_left = middle_pixels[17];
  assign upper = upper_pixels[16];
  assign lower_level = lower_levels[16];
  assign lower_level_late = lower_levels[17];
  assign lower_conductance = lower_conductances[15];

endmodule
