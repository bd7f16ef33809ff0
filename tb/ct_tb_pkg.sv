// Stimulus helpers for the Tuamotu-CT testbench
`timescale 1ns / 1ps

package ct_tb_pkg;
  import ct_model::*;

  // expect_result is a result code, or ANY_RESULT where the case leaves it to the model
  localparam bit [2:0] ANY_RESULT = 3'd7;

  // A descriptor or drain event is not accepted before the edge that the monitor counts as due.
  localparam longint ANY_CYCLE = 0;

  typedef struct {
    bit [127:0] data;
    bit [2:0] expect_result;
    longint due;
  } stimulus_t;

  typedef struct {
    bit [9:0] backend;
    longint due;
  } drain_stimulus_t;

  typedef struct {
    bit [127:0] data;
    bit is_syn;
    longint accepted;
    bit [2:0] expect_result;
  } accepted_t;

  typedef struct {
    bit is_write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobes;
    longint accepted;
    int reset_epoch;
    bit [31:0] low;
  } access_t;

  typedef struct {
    int index;
    bit [31:0] value;
    bit [31:0] low;
    longint target;
    longint requested;
    longint answered;
  } counter_check_t;

  function automatic bit [103:0] random_tuple();
    return {$urandom(), $urandom(), $urandom(), 8'd6};
  endfunction

  function automatic bit [127:0] descriptor(bit [103:0] tuple, bit [15:0] tag, bit [7:0] flags);
    return {tuple, tag, flags};
  endfunction

  // An arc word with used points sorted inside the arc's span of the ring, the rest unused.
  function automatic bit [287:0] random_arc(bit [7:0] arc, int used, bit [5:0] generation);
    bit [23:0] positions[8];
    bit [9:0] backends[8];
    bit [15:0] offsets[$];
    while (offsets.size() < used) begin
      bit [15:0] offset = 16'($urandom());
      bit seen = 1'b0;
      foreach (offsets[i]) if (offsets[i] == offset) seen = 1'b1;
      if (!seen && !(arc == 8'hFF && offset == 16'hFFFF)) offsets.push_back(offset);
    end
    offsets.sort();
    for (int i = 0; i < 8; i++) begin
      positions[i] = (i < used) ? {arc, offsets[i]} : 24'hFF_FFFF;
      backends[i] = 10'($urandom_range(1, 1023));
    end
    return arc_word(positions, backends, 10'($urandom_range(1, 1023)), generation);
  endfunction

  // Same word with every backend in the avoid list replaced.
  function automatic bit [287:0] without_backends(bit [287:0] word, bit [9:0] avoid[$], bit [9:0] replacement);
    for (int i = 0; i < 8; i++) begin
      foreach (avoid[k]) if (word[34 * i + 24 +: 10] == avoid[k]) word[34 * i + 24 +: 10] = replacement;
    end
    foreach (avoid[k]) if (word[281:272] == avoid[k]) word[281:272] = replacement;
    return word;
  endfunction

endpackage
