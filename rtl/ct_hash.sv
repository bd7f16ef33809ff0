// Toeplitz hash of the five-tuple
module ct_hash (
  input  logic [103:0] tuple,
  input  logic [135:1] key,
  output logic [31:0]  hash
);
  // Bit i is the parity of the tuple masked by the key window that starts at key bit i+1.
  // The lowest window starts at bit 1, so key bit 0 never enters the hash.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign hash[i] = ^(tuple & key[i+104:i+1]);
  end
endmodule
