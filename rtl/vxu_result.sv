// Result queue and issue credits

module vxu_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Issue handshake
  input  logic         iss_valid,
  output logic         iss_ready,

  // Stage 4
  input  logic         s4_valid,
  input  logic [255:0] s4_data,
  input  logic [1:0]   s4_esize,
  input  logic         s4_flip,
  input  logic [7:0]   s4_tag,
  input  logic [31:0]  s4_be,
  input  logic [31:0]  s4_pred,
  input  logic         s4_pred_we,

  // Result port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [7:0]   wb_tag,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_be,
  output logic [31:0]  wb_pred,
  output logic         wb_pred_we
);

  localparam int WIDTH = 8 + 256 + 32 + 32 + 1;

  logic [31:0]      element_top;
  logic [255:0]     flip_bits;
  logic [255:0]     be_bits;
  logic [255:0]     data;
  logic [WIDTH-1:0] out_data;
  logic             accept;
  logic             deliver;
  logic [3:0]       outstanding;
  logic [3:0]       outstanding_next;

  // Restore the sign bits of signed scans
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign element_top[lane] = s4_esize[1] ? lane % 4 == 3 : (s4_esize[0] ? lane % 2 == 1 : 1'b1);
    assign flip_bits[8*lane +: 8] = {s4_flip && element_top[lane], 7'd0};
    assign be_bits[8*lane +: 8] = {8{s4_be[lane]}};
  end

  // Clear the bytes that are not written
  assign data = (s4_data ^ flip_bits) & be_bits;

  // Queue the results
  vxu_result_queue #(
    .WIDTH (WIDTH),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_q   (rst_n_q),
    .scan_en   (scan_en),
    .push      (s4_valid),
    .push_data ({s4_tag, data, s4_be, s4_pred, s4_pred_we}),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_data  (out_data)
  );

  assign {wb_tag, wb_data, wb_be, wb_pred, wb_pred_we} = out_data;

  // Count outstanding operations
  assign accept = iss_valid && iss_ready;
  assign deliver = wb_valid && wb_ready;
  assign outstanding_next = outstanding + 4'(accept) - 4'(deliver);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Grant a credit while fewer than 8 are outstanding
  // The ready flop drops with the raw reset and rises as soon as the registered reset is the only one low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else if (!rst_n_q) begin
      iss_ready <= 1'b1;
    end else begin
      iss_ready <= outstanding_next < 4'd8;
    end
  end

endmodule
