module nlss_diff_control #(
  parameter CYCLES_PER_PIXEL = 1
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [15:0] cfg_step,
  input  wire [15:0] cfg_inv_k2,
  input  wire        cfg_recompute,
  input  wire [9:0]  cfg_width,
  input  wire [8:0]  cfg_height,
  output reg  [15:0] step,
  output reg  [15:0] inv_k2,
  output reg         recompute,

  input  wire        pixel_valid,
  input  wire        pixel_user,
  output wire        pixel_pop,
  input  wire        out_space,
  output wire        advance,
  output wire        pass_active,

  output wire [7:0]  read_address,
  output wire        read_tag,
  output wire        capture_tag,
  output wire        write_tag,
  output wire        write_input_tag,
  output wire        first_row_tag,
  output wire        flush_tag,
  output wire        odd_tag,
  output wire        pair_start_tag,
  output wire        write_update_tag,
  output wire        update_start_tag,

  output wire        last_tag5,
  output wire        first_tag6,
  output wire        last_tag6,
  output wire        first_tag7,
  output wire        last_tag7,
  output wire        first_tag9,
  output wire        last_tag9,
  output wire        gradient_tag13,
  output wire        first_tag16,
  output wire        last_tag16,
  output wire        top_tag16,
  output wire        bottom_tag16,
  output wire        out_tag21,
  output wire        out_last,
  output wire        out_user
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] RUN = 2'd1;
  localparam [1:0] DRAIN = 2'd2;

  // advances from the last slot of a pass until it leaves the update
  localparam [4:0] DEPTH = 5'd21;

  reg [9:0]  width;
  reg [8:0]  height;

  reg [1:0]  phase;
  reg [4:0]  drain_count;
  reg [9:0]  column;
  reg [8:0]  row;
  reg        column_first;
  reg        column_last;
  reg        column_pad;
  reg        row_zero;
  reg        row_input;
  reg        row_write;
  reg        row_gradient;
  reg        row_out;
  reg        row_top;
  reg        row_bottom;

  reg        read_pipe;
  reg [2:1]  write_pipe;
  reg [2:1]  write_input_pipe;
  reg [2:1]  row_zero_pipe;
  reg [2:1]  flush_pipe;
  reg [2:1]  odd_pipe;
  reg [16:1] write_update_pipe;
  reg [21:1] first_pipe;
  reg [21:1] last_pipe;
  reg [13:1] gradient_pipe;
  reg [21:1] out_pipe;
  reg [21:1] top_pipe;
  reg [16:1] bottom_pipe;

  wire config_clk;
  wire state_clk;
  wire tag_clk;
  wire pace;

  wire idle = phase == IDLE;
  wire running = phase == RUN;
  wire draining = phase == DRAIN;

  // pass start and handshake
  wire start = idle & pixel_valid & pixel_user & out_space & pace;
  wire needs_pixel = row_input & !column_pad;
  wire run_advance = running & out_space & pace & (pixel_valid | !needs_pixel);
  wire drain_advance = draining & out_space & pace;

  assign advance = start | run_advance | drain_advance;

  // beats without in_user between passes are dropped
  assign pixel_pop = start | run_advance & needs_pixel | idle & pixel_valid & !pixel_user;
  assign pass_active = running;

  // at an odd width an idle slot follows the last column, so every row keeps reads on even slots
  wire row_end = column_pad | column_last & !width[0];
  wire [8:0] row_next = row + 9'd1;
  wire [8:0] bottom_row = height + 9'd3;
  wire next_bottom = row_next == bottom_row;

  // tags of the slot issued now
  wire slot_valid = !draining;
  wire odd = column[0];
  wire tag_read = slot_valid & !odd & !row_zero;
  wire tag_write = slot_valid & odd & row_write;
  wire tag_write_input = slot_valid & odd & row_input;
  wire tag_write_update = slot_valid & odd & row_write & !row_zero;
  wire tag_gradient = slot_valid & !column_pad & row_gradient;
  wire tag_out = slot_valid & !column_pad & row_out;

  generate
    if (CYCLES_PER_PIXEL > 1) begin : g_pace
      localparam [7:0] PACE_RELOAD = 8'(CYCLES_PER_PIXEL - 1);
      reg [7:0] pace_count;
      wire pace_clk;

      nlss_clock_gate u_pace_gate (
        .clk         (clk),
        .enable      (advance | !pace | reset),
        .test_enable (scan_en),
        .gated_clk   (pace_clk)
      );

      always @(posedge pace_clk) begin
        if (reset) begin
          pace_count <= 8'd0;
        end else if (advance) begin
          pace_count <= PACE_RELOAD;
        end else begin
          pace_count <= pace_count - 8'd1;
        end
      end

      assign pace = pace_count == 8'd0;
    end else begin : g_full_rate
      assign pace = 1'b1;
    end
  endgenerate

  nlss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  nlss_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  nlss_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // configuration, loaded with the first beat of a pass
  always @(posedge config_clk) begin
    step <= cfg_step;
    inv_k2 <= cfg_inv_k2;
    recompute <= cfg_recompute;
    width <= cfg_width;
    height <= cfg_height;
  end

  // pass phase
  always @(posedge state_clk) begin
    if (reset) begin
      phase <= IDLE;
      drain_count <= DEPTH;
    end else if (start) begin
      phase <= RUN;
    end else if (running & row_end & row_bottom) begin
      phase <= DRAIN;
      drain_count <= DEPTH;
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
      if (drain_count == 5'd1) begin
        phase <= IDLE;
      end
    end
  end

  // slot counters
  always @(posedge state_clk) begin
    if (reset) begin
      column <= 10'd0;
      row <= 9'd0;
      column_first <= 1'b1;
      column_last <= 1'b0;
      column_pad <= 1'b0;
      row_zero <= 1'b1;
      row_input <= 1'b1;
      row_write <= 1'b1;
      row_gradient <= 1'b0;
      row_out <= 1'b0;
      row_top <= 1'b0;
      row_bottom <= 1'b0;
    end else if (!draining) begin
      column <= row_end ? 10'd0 : column + 10'd1;
      column_first <= row_end;
      // column 0 is never the last one, so the first slot of a pass does without the configuration it loads
      column_last <= !column_first & (column == width - 10'd2);
      column_pad <= column_last & width[0];
      if (row_end) begin
        row <= row_bottom ? 9'd0 : row_next;
        row_zero <= row_bottom;
        row_input <= row_bottom | row_input & (row_next != height);
        row_write <= !next_bottom;
        row_gradient <= !row_bottom & (row_next == 9'd3 | row_gradient & !next_bottom);
        row_out <= !row_bottom & (row_next == 9'd4 | row_out);
        row_top <= row_next == 9'd4;
        row_bottom <= next_bottom;
      end
    end
  end

  // tag pipeline, one stage per advance
  always @(posedge tag_clk) begin
    if (reset) begin
      read_pipe <= 1'b0;
      write_pipe <= 2'd0;
      write_input_pipe <= 2'd0;
      row_zero_pipe <= 2'd0;
      flush_pipe <= 2'd0;
      odd_pipe <= 2'd0;
      write_update_pipe <= 16'd0;
      first_pipe <= 21'd0;
      last_pipe <= 21'd0;
      gradient_pipe <= 13'd0;
      out_pipe <= 21'd0;
      top_pipe <= 21'd0;
      bottom_pipe <= 16'd0;
    end else begin
      read_pipe <= tag_read;
      write_pipe <= {write_pipe[1], tag_write};
      write_input_pipe <= {write_input_pipe[1], tag_write_input};
      row_zero_pipe <= {row_zero_pipe[1], row_zero};
      flush_pipe <= {flush_pipe[1], !row_input};
      odd_pipe <= {odd_pipe[1], odd};
      write_update_pipe <= {write_update_pipe[15:1], tag_write_update};
      first_pipe <= {first_pipe[20:1], column_first};
      last_pipe <= {last_pipe[20:1], column_last};
      gradient_pipe <= {gradient_pipe[12:1], tag_gradient};
      out_pipe <= {out_pipe[20:1], tag_out};
      top_pipe <= {top_pipe[20:1], row_top};
      bottom_pipe <= {bottom_pipe[15:1], row_bottom};
    end
  end

  assign read_address = column[8:1];
  assign read_tag = tag_read;
  assign capture_tag = read_pipe;
  assign write_tag = write_pipe[2];
  assign write_input_tag = write_input_pipe[2];
  assign first_row_tag = row_zero_pipe[2];
  assign flush_tag = flush_pipe[2];
  assign odd_tag = odd_pipe[2];
  assign pair_start_tag = first_pipe[3];
  assign write_update_tag = write_update_pipe[16];
  assign update_start_tag = first_pipe[17];

  assign last_tag5 = last_pipe[5];
  assign first_tag6 = first_pipe[6];
  assign last_tag6 = last_pipe[6];
  assign first_tag7 = first_pipe[7];
  assign last_tag7 = last_pipe[7];
  assign first_tag9 = first_pipe[9];
  assign last_tag9 = last_pipe[9];
  assign gradient_tag13 = gradient_pipe[13];
  assign first_tag16 = first_pipe[16];
  assign last_tag16 = last_pipe[16];
  assign top_tag16 = top_pipe[16];
  assign bottom_tag16 = bottom_pipe[16];
  assign out_tag21 = out_pipe[21];
  assign out_last = last_pipe[21];
  assign out_user = top_pipe[21] & first_pipe[21];

endmodule
