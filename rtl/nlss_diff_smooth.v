module nlss_diff_smooth (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         enable,

  input  wire [139:0] column_levels,
  input  wire         last_tag5,
  input  wire         first_tag6,
  input  wire         last_tag6,
  input  wire         first_tag7,
  input  wire         last_tag7,

  output wire [59:0]  smooth,
  output wire [59:0]  edge_left,
  output wire [59:0]  edge_right
);

  wire vertical_clk;
  wire partial_clk;
  wire smooth_clk;
  wire left_clk;
  wire right_clk;

  wire signed [19:0] level0 = column_levels[19:0];
  wire signed [19:0] level1 = column_levels[39:20];
  wire signed [19:0] level2 = column_levels[59:40];
  wire signed [19:0] level3 = column_levels[79:60];
  wire signed [19:0] level4 = column_levels[99:80];
  wire signed [19:0] level5 = column_levels[119:100];
  wire signed [19:0] level6 = column_levels[139:120];

  // vertical binomial sums centred on rows y-2, y-3 and y-4
  wire signed [23:0] vertical2 = 24'(level0) + 24'(level1) * 4 + 24'(level2) * 6 + 24'(level3) * 4 + 24'(level4);
  wire signed [23:0] vertical3 = 24'(level1) + 24'(level2) * 4 + 24'(level3) * 6 + 24'(level4) * 4 + 24'(level5);
  wire signed [23:0] vertical4 = 24'(level2) + 24'(level3) * 4 + 24'(level4) * 6 + 24'(level5) * 4 + 24'(level6);

  wire [71:0] vertical = {vertical4, vertical3, vertical2};

  nlss_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  nlss_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  nlss_clock_gate u_smooth_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (smooth_clk)
  );

  nlss_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (enable & first_tag7 | reset),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  nlss_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (enable & last_tag7 | reset),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_row
      reg signed [23:0] shift0;
      reg signed [23:0] shift1;
      reg signed [23:0] shift2;
      reg signed [23:0] shift3;
      reg signed [23:0] shift4;
      reg signed [24:0] outer;
      reg signed [24:0] inner;
      reg signed [23:0] middle;
      reg signed [23:0] other;
      reg signed [19:0] result;
      reg signed [19:0] left;
      reg signed [19:0] right;

      // taps of columns c-2 to c+2 around shift2, replicated at the row ends
      wire signed [23:0] tap_plus2 = last_tag6 ? shift2 : last_tag5 ? shift1 : shift0;
      wire signed [23:0] tap_plus1 = last_tag6 ? shift2 : shift1;
      wire signed [23:0] tap_minus1 = first_tag6 ? shift2 : shift3;
      wire signed [23:0] tap_minus2 = first_tag6 ? shift2 : first_tag7 ? shift3 : shift4;

      wire signed [27:0] full_sum = 28'(outer) + 28'(inner) * 4 + 28'(middle) * 6;

      // columns -1 and W, which the gradient needs beside the image
      wire signed [27:0] edge_sum = 28'(middle) * 15 + 28'(other);

      always @(posedge vertical_clk) begin
        shift0 <= vertical[24*k+23:24*k];
        shift1 <= shift0;
        shift2 <= shift1;
        shift3 <= shift2;
        shift4 <= shift3;
      end

      always @(posedge partial_clk) begin
        outer <= 25'(tap_minus2) + 25'(tap_plus2);
        inner <= 25'(tap_minus1) + 25'(tap_plus1);
        middle <= shift2;
        other <= first_tag6 ? shift1 : shift3;
      end

      always @(posedge smooth_clk) begin
        result <= 20'(full_sum >>> 8);
      end

      always @(posedge left_clk) begin
        left <= 20'(edge_sum >>> 8);
      end

      always @(posedge right_clk) begin
        right <= 20'(edge_sum >>> 8);
      end

      assign smooth[20*k+19:20*k] = result;
      assign edge_left[20*k+19:20*k] = left;
      assign edge_right[20*k+19:20*k] = right;
    end
  endgenerate

endmodule
