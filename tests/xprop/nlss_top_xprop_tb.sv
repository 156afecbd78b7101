module nlss_top_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.444;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;

  int    cycles = 512;
  string source = "nlss_top";

  // clocks from one timeline, so that reg_clk rises with every second clk edge in the same step
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD);
    forever begin
      reg_clk = ~reg_clk;
      #(2 * HALF_PERIOD);
    end
  end

  // idle inputs, with the payload left unknown as a bus may leave it while valid is low
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire [33:0] cand_data;
  wire        cand_valid;
  wire [7:0]  scan_out;

  nlss_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axil_awaddr  (12'bx),
    .s_axil_awprot  (3'bx),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'bx),
    .s_axil_wstrb   (4'bx),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'bx),
    .s_axil_arprot  (3'bx),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .s_axis_tdata   (32'bx),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'bx),
    .s_axis_tuser   (1'bx),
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
    .scan_in        (8'bx),
    .scan_out       (scan_out)
  );

  // control outputs, ascending so that a bit and its name share an index
  localparam int CONTROLS = 15;
  localparam string NAMES [CONTROLS] = '{
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]", "irq",
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "cand_valid"
  };
  wire [0:CONTROLS-1] controls = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq,
    s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, cand_valid
  };

  // both resets asserted from the start, each released after its minimum length
  int    unknown_samples = 0;
  int    first_cycle [CONTROLS];
  string unknown_names = "";

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("source=%s", source));
    first_cycle = '{default: -1};

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(HALF_PERIOD / 2) rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(HALF_PERIOD / 2) reg_rst_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown_samples++;
          if (first_cycle[i] < 0)
            first_cycle[i] = cycle;
        end
      end
    end

    for (int i = 0; i < CONTROLS; i++)
      if (first_cycle[i] >= 0)
        unknown_names = $sformatf("%s %s (from cycle %0d)", unknown_names, NAMES[i], first_cycle[i]);

    if (unknown_samples == 0)
      $display("PASS xprop nlss_top: 0 unknown samples of %0d control bits in %0d cycles after reset, %s",
        CONTROLS, cycles, source);
    else begin
      $display("FAIL xprop nlss_top: %0d unknown samples of %0d control bits in %0d cycles after reset, %s, unknown:%s",
        unknown_samples, CONTROLS, cycles, source, unknown_names);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
