// Scan network level

module vxu_scan_level #(
  parameter int DISTANCE = 1
) (
  input  logic [255:0] data_in,
  input  logic [31:0]  flags_in,
  input  logic [1:0]   esize,
  input  logic         minmax,
  input  logic         max,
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
  logic [31:0]  take_upper;
  logic [255:0] combined;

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

  // Compare or add per element
  // For minimum and maximum the adder forms upper - lower, so its carry is upper >= lower.
  for (genvar word = 0; word < 8; word++) begin : g_word
    vxu_word_adder u_adder (
      .x        (data_in[32*word +: 32]),
      .y        (lower_data[32*word +: 32]),
      .esize    (adder_esize),
      .subtract (minmax),
      .sum      (sum[32*word +: 32]),
      .carry    (upper_ge[4*word +: 4])
    );
  end

  // Select per byte
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign pick_lower[lane] = upper_ge[lane] ^ max;
    assign combined[8*lane +: 8] = !minmax ? sum[8*lane +: 8] : (pick_lower[lane] ? lower_data[8*lane +: 8] : data_in[8*lane +: 8]);
    if (lane < DISTANCE) begin : g_no_lower
      assign take_upper[lane] = 1'b1;
    end else begin : g_lower
      assign take_upper[lane] = flags_in[lane] || !enabled;
    end
    assign data_out[8*lane +: 8] = take_upper[lane] ? data_in[8*lane +: 8] : combined[8*lane +: 8];
    assign flags_out[lane] = flags_in[lane] || (enabled && lower_flags[lane]);
  end

endmodule
