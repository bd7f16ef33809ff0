// Shifting queue whose first entry is the output register
module ct_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_word,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] fill;
  logic [COUNT_BITS-1:0] count_next;

  // A push lands behind the last entry that stays
  assign fill = count - COUNT_BITS'(pop);
  assign count_next = fill + COUNT_BITS'(push);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] behind;

    if (i < DEPTH - 1) begin : g_shift
      assign behind = entry[i+1];
    end
    else begin : g_last
      assign behind = entry[i];
    end

    always_ff @(posedge clk) begin
      if (push && fill == COUNT_BITS'(i)) begin
        entry[i] <= push_word;
      end
      else if (pop) begin
        entry[i] <= behind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count_next;
    end
  end

  assign head = entry[0];
endmodule
