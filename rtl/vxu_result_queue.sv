// Result queue with output register

module vxu_result_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_q,
  input  logic             scan_en,

  // Write side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // Read side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_clk;
  logic [WIDTH-1:0]   entry_read [ENTRIES];
  logic [WIDTH-1:0]   read_data;
  logic               stored;
  logic               out_free;
  logic               from_store;
  logic               bypass;
  logic               store_push;
  logic               out_clk;

  // Decide where the new result goes
  assign stored = |entry_valid;
  assign out_free = !out_valid || out_ready;
  assign from_store = out_free && stored;
  assign bypass = out_free && !stored && push;
  assign store_push = push && !bypass;

  // Write the entry under the write pointer
  // Every push writes that entry, even one that bypasses to the output, so the gate enables
  // depend on registers only. The pointer moves only when the entry is kept.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    vxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entry_read[entry] = data & {WIDTH{read_pointer[entry]}};
  end

  // Track entries and pointers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      entry_valid <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (from_store) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      entry_valid <= (entry_valid | (store_push ? write_pointer : '0)) & ~(from_store ? read_pointer : '0);
    end
  end

  // Read the oldest entry
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | entry_read[entry];
    end
  end

  // Load the output register
  // The late ready joins the leaf gate's enable, as at the request ports, because as a hold select
  // it would need a buffer tree across the whole register.
  vxu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((push || stored) && out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= stored ? read_data : push_data;
  end

  // Drive the output valid
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stored || push || (out_valid && !out_ready);
    end
  end

endmodule
