// Decision queue in front of the decision port
module ct_dec_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [3:0]  decisions_queued
);
  logic       taken;
  logic [3:0] queued_next;

  // dec_ready reaches the queue through this one gate only
  assign taken = dec_valid && dec_ready;

  ct_queue #(
    .WIDTH(32),
    .DEPTH(8)
  ) queue (
    .clk      (clk),
    .rst      (rst),
    .push     (push),
    .push_word(push_word),
    .pop      (taken),
    .head     (dec_data),
    .count    (decisions_queued)
  );

  assign queued_next = decisions_queued + 4'(push) - 4'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end
    else begin
      dec_valid <= queued_next != 4'd0;
    end
  end
endmodule
