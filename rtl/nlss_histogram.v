module nlss_histogram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] grad_data,
  input  wire        grad_valid,
  input  wire        pass_load,
  input  wire        load_frame_start,
  input  wire [2:0]  load_camera,
  input  wire [9:0]  load_width,
  input  wire [8:0]  load_height,
  input  wire        k_write,
  input  wire [2:0]  k_write_camera,
  input  wire [5:0]  k_write_bin,
  output wire        busy,
  output wire [15:0] inv_k2,
  output wire [35:0] pending_bins,
  output wire [35:0] active_bins
);

  wire resetting = ~rst_n;
  wire frame_load = pass_load & load_frame_start;

  reg         busy_state;
  reg         counting;
  reg         issuing;
  reg         scan_mode;
  reg  [5:0]  issue_bin;
  reg  [9:0]  column;
  reg  [8:0]  row;
  reg         column_last;
  reg         row_last;

  // entries: count (fetch, increment), scan (fetch, clear), clear (write zero only)
  reg         issue_valid;
  reg         issue_fetch;
  reg         issue_increment;
  reg         issue_last;
  reg  [5:0]  issue_address;
  reg         access_valid;
  reg         access_fetch;
  reg         access_increment;
  reg         access_last;
  reg  [5:0]  access_address;
  reg         modify_valid;
  reg         modify_fetch;
  reg         modify_increment;
  reg         modify_last;
  reg  [5:0]  modify_address;
  reg  [17:0] modify_count;
  reg         modify_match1;
  reg         modify_match2;
  reg         modify_match3;
  reg         written1_valid;
  reg  [5:0]  written1_address;
  reg  [17:0] written1_data;
  reg         written2_valid;
  reg  [5:0]  written2_address;
  reg  [17:0] written2_data;
  reg  [17:0] written3_data;
  reg         sum_valid;
  reg         sum_scan;
  reg         sum_last;
  reg  [17:0] sum_count;
  reg         carry_valid;
  reg         carry_scan;
  reg         carry_last;
  reg         test_valid;
  reg         test_scan;
  reg         test_last;

  // 10 * C(b) - 7 * N, negative until the percentile bin, in two halves of eleven bits; the upper
  // half takes its part of each step one cycle later, with the carries of the lower half
  reg  [10:0] balance_low;
  reg  [1:0]  balance_carry;
  reg  [10:0] balance_high;
  reg         high_step;
  reg  [10:0] high_addend;
  reg  [5:0]  result;
  reg  [5:0]  selected_bin;
  wire [63:0] read_data;

  assign busy = busy_state;

  // bin of a sample
  reg  [5:0]  sample_bin;
  integer     index;

  always @(*) begin
    sample_bin = {4'd0, grad_data[1:0]};
    for (index = 2; index < 16; index = index + 1) begin
      if (grad_data[index])
        sample_bin = {index[3:0] - 4'd1, grad_data[index-1 -: 2]};
    end
  end

  // sample position
  wire       sample = counting & grad_valid;
  wire [9:0] column_next = column + 10'd1;
  wire [8:0] row_next = row + 9'd1;
  wire       last_sample = sample & column_last & row_last;
  wire       issue_end = issuing & (issue_bin == 6'd59);

  // a count is written from a register three cycles after its fetch, so the three writes before it
  // are forwarded
  wire [17:0] source = modify_match1 ? written1_data :
                       (modify_match2 ? written2_data : (modify_match3 ? written3_data : modify_count));
  wire [17:0] increment = source + 18'd1;
  wire [17:0] write_value = modify_increment ? increment : 18'd0;
  wire        scan_sum = sum_valid & sum_scan;
  wire        result_done = test_valid & test_last & test_scan;

  nlss_regfile_64x64 u_bins (
    .clk          (clk),
    .read_enable  (issue_valid & issue_fetch),
    .read_addr    (issue_address),
    .read_data    (read_data),
    .write_enable (written1_valid),
    .write_addr   (written1_address),
    .write_data   ({46'd0, written1_data})
  );

  // control and pipeline
  wire pipeline_clk;

  nlss_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (busy_state | pass_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always @(posedge pipeline_clk) begin
    if (resetting) begin
      busy_state <= 1'b1;
      counting <= 1'b0;
      issuing <= 1'b1;
      scan_mode <= 1'b0;
      issue_bin <= 6'd0;
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      modify_valid <= 1'b0;
      written1_valid <= 1'b0;
      written2_valid <= 1'b0;
      sum_valid <= 1'b0;
      carry_valid <= 1'b0;
      test_valid <= 1'b0;
      high_step <= 1'b0;
    end else begin
      if (frame_load)
        busy_state <= 1'b1;
      else if (test_valid & test_last)
        busy_state <= 1'b0;

      if (frame_load)
        counting <= 1'b1;
      else if (last_sample)
        counting <= 1'b0;

      if (last_sample)
        issuing <= 1'b1;
      else if (issue_end)
        issuing <= 1'b0;

      if (last_sample)
        scan_mode <= 1'b1;

      if (last_sample)
        issue_bin <= 6'd0;
      else if (issuing)
        issue_bin <= issue_bin + 6'd1;

      issue_valid <= sample | issuing;
      access_valid <= issue_valid;
      modify_valid <= access_valid;
      written1_valid <= modify_valid;
      written2_valid <= written1_valid;
      sum_valid <= modify_valid & ~modify_increment;
      carry_valid <= sum_valid;
      test_valid <= carry_valid;
      high_step <= sample | scan_sum;
    end

    issue_fetch <= sample | scan_mode;
    issue_increment <= sample;
    issue_last <= issue_end;
    issue_address <= sample ? sample_bin : issue_bin;

    access_fetch <= issue_fetch;
    access_increment <= issue_increment;
    access_last <= issue_last;
    access_address <= issue_address;

    modify_fetch <= access_fetch;
    modify_increment <= access_increment;
    modify_last <= access_last;
    modify_address <= access_address;
    modify_match1 <= modify_valid & (modify_address == access_address);
    modify_match2 <= written1_valid & (written1_address == access_address);
    modify_match3 <= written2_valid & (written2_address == access_address);

    written1_address <= modify_address;
    written1_data <= write_value;
    written2_address <= written1_address;
    written2_data <= written1_data;
    written3_data <= written2_data;

    sum_scan <= modify_fetch;
    sum_last <= modify_last;
    sum_count <= source;

    carry_scan <= sum_scan;
    carry_last <= sum_last;
    test_scan <= carry_scan;
    test_last <= carry_last;
  end

  // read data registered at the pins
  wire count_clk;

  nlss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((access_valid & access_fetch) | resetting),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    modify_count <= read_data[17:0];
  end

  // sample position
  wire position_clk;

  nlss_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (sample | frame_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // the last column and row are known a sample ahead
  always @(posedge position_clk) begin
    if (frame_load) begin
      column <= 10'd0;
      row <= 9'd0;
      column_last <= 1'b0;
      row_last <= 1'b0;
    end else if (column_last) begin
      column <= 10'd0;
      row <= row_next;
      column_last <= 1'b0;
      row_last <= row + 9'd2 == load_height;
    end else begin
      column <= column_next;
      column_last <= column + 10'd2 == load_width;
    end
  end

  // percentile
  wire balance_clk;

  nlss_clock_gate u_balance_gate (
    .clk         (clk),
    .enable      (frame_load | sample | scan_sum | resetting),
    .test_enable (scan_en),
    .gated_clk   (balance_clk)
  );

  // lower half: minus 7 for a sample, plus 10 * count for a bin
  always @(posedge balance_clk) begin
    if (frame_load) begin
      balance_low <= 11'd0;
      balance_carry <= 2'd0;
    end else if (sample) begin
      {balance_carry, balance_low} <= {2'd0, balance_low} + 13'h7f9;
    end else begin
      {balance_carry, balance_low} <= {2'd0, balance_low} + {2'd0, sum_count[7:0], 3'd0} + {2'd0, sum_count[9:0], 1'b0};
    end
    high_addend <= sample ? 11'h7ff : ({1'b0, sum_count[17:8]} + {3'd0, sum_count[17:10]});
  end

  wire high_clk;

  nlss_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (frame_load | high_step | resetting),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // upper half, a cycle behind
  always @(posedge high_clk) begin
    if (frame_load)
      balance_high <= 11'd0;
    else
      balance_high <= balance_high + high_addend + {9'd0, balance_carry};
  end

  // the percentile bin is the count of bins after which the balance is still negative
  wire result_clk;

  nlss_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (frame_load | (test_valid & test_scan & balance_high[10]) | resetting),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (frame_load)
      result <= 6'd0;
    else
      result <= result + 6'd1;
  end

  // pending and active k for each camera
  genvar camera;

  generate
    for (camera = 0; camera < 6; camera = camera + 1) begin : g_camera
      wire from_histogram = result_done & (load_camera == camera);
      wire from_register = k_write & (k_write_camera == camera);
      wire to_active = frame_load & (load_camera == camera);
      reg  [5:0] pending_value;
      reg  [5:0] active_value;
      wire       pending_clk;
      wire       active_clk;

      nlss_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (from_histogram | from_register | resetting),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
      );

      always @(posedge pending_clk) begin
        if (resetting)
          pending_value <= 6'd40;
        else if (from_histogram)
          pending_value <= result;
        else
          pending_value <= k_write_bin;
      end

      nlss_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (to_active | resetting),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
      );

      always @(posedge active_clk) begin
        if (resetting)
          active_value <= 6'd40;
        else
          active_value <= pending_value;
      end

      assign pending_bins[6*camera+5:6*camera] = pending_value;
      assign active_bins[6*camera+5:6*camera] = active_value;
    end
  endgenerate

  // the bin of the pass is taken at the load, and 65536 / k2 follows from it, from
  // R / 2 = 2 * 65536 / (4 + m) and a shift
  reg  [5:0]  load_bin;
  reg  [15:0] half_reciprocal;
  reg  [15:0] inv_k2_value;

  always @(*) begin
    case (load_camera)
      3'd0: load_bin = load_frame_start ? pending_bins[5:0] : active_bins[5:0];
      3'd1: load_bin = load_frame_start ? pending_bins[11:6] : active_bins[11:6];
      3'd2: load_bin = load_frame_start ? pending_bins[17:12] : active_bins[17:12];
      3'd3: load_bin = load_frame_start ? pending_bins[23:18] : active_bins[23:18];
      3'd4: load_bin = load_frame_start ? pending_bins[29:24] : active_bins[29:24];
      default: load_bin = load_frame_start ? pending_bins[35:30] : active_bins[35:30];
    endcase
  end

  wire bin_clk;

  nlss_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (pass_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always @(posedge bin_clk) begin
    if (resetting)
      selected_bin <= 6'd40;
    else
      selected_bin <= load_bin;
  end

  always @(*) begin
    case (selected_bin[1:0])
      2'd0: half_reciprocal = 16'd32768;
      2'd1: half_reciprocal = 16'd26214;
      2'd2: half_reciprocal = 16'd21845;
      default: half_reciprocal = 16'd18724;
    endcase
    if (selected_bin[5:2] != 4'd0)
      inv_k2_value = half_reciprocal >> selected_bin[5:2];
    else if (selected_bin[1:0] == 2'd3)
      inv_k2_value = 16'd21845;
    else if (selected_bin[1:0] == 2'd2)
      inv_k2_value = 16'd32768;
    else
      inv_k2_value = 16'd65535;
  end

  assign inv_k2 = inv_k2_value;

endmodule
