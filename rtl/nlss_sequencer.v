module nlss_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        request_toggle,
  input  wire        request_push,
  input  wire [31:0] desc0,
  input  wire [31:0] desc1,
  input  wire [31:0] desc2,
  input  wire [31:0] desc3,
  input  wire [30:0] det_threshold,
  input  wire [4:0]  det_shift,
  output reg         ack_toggle,
  output reg  [5:0]  error_counts,
  output reg  [15:0] pass_count,
  output reg  [15:0] error_count,
  output wire        pass_running,
  output reg  [4:0]  queue_count,
  output wire        k_write,

  output wire        pass_load,
  output wire        pass_active,
  output reg  [9:0]  load_width,
  output reg  [8:0]  load_height,
  output reg  [3:0]  load_bypass,
  output reg  [3:0]  load_recompute,
  output reg         load_frame_start,
  output reg         load_detector,
  output reg  [3:0]  load_level,
  output reg         load_decimate,
  output reg  [2:0]  load_camera,
  output reg  [63:0] load_step,
  output reg  [5:0]  load_frame_count,
  output reg  [30:0] load_threshold,
  output reg  [4:0]  load_shift,
  output reg  [15:0] cfg_inv_k2,

  input  wire [15:0] histogram_inv_k2,
  input  wire        histogram_busy,
  input  wire        detector_busy,
  input  wire        output_done,

  output wire [3:0]  partition_enable,
  output wire        histogram_enable,
  output wire        detector_enable
);

  localparam ENTRY_WIDTH = 103;

  // descriptor checks at push, acted on when the entry is taken
  wire [9:0] push_width = desc0[9:0];
  wire [8:0] push_height = desc0[24:16];
  wire [2:0] push_camera = desc1[18:16];

  // the entry is written two clk cycles after the request toggles, before a register-port reset can
  // clear the words, so the checks can take the first of those cycles
  reg push_size_bad;
  reg push_frame_bad;

  always @(posedge clk) begin
    push_size_bad <= (push_width < 10'd32) | (push_width > 10'd512)
                   | (push_height < 9'd8) | (push_height > 9'd384)
                   | (push_camera > 3'd5);
    push_frame_bad <= desc1[8] & (desc1[0] | ~desc1[4]);
  end

  wire [ENTRY_WIDTH-1:0] push_entry = {push_frame_bad, push_size_bad, desc3, desc2,
                                       push_camera, desc1[14:0], push_height, push_width};

  // pass states, one hot
  reg state_idle;
  reg state_take;
  reg state_load;
  reg state_settle;
  reg state_run;

  // register port requests
  reg request_seen;
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;

  wire pending = request_seen ^ ack_toggle;
  wire queue_full = queue_count[4];
  wire push = pending & request_push & ~queue_full;
  wire drop = pending & request_push & queue_full;

  // a k write is taken in the cycle it is seen, like a push
  assign k_write = pending & ~request_push;

  // queue entries, each on its own gate
  wire [ENTRY_WIDTH-1:0] entries [0:15];

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      wire entry_clk;
      reg [ENTRY_WIDTH-1:0] data;

      nlss_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_entry;
      end

      assign entries[e] = data;
    end
  endgenerate

  wire [ENTRY_WIDTH-1:0] head = entries[read_pointer];
  wire [9:0]  head_width = head[9:0];
  wire [8:0]  head_height = head[18:10];
  wire [3:0]  head_bypass = head[22:19];
  wire [3:0]  head_recompute = head[26:23];
  wire        head_frame_start = head[27];
  wire        head_detector = head[28];
  wire [3:0]  head_level = head[32:29];
  wire        head_decimate = head[33];
  wire [2:0]  head_camera = head[36:34];
  wire [63:0] head_step = head[100:37];

  // the head's checks, registered as the head is taken
  reg take_size_bad;
  reg take_frame_bad;
  reg take_frame_start;

  always @(posedge clk) begin
    if (state_idle) begin
      take_size_bad <= head[101];
      take_frame_bad <= head[102];
      take_frame_start <= head_frame_start;
    end
  end

  wire reject = take_size_bad | take_frame_bad;
  wire take_wait = ~reject & take_frame_start & histogram_busy;
  wire pop = state_take & ~take_wait;
  wire accept = pop & ~reject;
  wire pass_end = state_run & output_done
                & ~(load_detector & detector_busy)
                & ~(load_frame_start & histogram_busy);

  always @(posedge clk) begin
    if (!rst_n) begin
      state_idle <= 1'b1;
      state_take <= 1'b0;
      state_load <= 1'b0;
      state_settle <= 1'b0;
      state_run <= 1'b0;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      state_idle <= (state_idle & (queue_count == 5'd0)) | (pop & reject) | pass_end;
      state_take <= (state_idle & (queue_count != 5'd0)) | (state_take & take_wait);
      state_load <= accept;
      state_settle <= state_load;
      state_run <= state_settle | (state_run & ~pass_end);
      request_seen <= request_toggle;
      if (pending)
        ack_toggle <= ~ack_toggle;
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign pass_load = state_load;
  assign pass_active = state_run;
  assign pass_running = state_load | state_settle | state_run;

  // pass configuration, loaded while a descriptor is taken
  wire config_clk;
  wire frame_clk;
  wire inv_k2_clk;

  nlss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (state_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    load_width <= head_width;
    load_height <= head_height;
    load_bypass <= head_bypass;
    load_recompute <= head_recompute;
    load_frame_start <= head_frame_start;
    load_detector <= head_detector;
    load_level <= head_level;
    load_decimate <= head_decimate;
    load_camera <= head_camera;
    load_step <= head_step;
    load_threshold <= det_threshold;
    load_shift <= det_shift;
  end

  nlss_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((accept & take_frame_start) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (!rst_n)
      load_frame_count <= 6'd0;
    else
      load_frame_count <= load_frame_count + 6'd1;
  end

  // the histogram's k is valid in the cycle after pass_load
  nlss_clock_gate u_inv_k2_gate (
    .clk         (clk),
    .enable      (state_settle),
    .test_enable (scan_en),
    .gated_clk   (inv_k2_clk)
  );

  always @(posedge inv_k2_clk) begin
    cfg_inv_k2 <= histogram_inv_k2;
  end

  // completion and error counts
  wire done_clk;
  wire error_clk;
  wire count_clk;
  wire reject_event = pop & reject;
  reg [1:0] error_step;

  nlss_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (pass_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always @(posedge done_clk) begin
    if (!rst_n)
      pass_count <= 16'd0;
    else
      pass_count <= pass_count + 16'd1;
  end

  nlss_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (reject_event | drop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // events of each kind counted modulo 4, so that the register port sees two of them in one reg_clk cycle
  always @(posedge error_clk) begin
    if (!rst_n) begin
      error_counts <= 6'd0;
    end else begin
      error_counts[1:0] <= error_counts[1:0] + {1'b0, reject_event & take_size_bad};
      error_counts[3:2] <= error_counts[3:2] + {1'b0, reject_event & take_frame_bad};
      error_counts[5:4] <= error_counts[5:4] + {1'b0, drop};
    end
  end

  // the count follows its events by a cycle
  always @(posedge clk) begin
    if (!rst_n)
      error_step <= 2'd0;
    else
      error_step <= {1'b0, reject_event} + {1'b0, drop};
  end

  nlss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((error_step != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n)
      error_count <= 16'd0;
    else
      error_count <= error_count + {14'd0, error_step};
  end

  // root gate enables
  assign partition_enable = {4{pass_running}} & ~load_bypass;
  assign histogram_enable = histogram_busy | k_write | state_load | (pass_running & load_frame_start);
  assign detector_enable = detector_busy | (state_load & load_detector);

endmodule
