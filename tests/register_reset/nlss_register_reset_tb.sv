module nlss_register_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES = 8;
  localparam int PASS_WORDS = 16;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_CANDIDATES = 1024;
  localparam int REG_TIMEOUT = 2000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERROR_LINES = 40;
  localparam int PORT_RESET_REG_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 32;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_PASS_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_INFO = 12'h014;
  localparam logic [11:0] ADDRESS_DESC0 = 12'h020;
  localparam logic [11:0] ADDRESS_DET_THRESHOLD = 12'h030;
  localparam logic [11:0] ADDRESS_DET_SHIFT = 12'h034;
  localparam logic [11:0] ADDRESS_PERCENTILE = 12'h038;
  localparam logic [11:0] ADDRESS_K_CAM0 = 12'h040;
  localparam logic [1:0] OKAY = 2'b00;

  // pass table of the case: descriptor, values written for the pass, value written after its reset, values
  // taken at load, stream bases and counts, k of its camera after it, input count
  localparam int FIELD_THRESHOLD = 4;
  localparam int FIELD_SHIFT = 5;
  localparam int FIELD_REWRITE = 6;
  localparam int FIELD_TAKEN_THRESHOLD = 7;
  localparam int FIELD_TAKEN_SHIFT = 8;
  localparam int FIELD_INPUT_BASE = 9;
  localparam int FIELD_OUTPUT_BASE = 10;
  localparam int FIELD_OUTPUT_COUNT = 11;
  localparam int FIELD_CAND_BASE = 12;
  localparam int FIELD_CAND_COUNT = 13;
  localparam int FIELD_INPUT_COUNT = 15;

  localparam int A0 = 0;
  localparam int A1 = 1;
  localparam int A2 = 2;
  localparam int A3 = 3;
  localparam int B0 = 4;
  localparam int B1 = 5;
  localparam int C0 = 6;
  localparam int C1 = 7;

  string pass_names [PASSES] = '{"A0", "A1", "A2", "A3", "B0", "B1", "C0", "C1"};

  // where each pass's expected detector values come from
  string pass_sources [PASSES] = '{
    "loaded before the register-port reset in its middle, so its values stand (specification, \"Clocks, resets and modes\", row reg_rst_n)",
    "queued over that reset, so it runs with DET_THRESHOLD and DET_SHIFT at 0 (interface specification, \"Outcomes where requests meet\", register-port reset while descriptors are queued)",
    "its values written after A1 was taken (interface specification, \"Outcomes where requests meet\", write to DET_THRESHOLD or DET_SHIFT during a pass)",
    "no write, so the values of A2 still stand (interface specification, \"Registers\")",
    "loaded before the register-port reset in its middle, so its values stand (specification, \"Clocks, resets and modes\", row reg_rst_n)",
    "queued over a reset in the reg_clk cycle after the response of a DET_SHIFT write, with DET_SHIFT written again in the first cycle after the reset, so DET_THRESHOLD is 0 (interface specification, \"Outcomes where requests meet\", register-port reset while descriptors are queued)",
    "loaded before the register-port reset in its middle, so its values stand (specification, \"Clocks, resets and modes\", row reg_rst_n)",
    "queued over a reset in the reg_clk cycle after the handshake of a DET_SHIFT write, with DET_THRESHOLD written again in the first cycle after the reset, so DET_SHIFT is 0 (interface specification, \"Outcomes where requests meet\", register-port reset while descriptors are queued)"
  };

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  realtime period = 0.8889;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [33:0] cand_data;
  wire         cand_valid;
  wire  [7:0]  scan_out;

  nlss_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // reg_clk rises with every second rising edge of clk
  initial begin
    realtime half;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    half = period / 2.0;
    forever begin
      #(half);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(half);
      clk = 1'b0;
    end
  end

  // case files
  string       case_path = "";
  logic [31:0] pass_table [PASSES * PASS_WORDS];
  logic [31:0] input_words [MAX_WORDS];
  logic [31:0] output_words [MAX_WORDS];
  logic [33:0] cand_words [MAX_CANDIDATES];
  logic [31:0] kbins [PASSES * 6];

  function automatic logic [31:0] field(int pass, int index);
    return pass_table[pass * PASS_WORDS + index];
  endfunction

  function automatic int pass_width(int pass);
    return int'(field(pass, 0) & 32'h3FF);
  endfunction

  // errors, each printed with its pass and word
  int    errors = 0;
  string first_error = "";
  int    read_errors = 0;
  bit    cand_bad [PASSES];
  bit    output_bad [PASSES];
  longint cycle = 0;

  function automatic void error(string text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors <= ERROR_LINES)
      $display("ERROR %s", text);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FAIL register_reset: watchdog after %0d cycles, %0d errors before it", cycle, errors);
      $fatal(1, "watchdog");
    end
  end

  // register port handshakes, counted at the reg_clk edge
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  logic [1:0]  b_resp_last;
  logic [31:0] r_data_last;
  logic [1:0]  r_resp_last;

  // judged from the end of the power-up reset
  bit started = 1'b0;

  always @(posedge reg_clk) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      aw_count++;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      w_count++;
    if (s_axil_bvalid === 1'b1) begin
      b_count++;
      b_resp_last = s_axil_bresp;
    end
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
      ar_count++;
    if (s_axil_rvalid === 1'b1) begin
      r_count++;
      r_data_last = s_axil_rdata;
      r_resp_last = s_axil_rresp;
    end

    // no transfer while the port is in reset (specification, "Clocks, resets and modes")
    if (started && reg_rst_n === 1'b0 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                               || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      error($sformatf("register port not quiet in its reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                      s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
  end

  task automatic reg_present_write(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
  endtask

  // a write from its address and data to their handshakes, or on to its response
  task automatic reg_write_run(input logic [11:0] address, input logic [31:0] data, input bit presented,
                               input bit until_response, output logic [1:0] response);
    int aw_base;
    int w_base;
    int b_base;
    int waited;
    aw_base = aw_count;
    w_base = w_count;
    b_base = b_count;
    if (!presented) begin
      @(negedge clk);
      reg_present_write(address, data);
    end
    waited = 0;
    while ((until_response ? b_count == b_base : (aw_count == aw_base || w_count == w_base)) && waited < REG_TIMEOUT) begin
      @(negedge clk);
      if (aw_count != aw_base)
        s_axil_awvalid = 1'b0;
      if (w_count != w_base)
        s_axil_wvalid = 1'b0;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    response = b_resp_last;
    if (waited >= REG_TIMEOUT)
      error($sformatf("write of %h to %h: no %s", data, address, until_response ? "response" : "handshake"));
  endtask

  // every write of this test is to a mapped address with all strobes, so OKAY (interface specification, "Registers")
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    reg_write_run(address, data, 1'b0, 1'b1, response);
    if (response !== OKAY)
      error($sformatf("write of %h to %h: response %b, expected OKAY (interface specification, \"Registers\")", data,
                      address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int ar_base;
    int r_base;
    int waited;
    ar_base = ar_count;
    r_base = r_count;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (r_count == r_base && waited < REG_TIMEOUT) begin
      @(negedge clk);
      if (ar_count != ar_base)
        s_axil_arvalid = 1'b0;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    data = r_data_last;
    if (waited >= REG_TIMEOUT)
      error($sformatf("read of %h: no response", address));
    else if (r_resp_last !== OKAY)
      error($sformatf("read of %h: response %b, expected OKAY (interface specification, \"Registers\")", address,
                      r_resp_last));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      read_errors++;
      error($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic push(input int pass);
    for (int word = 0; word < 4; word++)
      reg_write(ADDRESS_DESC0 + 12'(4 * word), field(pass, word));
  endtask

  // the sequencer has taken a pass once the queued count falls to what is left behind it
  task automatic wait_taken(input int pass, input int left);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      polls++;
    end while ((status[12:8] != 5'(left) || status[0] !== 1'b1) && polls < 200);
    if (polls >= 200)
      error($sformatf("pass %s not taken: STATUS %h, expected %0d queued and a pass running", pass_names[pass],
                      status, left));
  endtask

  task automatic write_detector(input logic [31:0] threshold, input logic [31:0] shift, input string what);
    reg_write(ADDRESS_DET_THRESHOLD, threshold);
    reg_write(ADDRESS_DET_SHIFT, shift);
    reg_expect(ADDRESS_DET_THRESHOLD, threshold, 32'hFFFF_FFFF, $sformatf("%s, DET_THRESHOLD read back", what));
    reg_expect(ADDRESS_DET_SHIFT, shift, 32'hFFFF_FFFF, $sformatf("%s, DET_SHIFT read back", what));
  endtask

  // input stream: beats up to feed_limit, in order over the passes
  int feed_index = 0;
  int feed_limit = 0;
  int feed_pass = 0;

  always @(posedge clk)
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      feed_index++;

  always @(negedge clk) begin
    int offset;
    while (feed_pass < PASSES - 1 && feed_index >= int'(field(feed_pass + 1, FIELD_INPUT_BASE)))
      feed_pass++;
    if (feed_index < feed_limit) begin
      offset = feed_index - int'(field(feed_pass, FIELD_INPUT_BASE));
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_words[feed_index];
      s_axis_tuser = offset == 0;
      s_axis_tlast = offset % pass_width(feed_pass) == pass_width(feed_pass) - 1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  task automatic feed_to(input int limit);
    feed_limit = limit;
    while (feed_index < limit)
      @(negedge clk);
  endtask

  function automatic int pass_input_end(int pass);
    return int'(field(pass, FIELD_INPUT_BASE) + field(pass, FIELD_INPUT_COUNT));
  endfunction

  // output stream against the model (specification, "Diffusion step" and "Router")
  int out_index = 0;
  int out_pass = 0;

  always @(posedge clk) begin
    int offset;
    if (m_axis_tvalid === 1'b1) begin
      while (out_pass < PASSES - 1 && out_index >= int'(field(out_pass + 1, FIELD_OUTPUT_BASE)))
        out_pass++;
      offset = out_index - int'(field(out_pass, FIELD_OUTPUT_BASE));
      if (out_index >= int'(field(PASSES - 1, FIELD_OUTPUT_BASE) + field(PASSES - 1, FIELD_OUTPUT_COUNT)))
        error($sformatf("m_axis beat %h after the last pass", m_axis_tdata));
      else if (m_axis_tdata !== output_words[out_index] || m_axis_tuser !== (offset == 0)
               || m_axis_tlast !== (offset % pass_width(out_pass) == pass_width(out_pass) - 1)) begin
        output_bad[out_pass] = 1'b1;
        error($sformatf("pass %s m_axis beat %0d: expected %h user %b last %b, got %h user %b last %b",
                        pass_names[out_pass], offset, output_words[out_index], offset == 0,
                        offset % pass_width(out_pass) == pass_width(out_pass) - 1, m_axis_tdata, m_axis_tuser,
                        m_axis_tlast));
      end
      out_index++;
    end
  end

  // candidate and marker words against the model with the values that the pass took, each pass ending at its
  // marker (specification, "Detector and candidates")
  int     cand_pass = 0;
  int     cand_offset = 0;
  int     cand_total = 0;
  int     cand_differ = 0;
  string  cand_first = "";

  function automatic string cand_text(logic [33:0] word);
    if (word[11:0] == 12'd0)
      return $sformatf("marker %h (camera %0d, frame %0d, %0d candidates, level %0d)", word, word[33:31],
                       word[30:25], word[24:16], word[15:12]);
    return $sformatf("candidate %h (x %0d, y %0d, level %0d, response %0d)", word, word[33:25], word[24:16],
                     word[15:12], word[11:0]);
  endfunction

  always @(posedge clk) begin
    int          count;
    logic [33:0] expected;
    if (cand_valid === 1'b1) begin
      cand_total++;
      if (cand_pass >= PASSES) begin
        error($sformatf("cand word after the last pass: %s", cand_text(cand_data)));
      end else begin
        count = int'(field(cand_pass, FIELD_CAND_COUNT));
        expected = cand_words[int'(field(cand_pass, FIELD_CAND_BASE)) + (cand_data[11:0] == 12'd0 ? count - 1
                                                                          : cand_offset < count - 1 ? cand_offset : count - 1)];
        if (cand_data !== expected) begin
          if (cand_differ == 0)
            cand_first = $sformatf("word %0d expected %s, got %s", cand_offset, cand_offset < count - 1 || cand_data[11:0] == 12'd0
                                   ? cand_text(expected) : "the marker", cand_text(cand_data));
          cand_differ++;
        end
        cand_offset++;
        if (cand_data[11:0] == 12'd0) begin
          if (cand_differ != 0 || cand_offset != count) begin
            cand_bad[cand_pass] = 1'b1;
            error($sformatf("pass %s (threshold %0d, shift %0d taken): %0d of its %0d cand words differ, %0d expected, first at %s",
                            pass_names[cand_pass], field(cand_pass, FIELD_TAKEN_THRESHOLD),
                            field(cand_pass, FIELD_TAKEN_SHIFT), cand_differ, cand_offset, count, cand_first));
          end
          cand_pass++;
          cand_offset = 0;
          cand_differ = 0;
        end
      end
    end
  end

  function automatic string pass_list(input bit bad [PASSES]);
    string text;
    text = "";
    for (int pass = 0; pass < PASSES; pass++)
      if (bad[pass])
        text = {text, text == "" ? "" : " ", pass_names[pass]};
    return text == "" ? "no pass" : text;
  endfunction

  task automatic wait_done(input int pass);
    int output_end;
    int waited;
    output_end = int'(field(pass, FIELD_OUTPUT_BASE) + field(pass, FIELD_OUTPUT_COUNT));
    waited = 0;
    while ((out_index < output_end || cand_pass <= pass) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000)
      error($sformatf("pass %s incomplete: %0d of %0d output beats in all, markers of %0d passes", pass_names[pass],
                      out_index, output_end, cand_pass));
  endtask

  // register-port reset alone, at its minimum length, from a falling clk edge
  task automatic port_reset();
    reg_rst_n = 1'b0;
    #(2.0 * PORT_RESET_REG_CYCLES * period);
    reg_rst_n = 1'b1;
  endtask

  // after a register-port reset alone the port's registers read their reset values and PERCENTILE reads 7, while
  // the queue, the running pass and the core's counts go on (specification, "Clocks, resets and modes", row
  // reg_rst_n, and interface specification, "Registers")
  task automatic expect_after_reset(input string what, input int queued, input int passes_done,
                                    input logic [31:0] threshold, input logic [31:0] shift);
    reg_expect(ADDRESS_DET_THRESHOLD, threshold, 32'hFFFF_FFFF, {what, ", DET_THRESHOLD"});
    reg_expect(ADDRESS_DET_SHIFT, shift, 32'hFFFF_FFFF, {what, ", DET_SHIFT"});
    reg_expect(ADDRESS_PERCENTILE, 32'd7, 32'hFFFF_FFFF, {what, ", PERCENTILE"});
    reg_expect(ADDRESS_CONTROL, 32'd0, 32'hFFFF_FFFF, {what, ", CONTROL"});
    reg_expect(ADDRESS_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ", IRQ_STATUS"});
    reg_expect(ADDRESS_ERROR_INFO, 32'd0, 32'hFFFF_FFFF, {what, ", ERROR_INFO"});
    for (int word = 0; word < 4; word++)
      reg_expect(ADDRESS_DESC0 + 12'(4 * word), 32'd0, 32'hFFFF_FFFF, $sformatf("%s, DESC%0d", what, word));
    reg_expect(ADDRESS_STATUS, {15'd0, 1'b0, 3'd0, 5'(queued), 7'd0, 1'b1}, 32'h0001_1F01,
               {what, ", STATUS with the pass running and the queue kept"});
    reg_expect(ADDRESS_PASS_COUNT, 32'(passes_done), 32'h0000_FFFF, {what, ", PASS_COUNT kept"});
  endtask

  // k of every camera after a pass, kept by the core (specification, "Histogram and contrast factor")
  task automatic expect_kbins(input int pass);
    for (int camera = 0; camera < 6; camera++)
      reg_expect(ADDRESS_K_CAM0 + 12'(4 * camera), kbins[pass * 6 + camera], 32'h0000_3F3F,
                 $sformatf("after pass %s, K_CAM%0d", pass_names[pass], camera));
  endtask

  task automatic expect_finished(input int pass, input int passes_done);
    wait_done(pass);
    reg_expect(ADDRESS_PASS_COUNT, 32'(passes_done), 32'h0000_FFFF, $sformatf("after pass %s, PASS_COUNT", pass_names[pass]));
    reg_expect(ADDRESS_STATUS, 32'd0, 32'h0001_1F01, $sformatf("after pass %s, STATUS idle", pass_names[pass]));
    expect_kbins(pass);
  endtask

  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    int          b_base;

    if (!$value$plusargs("case=%s", case_path))
      $fatal(1, "no +case given");
    $readmemh({case_path, "/passes.hex"}, pass_table);
    $readmemh({case_path, "/input.hex"}, input_words);
    $readmemh({case_path, "/output.hex"}, output_words);
    $readmemh({case_path, "/cand.hex"}, cand_words);
    $readmemh({case_path, "/kbins.hex"}, kbins);
    if ($isunknown(field(PASSES - 1, FIELD_INPUT_COUNT)))
      $fatal(1, "case %s incomplete", case_path);
    for (int pass = 0; pass < PASSES; pass++)
      $display("pass %s: %s", pass_names[pass], pass_sources[pass]);

    // both resets from power-up at their minimum lengths
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    started = 1'b1;
    repeat (8) @(negedge clk);

    reg_expect(ADDRESS_ID, 32'h4E4C5353, 32'hFFFF_FFFF, "ID");
    reg_write(ADDRESS_CONTROL, 32'd3);

    // phase A: a reset in the middle of A0 with A1 to A3 queued
    write_detector(field(A0, FIELD_THRESHOLD), field(A0, FIELD_SHIFT), "values of A0");
    for (int pass = A0; pass <= A3; pass++)
      push(pass);
    wait_taken(A0, 3);
    write_detector(field(A1, FIELD_THRESHOLD), field(A1, FIELD_SHIFT), "values of A1");
    feed_to(int'(field(A0, FIELD_INPUT_BASE)) + int'(field(A0, FIELD_INPUT_COUNT)) / 2);
    port_reset();
    expect_after_reset("after the reset in the middle of A0", 3, 0, 32'd0, 32'd0);
    feed_to(pass_input_end(A0));
    wait_taken(A1, 2);
    write_detector(field(A2, FIELD_THRESHOLD), field(A2, FIELD_SHIFT), "values of A2, written while A1 runs");
    feed_to(pass_input_end(A3));
    expect_finished(A3, 4);

    // phase B: a reset in the reg_clk cycle after the response of a DET_SHIFT write, and a write of DET_SHIFT
    // presented in the first cycle after the reset
    write_detector(field(B0, FIELD_THRESHOLD), field(B0, FIELD_SHIFT), "values of B0");
    push(B0);
    push(B1);
    wait_taken(B0, 1);
    feed_to(int'(field(B0, FIELD_INPUT_BASE)) + int'(field(B0, FIELD_INPUT_COUNT)) / 2);
    reg_write(ADDRESS_DET_THRESHOLD, field(B1, FIELD_THRESHOLD));
    reg_expect(ADDRESS_DET_THRESHOLD, field(B1, FIELD_THRESHOLD), 32'hFFFF_FFFF, "values of B1, DET_THRESHOLD read back");
    reg_write(ADDRESS_DET_SHIFT, field(B1, FIELD_SHIFT));
    port_reset();
    reg_present_write(ADDRESS_DET_SHIFT, field(B1, FIELD_REWRITE));
    reg_write_run(ADDRESS_DET_SHIFT, field(B1, FIELD_REWRITE), 1'b1, 1'b1, response);
    if (response !== OKAY)
      error($sformatf("DET_SHIFT write in the first cycle after the reset: response %b, expected OKAY", response));
    expect_after_reset("after the reset behind the DET_SHIFT write's response", 1, 4, 32'd0, field(B1, FIELD_REWRITE));
    feed_to(pass_input_end(B1));
    expect_finished(B1, 6);

    // phase C: a reset in the reg_clk cycle after the address and data handshake of a DET_SHIFT write, which then
    // gets no response (specification, "Clocks, resets and modes"), and a write of DET_THRESHOLD presented in the
    // first cycle after the reset
    write_detector(field(C0, FIELD_THRESHOLD), field(C0, FIELD_SHIFT), "values of C0");
    push(C0);
    push(C1);
    wait_taken(C0, 1);
    feed_to(int'(field(C0, FIELD_INPUT_BASE)) + int'(field(C0, FIELD_INPUT_COUNT)) / 2);
    reg_write(ADDRESS_DET_THRESHOLD, field(C1, FIELD_THRESHOLD));
    reg_expect(ADDRESS_DET_THRESHOLD, field(C1, FIELD_THRESHOLD), 32'hFFFF_FFFF, "values of C1, DET_THRESHOLD read back");
    b_base = b_count;
    reg_write_run(ADDRESS_DET_SHIFT, field(C1, FIELD_SHIFT), 1'b0, 1'b0, response);
    port_reset();
    reg_present_write(ADDRESS_DET_THRESHOLD, field(C1, FIELD_REWRITE));
    if (b_count != b_base)
      error("DET_SHIFT write accepted before the reset got a response (specification, \"Clocks, resets and modes\")");
    reg_write_run(ADDRESS_DET_THRESHOLD, field(C1, FIELD_REWRITE), 1'b1, 1'b1, response);
    if (response !== OKAY)
      error($sformatf("DET_THRESHOLD write in the first cycle after the reset: response %b, expected OKAY", response));
    if (b_count != b_base + 1)
      error($sformatf("%0d write responses after the reset, expected the DET_THRESHOLD write's alone", b_count - b_base));
    expect_after_reset("after the reset behind the DET_SHIFT write's handshake", 1, 6, field(C1, FIELD_REWRITE), 32'd0);
    feed_to(pass_input_end(C1));
    expect_finished(C1, 8);

    repeat (20) @(negedge clk);
    if (out_index != int'(field(C1, FIELD_OUTPUT_BASE) + field(C1, FIELD_OUTPUT_COUNT))
        || cand_pass != PASSES)
      error($sformatf("%0d output beats and markers of %0d passes in all, expected %0d and %0d", out_index, cand_pass,
                      field(C1, FIELD_OUTPUT_BASE) + field(C1, FIELD_OUTPUT_COUNT), PASSES));

    if (errors != 0) begin
      $display("FAIL register_reset: cand words of %s differ, m_axis beats of %s differ, %0d register reads differ, %0d errors, first: %s",
               pass_list(cand_bad), pass_list(output_bad), read_errors, errors, first_error);
      $fatal(1, "register-port reset");
    end
    $display("PASS register_reset: %0d passes, %0d output beats, %0d cand words, %0d cycles", PASSES, out_index,
             cand_total, cycle);
    $finish;
  end

endmodule
