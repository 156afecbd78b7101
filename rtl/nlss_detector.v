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
  reg         starting;
  reg         running;
  reg         slots_done;
  reg         marker_sent;
  reg         ready_state;
  reg  [9:0]  row;
  reg  [9:0]  rows_left;
  reg  [9:0]  column;
  reg  [9:0]  q_row;
  reg  [9:0]  q_column;
  reg         q_read_rows;
  reg         q_write_rows;
  reg  [9:0]  nms_row;
  reg  [9:0]  nms_column;
  reg         nms_rows;
  reg  [8:0]  candidate_count;

  // pass configuration, taken at the load so that the slot logic starts from local flops
  reg         width_odd;
  reg  [9:0]  slot_last;
  reg  [9:0]  last_interior;
  reg  [30:0] threshold;
  reg  [4:0]  shift;

  assign busy = busy_state;
  assign pixel_ready = ready_state;

  // slot schedule; rows_left counts the image rows after the current one, so it is -1 on the
  // first flush row and -2 on the second
  reg         head_valid;
  reg         tail_valid;
  wire        row_front = ~rows_left[9];
  wire        row_next_front = row_front & (rows_left != 10'd0);
  wire        row_flush = rows_left == 10'h3ff;
  wire        row_final = rows_left == 10'h3fe;
  wire        row_above = (row != 10'd0) & (row_front | row_flush);
  wire        row_second = (row[9:1] != 9'd0) & (row_front | row_flush);
  wire        row_top = row == 10'd1;
  reg         front_pixel;
  wire        even = ~column[0];
  // slot_last is odd, so the last two columns of a row differ in bit 0 alone
  wire        last_pair = column[9:1] == slot_last[9:1];
  wire        row_wrap = last_pair & column[0];
  wire        before_wrap = last_pair & ~column[0];
  wire        front_after = row_wrap ? row_next_front : (row_front & ~(width_odd & before_wrap));
  // the last candidate, at (height - 2, width - 2), is queued fourteen slots after slot (height, width - 2)
  wire        final_slot = row_final & (column == 10'd12 - {9'd0, width_odd});
  reg         input_valid;
  wire        advance = running & ~tail_valid & (input_valid | ~front_pixel);

  // the q stream and the suppression centre trail by nine and thirteen slots, their rows counted from -1
  wire        q_row_wrap = q_column == slot_last;
  wire        nms_row_wrap = nms_column == slot_last;

  // level line buffers, row r in buffer r[0]. A pair of pixels is written at the odd slot after
  // the one that completes it, from registers, so that the pixels from the router reach flops alone
  reg  [13:0] level_in;
  reg  [13:0] level_even;
  reg  [13:0] level_odd;
  reg  [13:0] write_even;
  reg  [7:0]  write_address;
  reg         write_row;
  reg         write_pending;
  wire        level_read0 = advance & even & ((row_above & row[0]) | (row_second & ~row[0]));
  wire        level_read1 = advance & even & ((row_above & ~row[0]) | (row_second & row[0]));
  wire        level_write = advance & ~even & write_pending;
  wire        level_write0 = level_write & ~write_row;
  wire        level_write1 = level_write & write_row;
  wire [7:0]  level_address = even ? column[8:1] : write_address;
  wire [63:0] level_wdata = {18'd0, level_odd, 18'd0, write_even};
  wire [63:0] level_rdata0;
  wire [63:0] level_rdata1;

  nlss_sram_256x64 u_level_buffer0 (
    .clk   (clk),
    .ce    (level_read0 | level_write0),
    .we    (level_write0),
    .addr  (level_address),
    .wdata (level_wdata),
    .rdata (level_rdata0)
  );

  nlss_sram_256x64 u_level_buffer1 (
    .clk   (clk),
    .ce    (level_read1 | level_write1),
    .we    (level_write1),
    .addr  (level_address),
    .wdata (level_wdata),
    .rdata (level_rdata1)
  );

  // q line buffers, read on the even and written on the odd columns of the q stream
  reg  [29:0] q_value;
  reg  [29:0] q_even;
  reg  [29:0] q_odd;
  wire        q_even_slot = ~q_column[0];
  wire        q_read = advance & q_even_slot & q_read_rows;
  wire        q_write = advance & ~q_even_slot & q_write_rows;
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
  wire [29:0] q_new_second = q_even_slot ? q_second_word[29:0] : q_hold_second;
  wire [29:0] q_new_above = q_even_slot ? q_above_word[29:0] : q_hold_above;
  wire [29:0] q_new_current = q_even_slot ? q_even : q_odd;

  wire even_clk;

  nlss_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((advance & even) | resetting),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always @(posedge even_clk) begin
    level_even <= level_in;
    level_hold_above <= level_above_word[27:14];
    level_hold_second <= level_second_word[27:14];
    level_hold_flush <= level_flush;
    level_hold_last <= level_last_odd;
    level_top <= row_top;
    level_flush <= row_flush;
    level_parity <= row[0];
    level_first <= column == 10'd0;
    level_last_even <= width_odd & before_wrap;
    level_last_odd <= ~width_odd & before_wrap;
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
    write_even <= level_even;
    write_address <= column[8:1];
    write_row <= row[0];
  end

  wire q_even_clk;

  nlss_clock_gate u_q_even_gate (
    .clk         (clk),
    .enable      ((advance & q_even_slot) | resetting),
    .test_enable (scan_en),
    .gated_clk   (q_even_clk)
  );

  always @(posedge q_even_clk) begin
    q_even <= q_value;
    q_hold_above <= q_above_word[59:30];
    q_hold_second <= q_second_word[59:30];
    q_parity <= q_row[0];
  end

  wire q_odd_clk;

  nlss_clock_gate u_q_odd_gate (
    .clk         (clk),
    .enable      ((advance & ~q_even_slot) | resetting),
    .test_enable (scan_en),
    .gated_clk   (q_odd_clk)
  );

  always @(posedge q_odd_clk) begin
    q_odd <= q_value;
  end

  // hessian of the centre column c from terms of single columns, one stage each: the new column is
  // registered, then its level a, vertical sum v, vertical difference d and slope e(c) = a(c) - a(c-1)
  // are formed, then dyy = v(c) - 2 a(c) a column ahead, and dxx = e(c+1) - e(c) and
  // dxy = d(c+1) - d(c-1). At the image borders the slope is zero and the missing difference is the
  // centre's own; both are settled on the way into the registers, so that each subtraction starts
  // from flops
  reg  [13:0] window_second;
  reg  [13:0] window_above;
  reg  [13:0] window_current;
  reg         window_first;
  reg         window_last;
  reg  [13:0] next_above;
  reg  [14:0] next_sum;
  reg  [14:0] next_difference;
  reg  [14:0] next_slope;
  reg         next_first;
  reg         next_last;
  reg  [15:0] centre_dyy;
  reg  [14:0] centre_slope;
  reg  [14:0] centre_difference;
  reg  [14:0] right_difference;
  reg  [14:0] left_difference;

  wire signed [14:0] column_sum = 15'($signed(window_second)) + 15'($signed(window_current));
  wire signed [14:0] column_difference = 15'($signed(window_current)) - 15'($signed(window_second));
  wire signed [14:0] column_rise = 15'($signed(window_above)) - 15'($signed(next_above));
  wire        [14:0] column_slope = (window_first | next_last) ? 15'd0 : column_rise;

  wire signed [15:0] dxx_next = 16'($signed(next_slope)) - 16'($signed(centre_slope));
  wire signed [15:0] column_dyy = 16'($signed(next_sum)) - 16'($signed({next_above, 1'b0}));
  wire signed [15:0] dxy_next = 16'($signed(right_difference)) - 16'($signed(left_difference));

  // 16 * dxx * dyy - dxy * dxy without a carry chain: radix-4 digits of dyy and of -dxy select
  // rows that carry-save trees reduce. A row is its digit times the multiplicand, inverted when
  // negative, with the sign bit inverted so that it needs no sign extension; the increments of
  // negative rows sit below the next row, and all sign corrections are one constant of the product
  // tree, which is shifted by four
  localparam [31:0] ROW_SIGNS = 32'ha555b000;

  function automatic [23:0] booth_digits(input [15:0] multiplier, input negated);
    reg [16:0] bits;
    integer    index;
    begin
      bits = {multiplier, 1'b0};
      for (index = 0; index < 8; index = index + 1) begin
        booth_digits[index] = bits[2*index+1] ^ bits[2*index];
        booth_digits[8+index] = (bits[2*index+2] & ~bits[2*index+1] & ~bits[2*index]) |
                                (~bits[2*index+2] & bits[2*index+1] & bits[2*index]);
        booth_digits[16+index] = bits[2*index+2] ^ negated;
      end
    end
  endfunction

  function automatic [16:0] booth_row(input [15:0] multiplicand, input one, input two, input negative);
    reg [16:0] magnitude;
    begin
      magnitude = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
      booth_row = magnitude ^ {17{negative}};
    end
  endfunction

  function automatic [71:0] carry_save(input [35:0] first, input [35:0] second, input [35:0] third);
    reg [35:0] majority;
    begin
      majority = (first & second) | (first & third) | (second & third);
      carry_save = {majority[34:0], 1'b0, first ^ second ^ third};
    end
  endfunction

  reg  [15:0] dxx;
  reg  [15:0] dxy;
  reg  [7:0]  product_one;
  reg  [7:0]  product_two;
  reg  [7:0]  product_negative;
  reg  [7:0]  square_one;
  reg  [7:0]  square_two;
  reg  [7:0]  square_negative;
  wire [23:0] product_digits_next = booth_digits(centre_dyy, 1'b0);
  wire [23:0] square_digits_next = booth_digits(dxy_next, 1'b1);

  reg  [35:0] product_rows [0:8];
  reg  [35:0] square_rows [0:7];
  reg  [16:0] row_bits;
  integer     digit;

  always @(*) begin
    product_rows[8] = {4'd0, ROW_SIGNS};
    for (digit = 0; digit < 8; digit = digit + 1) begin
      row_bits = booth_row(dxx, product_one[digit], product_two[digit], product_negative[digit]);
      product_rows[digit] = {19'd0, ~row_bits[16], row_bits[15:0]} << (2 * digit);
      row_bits = booth_row(dxy, square_one[digit], square_two[digit], square_negative[digit]);
      square_rows[digit] = {19'd0, ~row_bits[16], row_bits[15:0]} << (2 * digit);
    end
    for (digit = 0; digit < 7; digit = digit + 1) begin
      product_rows[digit+1][2*digit] = product_negative[digit];
      square_rows[digit+1][2*digit] = square_negative[digit];
    end
    product_rows[8][14] = product_negative[7];
    product_rows[8][10] = square_negative[7];
  end

  // three levels of each tree here, modulo 2^32: the product tree wraps there, and the square
  // tree never reaches it, since its rows add up to less
  wire [71:0] product_level1a = carry_save(product_rows[0], product_rows[1], product_rows[2]);
  wire [71:0] product_level1b = carry_save(product_rows[3], product_rows[4], product_rows[5]);
  wire [71:0] product_level1c = carry_save(product_rows[6], product_rows[7], product_rows[8]);
  wire [71:0] product_level2a = carry_save(product_level1a[35:0], product_level1a[71:36], product_level1b[35:0]);
  wire [71:0] product_level2b = carry_save(product_level1b[71:36], product_level1c[35:0], product_level1c[71:36]);
  wire [71:0] product_level3 = carry_save(product_level2a[35:0], product_level2a[71:36], product_level2b[35:0]);
  wire [71:0] square_level1a = carry_save(square_rows[0], square_rows[1], square_rows[2]);
  wire [71:0] square_level1b = carry_save(square_rows[3], square_rows[4], square_rows[5]);
  wire [71:0] square_level2a = carry_save(square_level1a[35:0], square_level1a[71:36], square_level1b[35:0]);
  wire [71:0] square_level2b = carry_save(square_level1b[71:36], square_rows[6], square_rows[7]);
  wire [71:0] square_level3 = carry_save(square_level2a[35:0], square_level2a[71:36], square_level2b[35:0]);

  reg  [31:0] product_words [0:2];
  reg  [31:0] square_words [0:2];

  // the six words to two, the product's shifted by four, then the carry chain in sections of four
  // bits; the next stage adds the carries between the sections
  wire [71:0] determinant_level1a = carry_save({product_words[0], 4'd0}, {product_words[1], 4'd0}, {product_words[2], 4'd0});
  wire [71:0] determinant_level1b = carry_save({4'd0, square_words[0]}, {4'd0, square_words[1]}, {4'd0, square_words[2]});
  wire [71:0] determinant_level2 = carry_save(determinant_level1a[35:0], determinant_level1a[71:36], determinant_level1b[35:0]);
  wire [71:0] determinant_level3 = carry_save(determinant_level2[35:0], determinant_level2[71:36], determinant_level1b[71:36]);
  wire [35:0] determinant_sum = determinant_level3[35:0];
  wire [35:0] determinant_carry = determinant_level3[71:36];

  reg         low_carry;
  reg  [4:0]  sections [1:8];
  reg  [4:0]  section_sums [1:8];
  reg  [4:0]  low_sum;
  integer     sum_section;
  integer     register_section;

  always @(*) begin
    low_sum = {1'b0, determinant_sum[3:0]} + {1'b0, determinant_carry[3:0]};
    for (sum_section = 1; sum_section < 9; sum_section = sum_section + 1) begin
      section_sums[sum_section] = {1'b0, determinant_sum[4*sum_section +: 4]} + {1'b0, determinant_carry[4*sum_section +: 4]};
    end
  end

  // q = max(0, determinant >>> 4); the determinant fits in 35 bits, so bit 35 is its sign. The
  // carries between the sections look ahead over groups of four
  reg  [8:1]  section_generate;
  reg  [8:1]  section_propagate;
  reg  [8:1]  section_carry;
  reg  [35:4] determinant;
  reg         group_generate;
  reg         group_propagate;
  integer     carry_section;

  always @(*) begin
    for (carry_section = 1; carry_section < 9; carry_section = carry_section + 1) begin
      section_generate[carry_section] = sections[carry_section][4];
      section_propagate[carry_section] = &sections[carry_section][3:0];
    end
    section_carry[1] = low_carry;
    section_carry[2] = section_generate[1] | (section_propagate[1] & section_carry[1]);
    section_carry[3] = section_generate[2] | (section_propagate[2] & section_carry[2]);
    section_carry[4] = section_generate[3] | (section_propagate[3] & section_carry[3]);
    group_generate = section_generate[4] | (section_propagate[4] & section_generate[3]) |
                     (section_propagate[4] & section_propagate[3] & section_generate[2]) |
                     (section_propagate[4] & section_propagate[3] & section_propagate[2] & section_generate[1]);
    group_propagate = &section_propagate[4:1];
    section_carry[5] = group_generate | (group_propagate & section_carry[1]);
    section_carry[6] = section_generate[5] | (section_propagate[5] & section_carry[5]);
    section_carry[7] = section_generate[6] | (section_propagate[6] & section_carry[6]);
    section_carry[8] = section_generate[7] | (section_propagate[7] & section_carry[7]);
    for (carry_section = 1; carry_section < 9; carry_section = carry_section + 1) begin
      determinant[4*carry_section +: 4] = sections[carry_section][3:0] + {3'd0, section_carry[carry_section]};
    end
  end

  wire [29:0] q_next = determinant[35] ? 30'd0 : determinant[33:4];

  wire hessian_clk;

  nlss_clock_gate u_hessian_gate (
    .clk         (clk),
    .enable      (advance | resetting),
    .test_enable (scan_en),
    .gated_clk   (hessian_clk)
  );

  always @(posedge hessian_clk) begin
    window_second <= new_second;
    window_above <= new_above;
    window_current <= new_current;
    window_first <= new_first;
    window_last <= new_last;
    next_above <= window_above;
    next_sum <= column_sum;
    next_difference <= column_difference;
    next_slope <= column_slope;
    next_first <= window_first;
    next_last <= window_last;
    centre_dyy <= column_dyy;
    centre_slope <= next_slope;
    centre_difference <= next_difference;
    right_difference <= next_last ? next_difference : column_difference;
    left_difference <= next_first ? next_difference : centre_difference;
    dxx <= dxx_next;
    dxy <= dxy_next;
    product_one <= product_digits_next[7:0];
    product_two <= product_digits_next[15:8];
    product_negative <= product_digits_next[23:16];
    square_one <= square_digits_next[7:0];
    square_two <= square_digits_next[15:8];
    square_negative <= square_digits_next[23:16];
    product_words[0] <= product_level3[31:0];
    product_words[1] <= product_level3[67:36];
    product_words[2] <= product_level2b[67:36];
    square_words[0] <= square_level3[31:0];
    square_words[1] <= square_level3[67:36];
    square_words[2] <= square_level2b[67:36];
    low_carry <= low_sum[4];
    for (register_section = 1; register_section < 9; register_section = register_section + 1) begin
      sections[register_section] <= section_sums[register_section];
    end
    q_value <= q_next;
  end

  // 3x3 suppression window of q, newest column 0, centre in column 1
  reg  [29:0] suppress0_second;
  reg  [29:0] suppress0_above;
  reg  [29:0] suppress0_current;
  reg  [29:0] suppress1_second;
  reg  [29:0] suppress1_above;
  reg  [29:0] suppress1_current;
  reg  [29:0] suppress2_second;
  reg  [29:0] suppress2_above;
  reg  [29:0] suppress2_current;
  reg  [29:0] response_partial;
  reg         candidate_valid;
  reg  [8:0]  candidate_x;
  reg  [8:0]  candidate_y;
  reg  [11:0] candidate_response;

  // compares in sections of ten bits, to keep the carry chains short
  function automatic greater(input [29:0] left, input [29:0] right);
    begin
      greater = (left[29:20] > right[29:20]) |
                ((left[29:20] == right[29:20]) & ((left[19:10] > right[19:10]) |
                                                  ((left[19:10] == right[19:10]) & (left[9:0] > right[9:0]))));
    end
  endfunction

  wire [29:0] centre = suppress1_above;
  wire        above_threshold = ~threshold[30] & greater(centre, threshold[29:0]);
  wire        maximum = above_threshold &
                        greater(centre, suppress0_second) &
                        greater(centre, suppress0_above) &
                        greater(centre, suppress0_current) &
                        greater(centre, suppress1_second) &
                        greater(centre, suppress1_current) &
                        greater(centre, suppress2_second) &
                        greater(centre, suppress2_above) &
                        greater(centre, suppress2_current);
  wire        interior = nms_rows & (nms_column != 10'd0) & (nms_column <= last_interior);
  wire [9:0]  nms_y = nms_row - 10'd3;

  // the response shifts by eight times shift[4:3] as the centre comes in, by shift[2:0] after
  wire [29:0] shifted = response_partial >> shift[2:0];
  wire [11:0] response = (shifted[29:12] != 18'd0) ? 12'd4095 : ((shifted[11:0] == 12'd0) ? 12'd1 : shifted[11:0]);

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
    suppress2_second <= suppress1_second;
    suppress2_above <= suppress1_above;
    suppress2_current <= suppress1_current;
    response_partial <= suppress0_above >> {shift[4:3], 3'd0};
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

  // pass configuration
  wire config_clk;

  nlss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    width_odd <= load_width[0];
    slot_last <= load_width - {9'd0, ~load_width[0]};
    last_interior <= load_width - 10'd2;
    threshold <= load_threshold;
    shift <= load_shift;
  end

  // positions, stepped on each slot and set up in the cycle after the load
  wire [9:0] row_up = row + 10'd1;
  wire [9:0] rows_left_down = rows_left - 10'd1;
  wire [9:0] column_up = column + 10'd1;
  wire [9:0] q_row_up = q_row + 10'd1;
  wire [9:0] q_column_up = q_column + 10'd1;
  wire [9:0] nms_row_up = nms_row + 10'd1;
  wire [9:0] nms_column_up = nms_column + 10'd1;
  wire [9:0] q_column_step = q_row_wrap ? 10'd0 : q_column_up;
  wire [9:0] q_row_step = q_row_wrap ? q_row_up : q_row;
  wire       q_read_rows_step = q_row_wrap ? ((q_row == 10'd3) | (q_read_rows & q_write_rows)) : q_read_rows;
  wire       q_write_rows_step = q_row_wrap ? ((q_row == 10'd1) | (q_write_rows & (q_row != {1'b0, load_height}))) : q_write_rows;
  wire [9:0] nms_column_step = nms_row_wrap ? 10'd0 : nms_column_up;
  wire [9:0] nms_row_step = nms_row_wrap ? nms_row_up : nms_row;
  wire       nms_rows_step = nms_rows | (nms_row_wrap & (nms_row == 10'd3));

  wire position_clk;

  nlss_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (advance | starting | resetting),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (resetting)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= ~starting & interior & maximum;
    if (starting) begin
      row <= 10'd0;
      rows_left <= {1'b0, load_height} - 10'd1;
      column <= 10'd0;
      front_pixel <= 1'b1;
      q_row <= 10'd0;
      q_column <= slot_last - 10'd8;
      q_read_rows <= 1'b0;
      q_write_rows <= 1'b0;
      nms_row <= 10'd0;
      nms_column <= slot_last - 10'd12;
      nms_rows <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      row <= row_wrap ? row_up : row;
      rows_left <= row_wrap ? rows_left_down : rows_left;
      column <= row_wrap ? 10'd0 : column_up;
      q_row <= q_row_step;
      q_column <= q_column_step;
      q_read_rows <= q_read_rows_step;
      q_write_rows <= q_write_rows_step;
      nms_row <= nms_row_step;
      nms_column <= nms_column_step;
      nms_rows <= nms_rows_step;
      front_pixel <= front_after;
      if (~even)
        write_pending <= row_front;
    end
  end

  // candidates of the pass, saturated
  wire count_clk;

  nlss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((push_candidate & ~&candidate_count) | starting | resetting),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (starting)
      candidate_count <= 9'd0;
    else
      candidate_count <= candidate_count + 9'd1;
  end

  // input register with a spare behind it, so that pixel_ready comes from a flop and the slots
  // start from flops alone
  reg  [13:0] spare_level;
  reg         spare_valid;
  wire        take = pixel_valid & ready_state;
  wire        input_free = ~input_valid | (advance & front_pixel);
  wire        input_load = input_free & (spare_valid | take);
  wire        spare_load = take & ~input_free;
  wire        spare_valid_next = ~input_free & (spare_valid | take);
  wire        running_next = starting | (running & ~(advance & final_slot));
  wire        ready_next = running_next & ~spare_valid_next;

  wire input_clk;

  nlss_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    level_in <= spare_valid ? spare_level : pixel_level[19:6];
  end

  wire spare_clk;

  nlss_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare_level <= pixel_level[19:6];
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
      starting <= 1'b0;
      running <= 1'b0;
      slots_done <= 1'b0;
      marker_sent <= 1'b0;
      ready_state <= 1'b0;
      input_valid <= 1'b0;
      spare_valid <= 1'b0;
      level_pending0 <= 1'b0;
      level_pending1 <= 1'b0;
      q_pending <= 1'b0;
    end else begin
      if (start)
        busy_state <= 1'b1;
      else if (marker_sent & pop & ~tail_valid)
        busy_state <= 1'b0;
      starting <= start;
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
      if (input_free)
        input_valid <= spare_valid | take;
      spare_valid <= spare_valid_next;
      level_pending0 <= level_read0;
      level_pending1 <= level_read1;
      q_pending <= q_read;
    end
  end

endmodule
