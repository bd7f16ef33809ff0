--- a/tb/tuamotu_ct_tb.sv
+++ b/tb/tuamotu_ct_tb.sv
@@ -495,6 +495,7 @@
       counter_checks.delete(i);
       i--;
     end
+    run_group_checks();
   endfunction
 
   function automatic bit [31:0] counter_floor(int index, longint requested);
@@ -519,6 +520,8 @@
     end
     if ({access.address[11:2], 2'b00} == REG_COMMIT) begin
       model.commit_responded(cycle);
+    end else if (model.is_limit(access.address)) begin
+      model.limit_responded(access.address, cycle);
     end else begin
       model.write_register(access.address, access.data, access.strobes);
       if (model.is_counter(access.address)) begin
@@ -562,6 +565,8 @@
                                    requested: access.accepted, answered: cycle});
         run_counter_checks();
       end
+    end else if (model.is_limit(address)) begin
+      answer_limit_read(access, data);
     end else if (data != model.read_register(address)) begin
       fail($sformatf("register 0x%03h reads %08h, expected %08h", address, data, model.read_register(address)));
     end
@@ -754,6 +759,9 @@
         if ({axil_awaddr[11:2], 2'b00} == REG_COMMIT && core_reset_edges == 0 && !clearing) begin
           model.commit_accepted(axil_wdata[7:0], cycle);
         end
+        if (model.is_limit(axil_awaddr) && core_reset_edges == 0 && !clearing) begin
+          model.limit_accepted(axil_awaddr, axil_wdata, axil_wstrb, cycle);
+        end
       end
       if (ar_fired) begin
         automatic access_t access = '{is_write: 1'b0, address: axil_araddr, data: '0, strobes: '0, accepted: cycle,
@@ -927,6 +935,7 @@
                                           counter_address(i), data, value));
       end
     end
+    check_groups_at_rest(walker_done ? GROUPS_WALKED : GROUPS_RANGE, "at rest");
     wait_idle();
   endtask
 
@@ -2822,7 +2831,7 @@
     // reserved space reads zero and ignores writes
     unlisted = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h068, 12'h07C, 12'h0AC, 12'h0FC,
                  12'h180, 12'h1FC, 12'h200, 12'h7FC, 12'hFFC};
-    for (int i = 0; i < 32; i++) unlisted.push_back(REG_LIMIT0 + 12'(4 * i));
+    for (int i = 0; i < 32; i++) listed.push_back(REG_LIMIT0 + 12'(4 * i));
     foreach (unlisted[i]) begin
       axi_access(1'b1, 1'b0, unlisted[i], $urandom() | 32'h1, 4'hF, '0, write_response, read_response, data);
       if (write_response != 2'b00) fail($sformatf("write to reserved 0x%03h answered %b", unlisted[i], write_response));
@@ -2891,6 +2900,8 @@
     end
   endtask
 
+  `include "ct_limits_tests.svh"
+
   // Run selection and watchdog
 
   initial begin
@@ -2903,7 +2914,10 @@
     case (test_name)
       "workload": test_workload();
       "sweep": test_sweep();
-      "backtoback": test_backtoback();
+      "backtoback": begin
+        test_backtoback();
+        limit_back_to_back();
+      end
       "commit": test_commit();
       "backpressure": test_backpressure();
       "credits": test_credits();
@@ -2912,7 +2926,17 @@
       "reset_core": test_reset_core();
       "reset_axi": test_reset_axi();
       "reset_both": test_reset_both();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        registers_apart();
+      end
+      "resets": begin
+        test_reset_core();
+        test_reset_axi();
+        test_reset_both();
+      end
+      "limits": test_limits();
+      "capacity": test_capacity();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
--- /dev/null
+++ b/tb/ct_limits_tests.svh
@@ -0,0 +1,975 @@
+  // Admission limits of the final revision
+
+  localparam int GROUPS_EXACT = 0;
+  localparam int GROUPS_WALKED = 1;
+  localparam int GROUPS_RANGE = 2;
+
+  typedef struct {
+    int group;
+    int low;
+    int high;
+    bit answered;
+    bit [11:0] value;
+    longint target;
+  } group_read_t;
+
+  group_read_t group_reads[$];
+
+  // Register accesses of these cases go through one process, so that the bench's access tasks,
+  // which the simulator expands at every call, are expanded only once for all of them.
+  localparam int ACCESS_WRITE = 0;
+  localparam int ACCESS_READ = 1;
+  localparam int ACCESS_GROUPS = 2;
+
+  typedef struct {
+    int kind;
+    bit [11:0] address;
+    bit [31:0] data;
+    string what;
+  } register_request_t;
+
+  register_request_t register_requests[$];
+  bit [31:0] register_answer;
+
+  initial begin
+    register_request_t request;
+    forever begin
+      @(negedge clk);
+      while (register_requests.size() > 0) begin
+        request = register_requests[0];
+        if (request.kind == ACCESS_WRITE) write_register(request.address, request.data);
+        else if (request.kind == ACCESS_READ) read_register(request.address, register_answer);
+        else groups_at_rest(int'(request.data), request.what);
+        void'(register_requests.pop_front());
+      end
+    end
+  end
+
+  task automatic limit_access(int kind, bit [11:0] address, bit [31:0] data, string what);
+    register_requests.push_back('{kind: kind, address: address, data: data, what: what});
+    while (register_requests.size() > 0) @(negedge clk);
+  endtask
+
+  task automatic limit_write(bit [11:0] address, bit [31:0] data);
+    limit_access(ACCESS_WRITE, address, data, "");
+  endtask
+
+  task automatic limit_read(bit [11:0] address, output bit [31:0] data);
+    limit_access(ACCESS_READ, address, '0, "");
+    data = register_answer;
+  endtask
+
+  task automatic limit_expect(bit [11:0] address, bit [31:0] value, string what);
+    bit [31:0] data;
+    limit_read(address, data);
+    if (data != value) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, value));
+  endtask
+
+  task automatic limit_program_key(bit [135:0] key);
+    for (int i = 0; i < 5; i++) limit_write(REG_KEY0 + 12'(4 * i), (i < 4) ? key[135 - 32 * i -: 32] : {24'b0, key[7:0]});
+    maker.set_key(key);
+  endtask
+
+  task automatic limit_commit(bit [7:0] arc, bit [287:0] word);
+    for (int i = 0; i < 10; i++) limit_write(REG_STAGE0 + 12'(4 * i), (i < 9) ? word[32 * i +: 32] : {24'b0, arc});
+  endtask
+
+  function automatic bit [11:0] limit_address(int group);
+    return REG_LIMIT0 + 12'(4 * group);
+  endfunction
+
+  function automatic bit [9:0] backend_in(int group, int member);
+    return 10'(32 * group + member);
+  endfunction
+
+  function automatic bit [9:0] any_backend_in(int group);
+    return backend_in(group, $urandom_range(0, 31));
+  endfunction
+
+  // Distinct groups other than 0, which takes the fallback of every arc never committed.
+  function automatic void pick_groups(int count, ref int groups[$]);
+    int all[$];
+    for (int g = 1; g < GROUPS; g++) all.push_back(g);
+    all.shuffle();
+    groups.delete();
+    for (int i = 0; i < count; i++) groups.push_back(all[i]);
+  endfunction
+
+  // A set with no entry in the model, away from the sets of a flood.
+  function automatic bit [8:0] empty_set();
+    bit [8:0] set_index;
+    bit busy;
+    do begin
+      set_index = 9'($urandom());
+      busy = 1'b0;
+      for (int w = 0; w < WAYS; w++) busy |= model.table_entries[w][set_index].valid;
+    end while (busy);
+    return set_index;
+  endfunction
+
+  task automatic write_limit(int group, bit [9:0] limit);
+    limit_write(limit_address(group), {22'b0, limit});
+  endtask
+
+  // An arc with used points at the given positions within the arc, the rest unused.
+  function automatic bit [287:0] points_arc(bit [7:0] arc, bit [15:0] offsets[$], bit [9:0] backends[$],
+                                            bit [9:0] fallback, bit [5:0] generation);
+    bit [23:0] positions[8];
+    bit [9:0] point_backends[8];
+    for (int i = 0; i < 8; i++) begin
+      positions[i] = (i < offsets.size()) ? {arc, offsets[i]} : 24'hFF_FFFF;
+      point_backends[i] = (i < backends.size()) ? backends[i] : fallback;
+    end
+    return arc_word(positions, point_backends, fallback, generation);
+  endfunction
+
+  // A tuple of this arc and set, with its ring position at offset within the arc. Hash bit 8 is
+  // both the low position bit and the bank, so the offset's bit 0 is taken from the set.
+  function automatic bit [103:0] aimed_tuple(bit [7:0] arc, bit [15:0] offset, bit [8:0] set_index);
+    return tuple_for({arc, offset[15:1], set_index}, 32'hFFFF_FFFF);
+  endfunction
+
+  function automatic void expect_backend(bit [15:0] tag, bit [2:0] result, bit [9:0] backend, string what);
+    if (!decided_as.exists(tag)) begin
+      fail($sformatf("%s: tag %04h was never decided", what, tag));
+    end else if (decided_as[tag][5:3] != result || decided_as[tag][15:6] != backend) begin
+      fail($sformatf("%s: %s, expected %s with backend %0d (group %0d)", what, decision_text(decided_as[tag]),
+                     result_name(result), backend, backend[9:5]));
+    end
+  endfunction
+
+  // Group reads during traffic. A count read is checked once every descriptor accepted before its
+  // data has been decided, against the lowest and highest count of the model since the read was
+  // accepted, less what the walker may have removed.
+  function automatic void run_group_checks();
+    for (int i = 0; i < group_reads.size(); i++) begin
+      int counts[GROUPS];
+      int removable[GROUPS];
+      int group = group_reads[i].group;
+      model.group_counts(counts);
+      model.group_removable(cycle, removable);
+      if (counts[group] > group_reads[i].high) group_reads[i].high = counts[group];
+      if (counts[group] - removable[group] < group_reads[i].low) group_reads[i].low = counts[group] - removable[group];
+      if (!group_reads[i].answered || group_reads[i].target > decided_total) continue;
+      if (int'(group_reads[i].value) < group_reads[i].low || int'(group_reads[i].value) > group_reads[i].high) begin
+        fail($sformatf("LIMIT%0d count reads %0d, the model held %0d to %0d", group, group_reads[i].value,
+                       group_reads[i].low, group_reads[i].high));
+      end
+      group_reads.delete(i);
+      i--;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      group_reads.delete();
+    end else if (axi_clk && axil_arvalid && axil_arready && model.is_limit(axil_araddr) && !clearing) begin
+      int counts[GROUPS];
+      int removable[GROUPS];
+      int group;
+      group = model.limit_group(axil_araddr);
+      model.group_counts(counts);
+      model.group_removable(cycle, removable);
+      group_reads.push_back('{group: group, low: counts[group] - removable[group], high: counts[group],
+                              answered: 1'b0, value: '0, target: 0});
+    end
+  end
+
+  // The limit reads back exactly, because the slave serves accesses in order.
+  function automatic void answer_limit_read(access_t access, bit [31:0] data);
+    int group = model.limit_group(access.address);
+    if (data[9:0] != model.current_limit(group) || data[15:10] != 0 || data[31:28] != 0) begin
+      fail($sformatf("LIMIT%0d reads %08h, expected limit %03h", group, data, model.current_limit(group)));
+    end
+    foreach (group_reads[i]) begin
+      if (group_reads[i].group == group && !group_reads[i].answered) begin
+        group_reads[i].answered = 1'b1;
+        group_reads[i].value = data[27:16];
+        group_reads[i].target = accepted_total;
+        break;
+      end
+    end
+    run_group_checks();
+  endfunction
+
+  // Every group read back at rest. With the walker idle or with nothing it could remove, the count
+  // equals the model's. After a full pass of the walker it is the model's less every entry the
+  // walker could remove. Otherwise it lies between the two.
+  task automatic groups_at_rest(int mode, string what);
+    int counts[GROUPS];
+    int removable[GROUPS];
+    wait_idle();
+    for (int g = 0; g < GROUPS; g++) begin
+      bit [31:0] data;
+      int low;
+      int high;
+      read_register(limit_address(g), data);
+      model.group_counts(counts);
+      model.group_removable(cycle, removable);
+      high = counts[g];
+      low = (mode == GROUPS_EXACT) ? high : high - removable[g];
+      if (mode == GROUPS_WALKED) high = low;
+      if (int'(data[27:16]) < low || int'(data[27:16]) > high) begin
+        fail($sformatf("%s: LIMIT%0d reads %08h, count %0d, expected %0d to %0d", what, g, data, data[27:16], low,
+                       high));
+      end
+    end
+  endtask
+
+  task automatic check_groups_at_rest(int mode, string what);
+    limit_access(ACCESS_GROUPS, '0, 32'(mode), what);
+  endtask
+
+  task automatic expect_group_count(int group, int count, string what);
+    bit [31:0] data;
+    wait_idle();
+    limit_read(limit_address(group), data);
+    if (int'(data[27:16]) != count) fail($sformatf("%s: LIMIT%0d reads count %0d, expected %0d", what, group, data[27:16], count));
+  endtask
+
+  task automatic reset_limits();
+    for (int g = 0; g < GROUPS; g++) if (model.current_limit(g) != NO_LIMIT) write_limit(g, NO_LIMIT);
+  endtask
+
+  // Every writable register is given a value of its own, in address order and then in reverse, and
+  // read back after each pass, so a write that also lands on another register shows.
+  task automatic registers_apart();
+    bit [11:0] addresses[$];
+    start_block();
+    addresses = '{REG_CONTROL, REG_KEY0, REG_KEY0 + 12'd4, REG_KEY0 + 12'd8, REG_KEY0 + 12'd12, REG_KEY4, REG_AGE_TICK,
+                  REG_TIMEOUT};
+    for (int i = 0; i < 9; i++) addresses.push_back(REG_STAGE0 + 12'(4 * i));
+    for (int i = 0; i < COUNTERS; i++) addresses.push_back(counter_address(i));
+    for (int g = 0; g < GROUPS; g++) addresses.push_back(limit_address(g));
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < addresses.size(); i++) begin
+        limit_write(addresses[(pass == 0) ? i : addresses.size() - 1 - i], $urandom());
+      end
+      foreach (addresses[i]) begin
+        limit_expect(addresses[i], model.read_register(addresses[i]),
+                     $sformatf("every register written %s", (pass == 0) ? "upwards" : "downwards"));
+      end
+    end
+    $display("registers apart: %0d registers written and read back in both orders", addresses.size());
+    reset_limits();
+  endtask
+
+  // Back-to-back lookups in one group at limit - 1 and at the limit, on one set and on two. The arc
+  // has point 0 in group A, point 1 in group B, and its fallback in group F; every flow of the
+  // case hashes below point 0. The kinds are
+  //   0  SYN T1, SYN T2 two cycles behind in the same set, then T1 again: T1 brings A to its
+  //      limit, T2 must skip A, and the retransmit keeps A's backend
+  //   1  SYN T1, its SYN-ACK two cycles behind, SYN T2 two cycles behind that: A is back under
+  //   2  as 1 with T1 and its SYN-ACK accepted at one edge
+  //   3  as 0 with T2 in another set, so that only the count carries T1's rise
+  //   4  A at its limit with its oldest entry in way 0 of a full set: SYN T1 there skips A and
+  //      evicts it, and SYN T2 two cycles behind in another set finds A under again
+  // With sweeping set, a drain event for an unused backend first stretches the frames to three
+  // cycles, where S3 of T2 no longer follows S4 of T1 directly.
+  task automatic limit_lookups(int kind, bit [7:0] arc, int groups[$], bit [9:0] first_backend,
+                               bit [9:0] second_backend, bit [8:0] set_index, int limit, bit sweeping);
+    bit [8:0] other_set = set_index ^ 9'h0C3;
+    bit [103:0] fillers[$];
+    bit [103:0] occupants[$];
+    bit [103:0] first = aimed_tuple(arc, 16'h1000 + 16'($urandom_range(0, 16'h2FFF)), set_index);
+    bit [103:0] second = aimed_tuple(arc, 16'h1000 + 16'($urandom_range(0, 16'h2FFF)),
+                                     (kind >= 3) ? other_set : set_index);
+    bit [15:0] first_tag;
+    bit [15:0] second_tag;
+    bit [15:0] third_tag;
+    longint start;
+    longint event_cycle;
+    int frame = sweeping ? 3 : 2;
+    string what = $sformatf("limit %0d kind %0d%s", limit, kind, sweeping ? " in a sweep" : "");
+
+    // A at limit - 1, or at its limit for kind 4, with the entries outside the case's sets
+    write_limit(groups[0], 10'(limit));
+    for (int i = 0; i < limit - 1; i++) begin
+      fillers.push_back(aimed_tuple(arc, 16'h1000 + 16'(i), set_index + 9'(3 + i)));
+      send_miss(fillers[i], SYN_POINT);
+    end
+    if (kind == 4) begin
+      occupants.push_back(aimed_tuple(arc, 16'h0800, set_index));
+      send_miss(occupants[0], SYN_POINT);
+      wait_idle();
+      for (int i = 1; i < WAYS; i++) begin
+        occupants.push_back(aimed_tuple(arc, 16'h5000 + 16'(i), set_index));
+        send_miss(occupants[i], SYN_POINT);
+      end
+    end
+    wait_idle();
+    expect_group_count(groups[0], (kind == 4) ? limit : limit - 1, {what, ", A before the lookups"});
+    if (sweeping) drain(10'd1, event_cycle);
+
+    start = cycle + 12;
+    if (kind == 0 || kind == 3) begin
+      send_miss(first, SYN_POINT, start);
+      first_tag = next_tag;
+      send_miss(second, SYN_POINT, start);
+      second_tag = next_tag;
+      send_miss(first, SYN_HIT, start);
+      third_tag = next_tag;
+      wait_idle();
+      expect_gap(first_tag, second_tag, frame, frame, {what, ", T1 and T2"});
+      expect_gap(second_tag, third_tag, frame, frame, {what, ", T2 and T1 again"});
+      expect_backend(first_tag, SYN_POINT, first_backend, {what, ", T1"});
+      expect_backend(second_tag, SYN_POINT, second_backend, {what, ", T2 with A at its limit"});
+      expect_backend(third_tag, SYN_HIT, first_backend, {what, ", T1 again with A over its limit"});
+      expect_group_count(groups[0], limit, {what, ", A after the lookups"});
+      if (sweeping) wait_sweep_end(event_cycle);
+    end else if (kind == 1 || kind == 2) begin
+      send_miss(first, SYN_POINT, start);
+      first_tag = next_tag;
+      send_return(first, ACK_MATCH, (kind == 1) ? start + 2 : start);
+      second_tag = next_tag;
+      send_miss(second, SYN_POINT, (kind == 1) ? start + 4 : start + 2);
+      third_tag = next_tag;
+      wait_idle();
+      expect_gap(first_tag, second_tag, (kind == 1) ? 2 : 0, (kind == 1) ? 2 : 0, {what, ", T1 and its SYN-ACK"});
+      expect_gap(second_tag, third_tag, 2, 4, {what, ", the SYN-ACK and T2"});
+      expect_backend(first_tag, SYN_POINT, first_backend, {what, ", T1"});
+      expect_backend(second_tag, ACK_MATCH, first_backend, {what, ", SYN-ACK of T1"});
+      expect_backend(third_tag, SYN_POINT, first_backend, {what, ", T2 behind the SYN-ACK"});
+      expect_group_count(groups[0], limit, {what, ", A after the lookups"});
+      fillers.push_back(second);
+    end else begin
+      send_miss(first, SYN_POINT, start);
+      first_tag = next_tag;
+      send_miss(second, SYN_POINT, start);
+      second_tag = next_tag;
+      wait_idle();
+      expect_gap(first_tag, second_tag, 2, 2, {what, ", T1 and T2"});
+      expect_backend(first_tag, SYN_POINT, second_backend, {what, ", T1 evicting A's entry"});
+      if (decided_as[first_tag][2:0] != 3'b100) fail($sformatf("%s: T1 %s, expected an eviction of way 0", what,
+                                                              decision_text(decided_as[first_tag])));
+      expect_backend(second_tag, SYN_POINT, first_backend, {what, ", T2 behind the eviction"});
+      expect_group_count(groups[0], limit, {what, ", A after the lookups"});
+      fillers.push_back(second);
+      for (int i = 1; i < WAYS; i++) fillers.push_back(occupants[i]);
+      fillers.push_back(first);
+    end
+
+    // retire every flow of the case
+    if (kind == 0 || kind == 3) begin
+      fillers.push_back(first);
+      fillers.push_back(second);
+    end
+    foreach (fillers[i]) send_return(fillers[i], ACK_MATCH);
+    wait_idle();
+    expect_group_count(groups[0], 0, {what, ", A after the SYN-ACKs"});
+    expect_group_count(groups[1], 0, {what, ", B after the SYN-ACKs"});
+  endtask
+
+  // The back-to-back cases of the base with the group check in the path.
+  task automatic limit_back_to_back();
+    bit [7:0] arc = 8'($urandom_range(0, 254));
+    int groups[$];
+    bit [9:0] first_backend;
+    bit [9:0] second_backend;
+    bit [9:0] fallback;
+    bit [8:0] set_index = 9'($urandom());
+    start_block();
+    limit_program_key(random_key());
+    pick_groups(3, groups);
+    first_backend = any_backend_in(groups[0]);
+    second_backend = any_backend_in(groups[1]);
+    fallback = any_backend_in(groups[2]);
+    limit_commit(arc, points_arc(arc, '{16'h4000, 16'hC000}, '{first_backend, second_backend}, fallback, 6'd1));
+    for (int kind = 0; kind < 5; kind++) begin
+      for (int limit = 1; limit <= 3; limit++) begin
+        limit_lookups(kind, arc, groups, first_backend, second_backend, set_index + 9'(32 * kind + 8 * limit),
+                      limit + ((kind == 4) ? 1 : 0), 1'b0);
+      end
+    end
+    for (int limit = 1; limit <= 2; limit++) begin
+      limit_lookups(0, arc, groups, first_backend, second_backend, set_index + 9'(200 + 8 * limit), limit, 1'b1);
+      limit_lookups(3, arc, groups, first_backend, second_backend, set_index + 9'(220 + 8 * limit), limit, 1'b1);
+    end
+    $display("back-to-back lookups at limit - 1 and at the limit: 15 cases in two-cycle frames, 4 in a sweep");
+    reset_limits();
+    check_groups_at_rest(GROUPS_EXACT, "after the back-to-back cases");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // A ring whose points sit in four groups and whose fallbacks sit in a fifth.
+  task automatic set_up_limited_ring(int arcs, int groups[$]);
+    target_arcs.delete();
+    for (int i = 0; i < arcs; i++) begin
+      bit [7:0] arc;
+      bit [287:0] word;
+      bit seen;
+      do begin
+        arc = 8'($urandom());
+        seen = arc == 8'hFF;
+        foreach (target_arcs[k]) if (target_arcs[k] == arc) seen = 1'b1;
+      end while (seen);
+      word = random_arc(arc, $urandom_range(3, 8), 6'($urandom()));
+      for (int p = 0; p < 8; p++) word[34 * p + 24 +: 10] = any_backend_in(groups[$urandom_range(0, 3)]);
+      word[281:272] = any_backend_in(groups[4]);
+      limit_commit(arc, word);
+      target_arcs.push_back(arc);
+    end
+  endtask
+
+  // Sustained traffic with limits in force and rewritten, then a drain sweep under it.
+  task automatic limited_workload();
+    int groups[$];
+    longint from;
+    longint first_event;
+    longint last_sweeping;
+    bit [31:0] status;
+    bit [9:0] drained;
+    real rate;
+    start_block();
+    limit_program_key(random_key());
+    pick_groups(5, groups);
+    set_up_limited_ring(6, groups);
+    write_limit(groups[0], 10'd12);
+    write_limit(groups[1], 10'd24);
+    write_limit(groups[2], 10'd0);
+    write_limit(groups[4], 10'd6);
+    retransmit_percent = 12;
+    match_percent = 80;
+    latency_max = 0;
+    latency_on = 1'b1;
+    resume_workload();
+    wait_cycles(400);
+    measuring = 1'b1;
+    from = cycle;
+    for (int i = 0; i < 6; i++) begin
+      bit [31:0] data;
+      wait_cycles(1500);
+      write_limit(groups[$urandom_range(0, 1)], ($urandom_range(0, 3) == 0) ? NO_LIMIT : 10'($urandom_range(4, 60)));
+      limit_read(limit_address(groups[$urandom_range(0, 4)]), data);
+    end
+    measuring = 1'b0;
+    rate = window_rate(from, cycle);
+    latency_on = 1'b0;
+
+    // a point backend leaves the ring and drains while the traffic runs
+    drained = model.current_word(target_arcs[0])[24 +: 10];
+    foreach (target_arcs[i]) begin
+      limit_commit(target_arcs[i], without_backends(model.current_word(target_arcs[i]), '{drained},
+                                                   backend_in(int'(drained[9:5]), (int'(drained[4:0]) + 1) % 32)));
+    end
+    wait_cycles(200);
+    drain(drained, first_event);
+    accept_log.delete();
+    measuring = 1'b1;
+    last_sweeping = cycle;
+    do begin
+      longint asked = cycle;
+      limit_read(REG_STATUS, status);
+      if (status[0]) last_sweeping = asked;
+      if (cycle - first_event > 40000) fail("sweep did not end");
+    end while (status[0] && !failed);
+    measuring = 1'b0;
+    model.sweep_ended();
+    report_figure("clocks_per_descriptor", rate, 2.0);
+    report_figure("sweep_clocks_per_descriptor", window_rate(first_event + 8, last_sweeping), 3.0);
+    $display("FIGURE miss_latency_max %0d", latency_max);
+    if (latency_max > 8) fail($sformatf("miss latency %0d is over 8 cycles with limits in force", latency_max));
+    stop_traffic();
+    $display("limited workload: %0d SYN_POINT, %0d SYN_FALLBACK, %0d SYN_HIT, %0d SYNs sent past the base's pick by a limit",
+             model.counters[CNT_SYN_POINT], model.counters[CNT_SYN_FALLBACK], model.counters[CNT_SYN_HIT],
+             model.limit_skips);
+    if (model.limit_skips == 0) fail("no SYN of the limited workload was sent past a point by its limit");
+    check_counters_at_rest(1'b1);
+    check_status_at_rest("after the limited workload");
+  endtask
+
+  // Random SYNs and SYN-ACKs on four sets of one arc while the limits of its groups change under
+  // them, then closed groups, fallbacks in a closed group and retransmits into one.
+  task automatic limit_storm();
+    bit [7:0] arc = 8'($urandom_range(0, 254));
+    int groups[$];
+    bit [9:0] backends[$];
+    bit [9:0] fallback;
+    bit [8:0] base_set = 9'($urandom());
+    bit [103:0] flow;
+    bit [103:0] retained;
+    bit [15:0] tag;
+    int counts[GROUPS];
+    start_block();
+    limit_program_key(random_key());
+    pick_groups(3, groups);
+    foreach (groups[i]) backends.push_back(any_backend_in(groups[i]));
+    fallback = backend_in(groups[0], (int'(backends[0][4:0]) + 7) % 32);
+    limit_commit(arc, points_arc(arc, '{16'h2000, 16'h6000, 16'hA000}, backends, fallback, 6'd3));
+
+    pool.delete();
+    for (int i = 0; i < 24; i++) pool.push_back(aimed_tuple(arc, 16'($urandom_range(0, 16'hBFFF)), base_set + 9'(i % 4)));
+    write_limit(groups[0], 10'd3);
+    write_limit(groups[1], 10'd2);
+    traffic_mode = 2;
+    miss_rate = 100;
+    ret_rate = 60;
+    for (int i = 0; i < 40; i++) begin
+      int group = groups[$urandom_range(0, 2)];
+      int pick = $urandom_range(0, 7);
+      bit [31:0] data;
+      wait_cycles($urandom_range(20, 160));
+      write_limit(group, (pick == 7) ? NO_LIMIT : 10'(pick));
+      if (i % 4 == 0) limit_read(limit_address(groups[$urandom_range(0, 2)]), data);
+    end
+    stop_traffic();
+    $display("limit storm: %0d SYNs sent past the base's pick by a limit, %0d evictions", model.limit_skips,
+             model.counters[CNT_EVICTIONS]);
+    if (model.limit_skips == 0) fail("no SYN of the limit storm was sent past a point by its limit");
+    check_groups_at_rest(GROUPS_EXACT, "after the limit storm");
+    foreach (pool[i]) send_return(pool[i]);
+    wait_idle();
+    expect_group_count(groups[0], 0, "A after the storm's SYN-ACKs");
+
+    // every point's group closed: the fallback, in closed group A, is taken
+    write_limit(groups[0], 10'd0);
+    write_limit(groups[1], 10'd0);
+    write_limit(groups[2], 10'd0);
+    retained = aimed_tuple(arc, 16'h1000, base_set);
+    send_miss(retained, SYN_FALLBACK);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_FALLBACK, fallback, "SYN with every group closed");
+    expect_group_count(groups[0], 1, "A after a fallback into it");
+
+    // a retransmit into a closed group keeps its backend
+    send_miss(retained, SYN_HIT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_HIT, fallback, "retransmit into closed group A");
+
+    // group C closed at a count of 0, B open again
+    flow = aimed_tuple(arc, 16'h7000, base_set + 9'd1);
+    send_miss(flow, SYN_FALLBACK);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_FALLBACK, fallback, "SYN on C's point with C closed at count 0");
+    write_limit(groups[1], NO_LIMIT);
+    flow = aimed_tuple(arc, 16'h1800, base_set + 9'd2);
+    send_miss(flow, SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backends[1], "SYN past closed A to open B");
+
+    // a fallback over the limit, and A open again once it falls under
+    write_limit(groups[0], 10'd1);
+    flow = aimed_tuple(arc, 16'hB000, base_set + 9'd3);
+    send_miss(flow, SYN_FALLBACK);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_FALLBACK, fallback, "SYN past the last point into A over its limit");
+    model.group_counts(counts);
+    expect_group_count(groups[0], counts[groups[0]], "A after fallbacks over its limit");
+    write_limit(groups[0], 10'(counts[groups[0]] + 1));
+    flow = aimed_tuple(arc, 16'h0400, base_set + 9'd5);
+    send_miss(flow, SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backends[0], "SYN with A one under its limit");
+    flow = aimed_tuple(arc, 16'h0400, base_set + 9'd6);
+    send_miss(flow, SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backends[1], "SYN with A at its limit");
+    reset_limits();
+    check_groups_at_rest(GROUPS_EXACT, "after the closed groups");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // An arc of eight used points, each in a group of its own, with the fallback in a ninth. A SYN
+  // aimed just below point p takes point p while its group is open, and the next point, or the
+  // fallback after point 7, while it is closed. Then the groups close in point order under SYNs
+  // aimed below point 0, which move on to each later point and at last to the fallback.
+  task automatic points_past_closed_groups();
+    bit [7:0] arc = 8'($urandom_range(0, 254));
+    int groups[$];
+    bit [9:0] backends[$];
+    bit [15:0] offsets[$];
+    bit [9:0] fallback;
+    bit [103:0] flows[$];
+    bit [15:0] tag;
+    start_block();
+    limit_program_key(random_key());
+    pick_groups(9, groups);
+    for (int p = 0; p < 8; p++) begin
+      backends.push_back(any_backend_in(groups[p]));
+      offsets.push_back(16'(16'h1000 * (p + 1)));
+    end
+    fallback = any_backend_in(groups[8]);
+    limit_commit(arc, points_arc(arc, offsets, backends, fallback, 6'd5));
+
+    // each point first by position, open and then closed
+    for (int p = 0; p < 8; p++) begin
+      bit [15:0] below = 16'(16'h1000 * p + 16'($urandom_range(16'h0100, 16'h0E00)));
+      for (int closed = 0; closed < 2; closed++) begin
+        if (closed == 1) write_limit(groups[p], 10'd0);
+        flows.push_back(aimed_tuple(arc, below, empty_set()));
+        send_miss(flows[flows.size() - 1]);
+        tag = next_tag;
+        wait_idle();
+        if (closed == 0) expect_backend(tag, SYN_POINT, backends[p], $sformatf("SYN below point %0d", p));
+        else if (p < 7) expect_backend(tag, SYN_POINT, backends[p + 1], $sformatf("SYN below point %0d, its group closed", p));
+        else expect_backend(tag, SYN_FALLBACK, fallback, "SYN below point 7, its group closed");
+      end
+      write_limit(groups[p], NO_LIMIT);
+    end
+
+    // the groups close in point order
+    for (int p = 0; p < 8; p++) begin
+      write_limit(groups[p], 10'd0);
+      flows.push_back(aimed_tuple(arc, 16'h0400, empty_set()));
+      send_miss(flows[flows.size() - 1]);
+      tag = next_tag;
+      wait_idle();
+      if (p < 7) expect_backend(tag, SYN_POINT, backends[p + 1], $sformatf("SYN below point 0, groups of points 0 to %0d closed", p));
+      else expect_backend(tag, SYN_FALLBACK, fallback, "SYN below point 0, every point's group closed");
+    end
+    $display("points past closed groups: %0d SYNs, %0d sent past the base's pick by a limit", flows.size(),
+             model.limit_skips);
+    reset_limits();
+    foreach (flows[i]) send_return(flows[i], ACK_MATCH);
+    wait_idle();
+    check_groups_at_rest(GROUPS_EXACT, "after the points past closed groups");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  task automatic test_limits();
+    limited_workload();
+    limit_storm();
+    points_past_closed_groups();
+  endtask
+
+  // A full table in two groups with no limit written, then 2,048 entries in one group. Every flow
+  // hashes below point 0 of its arc: arc X names group G, arc Y names group H, and each
+  // fallback names the other group.
+  task automatic full_table_groups();
+    bit [7:0] arc_g = 8'($urandom_range(0, 127));
+    bit [7:0] arc_h = arc_g + 8'd128;
+    int groups[$];
+    bit [9:0] backend_g;
+    bit [9:0] backend_h;
+    bit [103:0] flows_g[$];
+    bit [103:0] flows_h[$];
+    bit [103:0] probes[$];
+    bit [15:0] tag;
+    bit [9:0] probe_limits[4] = '{10'h3FE, 10'd5, 10'd0, 10'h200};
+    start_block();
+    limit_program_key(random_key());
+    limit_write(REG_TIMEOUT, 32'd127);
+    pick_groups(2, groups);
+    backend_g = any_backend_in(groups[0]);
+    backend_h = any_backend_in(groups[1]);
+    limit_commit(arc_g, points_arc(arc_g, '{16'h8000}, '{backend_g}, backend_h, 6'd1));
+    limit_commit(arc_h, points_arc(arc_h, '{16'h8000}, '{backend_h}, backend_g, 6'd2));
+
+    // two ways of every set in G: a count of exactly 1,024, which must not close G while no limit
+    // has been written
+    for (int way = 0; way < 2; way++) begin
+      for (int s = 0; s < SETS; s++) begin
+        flows_g.push_back(aimed_tuple(arc_g, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+        send_miss(flows_g[flows_g.size() - 1], SYN_POINT);
+      end
+    end
+    wait_idle();
+    limit_expect(limit_address(groups[0]), 32'h0400_03FF, "G at 1,024 entries");
+    probes.push_back(aimed_tuple(arc_g, 16'h0100, 9'($urandom())));
+    send_miss(probes[0], SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backend_g, "G at 1,024 with no limit written");
+    foreach (probe_limits[k]) begin
+      write_limit(groups[0], probe_limits[k]);
+      probes.push_back(aimed_tuple(arc_g, 16'h0100, 9'($urandom())));
+      send_miss(probes[k + 1], SYN_FALLBACK);
+      tag = next_tag;
+      wait_idle();
+      expect_backend(tag, SYN_FALLBACK, backend_h, $sformatf("G past 1,024 with limit %0d", probe_limits[k]));
+    end
+    write_limit(groups[0], NO_LIMIT);
+    foreach (probes[k]) send_return(probes[k], ACK_MATCH);
+    wait_idle();
+
+    // the other two ways: a third in G and the last in H, so the table is full
+    for (int s = 0; s < SETS; s++) begin
+      flows_g.push_back(aimed_tuple(arc_g, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+      send_miss(flows_g[flows_g.size() - 1], SYN_POINT);
+      flows_h.push_back(aimed_tuple(arc_h, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+      send_miss(flows_h[s], SYN_POINT);
+    end
+    wait_idle();
+    limit_expect(limit_address(groups[0]), 32'h0600_03FF, "G at 1,536 entries");
+    limit_expect(limit_address(groups[1]), 32'h0200_03FF, "H at 512 entries");
+    if (model.live_entries() != 2048) fail($sformatf("%0d entries in the model, expected a full table", model.live_entries()));
+
+    // no limit written: G's point is taken although G holds more than any 10-bit limit
+    for (int i = 0; i < 8; i++) begin
+      flows_g.push_back(aimed_tuple(arc_g, 16'h0200, 9'($urandom())));
+      send_miss(flows_g[flows_g.size() - 1], SYN_POINT);
+      tag = next_tag;
+      wait_idle();
+      expect_backend(tag, SYN_POINT, backend_g, "SYN into full G with no limit written");
+    end
+
+    // H leaves and G fills the table
+    foreach (flows_h[s]) send_return(flows_h[s], ACK_MATCH);
+    wait_idle();
+    for (int s = 0; s < SETS; s++) begin
+      for (int w = 0; w < WAYS; w++) begin
+        if (!model.table_entries[w][s].valid) begin
+          flows_g.push_back(aimed_tuple(arc_g, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+          send_miss(flows_g[flows_g.size() - 1], SYN_POINT);
+        end
+      end
+    end
+    wait_idle();
+    limit_expect(limit_address(groups[0]), 32'h0800_03FF, "G at 2,048 entries");
+    limit_expect(limit_address(groups[1]), 32'h0000_03FF, "H empty");
+
+    // every limit closes G at 2,048, whose low ten bits are zero; each probe evicts a G entry
+    foreach (probe_limits[k]) begin
+      write_limit(groups[0], probe_limits[k]);
+      send_miss(aimed_tuple(arc_g, 16'h0300, 9'($urandom())), SYN_FALLBACK);
+      tag = next_tag;
+      wait_idle();
+      expect_backend(tag, SYN_FALLBACK, backend_h, $sformatf("G near 2,048 with limit %0d", probe_limits[k]));
+    end
+    write_limit(groups[0], NO_LIMIT);
+    send_miss(aimed_tuple(arc_g, 16'h0300, 9'($urandom())), SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backend_g, "SYN into G near 2,048 with the limit off");
+    check_groups_at_rest(GROUPS_EXACT, "full table");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // A SYN flood on eight full sets. First the sets hold group G and the flood evicts, with the
+  // limits of the flood's groups at a few entries. Then every entry expires with the ageing walk
+  // off and no group over its limit, and a second flood reuses the expired ways.
+  task automatic flood_full_sets();
+    bit [7:0] arc = 8'($urandom_range(0, 254));
+    bit [7:0] second_arc = arc ^ 8'h80;
+    int groups[$];
+    bit [9:0] backends[$];
+    bit [8:0] sets[8];
+    bit [103:0] flow;
+    bit [15:0] tag;
+    longint flood_end;
+    int counts[GROUPS];
+    start_block();
+    limit_program_key(random_key());
+    limit_write(REG_CONTROL, 32'h0);
+    limit_write(REG_AGE_TICK, 32'd127);
+    limit_write(REG_TIMEOUT, 32'd40);
+    pick_groups(5, groups);
+    for (int i = 0; i < 5; i++) backends.push_back(any_backend_in(groups[i]));
+    foreach (sets[i]) sets[i] = 9'($urandom());
+    limit_commit(arc, points_arc(arc, '{16'h8000}, '{backends[0]}, backends[0], 6'd1));
+    limit_commit(second_arc, points_arc(second_arc, '{16'h6000, 16'hA000}, '{backends[1], backends[2]}, backends[3], 6'd2));
+    foreach (sets[i]) begin
+      for (int w = 0; w < WAYS; w++) send_miss(aimed_tuple(arc, 16'($urandom_range(0, 16'h7FFF)), sets[i]));
+    end
+    wait_idle();
+
+    // evictions, with the flood's first group at a few entries and its second at fewer
+    pool.delete();
+    for (int i = 0; i < 48; i++) pool.push_back(aimed_tuple(second_arc, 16'($urandom_range(0, 16'hBFFF)), sets[i % 8]));
+    write_limit(groups[1], 10'd6);
+    write_limit(groups[2], 10'd4);
+    traffic_mode = 2;
+    miss_rate = 100;
+    ret_rate = 0;
+    wait_cycles(1600);
+    stop_traffic();
+    $display("eviction flood: %0d evictions, %0d SYNs sent past the base's pick by a limit", model.counters[CNT_EVICTIONS],
+             model.limit_skips);
+    check_groups_at_rest(GROUPS_EXACT, "after the eviction flood");
+    if (model.counters[CNT_EVICTIONS] < 32) fail($sformatf("only %0d evictions in the flood", model.counters[CNT_EVICTIONS]));
+
+    // every entry expires while nothing is over its limit, so nothing removes them
+    reset_limits();
+    flood_end = cycle;
+    wait_cycles(41 * 128 + 256);
+    check_groups_at_rest(GROUPS_EXACT, "expired, with the walker idle");
+    pool.delete();
+    for (int i = 0; i < 48; i++) pool.push_back(aimed_tuple(arc, 16'($urandom_range(0, 16'h7FFF)), sets[i % 8]));
+    traffic_mode = 2;
+    ret_rate = 0;
+    wait_cycles(600);
+    stop_traffic();
+    check_groups_at_rest(GROUPS_EXACT, "after the flood on expired ways");
+    $display("flood: %0d evictions, %0d timeouts, %0d entries", model.counters[CNT_EVICTIONS],
+             model.counters[CNT_TIMEOUTS], model.live_entries());
+
+    // the group of the second flood at one under its limit takes one more SYN and no second
+    model.group_counts(counts);
+    write_limit(groups[0], 10'(counts[groups[0]] + 1));
+    flow = aimed_tuple(arc, 16'h0100, empty_set());
+    send_miss(flow, SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backends[0], "SYN with the reused ways' group one under its limit");
+    send_miss(aimed_tuple(arc, 16'h0100, empty_set()), SYN_FALLBACK);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_FALLBACK, backends[0], "SYN with that group at its limit");
+
+    // every flow retired before any reaches its timeout
+    reset_limits();
+    limit_write(REG_CONTROL, 32'h1);
+    for (int w = 0; w < WAYS; w++) begin
+      for (int s = 0; s < SETS; s++) if (model.table_entries[w][s].valid) send_return(model.table_entries[w][s].tuple, ACK_MATCH);
+    end
+    wait_idle();
+    check_groups_at_rest(GROUPS_EXACT, "after every flow of the floods retired");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // With the ageing walk off, group D filled to its limit closes, and light traffic elsewhere runs
+  // past the timeout. The walker must age while D is over, so D opens again.
+  task automatic reopen_without_walk();
+    bit [7:0] arc = 8'($urandom_range(0, 254));
+    bit [7:0] other_arc = arc ^ 8'h40;
+    int groups[$];
+    bit [9:0] backend_d;
+    bit [9:0] backend_e;
+    bit [9:0] fallback;
+    bit [8:0] base_set = 9'($urandom());
+    bit [103:0] held[$];
+    bit [15:0] tag;
+    int limit = 6;
+    bit [31:0] data;
+    start_block();
+    limit_program_key(random_key());
+    limit_write(REG_CONTROL, 32'h0);
+    limit_write(REG_AGE_TICK, 32'd63);
+    limit_write(REG_TIMEOUT, 32'd8);
+    pick_groups(3, groups);
+    backend_d = any_backend_in(groups[0]);
+    backend_e = any_backend_in(groups[1]);
+    fallback = any_backend_in(groups[2]);
+    limit_commit(arc, points_arc(arc, '{16'h8000}, '{backend_d}, fallback, 6'd1));
+    limit_commit(other_arc, points_arc(other_arc, '{16'h8000}, '{backend_e}, fallback, 6'd2));
+    write_limit(groups[0], 10'(limit));
+    for (int i = 0; i < limit; i++) begin
+      held.push_back(aimed_tuple(arc, 16'h0100, base_set + 9'(7 * i)));
+      send_miss(held[i], SYN_POINT);
+    end
+    send_miss(aimed_tuple(arc, 16'h0100, base_set + 9'd100), SYN_FALLBACK);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_FALLBACK, fallback, "SYN with D at its limit");
+
+    // light traffic in other sets, well past the timeout and a walker pass
+    for (int i = 0; i < 32; i++) begin
+      bit [103:0] flow = aimed_tuple(other_arc, 16'h0100, base_set + 9'(200 + i));
+      send_miss(flow, SYN_POINT);
+      wait_cycles(60);
+      if (i % 3 == 0) send_return(flow, ACK_MATCH);
+      wait_cycles(60);
+    end
+    wait_idle();
+    limit_read(limit_address(groups[0]), data);
+    $display("with the ageing walk off: D reads count %0d of limit %0d after %0d cycles", data[27:16], limit,
+             32 * 120);
+    if (data[27:16] >= limit) fail($sformatf("D still at %0d of its limit %0d with its entries expired", data[27:16], limit));
+    send_miss(aimed_tuple(arc, 16'h0100, base_set + 9'd101), SYN_POINT);
+    tag = next_tag;
+    wait_idle();
+    expect_backend(tag, SYN_POINT, backend_d, "SYN into D after its entries expired");
+    reset_limits();
+    limit_write(REG_CONTROL, 32'h1);
+    wait_cycles(3000);
+    check_groups_at_rest(GROUPS_WALKED, "after the walker's pass");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // An expired entry of group G in every set, with the ageing walk off and nothing over its limit,
+  // so nothing removes them. A limit of 1 then closes G, which starts the walker, and a stream of
+  // SYNs of group H runs through the sets in descending order at the same time, crossing the
+  // walker's pass. Each entry of G leaves its count once, whether the walker or a SYN removes it.
+  task automatic walker_meets_lookups();
+    bit [7:0] arc_g = 8'($urandom_range(0, 127));
+    bit [7:0] arc_h = arc_g + 8'd128;
+    int groups[$];
+    bit [9:0] backend_g;
+    bit [9:0] backend_h;
+    start_block();
+    limit_program_key(random_key());
+    limit_write(REG_CONTROL, 32'h0);
+    limit_write(REG_AGE_TICK, 32'd127);
+    limit_write(REG_TIMEOUT, 32'd4);
+    pick_groups(2, groups);
+    backend_g = any_backend_in(groups[0]);
+    backend_h = any_backend_in(groups[1]);
+    limit_commit(arc_g, points_arc(arc_g, '{16'h8000}, '{backend_g}, backend_g, 6'd1));
+    limit_commit(arc_h, points_arc(arc_h, '{16'h8000}, '{backend_h}, backend_h, 6'd2));
+    for (int trial = 0; trial < 4; trial++) begin
+      for (int s = 0; s < SETS; s++) send_miss(aimed_tuple(arc_g, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+      wait_idle();
+      wait_cycles(6 * 128 + 13 * trial);
+      check_groups_at_rest(GROUPS_EXACT, $sformatf("trial %0d, G expired with the walker idle", trial));
+      write_limit(groups[0], 10'd1);
+      for (int s = SETS - 1; s >= 0; s--) send_miss(aimed_tuple(arc_h, 16'($urandom_range(0, 16'h7FFF)), 9'(s)));
+      wait_idle();
+      write_limit(groups[0], NO_LIMIT);
+      limit_write(REG_CONTROL, 32'h1);
+      wait_cycles(3500);
+      check_groups_at_rest(GROUPS_WALKED, $sformatf("trial %0d, after the walker's pass", trial));
+      limit_write(REG_CONTROL, 32'h0);
+    end
+    $display("walker against lookups: 4 passes over 512 expired entries of G, each count exact after the pass");
+    check_counters_at_rest(1'b1);
+  endtask
+
+  // Entries of every group in every way: eight in each group whose number has an even count of
+  // ones and four in each other group, so that two groups whose numbers differ in one bit never
+  // hold the same count. Four arcs of eight points name the 32 groups. The entries of the even
+  // groups are retired first, and every count is read after each step.
+  task automatic every_group_counted();
+    bit [7:0] first_arc = 8'($urandom_range(0, 63));
+    bit [8:0] base_set = 9'($urandom());
+    bit [103:0] flows[$];
+    int flow_groups[$];
+    int set_count = 0;
+    start_block();
+    limit_program_key(random_key());
+    for (int a = 0; a < 4; a++) begin
+      bit [7:0] arc = first_arc + 8'(64 * a);
+      bit [15:0] offsets[$];
+      bit [9:0] backends[$];
+      for (int p = 0; p < 8; p++) begin
+        offsets.push_back(16'(16'h1000 * (p + 1)));
+        backends.push_back(any_backend_in(8 * a + p));
+      end
+      limit_commit(arc, points_arc(arc, offsets, backends, any_backend_in(8 * a + 7), 6'(a + 1)));
+    end
+    for (int g = 0; g < GROUPS; g++) begin
+      int sets = ($countones(5'(g)) % 2 == 0) ? 2 : 1;
+      for (int s = 0; s < sets; s++) begin
+        for (int w = 0; w < WAYS; w++) begin
+          flows.push_back(aimed_tuple(first_arc + 8'(64 * (g / 8)), 16'(16'h1000 * (g % 8) + 16'($urandom_range(16'h0100, 16'h0E00))),
+                                      base_set + 9'(set_count)));
+          flow_groups.push_back(g);
+          send_miss(flows[flows.size() - 1], SYN_POINT);
+        end
+        set_count++;
+      end
+    end
+    wait_idle();
+    check_groups_at_rest(GROUPS_EXACT, "entries in every group");
+    for (int odd = 0; odd < 2; odd++) begin
+      foreach (flows[i]) if ($countones(5'(flow_groups[i])) % 2 == odd) send_return(flows[i], ACK_MATCH);
+      wait_idle();
+      check_groups_at_rest(GROUPS_EXACT, (odd == 0) ? "even groups retired" : "every group retired");
+    end
+    $display("every group counted: %0d entries in %0d sets, retired in two steps", flows.size(), set_count);
+    check_counters_at_rest(1'b1);
+  endtask
+
+  task automatic test_capacity();
+    full_table_groups();
+    flood_full_sets();
+    reopen_without_walk();
+    walker_meets_lookups();
+    every_group_counted();
+  endtask
