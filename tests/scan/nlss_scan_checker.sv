module nlss_scan_checker #(
  parameter int CHAINS = 4,
  parameter string LEVEL = "nlss_diffusion"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // each chain's length and inversion as the netlist trace gives them, two words a chain
  logic [31:0] trace [0:2*CHAINS-1];
  int          length [CHAINS];
  bit          inversion [CHAINS];
  int          longest = 0;
  string       chains_file = "";
  string       netlist = "";
  int          seed = 1;

  // random bits into every chain, judged on those that fill it once and leave it
  bit          pattern [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          edges;
  string       lengths_text = "";
  string       inversions_text = "";
  string       faults = "";
  int          failed = 0;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "FAIL scan %s: no chain file given", LEVEL);
    void'($value$plusargs("netlist=%s", netlist));
    void'($value$plusargs("seed=%d", seed));
    trace = '{default: 32'hx};
    $readmemh(chains_file, trace);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(trace[2 * chain]) || $isunknown(trace[2 * chain + 1]))
        $fatal(1, "FAIL scan %s: chain %0d missing from %s", LEVEL, chain, chains_file);
      length[chain] = trace[2 * chain];
      inversion[chain] = trace[2 * chain + 1][0];
      longest = length[chain] > longest ? length[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      lengths_text = $sformatf("%s %0d", lengths_text, length[chain]);
      inversions_text = $sformatf("%s %0d", inversions_text, inversion[chain]);
    end
    void'($urandom(seed));

    // bit k goes in before edge k and leaves after edge k + length - 1
    edges = 2 * longest + 64;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge clk);
      if (edge_index > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;
          sent = edge_index - length[chain];
          if (sent >= 0 && checked[chain] < longest + 64) begin
            checked[chain]++;
            if (scan_out[chain] !== (pattern[chain][sent] ^ inversion[chain])) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0)
                first_mismatch[chain] = sent;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
        faults = $sformatf("%s chain %0d: %0d of %0d bits wrong from bit %0d;", faults, chain,
          mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end

    if (failed == 0)
      $display("PASS scan %s: %0d chains of%s flops, inverting%s, %0d bits through each, %s",
        LEVEL, CHAINS, lengths_text, inversions_text, longest + 64, netlist);
    else begin
      $display("FAIL scan %s: %0d of %0d chains wrong,%s lengths%s, inverting%s, %s",
        LEVEL, failed, CHAINS, faults, lengths_text, inversions_text, netlist);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
