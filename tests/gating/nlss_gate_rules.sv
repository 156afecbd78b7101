module nlss_gate_rules (
  input logic       clk,
  input logic       synchronized_reset_n,
  input logic       pass_running,
  input logic [3:0] bypass,
  input logic [3:0] partition_clk,
  input logic       histogram_clk,
  input logic       detector_clk,
  input logic [3:0] partition_reset_n
);

  localparam int HOLD_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int ROOTS = 6;
  localparam string ROOT_NAMES [ROOTS] = '{"u_diffusion0", "u_diffusion1", "u_diffusion2", "u_diffusion3",
                                            "histogram", "detector"};

  string test_name = "";

  // edges since the synchronized reset was last asserted ahead of a rising clk edge. The first reset is
  // asserted from power-up.
  int  quiet = 0;
  bit  [ROOTS-1:0] root_seen = '0;

  // what the next edge owes, and what the edge just passed owed. Levels are taken ahead of each rising edge,
  // where a gate's latch holds its enable. A reset level reaches the gates one register later.
  bit  required_next = 1'b0;
  bit  held_next = 1'b1;
  bit  [3:0] fine_required_next = '0;
  bit  required = 1'b0;
  bit  held = 1'b1;
  bit  [3:0] running = '0;
  bit  [3:0] fine_required = '0;
  int  quiet_judged = 0;

  int  errors = 0;
  int  root_edges_checked = 0;
  int  partition_edges_judged = 0;
  int  partition_edges_free = 0;
  int  root_edges_missed = 0;
  int  fine_edges_missed = 0;
  int  fine_gates = 0;
  int  fine_edges_checked = 0;

  wire [ROOTS-1:0] root_clk = {detector_clk, histogram_clk, partition_clk};

  function automatic void error(string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR gating %0t: %s", $realtime, message);
  endfunction

  for (genvar g = 0; g < ROOTS; g++) begin : g_root
    always @(posedge root_clk[g])
      root_seen[g] = 1'b1;
  end

  always @(posedge clk) begin
    required = required_next;
    held = held_next;
    fine_required = fine_required_next;
    quiet_judged = quiet;
    for (int p = 0; p < 4; p++)
      running[p] = pass_running === 1'b1 && bypass[p] === 1'b0;

    if (synchronized_reset_n !== 1'b1)
      quiet = 0;
    else if (quiet < 1000)
      quiet = quiet + 1;
    required_next = quiet < HOLD_CYCLES;

    // the hold counts from the distributed reset, one register behind, so a partition may see one more edge
    held_next = quiet <= HOLD_CYCLES + 1;
    for (int p = 0; p < 4; p++)
      fine_required_next[p] = partition_reset_n[p] === 1'b0;
  end

  // the edge that has just passed
  always @(negedge clk) begin
    for (int g = 0; g < ROOTS; g++) begin
      if (required) begin
        root_edges_checked = root_edges_checked + 1;
        if (!root_seen[g]) begin
          root_edges_missed = root_edges_missed + 1;
          error($sformatf("%s root gate closed in the reset hold, %0d cycles after the synchronized core reset",
                          ROOT_NAMES[g], quiet_judged));
        end
      end
      if (g < 4 && root_seen[g]) begin
        partition_edges_judged = partition_edges_judged + 1;
        if (!running[g] && !held) begin
          partition_edges_free = partition_edges_free + 1;
          error($sformatf("%s clocked with no pass that enables it and outside the reset hold", ROOT_NAMES[g]));
        end
      end
    end
    root_seen = '0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  final begin
    string counts;
    string faults;
    counts = $sformatf("%0d root edges in reset windows, %0d fine gates with %0d edges in partition resets, %0d partition edges judged",
                       root_edges_checked, fine_gates, fine_edges_checked, partition_edges_judged);
    faults = "";
    if (partition_edges_free != 0)
      faults = $sformatf("%s partition clock with no pass at %0d edges,", faults, partition_edges_free);
    if (root_edges_missed != 0)
      faults = $sformatf("%s root gate closed in the reset hold at %0d edges,", faults, root_edges_missed);
    if (fine_edges_missed != 0)
      faults = $sformatf("%s fine gate closed in a partition reset at %0d edges,", faults, fine_edges_missed);
    if (nlss_tb.error_count != 0 || nlss_tb.finished == 1'b0)
      $display("FAIL gating test=%s: the bench run did not pass", test_name);
    else if (root_edges_checked == 0 || fine_gates == 0 || fine_edges_checked == 0 || partition_edges_judged == 0)
      $display("FAIL gating test=%s: nothing to judge (%s)", test_name, counts);
    else if (errors != 0)
      $display("FAIL gating test=%s:%s %s", test_name, faults, counts);
    else
      $display("PASS gating test=%s: %s", test_name, counts);
  end

endmodule

// each clock gate inside a partition, open at every edge that its partition's reset reaches
module nlss_fine_gate_probe (
  input logic gated_clk
);

  int partition = -1;
  bit seen = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 12 < path.len(); index++)
      if (path.substr(index, index + 10) == "u_diffusion")
        partition = path[index + 11] - "0";
    if (partition >= 0)
      nlss_tb.dut.u_gate_rules.fine_gates = nlss_tb.dut.u_gate_rules.fine_gates + 1;
  end

  always @(posedge gated_clk)
    seen = 1'b1;

  always @(negedge nlss_tb.dut.clk) begin
    if (partition >= 0 && nlss_tb.dut.u_gate_rules.fine_required[partition]) begin
      nlss_tb.dut.u_gate_rules.fine_edges_checked = nlss_tb.dut.u_gate_rules.fine_edges_checked + 1;
      if (!seen) begin
        nlss_tb.dut.u_gate_rules.fine_edges_missed = nlss_tb.dut.u_gate_rules.fine_edges_missed + 1;
        nlss_tb.dut.u_gate_rules.error($sformatf("%m: fine gate closed while its partition's reset is asserted"));
      end
    end
    seen = 1'b0;
  end

endmodule

bind nlss_top nlss_gate_rules u_gate_rules (
  .clk                  (clk),
  .synchronized_reset_n (core_port_reset_n),
  .pass_running         (pass_running),
  .bypass               (load_bypass),
  .partition_clk        (partition_clk),
  .histogram_clk        (histogram_clk),
  .detector_clk         (detector_clk),
  .partition_reset_n    (partition_reset_n)
);

bind nlss_clock_gate nlss_fine_gate_probe u_fine_probe (
  .gated_clk (gated_clk)
);
