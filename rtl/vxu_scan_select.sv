// Scan level lane selects

module vxu_scan_select #(
  parameter int DISTANCE = 1
) (
  input  logic [31:0] flags,
  input  logic [1:0]  esize,
  input  logic        minmax,
  output logic [31:0] add,
  output logic [31:0] compare
);

  logic        enabled;
  logic [31:0] combine;

  // Enable the level for elements no wider than the distance
  if (DISTANCE >= 4) begin : g_all_sizes
    assign enabled = 1'b1;
  end else if (DISTANCE == 2) begin : g_up_to_16
    assign enabled = !esize[1];
  end else begin : g_8_only
    assign enabled = esize == 2'd0;
  end

  // Combine every lane whose segment reaches the lane below
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    if (lane < DISTANCE) begin : g_no_lower
      assign combine[lane] = 1'b0;
    end else begin : g_lower
      assign combine[lane] = enabled && !flags[lane];
    end
  end

  // Split by operation
  assign add = minmax ? '0 : combine;
  assign compare = minmax ? combine : '0;

endmodule
