module nlss_diffusion_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.444;
  localparam int RESET_CYCLES = 32;

  int    cycles = 512;
  string source = "nlss_diffusion";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // idle inputs and the configuration that the sequencer holds after reset, with the payload left unknown
  wire        in_ready;
  wire [31:0] out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_user;
  wire [15:0] grad_data;
  wire        grad_valid;
  wire [3:0]  scan_out;

  nlss_diffusion dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (32'bx),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_last       (1'bx),
    .in_user       (1'bx),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_last      (out_last),
    .out_user      (out_user),
    .cfg_step      (16'd0),
    .cfg_inv_k2    (16'd0),
    .cfg_recompute (1'b0),
    .cfg_width     (10'd0),
    .cfg_height    (9'd0),
    .grad_data     (grad_data),
    .grad_valid    (grad_valid),
    .scan_en       (1'b0),
    .scan_in       (4'bx),
    .scan_out      (scan_out)
  );

  // control outputs, ascending so that a bit and its name share an index
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"in_ready", "out_valid", "out_last", "out_user", "grad_valid"};
  wire [0:CONTROLS-1] controls = {in_ready, out_valid, out_last, out_user, grad_valid};

  // reset asserted from the start and released after the core reset's minimum length
  int    unknown_samples = 0;
  int    first_cycle [CONTROLS];
  string unknown_names = "";

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("source=%s", source));
    first_cycle = '{default: -1};

    repeat (RESET_CYCLES) @(posedge clk);
    #(HALF_PERIOD / 2) rst_n = 1'b1;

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
      $display("PASS xprop nlss_diffusion: 0 unknown samples of %0d control bits in %0d cycles after reset, %s",
        CONTROLS, cycles, source);
    else begin
      $display("FAIL xprop nlss_diffusion: %0d unknown samples of %0d control bits in %0d cycles after reset, %s, unknown:%s",
        unknown_samples, CONTROLS, cycles, source, unknown_names);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
