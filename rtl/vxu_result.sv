// Result queue and issue credits

module vxu_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Issue handshake
  input  logic         iss_valid,
  output logic         iss_ready,

  // Stage 5 result
  input  logic         s4_valid,
  input  logic [255:0] s4_data,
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

  logic [WIDTH-1:0] out_data;
  logic             accept;
  logic             deliver;
  logic [3:0]       outstanding;
  logic [3:0]       outstanding_up;
  logic [3:0]       outstanding_down;
  logic [3:0]       outstanding_next;
  logic             ready_up;
  logic             ready_hold;
  logic             ready_next;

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
    .push_data ({s4_tag, s4_data, s4_be, s4_pred, s4_pred_we}),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_data  (out_data)
  );

  assign {wb_tag, wb_data, wb_be, wb_pred, wb_pred_we} = out_data;

  // Count outstanding operations
  // Every count and ready that a handshake can lead to is prepared from registers, and the late
  // handshake inputs only select among them.
  assign accept = iss_valid && iss_ready;
  assign deliver = wb_valid && wb_ready;
  assign outstanding_up = outstanding + 4'd1;
  assign outstanding_down = outstanding - 4'd1;

  always_comb begin
    if (accept && !deliver) begin
      outstanding_next = outstanding_up;
    end else if (deliver && !accept) begin
      outstanding_next = outstanding_down;
    end else begin
      outstanding_next = outstanding;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Grant a credit while fewer than 8 are outstanding
  // A delivery without an accept always leaves a credit, because no more than 8 are ever outstanding.
  assign ready_up = outstanding < 4'd7;
  assign ready_hold = outstanding < 4'd8;

  always_comb begin
    if (accept && !deliver) begin
      ready_next = ready_up;
    end else if (deliver && !accept) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ready_hold;
    end
  end

  // The ready flop drops with the raw reset and rises as soon as the registered reset is the only one low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else if (!rst_n_q) begin
      iss_ready <= 1'b1;
    end else begin
      iss_ready <= ready_next;
    end
  end

endmodule
