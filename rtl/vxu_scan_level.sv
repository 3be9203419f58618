// Scan network level

module vxu_scan_level #(
  parameter int DISTANCE = 1
) (
  input  logic [255:0] data_in,
  input  logic [31:0]  flags_in,
  input  logic [1:0]   esize,
  input  logic [31:0]  add,
  input  logic [31:0]  compare,
  input  logic         max,
  input  logic [31:0]  byte_enable,
  input  logic [255:0] flip_bits,
  output logic [255:0] data_out,
  output logic [31:0]  flags_out
);

  logic         enabled;
  logic [1:0]   adder_esize;
  logic [255:0] lower_data;
  logic [31:0]  lower_flags;
  logic [255:0] sum;
  logic [31:0]  upper_ge;
  logic [31:0]  pick_lower;
  logic [255:0] upper_kept;
  logic [255:0] lower_kept;

  // Enable the level for elements no wider than the distance
  // The adders of the short levels are cut at 8 or 16 bits, since wider elements never use them.
  if (DISTANCE >= 4) begin : g_all_sizes
    assign enabled = 1'b1;
    assign adder_esize = esize;
  end else if (DISTANCE == 2) begin : g_up_to_16
    assign enabled = !esize[1];
    assign adder_esize = {1'b0, esize[0]};
  end else begin : g_8_only
    assign enabled = esize == 2'd0;
    assign adder_esize = 2'd0;
  end

  // Shift the lower element into place
  assign lower_data = {data_in[255-8*DISTANCE:0], {(8*DISTANCE){1'b0}}};
  assign lower_flags = {flags_in[31-DISTANCE:0], {DISTANCE{1'b0}}};

  // Add and compare per element
  // Minimum and maximum take their result from a comparator beside the adder and wait for no sum.
  for (genvar word = 0; word < 8; word++) begin : g_word
    vxu_word_adder u_adder (
      .x        (data_in[32*word +: 32]),
      .y        (lower_data[32*word +: 32]),
      .esize    (adder_esize),
      .subtract (1'b0),
      .sum      (sum[32*word +: 32])
    );

    vxu_word_compare u_compare (
      .x      (data_in[32*word +: 32]),
      .y      (lower_data[32*word +: 32]),
      .esize  (adder_esize),
      .x_ge_y (upper_ge[4*word +: 4])
    );
  end

  // Prepare both kept values ahead of the compare
  assign upper_kept = data_in ^ flip_bits;
  assign lower_kept = lower_data ^ flip_bits;

  // Select per byte
  // The lane selects arrive decoded, and only the last two muxes follow the sum and the compare result.
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign pick_lower[lane] = compare[lane] && (upper_ge[lane] != max);
    assign data_out[8*lane +: 8] = add[lane] ? sum[8*lane +: 8] : ({8{byte_enable[lane]}} & (pick_lower[lane] ? lower_kept[8*lane +: 8] : upper_kept[8*lane +: 8]));
    assign flags_out[lane] = flags_in[lane] || (enabled && lower_flags[lane]);
  end

endmodule
