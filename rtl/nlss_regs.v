module nlss_regs (
  input  wire        reg_clk,
  input  wire        reg_reset_n,
  input  wire        reg_port_reset_n,
  input  wire        core_reg_port_reset_n,
  input  wire        scan_en,

  input  wire [11:2] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:2] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg         irq,

  output reg         request_toggle,
  output reg         request_push,
  output reg  [31:0] desc0,
  output reg  [31:0] desc1,
  output reg  [31:0] desc2,
  output reg  [31:0] desc3,
  output reg  [2:0]  k_camera,
  output reg  [5:0]  k_bin,
  output reg  [30:0] det_threshold,
  output reg  [4:0]  det_shift,

  input  wire        ack_toggle,
  input  wire [5:0]  error_counts,
  input  wire [15:0] pass_count,
  input  wire [15:0] error_count,
  input  wire        pass_running,
  input  wire [4:0]  queue_count,
  input  wire [35:0] pending_bins,
  input  wire [35:0] active_bins
);

  localparam [9:0] WORD_ID = 10'h000;
  localparam [9:0] WORD_CONTROL = 10'h001;
  localparam [9:0] WORD_STATUS = 10'h002;
  localparam [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam [9:0] WORD_PASS_COUNT = 10'h004;
  localparam [9:0] WORD_ERROR_INFO = 10'h005;
  localparam [9:0] WORD_DESC0 = 10'h008;
  localparam [9:0] WORD_DESC1 = 10'h009;
  localparam [9:0] WORD_DESC2 = 10'h00A;
  localparam [9:0] WORD_DESC3 = 10'h00B;
  localparam [9:0] WORD_DET_THRESHOLD = 10'h00C;
  localparam [9:0] WORD_DET_SHIFT = 10'h00D;
  localparam [9:0] WORD_K_CAM0 = 10'h010;
  localparam [9:0] WORD_K_CAM5 = 10'h015;
  localparam [31:0] ID_VALUE = 32'h4E4C5353;
  localparam [11:0] K_RESET = {6'd40, 6'd40};

  function automatic mapped(input [9:0] word);
    begin
      mapped = (word <= WORD_ERROR_INFO)
             | (word >= WORD_DESC0 && word <= WORD_DET_SHIFT)
             | (word >= WORD_K_CAM0 && word <= WORD_K_CAM5);
    end
  endfunction

  function automatic k_word(input [9:0] word);
    begin
      k_word = word >= WORD_K_CAM0 && word <= WORD_K_CAM5;
    end
  endfunction

  // the core reset level, registered once since its assertion is asynchronous to reg_clk
  reg core_alive;

  always @(posedge reg_clk) begin
    core_alive <= core_reg_port_reset_n;
  end

  // transaction state, one hot
  reg state_idle;
  reg state_write_ready;
  reg state_write_accept;
  reg state_write_wait;
  reg state_write_response;
  reg state_read_ready;
  reg state_read_accept;
  reg state_read_response;

  // input boundary registers
  reg        aw_valid;
  reg        w_valid;
  reg        ar_valid;
  reg [9:0]  write_word;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg [9:0]  read_word;

  // held while a transfer is presented and executed, clocked only while a valid is up or clears
  wire input_open = state_idle | state_write_wait | state_write_response | state_read_response;
  wire input_active = s_axil_awvalid | s_axil_wvalid | s_axil_arvalid | aw_valid | w_valid | ar_valid;
  wire input_clk;

  nlss_clock_gate u_input_gate (
    .clk         (reg_clk),
    .enable      ((input_open & input_active) | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    if (!reg_reset_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axil_awvalid;
      w_valid <= s_axil_wvalid;
      ar_valid <= s_axil_arvalid;
    end
  end

  always @(posedge input_clk) begin
    write_word <= s_axil_awaddr;
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
    read_word <= s_axil_araddr;
  end

  // write decode
  wire write_execute = state_write_accept & reg_reset_n;
  wire write_k = k_word(write_word) & w_strb[0];
  wire write_request = (write_word == WORD_DESC3) | write_k;
  wire request_send = write_execute & write_request & core_alive;
  wire request_idle = request_toggle == ack_toggle;

  wire [31:0] write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // events from the core arrive as counts and are compared with the last counts seen
  reg  [1:0] done_seen;
  reg  [5:0] error_seen;
  wire       done_event = core_alive & (pass_count[1:0] != done_seen);
  wire [2:0] error_event;

  assign error_event[0] = core_alive & (error_counts[1:0] != error_seen[1:0]);
  assign error_event[1] = core_alive & (error_counts[3:2] != error_seen[3:2]);
  assign error_event[2] = core_alive & (error_counts[5:4] != error_seen[5:4]);

  // crossing ends are cleared by the core reset alone
  always @(posedge reg_clk) begin
    if (!core_alive) begin
      done_seen <= 2'd0;
      error_seen <= 6'd0;
      request_toggle <= 1'b0;
    end else begin
      done_seen <= pass_count[1:0];
      error_seen <= error_counts;
      if (request_send)
        request_toggle <= ~request_toggle;
    end
  end

  // a write waits for the core reset to end and for the last request to be taken, and goes ahead of a read
  wire write_presented = core_alive & request_idle & aw_valid & w_valid;

  // bready and rready enter the response state directly, since a registered copy would repeat a response
  reg bresp_error;

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      state_idle <= 1'b1;
      state_write_ready <= 1'b0;
      state_write_accept <= 1'b0;
      state_write_wait <= 1'b0;
      state_write_response <= 1'b0;
      state_read_ready <= 1'b0;
      state_read_accept <= 1'b0;
      state_read_response <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      state_write_ready <= state_idle & write_presented;
      state_read_ready <= state_idle & ~write_presented & ar_valid;
      state_write_accept <= state_write_ready;
      state_read_accept <= state_read_ready;
      state_write_wait <= request_send | (state_write_wait & core_alive & ~request_idle);
      state_write_response <= (state_write_accept & ~request_send)
                            | (state_write_wait & (~core_alive | request_idle))
                            | (state_write_response & ~s_axil_bready);
      state_read_response <= state_read_accept | (state_read_response & ~s_axil_rready);
      state_idle <= (state_idle & ~write_presented & ~ar_valid)
                  | (state_write_response & s_axil_bready)
                  | (state_read_response & s_axil_rready);

      // a descriptor push or k write that the core has not taken before its reset is lost
      if (state_write_accept)
        bresp_error <= ~mapped(write_word) | (write_request & ~core_alive);
      else if (state_write_wait)
        bresp_error <= ~core_alive | error_event[2];
    end
  end

  // readies and valids cut by the asynchronously asserted register-port reset alone
  assign s_axil_awready = state_write_ready & reg_port_reset_n;
  assign s_axil_wready = state_write_ready & reg_port_reset_n;
  assign s_axil_arready = state_read_ready & reg_port_reset_n;
  assign s_axil_bvalid = state_write_response & reg_port_reset_n;
  assign s_axil_rvalid = state_read_response & reg_port_reset_n;
  assign s_axil_bresp = {bresp_error, 1'b0};

  // register groups
  reg [1:0] control;
  reg [1:0] irq_status;
  reg [2:0] error_flags;

  wire [3:0] desc_clk;
  wire control_clk;
  wire threshold_clk;
  wire shift_clk;
  wire request_clk;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_desc
      nlss_clock_gate u_gate (
        .clk         (reg_clk),
        .enable      ((write_execute & (write_word == WORD_DESC0 + n)) | ~reg_reset_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk[n])
      );
    end
  endgenerate

  nlss_clock_gate u_control_gate (
    .clk         (reg_clk),
    .enable      ((write_execute & (write_word == WORD_CONTROL)) | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  nlss_clock_gate u_threshold_gate (
    .clk         (reg_clk),
    .enable      ((write_execute & (write_word == WORD_DET_THRESHOLD)) | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  nlss_clock_gate u_shift_gate (
    .clk         (reg_clk),
    .enable      ((write_execute & (write_word == WORD_DET_SHIFT)) | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // the core takes these by the reg_clk edge after the request toggles, so a register-port reset that opens
  // the gate cannot change them first
  nlss_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (request_send | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge desc_clk[0]) begin
    if (!reg_reset_n)
      desc0 <= 32'd0;
    else
      desc0 <= (desc0 & ~write_mask) | (w_data & write_mask);
  end

  always @(posedge desc_clk[1]) begin
    if (!reg_reset_n)
      desc1 <= 32'd0;
    else
      desc1 <= (desc1 & ~write_mask) | (w_data & write_mask);
  end

  always @(posedge desc_clk[2]) begin
    if (!reg_reset_n)
      desc2 <= 32'd0;
    else
      desc2 <= (desc2 & ~write_mask) | (w_data & write_mask);
  end

  always @(posedge desc_clk[3]) begin
    if (!reg_reset_n)
      desc3 <= 32'd0;
    else
      desc3 <= (desc3 & ~write_mask) | (w_data & write_mask);
  end

  always @(posedge control_clk) begin
    if (!reg_reset_n)
      control <= 2'b00;
    else if (w_strb[0])
      control <= w_data[1:0];
  end

  always @(posedge threshold_clk) begin
    if (!reg_reset_n)
      det_threshold <= 31'd0;
    else
      det_threshold <= (det_threshold & ~write_mask[30:0]) | (w_data[30:0] & write_mask[30:0]);
  end

  always @(posedge shift_clk) begin
    if (!reg_reset_n)
      det_shift <= 5'd0;
    else if (w_strb[0])
      det_shift <= w_data[4:0];
  end

  always @(posedge request_clk) begin
    request_push <= write_word == WORD_DESC3;
    k_camera <= write_word[2:0];
    k_bin <= w_data[5:0];
  end

  // interrupt status, an event in the cycle of a clear is kept
  wire [1:0] irq_clear = (write_execute & (write_word == WORD_IRQ_STATUS) & w_strb[0]) ? w_data[1:0] : 2'b00;

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      irq_status <= 2'b00;
      error_flags <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {|error_event, done_event};
      error_flags <= (error_flags & ~{3{irq_clear[1]}}) | error_event;
      irq <= |(irq_status & control);
    end
  end

  // core values read as their reset values while the core is in reset
  reg  [11:0] camera_bins;
  wire [11:0] camera_view = core_alive ? camera_bins : K_RESET;
  wire [4:0]  queue_view = queue_count & {5{core_alive}};
  wire        running_view = pass_running & core_alive;
  wire [15:0] pass_view = pass_count & {16{core_alive}};
  wire [15:0] error_view = error_count & {16{core_alive}};

  always @(*) begin
    case (read_word[2:0])
      3'd0: camera_bins = {active_bins[5:0], pending_bins[5:0]};
      3'd1: camera_bins = {active_bins[11:6], pending_bins[11:6]};
      3'd2: camera_bins = {active_bins[17:12], pending_bins[17:12]};
      3'd3: camera_bins = {active_bins[23:18], pending_bins[23:18]};
      3'd4: camera_bins = {active_bins[29:24], pending_bins[29:24]};
      default: camera_bins = {active_bins[35:30], pending_bins[35:30]};
    endcase
  end

  // read data
  reg  [31:0] read_value;
  reg         rresp_error;
  wire        read_clk;

  always @(*) begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {30'd0, control};
      WORD_STATUS: read_value = {15'd0, ~core_alive, 3'd0, queue_view, 6'd0, queue_view[4], running_view};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status};
      WORD_PASS_COUNT: read_value = {16'd0, pass_view};
      WORD_ERROR_INFO: read_value = {error_view, 13'd0, error_flags};
      WORD_DESC0: read_value = desc0;
      WORD_DESC1: read_value = desc1;
      WORD_DESC2: read_value = desc2;
      WORD_DESC3: read_value = desc3;
      WORD_DET_THRESHOLD: read_value = {1'b0, det_threshold};
      WORD_DET_SHIFT: read_value = {27'd0, det_shift};
      default: read_value = k_word(read_word) ? {18'd0, camera_view[11:6], 2'd0, camera_view[5:0]} : 32'd0;
    endcase
  end

  nlss_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (state_read_accept | ~reg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

  always @(posedge read_clk) begin
    if (!reg_reset_n)
      rresp_error <= 1'b0;
    else
      rresp_error <= ~mapped(read_word);
  end

  assign s_axil_rresp = {rresp_error, 1'b0};

  // no write is accepted from the second reg_clk edge at which the core is seen in reset
  assert property (@(posedge reg_clk) disable iff (reg_reset_n !== 1'b1)
                   !(((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))
                     && !core_alive && !$past(core_alive)));

endmodule
