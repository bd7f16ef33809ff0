// Liveness register: expiry and drain state of the set in S4, or of the set the walker checks.
// It is loaded by the lookup entering S4 and by the walker's read, and holds through a retry.
// Both checks start one cycle early, at the load edge, so that the cycle after it holds only a
// short select. Whatever the drain bits and the age count do at that same edge is applied in
// that cycle, so the result is exactly the state of the cycle in which it is used.
module ct_live #(
  parameter int PENDING_WAYS = 4
) (
  input  logic                         clk,
  // loads
  input  logic                         load_lookup,
  input  logic [PENDING_WAYS-1:0][9:0] lookup_backend,
  input  logic [PENDING_WAYS-1:0][6:0] lookup_stamp,
  input  logic                         load_walker,
  input  logic [PENDING_WAYS-1:0][9:0] walker_backend,
  input  logic [PENDING_WAYS-1:0][6:0] walker_stamp,
  // ageing and drain bits
  input  logic [6:0]                   age_count,
  input  logic [6:0]                   cfg_timeout,
  input  logic [1023:0]                drain_bits,
  input  logic                         drain_set,
  input  logic [9:0]                   drain_set_backend,
  input  logic                         drain_clear,
  // state of the held ways
  output logic [PENDING_WAYS-1:0][9:0] backend,
  output logic [PENDING_WAYS-1:0][6:0] age,
  output logic [PENDING_WAYS-1:0]      expired,
  output logic [PENDING_WAYS-1:0]      drained
);
  logic [31:0][31:0]                   drain_groups;
  logic [PENDING_WAYS-1:0][9:0]        next_backend;
  logic [PENDING_WAYS-1:0][6:0]        next_stamp;
  logic [PENDING_WAYS-1:0][6:0]        stamp;
  logic [PENDING_WAYS-1:0][6:0]        age_held;
  logic [PENDING_WAYS-1:0][6:0]        age_ticked;
  logic                                last_age_bit;
  logic                                ticked;
  logic [PENDING_WAYS-1:0][31:0]       group_bits;
  logic [PENDING_WAYS-1:0][31:0]       bit_select;
  logic [PENDING_WAYS-1:0]             set_match;
  logic                                cleared;

  assign drain_groups = drain_bits;
  assign next_backend = load_lookup ? lookup_backend : (load_walker ? walker_backend : backend);
  assign next_stamp = load_lookup ? lookup_stamp : (load_walker ? walker_stamp : stamp);

  // The early state is reloaded at every edge, also while the ways hold, so that a retried lookup
  // and a walker check always start from the cycle before.
  always_ff @(posedge clk) begin
    backend <= next_backend;
    stamp <= next_stamp;
    last_age_bit <= age_count[0];
    cleared <= drain_clear;
  end

  // Out of reset the age count steps by one at most, so its bit 0 tells whether it moved at the
  // last edge.
  assign ticked = age_count[0] != last_age_bit;

  for (genvar w = 0; w < PENDING_WAYS; w++) begin : g_way
    always_ff @(posedge clk) begin
      age_held[w] <= age_count - next_stamp[w];
      age_ticked[w] <= age_count + 7'd1 - next_stamp[w];
      group_bits[w] <= drain_groups[next_backend[w][9:5]];
      bit_select[w] <= 32'b1 << next_backend[w][4:0];
      set_match[w] <= drain_set && drain_set_backend == next_backend[w];
    end

    // A bit set by a drain event survives the clear at the end of a sweep, as in the drain bits.
    assign age[w] = ticked ? age_ticked[w] : age_held[w];
    assign expired[w] = ticked ? age_ticked[w] >= cfg_timeout : age_held[w] >= cfg_timeout;
    assign drained[w] = ((group_bits[w] & bit_select[w]) != '0 && !cleared) || set_match[w];
  end
endmodule
