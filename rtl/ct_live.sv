// Expiry and drain state of the ways of one set
module ct_live #(
  parameter int PENDING_WAYS = 4
) (
  input  logic [PENDING_WAYS-1:0][9:0] backend,
  input  logic [PENDING_WAYS-1:0][6:0] stamp,
  input  logic [6:0]                   age_count,
  input  logic [6:0]                   cfg_timeout,
  input  logic [1023:0]                drain_bits,
  output logic [PENDING_WAYS-1:0][6:0] age,
  output logic [PENDING_WAYS-1:0]      expired,
  output logic [PENDING_WAYS-1:0]      drained
);
  for (genvar w = 0; w < PENDING_WAYS; w++) begin : g_way
    assign age[w] = age_count - stamp[w];
    assign expired[w] = age[w] >= cfg_timeout;
    assign drained[w] = drain_bits[backend[w]];
  end
endmodule
