module nlss_detector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pass_load,
  input  wire        load_enable,
  input  wire [9:0]  load_width,
  input  wire [8:0]  load_height,
  input  wire [3:0]  load_level,
  input  wire [2:0]  load_camera,
  input  wire [5:0]  load_frame_count,
  input  wire [30:0] load_threshold,
  input  wire [4:0]  load_shift,
  input  wire [19:0] pixel_level,
  input  wire        pixel_valid,
  output wire        pixel_ready,
  output wire [33:0] cand_data,
  output wire        cand_valid,
  input  wire        cand_ready,
  output wire        busy
);

  wire resetting = ~rst_n;
  wire start = pass_load & load_enable;

  // the datapath moves in slots: a pixel taken, the idle slot after an odd-width row, or a flush
  // slot after the last pixel. A row has width + width[0] slots, so it starts on an even slot,
  // which reads the line buffers, and the odd slot after it writes them.
  reg         busy_state;
  reg         running;
  reg         slots_done;
  reg         marker_sent;
  reg         ready_state;
  reg  [9:0]  row;
  reg  [9:0]  column;
  reg  [9:0]  q_row;
  reg  [9:0]  q_column;
  reg  [9:0]  nms_row;
  reg  [9:0]  nms_column;
  reg  [8:0]  candidate_count;

  wire [9:0]  width = load_width;
  wire [9:0]  height = {1'b0, load_height};
  wire [9:0]  slot_last = load_width - {9'd0, ~load_width[0]};

  assign busy = busy_state;
  assign pixel_ready = ready_state;

  // slot schedule
  reg         head_valid;
  reg         tail_valid;
  wire        front_pixel = (row < height) & (column < width);
  wire        even = ~column[0];
  // the last candidate, at (height - 2, width - 2), is queued ten slots after slot (height, width - 2)
  wire        final_slot = (row == height + 10'd1) & (column == 10'd8 - {9'd0, load_width[0]});
  wire        internal_slot = running & ~front_pixel & ~tail_valid;
  wire        advance = (pixel_valid & ready_state) | internal_slot;

  // the q stream and the suppression centre trail by six and nine slots, their rows counted from -1
  wire        row_wrap = column == slot_last;
  wire [9:0]  column_step = row_wrap ? 10'd0 : column + 10'd1;
  wire [9:0]  row_step = row + {9'd0, row_wrap};
  wire        q_row_wrap = q_column == slot_last;
  wire [9:0]  q_column_step = q_row_wrap ? 10'd0 : q_column + 10'd1;
  wire [9:0]  q_row_step = q_row + {9'd0, q_row_wrap};
  wire        nms_row_wrap = nms_column == slot_last;
  wire [9:0]  nms_column_step = nms_row_wrap ? 10'd0 : nms_column + 10'd1;
  wire [9:0]  nms_row_step = nms_row + {9'd0, nms_row_wrap};

  // level line buffers, row r in buffer r[0]
  wire [13:0] level_in = pixel_level[19:6];
  reg  [13:0] level_even;
  reg  [13:0] level_odd;
  wire        level_read_above = (row != 10'd0) & (row <= height);
  wire        level_read_second = (row >= 10'd2) & (row <= height);
  wire        level_read0 = advance & even & ((level_read_above & row[0]) | (level_read_second & ~row[0]));
  wire        level_read1 = advance & even & ((level_read_above & ~row[0]) | (level_read_second & row[0]));
  wire        level_write = advance & ~even & (row < height);
  wire        level_write0 = level_write & ~row[0];
  wire        level_write1 = level_write & row[0];
  wire [63:0] level_wdata = {18'd0, level_in, 18'd0, level_even};
  wire [63:0] level_rdata0;
  wire [63:0] level_rdata1;

  nlss_sram_256x64 u_level_buffer0 (
    .clk   (clk),
    .ce    (level_read0 | level_write0),
    .we    (level_write0),
    .addr  (column[8:1]),
    .wdata (level_wdata),
    .rdata (level_rdata0)
  );

  nlss_sram_256x64 u_level_buffer1 (
    .clk   (clk),
    .ce    (level_read1 | level_write1),
    .we    (level_write1),
    .addr  (column[8:1]),
    .wdata (level_wdata),
    .rdata (level_rdata1)
  );

  // q line buffers, on the column parity since the q stream trails by six slots
  reg  [29:0] q_value;
  reg  [29:0] q_even;
  reg  [29:0] q_odd;
  wire        q_read = advance & even & (q_row >= 10'd4) & (q_row <= height + 10'd1);
  wire        q_write = advance & ~even & (q_row >= 10'd2) & (q_row <= height);
  wire        q_write0 = q_write & ~q_row[0];
  wire        q_write1 = q_write & q_row[0];
  wire [63:0] q_wdata = {2'd0, q_value, 2'd0, q_even};
  wire [63:0] q_rdata0;
  wire [63:0] q_rdata1;

  nlss_sram_256x64 u_q_buffer0 (
    .clk   (clk),
    .ce    (q_read | q_write0),
    .we    (q_write0),
    .addr  (q_column[8:1]),
    .wdata (q_wdata),
    .rdata (q_rdata0)
  );

  nlss_sram_256x64 u_q_buffer1 (
    .clk   (clk),
    .ce    (q_read | q_write1),
    .we    (q_write1),
    .addr  (q_column[8:1]),
    .wdata (q_wdata),
    .rdata (q_rdata1)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(level_read0 & level_write0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(level_read1 & level_write1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(q_read & (q_write0 | q_write1)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) busy_state | ~(level_read0 | level_read1 | level_write | q_read | q_write));

  // read data registered at the pins
  reg         level_pending0;
  reg         level_pending1;
  reg         q_pending;
  reg  [27:0] level_pin0;
  reg  [27:0] level_pin1;
  reg  [59:0] q_pin0;
  reg  [59:0] q_pin1;
  wire        level_pin0_clk;
  wire        level_pin1_clk;
  wire        q_pin_clk;

  nlss_clock_gate u_level_pin0_gate (
    .clk         (clk),
    .enable      (level_pending0 | resetting),
    .test_enable (scan_en),
    .gated_clk   (level_pin0_clk)
  );

  always @(posedge level_pin0_clk) begin
    level_pin0 <= {level_rdata0[45:32], level_rdata0[13:0]};
  end

  nlss_clock_gate u_level_pin1_gate (
    .clk         (clk),
    .enable      (level_pending1 | resetting),
    .test_enable (scan_en),
    .gated_clk   (level_pin1_clk)
  );

  always @(posedge level_pin1_clk) begin
    level_pin1 <= {level_rdata1[45:32], level_rdata1[13:0]};
  end

  nlss_clock_gate u_q_pin_gate (
    .clk         (clk),
    .enable      (q_pending | resetting),
    .test_enable (scan_en),
    .gated_clk   (q_pin_clk)
  );

  always @(posedge q_pin_clk) begin
    q_pin0 <= {q_rdata0[61:32], q_rdata0[29:0]};
    q_pin1 <= {q_rdata1[61:32], q_rdata1[29:0]};
  end

  // last word read, with its odd column held for the next slot
  reg         level_top;
  reg         level_flush;
  reg         level_parity;
  reg         level_first;
  reg         level_last_even;
  reg         level_last_odd;
  reg         q_parity;
  reg  [13:0] level_hold_above;
  reg  [13:0] level_hold_second;
  reg         level_hold_flush;
  reg         level_hold_last;
  reg  [29:0] q_hold_above;
  reg  [29:0] q_hold_second;

  wire [27:0] level_above_word = level_parity ? level_pin0 : level_pin1;
  wire [27:0] level_second_read = level_parity ? level_pin1 : level_pin0;
  wire [27:0] level_second_word = level_top ? level_above_word : level_second_read;
  wire [59:0] q_above_word = q_parity ? q_pin0 : q_pin1;
  wire [59:0] q_second_word = q_parity ? q_pin1 : q_pin0;

  // new column of three rows: second above, above, current
  wire [13:0] new_second = even ? level_second_word[13:0] : level_hold_second;
  wire [13:0] new_above = even ? level_above_word[13:0] : level_hold_above;
  wire [13:0] new_current_even = level_flush ? level_above_word[13:0] : level_even;
  wire [13:0] new_current_odd = level_hold_flush ? level_hold_above : level_odd;
  wire [13:0] new_current = even ? new_current_even : new_current_odd;
  wire        new_first = even & level_first;
  wire        new_last = even ? level_last_even : level_hold_last;
  wire [29:0] q_new_second = even ? q_second_word[29:0] : q_hold_second;
  wire [29:0] q_new_above = even ? q_above_word[29:0] : q_hold_above;
  wire [29:0] q_new_current = even ? q_even : q_odd;

  wire even_clk;

  nlss_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((advance & even) | resetting),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always @(posedge even_clk) begin
    level_even <= level_in;
    q_even <= q_value;
    level_hold_above <= level_above_word[27:14];
    level_hold_second <= level_second_word[27:14];
    level_hold_flush <= level_flush;
    level_hold_last <= level_last_odd;
    q_hold_above <= q_above_word[59:30];
    q_hold_second <= q_second_word[59:30];
    level_top <= row == 10'd1;
    level_flush <= row == height;
    level_parity <= row[0];
    level_first <= column == 10'd0;
    level_last_even <= column == width - 10'd1;
    level_last_odd <= column == width - 10'd2;
    q_parity <= q_row[0];
  end

  wire odd_clk;

  nlss_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((advance & ~even) | resetting),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always @(posedge odd_clk) begin
    level_odd <= level_in;
    q_odd <= q_value;
  end

  // hessian window: column 0 is the centre, replicated at the image borders
  reg  [13:0] window0_second;
  reg  [13:0] window0_above;
  reg  [13:0] window0_current;
  reg         window0_first;
  reg         window0_last;
  reg  [13:0] window1_second;
  reg  [13:0] window1_above;
  reg  [13:0] window1_current;
  reg  [15:0] dxx;
  reg  [15:0] dyy;
  reg  [15:0] dxy;
  reg  [23:0] product_xx_high;
  reg  [23:0] product_xx_low;
  reg  [23:0] product_xy_high;
  reg  [23:0] product_xy_low;

  wire [13:0] left_second = window0_first ? window0_second : window1_second;
  wire [13:0] left_above = window0_first ? window0_above : window1_above;
  wire [13:0] left_current = window0_first ? window0_current : window1_current;
  wire [13:0] right_second = window0_last ? window0_second : new_second;
  wire [13:0] right_above = window0_last ? window0_above : new_above;
  wire [13:0] right_current = window0_last ? window0_current : new_current;

  wire signed [15:0] dxx_next = 16'($signed(left_above)) - 16'($signed({window0_above, 1'b0})) + 16'($signed(right_above));
  wire signed [15:0] dyy_next = 16'($signed(window0_second)) - 16'($signed({window0_above, 1'b0})) + 16'($signed(window0_current));
  wire signed [15:0] dxy_next = 16'($signed(left_second)) + 16'($signed(right_current)) - 16'($signed(right_second)) - 16'($signed(left_current));

  // each product is split at bit 8 of its second operand and summed in the next stage,
  // because a whole 16x16 product leaves too little of the cycle
  wire signed [23:0] product_xx_high_next = $signed(dxx) * $signed(dyy[15:8]);
  wire signed [23:0] product_xx_low_next = $signed(dxx) * $signed({1'b0, dyy[7:0]});
  wire signed [23:0] product_xy_high_next = $signed(dxy) * $signed(dxy[15:8]);
  wire signed [23:0] product_xy_low_next = $signed(dxy) * $signed({1'b0, dxy[7:0]});
  wire [35:0]        determinant = {product_xx_high, 12'd0} +
                                   {{8{product_xx_low[23]}}, product_xx_low, 4'd0} -
                                   {{4{product_xy_high[23]}}, product_xy_high, 8'd0} -
                                   {{12{product_xy_low[23]}}, product_xy_low};
  wire [29:0]        q_next = determinant[35] ? 30'd0 : determinant[33:4];

  wire hessian_clk;

  nlss_clock_gate u_hessian_gate (
    .clk         (clk),
    .enable      (advance | resetting),
    .test_enable (scan_en),
    .gated_clk   (hessian_clk)
  );

  always @(posedge hessian_clk) begin
    window0_second <= new_second;
    window0_above <= new_above;
    window0_current <= new_current;
    window0_first <= new_first;
    window0_last <= new_last;
    window1_second <= window0_second;
    window1_above <= window0_above;
    window1_current <= window0_current;
    dxx <= dxx_next;
    dyy <= dyy_next;
    dxy <= dxy_next;
    product_xx_high <= product_xx_high_next;
    product_xx_low <= product_xx_low_next;
    product_xy_high <= product_xy_high_next;
    product_xy_low <= product_xy_low_next;
    q_value <= q_next;
  end

  // 3x3 suppression window of q, centre in column 0
  reg  [29:0] suppress0_second;
  reg  [29:0] suppress0_above;
  reg  [29:0] suppress0_current;
  reg  [29:0] suppress1_second;
  reg  [29:0] suppress1_above;
  reg  [29:0] suppress1_current;
  reg         candidate_valid;
  reg  [8:0]  candidate_x;
  reg  [8:0]  candidate_y;
  reg  [11:0] candidate_response;

  wire [29:0] centre = suppress0_above;
  wire        above_threshold = {1'b0, centre} > load_threshold;
  wire        maximum = above_threshold &
                        (centre > suppress0_second) &
                        (centre > suppress0_current) &
                        (centre > suppress1_second) &
                        (centre > suppress1_above) &
                        (centre > suppress1_current) &
                        (centre > q_new_second) &
                        (centre > q_new_above) &
                        (centre > q_new_current);
  wire        interior = (nms_row >= 10'd4) & (nms_row <= height + 10'd1) & (nms_column != 10'd0) & (nms_column <= width - 10'd2);
  wire [29:0] shifted = centre >> load_shift;
  wire [11:0] response = (shifted[29:12] != 18'd0) ? 12'd4095 : ((shifted[11:0] == 12'd0) ? 12'd1 : shifted[11:0]);
  wire [9:0]  nms_y = nms_row - 10'd3;

  wire suppress_clk;

  nlss_clock_gate u_suppress_gate (
    .clk         (clk),
    .enable      (advance | resetting),
    .test_enable (scan_en),
    .gated_clk   (suppress_clk)
  );

  always @(posedge suppress_clk) begin
    suppress0_second <= q_new_second;
    suppress0_above <= q_new_above;
    suppress0_current <= q_new_current;
    suppress1_second <= suppress0_second;
    suppress1_above <= suppress0_above;
    suppress1_current <= suppress0_current;
    candidate_x <= nms_column[8:0];
    candidate_y <= nms_y[8:0];
    candidate_response <= response;
  end

  // emit queue: head drives the fifo, tail takes the word pushed while the head waits
  reg  [33:0] head_data;
  reg  [33:0] tail_data;
  wire        push_candidate = advance & candidate_valid;
  wire        push_marker = slots_done & ~marker_sent & ~tail_valid;
  wire        push = push_candidate | push_marker;
  wire [33:0] marker_word = {load_camera, load_frame_count, candidate_count, load_level, 12'd0};
  wire [33:0] candidate_word = {candidate_x, candidate_y, load_level, candidate_response};
  wire [33:0] push_data = push_marker ? marker_word : candidate_word;
  wire        pop = head_valid & cand_ready;
  wire        head_load = (~head_valid | cand_ready) & (head_valid | push);
  wire        tail_fill = push & head_valid & ~cand_ready;
  wire        tail_load = tail_fill | (tail_valid & cand_ready);
  wire        tail_valid_next = tail_fill | (tail_valid & ~cand_ready);

  assign cand_data = head_data;
  assign cand_valid = head_valid;

  wire head_clk;

  nlss_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (resetting)
      head_valid <= 1'b0;
    else
      head_valid <= tail_valid | push;
    head_data <= tail_valid ? tail_data : push_data;
  end

  wire tail_clk;

  nlss_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge tail_clk) begin
    if (resetting)
      tail_valid <= 1'b0;
    else
      tail_valid <= tail_fill;
    tail_data <= push_data;
  end

  // positions, and pixel_ready, a register that also promises a free tail
  wire [9:0] row_next = start ? 10'd0 : (advance ? row_step : row);
  wire [9:0] column_next = start ? 10'd0 : (advance ? column_step : column);
  wire       running_next = start | (running & ~(advance & final_slot));
  wire       ready_next = running_next & (row_next < height) & (column_next < width) & ~tail_valid_next;

  wire position_clk;

  nlss_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (advance | start | resetting),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (resetting)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= ~start & interior & maximum;
    row <= row_next;
    column <= column_next;
    if (start) begin
      q_row <= 10'd0;
      q_column <= slot_last - 10'd5;
      nms_row <= 10'd0;
      nms_column <= slot_last - 10'd8;
    end else begin
      q_row <= q_row_step;
      q_column <= q_column_step;
      nms_row <= nms_row_step;
      nms_column <= nms_column_step;
    end
  end

  // candidates of the pass, saturated
  wire count_clk;

  nlss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((push_candidate & ~&candidate_count) | start | resetting),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (start)
      candidate_count <= 9'd0;
    else
      candidate_count <= candidate_count + 9'd1;
  end

  // pass control
  wire control_clk;

  nlss_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy_state | start | resetting),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (resetting) begin
      busy_state <= 1'b0;
      running <= 1'b0;
      slots_done <= 1'b0;
      marker_sent <= 1'b0;
      ready_state <= 1'b0;
      level_pending0 <= 1'b0;
      level_pending1 <= 1'b0;
      q_pending <= 1'b0;
    end else begin
      if (start)
        busy_state <= 1'b1;
      else if (marker_sent & pop & ~tail_valid)
        busy_state <= 1'b0;
      running <= running_next;
      if (start)
        slots_done <= 1'b0;
      else if (advance & final_slot)
        slots_done <= 1'b1;
      if (start)
        marker_sent <= 1'b0;
      else if (push_marker)
        marker_sent <= 1'b1;
      ready_state <= ready_next;
      level_pending0 <= level_read0;
      level_pending1 <= level_read1;
      q_pending <= q_read;
    end
  end

endmodule
