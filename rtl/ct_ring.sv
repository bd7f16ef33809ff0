// Ring of 256 arc words, and the eligibility of each point of the arc read
module ct_ring (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [287:0]     write_word,
  input  logic [23:0]      position,
  output logic [7:0]       point_eligible,
  output logic [7:0][9:0]  point_backend,
  output logic [9:0]       fallback_backend,
  output logic [5:0]       arc_generation
);
  logic [287:0] arc;

  // the three macros always move together, so no arc is ever half written
  sram_256x128 points_low (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_word[127:0]),
    .read_data (arc[127:0])
  );

  sram_256x128 points_high (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_word[255:128]),
    .read_data (arc[255:128])
  );

  sram_256x32 tail (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_word[287:256]),
    .read_data (arc[287:256])
  );

  // position compares
  for (genvar i = 0; i < 8; i++) begin : g_point
    logic [23:0] point_position;

    assign point_position = arc[34*i +: 24];
    assign point_eligible[i] = point_position > position && point_position != 24'hFFFFFF;
    assign point_backend[i] = arc[34*i+24 +: 10];
  end

  assign fallback_backend = arc[281:272];
  assign arc_generation = arc[287:282];
endmodule
