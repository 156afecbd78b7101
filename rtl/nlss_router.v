module nlss_router (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_reset_n,
  input  wire         scan_en,

  input  wire [31:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tuser,
  output wire [31:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         m_axis_tlast,
  output wire         m_axis_tuser,

  output wire [127:0] partition_in_data,
  output wire [3:0]   partition_in_valid,
  output wire [3:0]   partition_in_last,
  output wire [3:0]   partition_in_user,
  input  wire [3:0]   partition_in_ready,
  input  wire [127:0] partition_out_data,
  input  wire [3:0]   partition_out_valid,
  input  wire [3:0]   partition_out_last,
  input  wire [3:0]   partition_out_user,
  output wire [3:0]   partition_out_ready,

  input  wire         pass_load,
  input  wire         pass_active,
  input  wire [3:0]   partition_enable,
  input  wire [3:0]   load_bypass,
  input  wire [9:0]   load_width,
  input  wire [8:0]   load_height,
  input  wire         load_decimate,
  input  wire         load_detector,
  output wire         output_done,

  output wire [19:0]  pixel_level,
  output wire         pixel_valid,
  input  wire         pixel_ready
);

  // last column and row of the pass
  reg  [9:0] width_last;
  reg  [8:0] height_last;
  wire       size_clk;

  nlss_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always @(posedge size_clk) begin
    width_last <= load_width - 10'd1;
    height_last <= load_height - 9'd1;
  end

  // seg feeds partition p, after leaves it or its bypass
  wire [33:0] seg_data [0:3];
  wire [3:0]  seg_valid;
  wire [3:0]  seg_ready;
  wire [33:0] after_data [0:3];
  wire [3:0]  after_valid;
  wire [3:0]  after_ready;

  // input boundary stage, each beat with its first-of-pass and row-end marks
  reg        input_ready;
  reg        drop_mode;
  reg        input_armed;
  reg        input_start;
  reg        input_valid;
  reg        input_skid_valid;
  reg [33:0] input_data;
  reg [33:0] input_skid_data;
  reg [9:0]  input_column;
  reg [8:0]  input_row;

  // between passes beats are dropped until one carries tuser, which opens the next pass
  wire input_arrive = s_axis_tvalid & input_ready;
  wire input_first = input_arrive & drop_mode & s_axis_tuser;
  wire input_take = input_arrive & (~drop_mode | s_axis_tuser);
  wire input_row_end = ~drop_mode & (input_column == width_last);
  wire input_final = input_take & input_row_end & (input_row == height_last);
  wire [33:0] input_word = {drop_mode, input_row_end, s_axis_tdata};

  // the first beat of a pass leaves only once its pass is loaded
  wire input_open = pass_active & (~input_data[33] | input_start);
  wire input_move = input_valid & input_open & seg_ready[0];
  wire input_main_free = ~input_valid | input_move;
  wire input_main_load = input_main_free & (input_skid_valid | input_take);
  wire input_skid_load = input_take & ~input_main_free;

  wire input_skid_next = ~input_main_free & (input_skid_valid | input_take);
  wire drop_next = (drop_mode & ~input_first) | input_final;
  wire armed_next = pass_load | (input_armed & ~input_final);

  always @(posedge clk) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
      drop_mode <= 1'b1;
      input_armed <= 1'b0;
      input_start <= 1'b0;
      input_valid <= 1'b0;
      input_skid_valid <= 1'b0;
    end else begin
      input_ready <= ~input_skid_next & (drop_next | armed_next);
      drop_mode <= drop_next;
      input_armed <= armed_next;
      input_start <= pass_load | (input_start & ~(input_move & input_data[33]));
      if (input_main_free)
        input_valid <= input_skid_valid | input_take;
      input_skid_valid <= input_skid_next;
    end
  end

  assign s_axis_tready = input_ready & port_reset_n;

  wire input_main_clk;
  wire input_skid_clk;
  wire input_count_clk;

  nlss_clock_gate u_input_main_gate (
    .clk         (clk),
    .enable      (input_main_load),
    .test_enable (scan_en),
    .gated_clk   (input_main_clk)
  );

  nlss_clock_gate u_input_skid_gate (
    .clk         (clk),
    .enable      (input_skid_load),
    .test_enable (scan_en),
    .gated_clk   (input_skid_clk)
  );

  always @(posedge input_main_clk) begin
    input_data <= input_skid_valid ? input_skid_data : input_word;
  end

  always @(posedge input_skid_clk) begin
    input_skid_data <= input_word;
  end

  // beats taken into the pass, the first one before or after its pass is loaded
  nlss_clock_gate u_input_count_gate (
    .clk         (clk),
    .enable      (input_take),
    .test_enable (scan_en),
    .gated_clk   (input_count_clk)
  );

  always @(posedge input_count_clk) begin
    if (drop_mode) begin
      input_column <= 10'd1;
      input_row <= 9'd0;
    end else if (input_row_end) begin
      input_column <= 10'd0;
      input_row <= input_row + 9'd1;
    end else begin
      input_column <= input_column + 10'd1;
    end
  end

  assign seg_data[0] = input_data;
  assign seg_valid[0] = input_valid & input_open;

  // bypass multiplexers select on the mask, which is stable for the pass
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_partition
      assign partition_in_data[32*p +: 32] = seg_data[p][31:0];
      assign partition_in_last[p] = seg_data[p][32];
      assign partition_in_user[p] = seg_data[p][33];
      assign partition_in_valid[p] = seg_valid[p] & partition_enable[p];
      assign seg_ready[p] = load_bypass[p] ? after_ready[p] : (partition_in_ready[p] & partition_enable[p]);

      assign after_valid[p] = load_bypass[p] ? seg_valid[p] : (partition_out_valid[p] & partition_enable[p]);
      assign after_data[p] = load_bypass[p]
                           ? seg_data[p]
                           : {partition_out_user[p], partition_out_last[p], partition_out_data[32*p +: 32]};
      assign partition_out_ready[p] = after_ready[p] & partition_enable[p];
    end

    // one register hop between each pair of partitions
    for (p = 0; p < 3; p = p + 1) begin : g_hop
      nlss_stream_stage #(
        .WIDTH (34)
      ) u_hop (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_data   (after_data[p]),
        .in_valid  (after_valid[p]),
        .in_ready  (after_ready[p]),
        .out_data  (seg_data[p+1]),
        .out_valid (seg_valid[p+1]),
        .out_ready (seg_ready[p+1])
      );
    end
  endgenerate

  // output stage with decimation and the detector tap
  reg [9:0] output_column;
  reg [8:0] output_row;
  reg       output_all;

  wire output_room;
  wire output_stage_valid;
  wire output_keep = ~load_decimate | (~output_column[0] & ~output_row[0]);
  wire output_open = ~output_keep | output_room;
  wire output_ready = output_open & (~load_detector | pixel_ready);
  wire advance = after_valid[3] & output_ready;
  wire output_last_pixel = (output_column == width_last) & (output_row == height_last);
  wire [9:0] kept_column_last = load_decimate ? {width_last[9:1], 1'b0} : width_last;
  wire output_user = (output_column == 10'd0) & (output_row == 9'd0);
  wire output_last = output_column == kept_column_last;

  assign after_ready[3] = output_ready;
  assign pixel_level = after_data[3][19:0];
  assign pixel_valid = after_valid[3] & output_open & load_detector;

  always @(posedge clk) begin
    if (!rst_n)
      output_all <= 1'b0;
    else
      output_all <= ~pass_load & (output_all | (advance & output_last_pixel));
  end

  assign output_done = output_all & ~output_stage_valid;

  wire output_count_clk;

  nlss_clock_gate u_output_count_gate (
    .clk         (clk),
    .enable      (pass_load | advance),
    .test_enable (scan_en),
    .gated_clk   (output_count_clk)
  );

  always @(posedge output_count_clk) begin
    if (pass_load) begin
      output_column <= 10'd0;
      output_row <= 9'd0;
    end else if (output_column == width_last) begin
      output_column <= 10'd0;
      output_row <= output_row + 9'd1;
    end else begin
      output_column <= output_column + 10'd1;
    end
  end

  // m_axis boundary registers
  wire [33:0] output_stage_data;

  nlss_stream_stage #(
    .WIDTH (34)
  ) u_output_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({output_user, output_last, after_data[3][31:0]}),
    .in_valid  (advance & output_keep),
    .in_ready  (output_room),
    .out_data  (output_stage_data),
    .out_valid (output_stage_valid),
    .out_ready (m_axis_tready)
  );

  assign m_axis_tdata = output_stage_data[31:0];
  assign m_axis_tlast = output_stage_data[32] & output_stage_valid;
  assign m_axis_tuser = output_stage_data[33] & output_stage_valid;
  assign m_axis_tvalid = output_stage_valid & port_reset_n;

endmodule
