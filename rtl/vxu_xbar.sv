// Gather read crossbar

module vxu_xbar #(
  parameter int GATHER_SLOTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n_q,
  input  logic                      scan_en,

  // Pass record from the arbiter
  input  logic                      pass_valid,
  input  logic                      pass_first,
  input  logic                      pass_last,
  input  logic [7:0]                pass_tag,
  input  logic [7:0]                pass_elem_valid,
  input  logic [GATHER_SLOTS-1:0]   slot_valid,
  input  logic [3*GATHER_SLOTS-1:0] slot_element,
  input  logic [3*GATHER_SLOTS-1:0] slot_bank,
  input  logic [2*GATHER_SLOTS-1:0] slot_word,

  // Bank read registers
  input  logic [8*128-1:0]          bank_rdata,

  // Selected slots to the assembly register
  output logic                      xbar_valid,
  output logic                      xbar_first,
  output logic                      xbar_last,
  output logic [7:0]                xbar_tag,
  output logic [7:0]                xbar_elem_valid,
  output logic [8*GATHER_SLOTS-1:0] xbar_slot_lane,
  output logic [32*GATHER_SLOTS-1:0] xbar_slot_data
);

  logic                      record_clk;
  logic [8*GATHER_SLOTS-1:0] bank_select;
  logic [4*GATHER_SLOTS-1:0] word_select;

  // Register the pass record
  // The gate stays open for one cycle after a pass so that the bank selects return to zero.
  vxu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (pass_valid || xbar_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    xbar_first <= pass_first;
    xbar_last <= pass_last;
    xbar_tag <= pass_tag;
    xbar_elem_valid <= pass_elem_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      xbar_valid <= 1'b0;
    end else begin
      xbar_valid <= pass_valid;
    end
  end

  // Decode the slot selects
  // Bank selects are zero while no pass is in flight, so the crossbar outputs stay still
  // while loads and evictions use the banks.
  for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_select
    always_ff @(posedge record_clk) begin
      if (!rst_n_q) begin
        bank_select[8*slot +: 8] <= '0;
      end else begin
        for (int bank = 0; bank < 8; bank++) begin
          bank_select[8*slot + bank] <= pass_valid && slot_valid[slot] && (slot_bank[3*slot +: 3] == 3'(bank));
        end
      end
    end

    always_ff @(posedge record_clk) begin
      for (int word = 0; word < 4; word++) begin
        word_select[4*slot + word] <= slot_word[2*slot +: 2] == 2'(word);
      end
    end
  end

  // Map slots to element lanes
  if (GATHER_SLOTS == 8) begin : g_fixed_lanes
    for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_slot
      logic slot_used;

      always_ff @(posedge record_clk) begin
        slot_used <= slot_valid[slot];
      end

      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        if (slot == lane) begin : g_own
          assign xbar_slot_lane[8*slot + lane] = slot_used;
        end else begin : g_other
          assign xbar_slot_lane[8*slot + lane] = 1'b0;
        end
      end
    end
  end else begin : g_mapped_lanes
    for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_slot
      always_ff @(posedge record_clk) begin
        for (int lane = 0; lane < 8; lane++) begin
          xbar_slot_lane[8*slot + lane] <= slot_valid[slot] && (slot_element[3*slot +: 3] == 3'(lane));
        end
      end
    end
  end

  // Select one word per slot
  for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_data
    logic [31:0] data;

    always_comb begin
      data = '0;
      for (int bank = 0; bank < 8; bank++) begin
        for (int word = 0; word < 4; word++) begin
          if (bank_select[8*slot + bank] && word_select[4*slot + word]) begin
            data = data | bank_rdata[128*bank + 32*word +: 32];
          end
        end
      end
    end

    assign xbar_slot_data[32*slot +: 32] = data;
  end

endmodule
