// Array bank

module vxu_bank (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Grants from the scheduler
  input  logic         drain_select,
  input  logic         evict_select,
  input  logic         fill_select,
  input  logic         load_select,
  input  logic         gather_select,
  input  logic         drain_data_select,

  // Addresses and write data
  input  logic [7:0]   drain_set,
  input  logic [7:0]   evict_set,
  input  logic [7:0]   fill_set,
  input  logic [7:0]   load_set,
  input  logic [7:0]   gather_set,
  input  logic [127:0] drain_data,
  input  logic [127:0] fill_data,

  // Read register
  output logic [127:0] bank_rdata
);

  logic         line_select;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] macro_rdata;
  logic         read_q;
  logic         read_clk;

  // Select the bank input
  // A gather grant settles last, so the gather set is the default address and its grant only reaches the
  // chip enable. The write data is steered ahead of the grants. The registered reset is applied at the
  // macro pins, so that no access starts while it is low and the scheduler need not see it.
  assign line_select = drain_select | evict_select | fill_select | load_select;
  assign enable = rst_n_q & (line_select | gather_select);
  assign write = rst_n_q & (drain_select | fill_select);
  assign address = ({8{drain_select}} & drain_set) | ({8{evict_select}} & evict_set) | ({8{fill_select}} & fill_set) | ({8{load_select}} & load_set) | ({8{~line_select}} & gather_set);
  assign write_data = drain_data_select ? drain_data : fill_data;

  // Macro clocked from the free-running clock
  // Its clock pin is not gated, because the chip enable already stops every access.
  vxu_sram u_sram (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (macro_rdata)
  );

  // Note a read for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_q <= 1'b0;
    end else begin
      read_q <= enable & ~write;
    end
  end

  // Load the read register after a read only
  // The macro output is unknown after a cycle without a read, so the register holds the last read word.
  vxu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bank_rdata <= macro_rdata;
  end

endmodule
