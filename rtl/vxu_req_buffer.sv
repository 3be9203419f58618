// Two-entry request buffer

module vxu_req_buffer #(
  parameter int WIDTH = 8,
  parameter int KEY_WIDTH = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_q,
  input  logic               scan_en,

  // Port side
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,
  input  logic               allow_idle,
  input  logic               allow_accept,

  // Scheduler side
  input  logic               pop,
  output logic [1:0]         alloc,
  output logic [1:0]         entry_valid,
  output logic [2*KEY_WIDTH-1:0] entry_key,
  output logic               head_slot,
  output logic [WIDTH-1:0]   head_data
);

  logic       accept;
  logic       write_slot;
  logic [1:0] valid_next;
  logic [1:0] slot_clk;
  logic       ready_idle;
  logic       ready_accept;

  assign accept = in_valid & in_ready;
  assign alloc[0] = accept & ~write_slot;
  assign alloc[1] = accept & write_slot;

  // Capture requests at the pins
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] data;

    vxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= in_data;
    end
  end

  assign entry_key = {g_slot[1].data[WIDTH-1 -: KEY_WIDTH], g_slot[0].data[WIDTH-1 -: KEY_WIDTH]};
  assign head_data = head_slot ? g_slot[1].data : g_slot[0].data;

  // Update occupancy
  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[head_slot] = 1'b0;
    end
    if (accept) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_valid <= '0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        head_slot <= ~head_slot;
      end
    end
  end

  // Find ready for either outcome of the handshake
  // The valid input arrives late in the cycle, so it only picks between the two values at the flop.
  // A buffer that accepts holds at most one entry, because ready was low when it was full.
  assign ready_idle = ~(&entry_valid & ~pop) & allow_idle;
  assign ready_accept = ~(|entry_valid & ~pop) & allow_accept;

  // Register ready
  // The raw reset clears ready at once, and the registered reset then sets it so that the first cycle
  // after reset can accept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n_q) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= accept ? ready_accept : ready_idle;
    end
  end

endmodule
