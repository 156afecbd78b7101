module nlss_diff_update (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire [15:0] step,

  input  wire [31:0] centre_right,
  input  wire [31:0] centre,
  input  wire [31:0] centre_left,
  input  wire [31:0] upper,
  input  wire [19:0] lower_level,
  input  wire [11:0] lower_conductance,
  input  wire        first_tag16,
  input  wire        last_tag16,
  input  wire        top_tag16,
  input  wire        bottom_tag16,

  output wire [31:0] out_pixel
);

  reg [11:0] mean_upper;
  reg [11:0] mean_lower;
  reg [11:0] mean_left;
  reg [11:0] mean_right;
  reg signed [20:0] difference_upper;
  reg signed [20:0] difference_lower;
  reg signed [20:0] difference_left;
  reg signed [20:0] difference_right;

  reg signed [32:0] product_upper;
  reg signed [32:0] product_lower;
  reg signed [32:0] product_left;
  reg signed [32:0] product_right;

  reg signed [26:0] flux;
  reg signed [34:0] increment_high;
  reg signed [34:0] increment_low;
  reg signed [27:0] result;

  reg [31:0] centre_d18;
  reg [31:0] centre_d19;
  reg [31:0] centre_d20;
  reg [11:0] conductance_d21;

  wire neighbour_clk;
  wire product_clk;
  wire flux_clk;
  wire increment_clk;
  wire result_clk;

  wire [11:0] centre_conductance = centre[31:20];
  wire signed [19:0] centre_level = centre[19:0];
  wire signed [19:0] upper_level = upper[19:0];
  wire signed [19:0] lower = lower_level;
  wire signed [19:0] left_level = centre_left[19:0];
  wire signed [19:0] right_level = centre_right[19:0];

  // a neighbour outside the image is the centre itself, so its term is zero
  wire signed [20:0] upper_step = top_tag16 ? 21'sd0 : 21'(upper_level) - 21'(centre_level);
  wire signed [20:0] lower_step = bottom_tag16 ? 21'sd0 : 21'(lower) - 21'(centre_level);
  wire signed [20:0] left_step = first_tag16 ? 21'sd0 : 21'(left_level) - 21'(centre_level);
  wire signed [20:0] right_step = last_tag16 ? 21'sd0 : 21'(right_level) - 21'(centre_level);

  wire [12:0] upper_sum = 13'(centre_conductance) + 13'(upper[31:20]);
  wire [12:0] lower_sum = 13'(centre_conductance) + 13'(lower_conductance);
  wire [12:0] left_sum = 13'(centre_conductance) + 13'(centre_left[31:20]);
  wire [12:0] right_sum = 13'(centre_conductance) + 13'(centre_right[31:20]);

  wire signed [34:0] flux_sum = 35'(product_upper) + 35'(product_lower) + 35'(product_left) + 35'(product_right);

  // the level and the rounding constant join the two halves of the step product in one sum
  wire signed [43:0] level_sum = 44'($signed(centre_d20[19:0])) * 65536 + 44'(increment_high) * 256 + 44'(increment_low) + 44'sd32768;

  wire signed [19:0] level_out = result > 28'sd524287 ? 20'sd524287 : result < -28'sd524288 ? -20'sd524288 : 20'(result);

  nlss_clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  nlss_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  nlss_clock_gate u_flux_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (flux_clk)
  );

  nlss_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  nlss_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge neighbour_clk) begin
    mean_upper <= 12'(upper_sum >> 1);
    mean_lower <= 12'(lower_sum >> 1);
    mean_left <= 12'(left_sum >> 1);
    mean_right <= 12'(right_sum >> 1);
    difference_upper <= upper_step;
    difference_lower <= lower_step;
    difference_left <= left_step;
    difference_right <= right_step;
  end

  always @(posedge product_clk) begin
    product_upper <= difference_upper * $signed({1'b0, mean_upper});
    product_lower <= difference_lower * $signed({1'b0, mean_lower});
    product_left <= difference_left * $signed({1'b0, mean_left});
    product_right <= difference_right * $signed({1'b0, mean_right});
    centre_d18 <= centre_left;
  end

  always @(posedge flux_clk) begin
    flux <= 27'(flux_sum >>> 8);
    centre_d19 <= centre_d18;
  end

  always @(posedge increment_clk) begin
    increment_high <= 35'(flux) * $signed({27'd0, step[15:8]});
    increment_low <= 35'(flux) * $signed({27'd0, step[7:0]});
    centre_d20 <= centre_d19;
  end

  always @(posedge result_clk) begin
    result <= 28'(level_sum >>> 16);
    conductance_d21 <= centre_d20[31:20];
  end

  assign out_pixel = {conductance_d21, level_out};

endmodule
