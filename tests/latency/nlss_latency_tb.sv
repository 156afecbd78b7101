module nlss_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.444;
  localparam int RESET_CYCLES = 8;
  localparam int GAP_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 5000;

  // an even width, then an odd one, which adds an idle slot to every row
  localparam int FRAMES = 2;
  localparam int WIDTHS [FRAMES] = '{64, 33};
  localparam int HEIGHTS [FRAMES] = '{8, 9};
  localparam int MAX_HEIGHT = 9;

  // step 0.25 with g recomputed for k of 16 grey levels
  localparam logic [15:0] STEP = 16'h0400;
  localparam logic [15:0] INV_K2 = 16'h0100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  int limit = -1;
  int cycle = 0;
  int frame = 0;
  int width = WIDTHS[0];
  int height = HEIGHTS[0];
  bit sending = 1'b0;
  bit failed = 1'b0;
  string cause = "";

  logic [31:0] in_data;
  logic        in_valid = 1'b0;
  logic        in_last;
  logic        in_user;
  wire         in_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_last;
  wire         out_user;
  wire  [15:0] grad_data;
  wire         grad_valid;
  wire  [3:0]  scan_out;

  nlss_diffusion dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_user       (in_user),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_last      (out_last),
    .out_user      (out_user),
    .cfg_step      (STEP),
    .cfg_inv_k2    (INV_K2),
    .cfg_recompute (1'b1),
    .cfg_width     (10'(width)),
    .cfg_height    (9'(height)),
    .grad_data     (grad_data),
    .grad_valid    (grad_valid),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // 12-bit intensity in L[17:6], g zero
  function automatic logic [31:0] pixel(int row, int column);
    logic [11:0] intensity = 12'((row * 317 + column * 151 + row * column * 29) % 4096);
    return {12'd0, 2'd0, intensity, 6'd0};
  endfunction

  function automatic void fail(string text);
    if (!failed)
      cause = text;
    failed = 1'b1;
  endfunction

  // first beat of each row on both streams
  int input_start [MAX_HEIGHT];
  int output_start [MAX_HEIGHT];
  int in_row;
  int in_column;
  int out_row;
  int out_column;
  int changed;

  always @(posedge clk)
    cycle <= cycle + 1;

  // input always valid from the first beat of a frame to its last
  always @(posedge clk) begin
    if (in_valid & in_ready) begin
      if (in_column == 0)
        input_start[in_row] = cycle;
      if (in_column == width - 1) begin
        in_column = 0;
        in_row++;
      end else
        in_column++;
    end
    if (sending & in_row < height) begin
      in_valid <= 1'b1;
      in_data <= pixel(in_row, in_column);
      in_last <= in_column == width - 1;
      in_user <= in_row == 0 & in_column == 0;
    end else begin
      sending = 1'b0;
      in_valid <= 1'b0;
      in_data <= 32'bx;
      in_last <= 1'bx;
      in_user <= 1'bx;
    end
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if (out_row >= height)
        fail($sformatf("output beat after the last row of the %0dx%0d frame", width, height));
      else begin
        if (out_column == 0)
          output_start[out_row] = cycle;
        if (out_user !== (out_row == 0 & out_column == 0) | out_last !== (out_column == width - 1))
          fail($sformatf("framing of output row %0d column %0d of the %0dx%0d frame", out_row, out_column,
            width, height));
        if ($isunknown(out_data[19:0]))
          fail($sformatf("unknown level in output row %0d column %0d of the %0dx%0d frame", out_row, out_column,
            width, height));
        else if (out_data[19:0] != 20'(pixel(out_row, out_column)))
          changed++;
      end
      if (out_column == width - 1) begin
        out_column = 0;
        out_row++;
      end else
        out_column++;
    end
  end

  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES)
      fail($sformatf("watchdog, %0d of %0d output rows of the %0dx%0d frame after %0d cycles", out_row, height, width,
        height, cycle));

  // output row r trails input row r by four rows plus N cycles, counted between the first beats of the two rows
  // with a row as W cycles of the input stream, or W + 1 at an odd width for the idle slot
  int worst = -1;
  int worst_frame;
  int worst_row;
  int least;
  int most;
  int behind;
  int row_cycles;
  int latency;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      fail("no +limit given");

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (frame = 0; frame < FRAMES & !failed; frame++) begin
      width = WIDTHS[frame];
      height = HEIGHTS[frame];
      in_row = 0;
      in_column = 0;
      out_row = 0;
      out_column = 0;
      changed = 0;
      input_start = '{default: -1};
      output_start = '{default: -1};
      sending = 1'b1;
      wait (out_row == height | failed);
      repeat (GAP_CYCLES) @(posedge clk);
      if (failed)
        break;

      row_cycles = width + width % 2;
      least = 1 << 30;
      most = -(1 << 30);
      behind = -(1 << 30);
      for (int row = 0; row < height; row++) begin
        if (row + 4 < height & output_start[row] - input_start[row + 4] > behind)
          behind = output_start[row] - input_start[row + 4];
        latency = output_start[row] - input_start[row] - 4 * row_cycles;
        least = latency < least ? latency : least;
        most = latency > most ? latency : most;
        if (latency > worst) begin
          worst = latency;
          worst_frame = frame;
          worst_row = row;
        end
      end
      if (changed == 0)
        fail($sformatf("no level changed by the step in the %0dx%0d frame", width, height));
      $display("frame %0dx%0d: 4 rows of %0d cycles + %0d to %0d cycles, %0d after input row r + 4, %0d of %0d levels changed",
        width, height, row_cycles, least, most, behind, changed, width * height);
    end

    if (failed)
      $display("FAIL latency nlss_diffusion: %s", cause);
    else if (worst > limit)
      $display("FAIL latency nlss_diffusion: 4 rows + %0d cycles (limit %0d), output row %0d of the %0dx%0d frame",
        worst, limit, worst_row, WIDTHS[worst_frame], HEIGHTS[worst_frame]);
    else
      $display("PASS latency nlss_diffusion: 4 rows + %0d cycles (limit %0d)", worst, limit);
    if (failed | worst > limit)
      $fatal(1, "partition latency");
    $finish;
  end

endmodule
