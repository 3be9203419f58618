// Gather assembly and result queue

module vxu_gather_result #(
  parameter int GATHER_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_n_q,
  input  logic                       scan_en,

  // Selected slots from the crossbar
  input  logic                       xbar_valid,
  input  logic                       xbar_first,
  input  logic                       xbar_last,
  input  logic [7:0]                 xbar_tag,
  input  logic [7:0]                 xbar_elem_valid,
  input  logic [8*GATHER_SLOTS-1:0]  xbar_slot_lane,
  input  logic [32*GATHER_SLOTS-1:0] xbar_slot_data,

  // Gather result port
  output logic                       gwb_valid,
  input  logic                       gwb_ready,
  output logic [7:0]                 gwb_tag,
  output logic [255:0]               gwb_data,
  output logic [31:0]                gwb_be
);

  localparam int WIDTH = 8 + 8 + 256;

  logic [7:0]       served;
  logic [255:0]     lane_data;
  logic [7:0]       lane_clk;
  logic [255:0]     assembly;
  logic             control_clk;
  logic             assembly_done;
  logic [7:0]       assembly_tag;
  logic [7:0]       assembly_elem_valid;
  logic [WIDTH-1:0] out_data;
  logic [7:0]       out_elem_valid;

  // Route the slots to their lanes
  always_comb begin
    served = '0;
    lane_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < GATHER_SLOTS; slot++) begin
        if (xbar_slot_lane[8*slot + lane]) begin
          served[lane] = 1'b1;
          lane_data[32*lane +: 32] = lane_data[32*lane +: 32] | xbar_slot_data[32*slot +: 32];
        end
      end
    end
  end

  // Capture the served lanes
  // A first pass also loads the lanes that it does not serve, with zero from the lane select.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    vxu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (xbar_valid && (xbar_first || served[lane])),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic [31:0] data;

    always_ff @(posedge lane_clk[lane]) begin
      data <= lane_data[32*lane +: 32];
    end

    assign assembly[32*lane +: 32] = data;
  end

  // Register the gather fields
  vxu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (xbar_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    assembly_tag <= xbar_tag;
    assembly_elem_valid <= xbar_elem_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      assembly_done <= 1'b0;
    end else begin
      assembly_done <= xbar_valid && xbar_last;
    end
  end

  // Queue the results
  vxu_result_queue #(
    .WIDTH (WIDTH),
    .DEPTH (7)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_q   (rst_n_q),
    .scan_en   (scan_en),
    .push      (assembly_done),
    .push_data ({assembly_tag, assembly_elem_valid, assembly}),
    .out_valid (gwb_valid),
    .out_ready (gwb_ready),
    .out_data  (out_data)
  );

  // Widen the element valids to byte enables
  assign {gwb_tag, out_elem_valid, gwb_data} = out_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_be
    assign gwb_be[4*lane +: 4] = {4{out_elem_valid[lane]}};
  end

endmodule
