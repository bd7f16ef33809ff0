// Scan shift through every chain of the tuamotu_ct netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain_count, chain_length and chain_inverted, traced from the netlist
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int REPORT_LIMIT = 5;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < chain_count; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    return longest;
  endfunction

  // Each pattern segment is longer than the longest chain, so a lone one or
  // zero is seen alone at every chain output.
  localparam int SEGMENT = longest_chain() + 16;
  localparam int SHIFT_CYCLES = longest_chain() + 3 * SEGMENT;

  // ports of the block
  logic         clk = 1'b0;
  logic         axi_clk;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         miss_valid = 1'b0;
  logic         miss_ready;
  logic [127:0] miss_data = '0;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [127:0] ret_data = '0;
  logic         drain_valid = 1'b0;
  logic         drain_ready;
  logic [9:0]   drain_backend = '0;
  logic         ins_valid;
  logic [127:0] ins_data;
  logic         ins_credit = 1'b0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [31:0]  dec_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en = 1'b1;
  logic [chain_count-1:0] scan_in = '0;
  logic [chain_count-1:0] scan_out;

  tuamotu_ct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_backend(drain_backend),
    .ins_valid    (ins_valid),
    .ins_data     (ins_data),
    .ins_credit   (ins_credit),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at the shift period
  // In shift mode the AXI clock runs at the core clock's rate, with its edges
  // on the core clock's edges.
  always #(HALF_PERIOD) clk = ~clk;
  assign axi_clk = clk;

  // Pattern per chain: a walking one, a walking zero, then pseudo-random bits
  logic [31:0] lfsr [chain_count];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < SEGMENT)
      return cycle == 0;
    if (cycle < 2 * SEGMENT)
      return cycle != SEGMENT;
    if (cycle < 3 * SEGMENT)
      return lfsr[chain][0];
    return 1'b0;
  endfunction

  // Galois form of x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  function automatic string sense_name(bit inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  bit sent [chain_count][$];
  bit seen [chain_count][$];
  int compared [chain_count];
  int mismatches [chain_count];

  // Output delay that fits every seen bit, searched when a chain fails
  function automatic int observed_delay(int chain, output bit inverted);
    for (int delay = 0; delay < SHIFT_CYCLES; delay++) begin
      for (int sense = 0; sense < 2; sense++) begin
        bit fits = 1'b1;
        int overlap = 0;
        for (int cycle = delay; cycle < seen[chain].size() && fits; cycle++) begin
          if (cycle - delay >= sent[chain].size())
            break;
          overlap++;
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ bit'(sense)))
            fits = 1'b0;
        end
        if (fits && overlap >= SEGMENT) begin
          inverted = bit'(sense);
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Shift
  // At each falling edge the outputs are read, which hold the state after
  // the last rising edge, and the next input bit is applied.
  initial begin
    int failed_chains;
    int delay;
    bit inverted;

    for (int chain = 0; chain < chain_count; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns, scan_en high, resets inactive",
             chain_count, SHIFT_CYCLES, 2.0 * HALF_PERIOD);
    for (int chain = 0; chain < chain_count; chain++)
      $display("scan: chain %0d expected %0d flops, %s", chain, chain_length[chain],
               sense_name(chain_inverted[chain]));

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        bit expected;
        bit next_bit;

        seen[chain].push_back(scan_out[chain]);
        if (cycle >= chain_length[chain]) begin
          expected = sent[chain][cycle - chain_length[chain]] ^ chain_inverted[chain];
          compared[chain]++;
          if (scan_out[chain] != expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end

        next_bit = pattern_bit(chain, cycle);
        if (cycle >= 2 * SEGMENT)
          lfsr[chain] = lfsr_next(lfsr[chain]);
        sent[chain].push_back(next_bit);
        scan_in[chain] = next_bit;
      end
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= 3 * SEGMENT) begin
        $display("scan: chain %0d passed, %0d bits compared", chain, compared[chain]);
      end
      else begin
        failed_chains++;
        $display("scan: chain %0d FAILED, %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
        delay = observed_delay(chain, inverted);
        if (delay < 0)
          $display("scan: chain %0d output is no delayed copy of its input", chain);
        else
          $display("scan: chain %0d output follows its input %0d cycles late, %s",
                   chain, delay, sense_name(inverted));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", chain_count, SHIFT_CYCLES);
      $finish;
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, chain_count);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
