// Pending table: the two banks of every way, and the S3 view of a set.
// A lookup's set is taken from the bank it read, then any way that the descriptor ahead of it
// writes at the end of this cycle is replaced by that write, and each way's tuple is compared.
// The forwarded tuple is compared outside the macro path, so the forwarding mux acts on one
// bit per way. The walker reads the other bank, so it gets its own bank select.
module ct_pending #(
  parameter int PENDING_WAYS = 4
) (
  input  logic                         clk,
  // macro ports
  input  logic [1:0][PENDING_WAYS-1:0] macro_enable,
  input  logic [1:0][PENDING_WAYS-1:0] macro_write,
  input  logic [1:0][7:0]              macro_address,
  input  logic [1:0][PENDING_WAYS-1:0] write_valid,
  input  logic [126:0]                 write_payload,
  // lookup view
  input  logic                         lookup_bank,
  input  logic [103:0]                 lookup_tuple,
  input  logic [PENDING_WAYS-1:0]      forward,
  input  logic [PENDING_WAYS-1:0]      forward_valid,
  input  logic                         forward_match,
  input  logic [9:0]                   forward_backend,
  input  logic [5:0]                   forward_generation,
  input  logic [6:0]                   forward_stamp,
  output logic [PENDING_WAYS-1:0]      way_match,
  output logic [PENDING_WAYS-1:0]      way_valid,
  output logic [PENDING_WAYS-1:0][9:0] way_backend,
  output logic [PENDING_WAYS-1:0][5:0] way_generation,
  output logic [PENDING_WAYS-1:0][6:0] way_stamp,
  // walker view
  input  logic                         walk_bank,
  output logic [PENDING_WAYS-1:0]      walk_valid,
  output logic [PENDING_WAYS-1:0][9:0] walk_backend,
  output logic [PENDING_WAYS-1:0][6:0] walk_stamp
);
  for (genvar w = 0; w < PENDING_WAYS; w++) begin : g_way
    logic [1:0][127:0] read_word;
    logic [127:0]      entry;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      sram_256x128 macro (
        .clk       (clk),
        .enable    (macro_enable[b][w]),
        .write     (macro_write[b][w]),
        .address   (macro_address[b]),
        .write_data({write_valid[b][w], write_payload}),
        .read_data (read_word[b])
      );
    end

    // lookup view with forwarding
    assign entry = lookup_bank ? read_word[1] : read_word[0];
    assign way_match[w] = forward[w] ? forward_match : entry[126:23] == lookup_tuple;
    assign way_valid[w] = forward[w] ? forward_valid[w] : entry[127];
    assign way_backend[w] = forward[w] ? forward_backend : entry[22:13];
    assign way_generation[w] = forward[w] ? forward_generation : entry[12:7];
    assign way_stamp[w] = forward[w] ? forward_stamp : entry[6:0];

    // walker view
    assign walk_valid[w] = walk_bank ? read_word[1][127] : read_word[0][127];
    assign walk_backend[w] = walk_bank ? read_word[1][22:13] : read_word[0][22:13];
    assign walk_stamp[w] = walk_bank ? read_word[1][6:0] : read_word[0][6:0];
  end
endmodule
