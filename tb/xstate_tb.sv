// Four-state check of the control outputs of tuamotu_ct after reset
`timescale 1ps / 100fs

module xstate_tb;

  localparam real HALF_PERIOD = 471.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDRESS_KEY0 = 12'h010;
  localparam logic [11:0] ADDRESS_KEY1 = 12'h014;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h034;
  localparam logic [11:0] ADDRESS_SYN_POINT = 12'h080;
  localparam logic [11:0] ADDRESS_ACK_MATCH = 12'h08C;
  // LIMIT0 to LIMIT31: reserved on the base (read as zero), the admission
  // limits and group counts on the final revision
  localparam logic [11:0] ADDRESS_LIMIT0 = 12'h100;
  localparam int LIMIT_REGISTERS = 32;

  // ports of the block, every input known from the start
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  // Both clocks change in one process and time step, so every flop of either
  // domain samples before any of them updates.
  initial
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

  // run state
  string  phase_name = "power-on reset";
  int     cycle = 0;
  int     core_edges = 0;
  int     axi_edges = 0;
  int     checked_edges = 0;
  int     core_reset_start = 0;
  int     axi_reset_start = 0;
  int     unknowns = 0;
  int     phase_unknowns = 0;
  bit     failed = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Outputs are checked from the third edge of their own clock after power-on,
  // which is when the interface requires the synchronized reset to hold them.
  always @(posedge clk)
    if (core_edges < 3)
      core_edges <= core_edges + 1;

  always @(posedge axi_clk)
    if (axi_edges < 3)
      axi_edges <= axi_edges + 1;

  function automatic void note_unknown(string name, logic [127:0] value);
    unknowns++;
    phase_unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xstate: cycle %0d (%0.1f ps, %s): %s is unknown (%0h)",
               cycle, $realtime, phase_name, name, value);
  endfunction

  // four-state check on every clk edge
  always @(posedge clk or negedge clk) begin
    if (core_edges >= 3) begin
      checked_edges++;
      if ($isunknown(miss_ready)) note_unknown("miss_ready", 128'(miss_ready));
      if ($isunknown(ret_ready)) note_unknown("ret_ready", 128'(ret_ready));
      if ($isunknown(drain_ready)) note_unknown("drain_ready", 128'(drain_ready));
      if ($isunknown(ins_valid)) note_unknown("ins_valid", 128'(ins_valid));
      if ($isunknown(dec_valid)) note_unknown("dec_valid", 128'(dec_valid));
      if ($isunknown(scan_out)) note_unknown("scan_out", 128'(scan_out));
      if (ins_valid === 1'b1 && $isunknown(ins_data)) note_unknown("ins_data", ins_data);
      if (dec_valid === 1'b1 && $isunknown(dec_data)) note_unknown("dec_data", 128'(dec_data));
    end
    if (axi_edges >= 3) begin
      if ($isunknown(axil_awready)) note_unknown("axil_awready", 128'(axil_awready));
      if ($isunknown(axil_wready)) note_unknown("axil_wready", 128'(axil_wready));
      if ($isunknown(axil_bvalid)) note_unknown("axil_bvalid", 128'(axil_bvalid));
      if ($isunknown(axil_arready)) note_unknown("axil_arready", 128'(axil_arready));
      if ($isunknown(axil_rvalid)) note_unknown("axil_rvalid", 128'(axil_rvalid));
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) note_unknown("axil_bresp", 128'(axil_bresp));
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp)) note_unknown("axil_rresp", 128'(axil_rresp));
      if (axil_rvalid === 1'b1 && $isunknown(axil_rdata)) note_unknown("axil_rdata", 128'(axil_rdata));
    end
  end

  // transfers seen at each edge
  bit miss_fired = 1'b0;
  bit ret_fired = 1'b0;
  bit drain_fired = 1'b0;
  bit insert_fired = 1'b0;
  int misses_accepted = 0;
  int returns_accepted = 0;
  int drains_accepted = 0;
  int decisions = 0;
  int inserts = 0;

  always @(posedge clk) begin
    miss_fired = miss_valid && miss_ready === 1'b1;
    ret_fired = ret_valid && ret_ready === 1'b1;
    drain_fired = drain_valid && drain_ready === 1'b1;
    insert_fired = ins_valid === 1'b1;
    if (miss_fired) misses_accepted++;
    if (ret_fired) returns_accepted++;
    if (drain_fired) drains_accepted++;
    if (dec_valid === 1'b1 && dec_ready) decisions++;
    if (insert_fired) inserts++;
  end

  int  aw_count = 0;
  int  ar_count = 0;
  int  b_count = 0;
  int  r_count = 0;
  int  error_responses = 0;

  always @(posedge axi_clk) begin
    if (axil_awvalid && axil_awready === 1'b1) aw_count++;
    if (axil_arvalid && axil_arready === 1'b1) ar_count++;
    if (axil_bvalid === 1'b1 && axil_bready) begin
      b_count++;
      if (axil_bresp !== 2'b00) error_responses++;
    end
    if (axil_rvalid === 1'b1 && axil_rready) begin
      r_count++;
      if (axil_rresp !== 2'b00) error_responses++;
    end
  end

  // descriptor, drain and credit drivers
  // The flow cache and the session table's receiver are reset with rst_n, so
  // everything still offered or queued is dropped while it is low.
  logic [127:0] miss_queue[$];
  logic [127:0] ret_queue[$];
  logic [9:0]   drain_queue[$];

  always @(negedge clk) begin
    if (!rst_n) begin
      miss_valid = 1'b0;
      ret_valid = 1'b0;
      drain_valid = 1'b0;
      miss_queue.delete();
      ret_queue.delete();
      drain_queue.delete();
    end else begin
      if (!miss_valid || miss_fired) begin
        miss_valid = 1'b0;
        if (miss_queue.size() > 0) begin
          miss_valid = 1'b1;
          miss_data = miss_queue.pop_front();
        end
      end
      if (!ret_valid || ret_fired) begin
        ret_valid = 1'b0;
        if (ret_queue.size() > 0) begin
          ret_valid = 1'b1;
          ret_data = ret_queue.pop_front();
        end
      end
      if (!drain_valid || drain_fired) begin
        drain_valid = 1'b0;
        if (drain_queue.size() > 0) begin
          drain_valid = 1'b1;
          drain_backend = drain_queue.pop_front();
        end
      end
    end
    miss_fired = 1'b0;
    ret_fired = 1'b0;
    drain_fired = 1'b0;

    // one credit back per insert, a cycle later
    ins_credit = rst_n && insert_fired;
    insert_fired = 1'b0;

    // short stalls on the decision port
    dec_ready = (cycle % 7) != 3;
  end

  // descriptors
  bit [15:0] next_tag = 16'd1;

  function automatic logic [103:0] flow_tuple(int flow);
    return {32'h0A00_0000 + 32'(flow * 977), 32'hC0A8_0001, 16'(1024 + flow), 16'd80, 8'd6};
  endfunction

  function automatic void send_syn(int flow);
    miss_queue.push_back({flow_tuple(flow), next_tag, 8'h02});
    next_tag++;
  endfunction

  function automatic void send_syn_ack(int flow);
    ret_queue.push_back({flow_tuple(flow), next_tag, 8'h12});
    next_tag++;
  endfunction

  task automatic stop(string reason);
    failed = 1'b1;
    $display("xstate: cycle %0d (%s): %s", cycle, phase_name, reason);
    finish_run();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The clear ends when the drain port opens again.
  task automatic wait_clear();
    int started = cycle;
    @(negedge clk);
    while (drain_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - started > WAIT_LIMIT) stop("memory clear never ended");
    end
  endtask

  task automatic wait_decisions(int count);
    int started = cycle;
    while (decisions < count) begin
      @(negedge clk);
      if (cycle - started > WAIT_LIMIT) stop($sformatf("%0d of %0d decisions seen", decisions, count));
    end
  endtask

  task automatic wait_inserts(int count);
    int started = cycle;
    while (inserts < count) begin
      @(negedge clk);
      if (cycle - started > WAIT_LIMIT) stop($sformatf("%0d of %0d inserts seen", inserts, count));
    end
  endtask

  // AXI4-Lite master
  task automatic axi_phase();
    do @(negedge clk); while (!axi_clk);
  endtask

  // With reset_core or reset_axi set, that reset falls in the cycle before the
  // slave takes the access, so that the access is in flight when it takes hold.
  function automatic void reset_at_offer(bit reset_core, bit reset_axi);
    if (reset_core && rst_n) begin
      rst_n = 1'b0;
      core_reset_start = cycle;
    end
    if (reset_axi && axi_rst_n) begin
      axi_rst_n = 1'b0;
      axi_reset_start = cycle;
    end
  endfunction

  task automatic axi_start_write(input logic [11:0] address, input logic [31:0] data,
                                 input bit reset_core = 1'b0, input bit reset_axi = 1'b0);
    int accepted = aw_count;
    int started = cycle;
    axi_phase();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (aw_count == accepted) begin
      @(negedge clk);
      if (axil_awready === 1'b1) reset_at_offer(reset_core, reset_axi);
      if (cycle - started > WAIT_LIMIT) stop($sformatf("write to 0x%03h not accepted", address));
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
  endtask

  task automatic axi_start_read(input logic [11:0] address,
                                input bit reset_core = 1'b0, input bit reset_axi = 1'b0);
    int accepted = ar_count;
    int started = cycle;
    axi_phase();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    while (ar_count == accepted) begin
      @(negedge clk);
      if (axil_arready === 1'b1) reset_at_offer(reset_core, reset_axi);
      if (cycle - started > WAIT_LIMIT) stop($sformatf("read of 0x%03h not accepted", address));
    end
    axil_arvalid = 1'b0;
  endtask

  task automatic wait_responses(int writes, int reads);
    int started = cycle;
    while (b_count < writes || r_count < reads) begin
      axi_phase();
      if (cycle - started > WAIT_LIMIT) stop("AXI response missing");
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int responses = b_count;
    axi_start_write(address, data);
    wait_responses(responses + 1, r_count);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int responses = r_count;
    axi_start_read(address);
    wait_responses(b_count, responses + 1);
  endtask

  task automatic read_limits();
    for (int group = 0; group < LIMIT_REGISTERS; group++)
      axi_read(ADDRESS_LIMIT0 + 12'(4 * group));
  endtask

  // wrap-up
  task automatic finish_run();
    wait_cycles(4);
    $display("xstate: %0d edges checked, %0d decisions, %0d inserts, %0d misses, %0d returns, %0d drain events, %0d AXI writes and %0d reads answered (%0d with SLVERR)",
             checked_edges, decisions, inserts, misses_accepted, returns_accepted, drains_accepted,
             b_count, r_count, error_responses);
    if (failed || unknowns != 0) begin
      $display("XSTATE FAIL: %0d unknown control outputs after reset", unknowns);
      $fatal(1, "four-state check failed");
    end
    $display("XSTATE PASS: no unknown control output after reset");
    $finish;
  endtask

  function automatic void end_phase();
    $display("xstate: %s: %0d unknown", phase_name, phase_unknowns);
    phase_unknowns = 0;
  endfunction

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * 40000);
    stop("run did not end");
  end

  // sequence
  initial begin
    int base;

    // power-on, both resets at their minimum length
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_clear();
    end_phase();

    // first traffic after the clear
    phase_name = "traffic";
    axi_write(ADDRESS_KEY0, 32'h6D5A_56DA);
    axi_read(ADDRESS_KEY0);
    for (int flow = 0; flow < 6; flow++)
      send_syn(flow);
    send_syn(1);
    send_syn(4);
    for (int flow = 0; flow < 4; flow++)
      send_syn_ack(flow);
    send_syn_ack(40);
    drain_queue.push_back(10'd5);
    wait_decisions(13);
    wait_inserts(4);
    axi_read(ADDRESS_SYN_POINT);
    read_limits();
    end_phase();

    // core reset alone, in mid-traffic and with a register write in flight
    phase_name = "core reset";
    base = decisions;
    for (int flow = 100; flow < 124; flow++)
      send_syn(flow);
    for (int flow = 100; flow < 112; flow++)
      send_syn_ack(flow);
    wait_decisions(base + 6);
    base = b_count;
    axi_start_write(ADDRESS_TIMEOUT, 32'd50, 1'b1);
    while (cycle - core_reset_start < CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    wait_responses(base + 1, r_count);
    wait_clear();

    // an access and traffic from the first cycle after the clear
    base = decisions;
    axi_write(ADDRESS_KEY1, 32'h41B2_9C07);
    for (int flow = 200; flow < 204; flow++)
      send_syn(flow);
    for (int flow = 200; flow < 203; flow++)
      send_syn_ack(flow);
    axi_read(ADDRESS_KEY1);
    wait_decisions(base + 7);
    read_limits();
    end_phase();

    // AXI reset alone, with a read in flight and descriptors running
    phase_name = "AXI reset";
    base = decisions;
    for (int flow = 300; flow < 320; flow++)
      send_syn(flow);
    for (int flow = 300; flow < 310; flow++)
      send_syn_ack(flow);
    wait_decisions(base + 4);
    axi_start_read(ADDRESS_ACK_MATCH, 1'b0, 1'b1);
    while (cycle - axi_reset_start < 2 * AXI_RESET_CYCLES)
      @(negedge clk);
    axi_rst_n = 1'b1;

    // accesses from the first cycle after the reset, with descriptors still running
    axi_write(ADDRESS_KEY1, 32'h0F1E_2D3C);
    axi_read(ADDRESS_KEY1);
    axi_write(ADDRESS_TIMEOUT, 32'd60);
    axi_read(ADDRESS_ACK_MATCH);
    wait_decisions(base + 30);
    read_limits();
    end_phase();

    finish_run();
  end

endmodule
