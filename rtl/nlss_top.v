module nlss_top (
  input  wire        clk,
  input  wire        reg_clk,
  input  wire        rst_n,
  input  wire        reg_rst_n,

  input  wire [11:0] s_axil_awaddr,
  input  wire [2:0]  s_axil_awprot,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire [2:0]  s_axil_arprot,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire        irq,

  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,

  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire        m_axis_tlast,
  output wire        m_axis_tuser,

  output wire [33:0] cand_data,
  output wire        cand_valid,
  input  wire        cand_ready,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // clocks and resets
  wire       core_port_reset_n;
  wire       core_reg_port_reset_n;
  wire       reg_port_reset_n;
  wire       core_reset_n;
  wire [3:0] partition_reset_n;
  wire       reg_reset_n;
  wire [3:0] partition_clk;
  wire       histogram_clk;
  wire       detector_clk;
  wire [3:0] partition_enable;
  wire       histogram_enable;
  wire       detector_enable;

  // register port to core
  wire        request_toggle;
  wire        request_push;
  wire [31:0] desc0;
  wire [31:0] desc1;
  wire [31:0] desc2;
  wire [31:0] desc3;
  wire [2:0]  k_camera;
  wire [5:0]  k_bin;
  wire [30:0] det_threshold;
  wire [4:0]  det_shift;
  wire        ack_toggle;
  wire [5:0]  error_counts;
  wire [15:0] pass_count;
  wire [15:0] error_count;
  wire        pass_running;
  wire [4:0]  queue_count;
  wire        k_write;

  // pass configuration
  wire        pass_load;
  wire        pass_active;
  wire [9:0]  load_width;
  wire [8:0]  load_height;
  wire [3:0]  load_bypass;
  wire [3:0]  load_recompute;
  wire        load_frame_start;
  wire        load_detector;
  wire [3:0]  load_level;
  wire        load_decimate;
  wire [2:0]  load_camera;
  wire [63:0] load_step;
  wire [5:0]  load_frame_count;
  wire [30:0] load_threshold;
  wire [4:0]  load_shift;
  wire [15:0] cfg_inv_k2;

  // units
  wire [15:0] histogram_inv_k2;
  wire        histogram_busy;
  wire [35:0] pending_bins;
  wire [35:0] active_bins;
  wire        detector_busy;
  wire        output_done;
  wire [15:0] grad_data;
  wire        grad_valid;
  wire [19:0] pixel_level;
  wire        pixel_valid;
  wire        pixel_ready;
  wire [33:0] detector_cand_data;
  wire        detector_cand_valid;
  wire        detector_cand_ready;
  wire        fifo_out_valid;

  // partition streams
  wire [127:0] partition_in_data;
  wire [3:0]   partition_in_valid;
  wire [3:0]   partition_in_last;
  wire [3:0]   partition_in_user;
  wire [3:0]   partition_in_ready;
  wire [127:0] partition_out_data;
  wire [3:0]   partition_out_valid;
  wire [3:0]   partition_out_last;
  wire [3:0]   partition_out_user;
  wire [3:0]   partition_out_ready;
  wire [15:0]  partition_scan_out;

  nlss_clock_reset u_clock_reset (
    .clk                   (clk),
    .reg_clk               (reg_clk),
    .rst_n                 (rst_n),
    .reg_rst_n             (reg_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .partition_enable      (partition_enable),
    .histogram_enable      (histogram_enable),
    .detector_enable       (detector_enable),
    .core_port_reset_n     (core_port_reset_n),
    .core_reg_port_reset_n (core_reg_port_reset_n),
    .reg_port_reset_n      (reg_port_reset_n),
    .core_reset_n          (core_reset_n),
    .partition_reset_n     (partition_reset_n),
    .reg_reset_n           (reg_reset_n),
    .partition_clk         (partition_clk),
    .histogram_clk         (histogram_clk),
    .detector_clk          (detector_clk)
  );

  nlss_regs u_regs (
    .reg_clk               (reg_clk),
    .reg_reset_n           (reg_reset_n),
    .reg_port_reset_n      (reg_port_reset_n),
    .core_reg_port_reset_n (core_reg_port_reset_n),
    .scan_en               (scan_en),
    .s_axil_awaddr         (s_axil_awaddr[11:2]),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr[11:2]),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .irq                   (irq),
    .request_toggle        (request_toggle),
    .request_push          (request_push),
    .desc0                 (desc0),
    .desc1                 (desc1),
    .desc2                 (desc2),
    .desc3                 (desc3),
    .k_camera              (k_camera),
    .k_bin                 (k_bin),
    .det_threshold         (det_threshold),
    .det_shift             (det_shift),
    .ack_toggle            (ack_toggle),
    .error_counts          (error_counts),
    .pass_count            (pass_count),
    .error_count           (error_count),
    .pass_running          (pass_running),
    .queue_count           (queue_count),
    .pending_bins          (pending_bins),
    .active_bins           (active_bins)
  );

  nlss_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_push     (request_push),
    .desc0            (desc0),
    .desc1            (desc1),
    .desc2            (desc2),
    .desc3            (desc3),
    .det_threshold    (det_threshold),
    .det_shift        (det_shift),
    .ack_toggle       (ack_toggle),
    .error_counts     (error_counts),
    .pass_count       (pass_count),
    .error_count      (error_count),
    .pass_running     (pass_running),
    .queue_count      (queue_count),
    .k_write          (k_write),
    .pass_load        (pass_load),
    .pass_active      (pass_active),
    .load_width       (load_width),
    .load_height      (load_height),
    .load_bypass      (load_bypass),
    .load_recompute   (load_recompute),
    .load_frame_start (load_frame_start),
    .load_detector    (load_detector),
    .load_level       (load_level),
    .load_decimate    (load_decimate),
    .load_camera      (load_camera),
    .load_step        (load_step),
    .load_frame_count (load_frame_count),
    .load_threshold   (load_threshold),
    .load_shift       (load_shift),
    .cfg_inv_k2       (cfg_inv_k2),
    .histogram_inv_k2 (histogram_inv_k2),
    .histogram_busy   (histogram_busy),
    .detector_busy    (detector_busy),
    .output_done      (output_done),
    .partition_enable (partition_enable),
    .histogram_enable (histogram_enable),
    .detector_enable  (detector_enable)
  );

  nlss_router u_router (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .port_reset_n        (core_port_reset_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tuser        (s_axis_tuser),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .partition_in_data   (partition_in_data),
    .partition_in_valid  (partition_in_valid),
    .partition_in_last   (partition_in_last),
    .partition_in_user   (partition_in_user),
    .partition_in_ready  (partition_in_ready),
    .partition_out_data  (partition_out_data),
    .partition_out_valid (partition_out_valid),
    .partition_out_last  (partition_out_last),
    .partition_out_user  (partition_out_user),
    .partition_out_ready (partition_out_ready),
    .pass_load           (pass_load),
    .pass_active         (pass_active),
    .partition_enable    (partition_enable),
    .load_bypass         (load_bypass),
    .load_width          (load_width),
    .load_height         (load_height),
    .load_decimate       (load_decimate),
    .load_detector       (load_detector),
    .output_done         (output_done),
    .pixel_level         (pixel_level),
    .pixel_valid         (pixel_valid),
    .pixel_ready         (pixel_ready)
  );

  nlss_histogram u_histogram (
    .clk              (histogram_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .grad_data        (grad_data),
    .grad_valid       (grad_valid),
    .pass_load        (pass_load),
    .load_frame_start (load_frame_start),
    .load_camera      (load_camera),
    .load_width       (load_width),
    .load_height      (load_height),
    .k_write          (k_write),
    .k_write_camera   (k_camera),
    .k_write_bin      (k_bin),
    .busy             (histogram_busy),
    .inv_k2           (histogram_inv_k2),
    .pending_bins     (pending_bins),
    .active_bins      (active_bins)
  );

  nlss_detector u_detector (
    .clk              (detector_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .pass_load        (pass_load),
    .load_enable      (load_detector),
    .load_width       (load_width),
    .load_height      (load_height),
    .load_level       (load_level),
    .load_camera      (load_camera),
    .load_frame_count (load_frame_count),
    .load_threshold   (load_threshold),
    .load_shift       (load_shift),
    .pixel_level      (pixel_level),
    .pixel_valid      (pixel_valid),
    .pixel_ready      (pixel_ready),
    .cand_data        (detector_cand_data),
    .cand_valid       (detector_cand_valid),
    .cand_ready       (detector_cand_ready),
    .busy             (detector_busy)
  );

  nlss_candidate_fifo u_candidate_fifo (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_data   (detector_cand_data),
    .in_valid  (detector_cand_valid),
    .in_ready  (detector_cand_ready),
    .out_data  (cand_data),
    .out_valid (fifo_out_valid),
    .out_ready (cand_ready),
    .empty     ()
  );

  assign cand_valid = fifo_out_valid & core_port_reset_n;

  nlss_diffusion u_diffusion0 (
    .clk           (partition_clk[0]),
    .rst_n         (partition_reset_n[0]),
    .in_data       (partition_in_data[31:0]),
    .in_valid      (partition_in_valid[0]),
    .in_ready      (partition_in_ready[0]),
    .in_last       (partition_in_last[0]),
    .in_user       (partition_in_user[0]),
    .out_data      (partition_out_data[31:0]),
    .out_valid     (partition_out_valid[0]),
    .out_ready     (partition_out_ready[0]),
    .out_last      (partition_out_last[0]),
    .out_user      (partition_out_user[0]),
    .cfg_step      (load_step[15:0]),
    .cfg_inv_k2    (cfg_inv_k2),
    .cfg_recompute (load_recompute[0]),
    .cfg_width     (load_width),
    .cfg_height    (load_height),
    .grad_data     (grad_data),
    .grad_valid    (grad_valid),
    .scan_en       (scan_en),
    .scan_in       ({partition_scan_out[2], scan_in[1], partition_scan_out[0], scan_in[0]}),
    .scan_out      (partition_scan_out[3:0])
  );

  nlss_diffusion u_diffusion1 (
    .clk           (partition_clk[1]),
    .rst_n         (partition_reset_n[1]),
    .in_data       (partition_in_data[63:32]),
    .in_valid      (partition_in_valid[1]),
    .in_ready      (partition_in_ready[1]),
    .in_last       (partition_in_last[1]),
    .in_user       (partition_in_user[1]),
    .out_data      (partition_out_data[63:32]),
    .out_valid     (partition_out_valid[1]),
    .out_ready     (partition_out_ready[1]),
    .out_last      (partition_out_last[1]),
    .out_user      (partition_out_user[1]),
    .cfg_step      (load_step[31:16]),
    .cfg_inv_k2    (cfg_inv_k2),
    .cfg_recompute (load_recompute[1]),
    .cfg_width     (load_width),
    .cfg_height    (load_height),
    .grad_data     (),
    .grad_valid    (),
    .scan_en       (scan_en),
    .scan_in       ({partition_scan_out[6], scan_in[3], partition_scan_out[4], scan_in[2]}),
    .scan_out      (partition_scan_out[7:4])
  );

  nlss_diffusion u_diffusion2 (
    .clk           (partition_clk[2]),
    .rst_n         (partition_reset_n[2]),
    .in_data       (partition_in_data[95:64]),
    .in_valid      (partition_in_valid[2]),
    .in_ready      (partition_in_ready[2]),
    .in_last       (partition_in_last[2]),
    .in_user       (partition_in_user[2]),
    .out_data      (partition_out_data[95:64]),
    .out_valid     (partition_out_valid[2]),
    .out_ready     (partition_out_ready[2]),
    .out_last      (partition_out_last[2]),
    .out_user      (partition_out_user[2]),
    .cfg_step      (load_step[47:32]),
    .cfg_inv_k2    (cfg_inv_k2),
    .cfg_recompute (load_recompute[2]),
    .cfg_width     (load_width),
    .cfg_height    (load_height),
    .grad_data     (),
    .grad_valid    (),
    .scan_en       (scan_en),
    .scan_in       ({partition_scan_out[10], scan_in[5], partition_scan_out[8], scan_in[4]}),
    .scan_out      (partition_scan_out[11:8])
  );

  nlss_diffusion u_diffusion3 (
    .clk           (partition_clk[3]),
    .rst_n         (partition_reset_n[3]),
    .in_data       (partition_in_data[127:96]),
    .in_valid      (partition_in_valid[3]),
    .in_ready      (partition_in_ready[3]),
    .in_last       (partition_in_last[3]),
    .in_user       (partition_in_user[3]),
    .out_data      (partition_out_data[127:96]),
    .out_valid     (partition_out_valid[3]),
    .out_ready     (partition_out_ready[3]),
    .out_last      (partition_out_last[3]),
    .out_user      (partition_out_user[3]),
    .cfg_step      (load_step[63:48]),
    .cfg_inv_k2    (cfg_inv_k2),
    .cfg_recompute (load_recompute[3]),
    .cfg_width     (load_width),
    .cfg_height    (load_height),
    .grad_data     (),
    .grad_valid    (),
    .scan_en       (scan_en),
    .scan_in       ({partition_scan_out[14], scan_in[7], partition_scan_out[12], scan_in[6]}),
    .scan_out      (partition_scan_out[15:12])
  );

  // each top chain runs through two partition chains
  assign scan_out = {partition_scan_out[15], partition_scan_out[13], partition_scan_out[11], partition_scan_out[9],
                     partition_scan_out[7], partition_scan_out[5], partition_scan_out[3], partition_scan_out[1]};

  // no transfer while the logic behind a port is in reset (the register port serves reads in a core reset)
  wire core_in_reset = ~core_port_reset_n | ~core_reset_n;
  wire reg_in_reset = ~reg_port_reset_n | ~reg_reset_n;

  assert property (@(posedge clk) !(s_axis_tvalid && s_axis_tready && core_in_reset));

  assert property (@(posedge reg_clk) !(((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
                                         || (s_axil_arvalid && s_axil_arready)) && reg_in_reset));

  // a bypassed partition's root gate stays closed for the whole pass
  assert property (@(posedge clk) disable iff (core_in_reset) !(pass_running && |(load_bypass & partition_enable)));

endmodule
