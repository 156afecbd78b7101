module nlss_diff_gradient (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        recompute,

  input  wire [59:0] smooth,
  input  wire [59:0] edge_left,
  input  wire [59:0] edge_right,
  input  wire        first_tag9,
  input  wire        last_tag9,
  input  wire        gradient_tag13,

  output reg  [15:0] gradient_square,
  output reg         grad_valid
);

  reg [59:0] smooth_d9;
  reg [59:0] smooth_d10;

  reg signed [20:0] across_upper;
  reg signed [20:0] across_middle;
  reg signed [20:0] across_lower;
  reg signed [20:0] down_left;
  reg signed [20:0] down_middle;
  reg signed [20:0] down_right;

  reg signed [25:0] derivative_x;
  reg signed [25:0] derivative_y;

  reg signed [12:0] gradient_x;
  reg signed [12:0] gradient_y;

  reg [23:0] square_x;
  reg [23:0] square_y;

  wire enable = advance & recompute;

  wire window_clk;
  wire difference_clk;
  wire derivative_clk;
  wire clamp_clk;
  wire square_clk;
  wire sum_clk;
  wire valid_clk;

  // columns c-1, c and c+1 of S, with columns -1 and W from the smoothing edges
  wire [59:0] right = last_tag9 ? edge_right : smooth;
  wire [59:0] left = first_tag9 ? edge_left : smooth_d10;

  wire signed [19:0] right_upper = right[59:40];
  wire signed [19:0] right_middle = right[39:20];
  wire signed [19:0] right_lower = right[19:0];
  wire signed [19:0] left_upper = left[59:40];
  wire signed [19:0] left_middle = left[39:20];
  wire signed [19:0] left_lower = left[19:0];
  wire signed [19:0] middle_upper = smooth_d9[59:40];
  wire signed [19:0] middle_lower = smooth_d9[19:0];

  // Scharr kernels
  wire signed [25:0] sum_x = (26'(across_upper) + 26'(across_lower)) * 3 + 26'(across_middle) * 10;
  wire signed [25:0] sum_y = (26'(down_left) + 26'(down_right)) * 3 + 26'(down_middle) * 10;

  wire signed [16:0] scaled_x = 17'(derivative_x >>> 9);
  wire signed [16:0] scaled_y = 17'(derivative_y >>> 9);

  wire [24:0] square_sum = 25'(square_x) + 25'(square_y);
  wire [20:0] square_scaled = 21'(square_sum >> 4);

  nlss_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  nlss_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  nlss_clock_gate u_derivative_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (derivative_clk)
  );

  nlss_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  nlss_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  nlss_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  nlss_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance | grad_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge window_clk) begin
    smooth_d9 <= smooth;
    smooth_d10 <= smooth_d9;
  end

  always @(posedge difference_clk) begin
    across_upper <= 21'(right_upper) - 21'(left_upper);
    across_middle <= 21'(right_middle) - 21'(left_middle);
    across_lower <= 21'(right_lower) - 21'(left_lower);
    down_left <= 21'(left_lower) - 21'(left_upper);
    down_middle <= 21'(middle_lower) - 21'(middle_upper);
    down_right <= 21'(right_lower) - 21'(right_upper);
  end

  always @(posedge derivative_clk) begin
    derivative_x <= sum_x;
    derivative_y <= sum_y;
  end

  always @(posedge clamp_clk) begin
    gradient_x <= scaled_x > 17'sd4095 ? 13'sd4095 : scaled_x < -17'sd4095 ? -13'sd4095 : 13'(scaled_x);
    gradient_y <= scaled_y > 17'sd4095 ? 13'sd4095 : scaled_y < -17'sd4095 ? -13'sd4095 : 13'(scaled_y);
  end

  always @(posedge square_clk) begin
    square_x <= 24'(gradient_x) * 24'(gradient_x);
    square_y <= 24'(gradient_y) * 24'(gradient_y);
  end

  always @(posedge sum_clk) begin
    gradient_square <= square_scaled > 21'd65535 ? 16'hffff : 16'(square_scaled);
  end

  // one sample for every image pixel, never held
  always @(posedge valid_clk) begin
    if (reset) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= advance & gradient_tag13 & recompute;
    end
  end

endmodule
