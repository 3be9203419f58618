// Array scheduler and gather passes

module vxu_gather_arb #(
  parameter int GATHER_SLOTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n_q,
  input  logic                      scan_en,

  // Buffer heads
  input  logic [4:0]                head_valid,
  input  logic [31:0]               head_blocked,
  input  logic [7:0]                drain_bank,
  input  logic [7:0]                evict_bank,
  input  logic [7:0]                fill_bank,
  input  logic [7:0]                load_bank,
  input  logic [7:0]                gather_tag,
  input  logic [7:0]                gather_elem_valid,
  input  logic [23:0]               gather_bank,
  input  logic [63:0]               gather_set,
  input  logic [15:0]               gather_word,
  input  logic                      drain_first,
  input  logic                      gather_head_slot,
  input  logic [15:0]               gather_entry_requested,
  input  logic [15:0]               gather_entry_served,
  input  logic [15:0]               gather_entry_blocked,
  input  logic [47:0]               gather_entry_bank,
  input  logic [127:0]              gather_entry_set,

  // Buffer updates
  output logic [4:0]                pop,
  output logic [7:0]                gather_served,

  // Bank grants
  output logic [7:0]                drain_grant,
  output logic [7:0]                evict_grant,
  output logic [7:0]                fill_grant,
  output logic [7:0]                load_grant,
  output logic [7:0]                gather_grant,
  output logic [7:0]                drain_data_select,
  output logic [63:0]               bank_set,

  // Return selects
  output logic [7:0]                load_return,
  output logic [1:0]                evict_return,

  // Pass record
  output logic                      pass_valid,
  output logic                      pass_first,
  output logic                      pass_last,
  output logic [7:0]                pass_tag,
  output logic [7:0]                pass_elem_valid,
  output logic [GATHER_SLOTS-1:0]   slot_valid,
  output logic [3*GATHER_SLOTS-1:0] slot_element,
  output logic [3*GATHER_SLOTS-1:0] slot_bank,
  output logic [2*GATHER_SLOTS-1:0] slot_word,

  // Counter increments
  output logic                      count_valid,
  output logic [3:0]                conflict_add,
  output logic [3:0]                merge_add
);

  localparam int DRAIN = 0;
  localparam int EVICT = 1;
  localparam int FILL = 2;
  localparam int LOAD = 3;
  localparam int GATHER = 4;

  logic [7:0]                drain_blocked;
  logic [7:0]                evict_blocked;
  logic [7:0]                fill_blocked;
  logic [7:0]                load_blocked;
  logic                      evict_go;

  logic [7:0]                waiting;
  logic [7:0]                allowed;
  logic [63:0]               bank_hit;
  logic [7:0]                leader;
  logic [7:0]                candidate;
  logic [7:0]                limited;
  logic [7:0]                served;
  logic [7:0]                read_banks;
  logic                      last;
  logic [3:0]                merge_count;
  logic [3:0]                conflict_count;

  logic [GATHER_SLOTS-1:0]   next_slot_valid;
  logic [3*GATHER_SLOTS-1:0] next_slot_element;
  logic [3*GATHER_SLOTS-1:0] next_slot_bank;
  logic [2*GATHER_SLOTS-1:0] next_slot_word;

  logic                      started;
  logic                      pass_clk;
  logic                      record_clk;
  logic                      return_clk;

  // Count set bits with a balanced adder tree
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  assign drain_blocked = head_blocked[8*DRAIN +: 8];
  assign evict_blocked = head_blocked[8*EVICT +: 8];
  assign fill_blocked = head_blocked[8*FILL +: 8];
  assign load_blocked = head_blocked[8*LOAD +: 8];

  // Grant single-bank requests
  assign drain_grant = {8{head_valid[DRAIN]}} & drain_bank & ~drain_blocked;
  assign fill_grant = {8{head_valid[FILL]}} & fill_bank & ~fill_blocked;
  assign load_grant = {8{head_valid[LOAD]}} & load_bank & ~load_blocked;

  // Grant an eviction only with its whole way
  assign evict_go = head_valid[EVICT] & ~|(evict_bank & evict_blocked);
  assign evict_grant = {8{evict_go}} & evict_bank;

  // Steer write data without waiting for the grants
  // When the drain and fill heads share a bank, the younger is blocked by the older, so only the older
  // one can write there.
  assign drain_data_select = {8{head_valid[DRAIN]}} & drain_bank & ~({8{head_valid[FILL] & ~drain_first}} & fill_bank);

  // Find leaders and candidates of both gather entries
  // Each entry compares its own elements and the head select comes last, so the select's fanout is
  // not in front of the comparators.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [7:0]  waiting;
    logic [7:0]  allowed;
    logic [2:0]  bank [8];
    logic [7:0]  set [8];
    logic [63:0] bank_hit;
    logic [7:0]  same_bank [8];
    logic [7:0]  same_location [8];
    logic [7:0]  leader;
    logic [7:0]  candidate;

    assign waiting = gather_entry_requested[8*entry +: 8] & ~gather_entry_served[8*entry +: 8];
    assign allowed = {8{head_valid[GATHER]}} & ~gather_entry_blocked[8*entry +: 8];

    for (genvar element = 0; element < 8; element++) begin : g_element
      assign bank[element] = gather_entry_bank[24*entry + 3*element +: 3];
      assign set[element] = gather_entry_set[64*entry + 8*element +: 8];
      assign bank_hit[8*element +: 8] = 8'b1 << bank[element];
    end

    // Compare each element with the lower-numbered ones
    always_comb begin
      for (int element = 0; element < 8; element++) begin
        same_bank[element] = '0;
        same_location[element] = '0;
        for (int other = 0; other < element; other++) begin
          same_bank[element][other] = (bank[element] == bank[other]);
          same_location[element][other] = (bank[element] == bank[other]) & (set[element] == set[other]);
        end
      end
    end

    // Find the lowest waiting element on each bank
    always_comb begin
      for (int element = 0; element < 8; element++) begin
        leader[element] = waiting[element] & ~|(waiting & same_bank[element]);
      end
    end

    // Merge elements that share the set of their bank's leader
    always_comb begin
      for (int element = 0; element < 8; element++) begin
        candidate[element] = waiting[element] & |(allowed & bank_hit[8*element +: 8])
                           & (leader[element] | |(leader & same_location[element]));
      end
    end
  end

  assign waiting = gather_head_slot ? g_entry[1].waiting : g_entry[0].waiting;
  assign allowed = gather_head_slot ? g_entry[1].allowed : g_entry[0].allowed;
  assign bank_hit = gather_head_slot ? g_entry[1].bank_hit : g_entry[0].bank_hit;
  assign leader = gather_head_slot ? g_entry[1].leader : g_entry[0].leader;
  assign candidate = gather_head_slot ? g_entry[1].candidate : g_entry[0].candidate;

  // Address each bank with its leader's set
  always_comb begin
    bank_set = '0;
    for (int element = 0; element < 8; element++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (leader[element] & bank_hit[8*element+bank]) begin
          bank_set[8*bank +: 8] = gather_set[8*element +: 8];
        end
      end
    end
  end

  // Apply the slot limit
  if (GATHER_SLOTS >= 8) begin : g_all_slots
    assign limited = '0;
    assign next_slot_valid = candidate;
    assign next_slot_bank = gather_bank;
    assign next_slot_word = gather_word;

    for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_slot
      assign next_slot_element[3*slot +: 3] = 3'(slot);
    end
  end else begin : g_few_slots
    logic [GATHER_SLOTS:0] low_ahead [5];
    logic [GATHER_SLOTS:0] high_ahead [5];
    logic [GATHER_SLOTS:0] ahead [9];
    logic [7:0]            pick [GATHER_SLOTS];

    // Count candidates below each element, as thermometers that saturate at the slot limit
    // Bit k of a count is set when there are at least k candidates. The two halves of the gather are
    // counted apart and then added, which keeps the count shallow.
    always_comb begin
      low_ahead[0] = (GATHER_SLOTS+1)'(1);
      high_ahead[0] = (GATHER_SLOTS+1)'(1);
      for (int element = 0; element < 4; element++) begin
        low_ahead[element+1] = low_ahead[element] | ({low_ahead[element][GATHER_SLOTS-1:0], 1'b1} & {(GATHER_SLOTS+1){candidate[element]}});
        high_ahead[element+1] = high_ahead[element] | ({high_ahead[element][GATHER_SLOTS-1:0], 1'b1} & {(GATHER_SLOTS+1){candidate[4+element]}});
      end
    end

    always_comb begin
      for (int element = 0; element < 5; element++) begin
        ahead[element] = low_ahead[element];
      end
      for (int element = 5; element < 9; element++) begin
        ahead[element] = '0;
        for (int total = 0; total <= GATHER_SLOTS; total++) begin
          for (int low = 0; low <= total; low++) begin
            ahead[element][total] = ahead[element][total] | (low_ahead[4][low] & high_ahead[element-4][total-low]);
          end
        end
      end
    end

    // Hold back elements with a full set of candidates below them
    always_comb begin
      for (int element = 0; element < 8; element++) begin
        limited[element] = ahead[element][GATHER_SLOTS];
      end
    end

    // Pack served elements into slots
    always_comb begin
      next_slot_element = '0;
      next_slot_bank = '0;
      next_slot_word = '0;
      for (int slot = 0; slot < GATHER_SLOTS; slot++) begin
        next_slot_valid[slot] = ahead[8][slot+1];
        for (int element = 0; element < 8; element++) begin
          pick[slot][element] = candidate[element] & ahead[element][slot] & ~ahead[element][slot+1];
          if (pick[slot][element]) begin
            next_slot_element[3*slot +: 3] = 3'(element);
            next_slot_bank[3*slot +: 3] = gather_bank[3*element +: 3];
            next_slot_word[2*slot +: 2] = gather_word[2*element +: 2];
          end
        end
      end
    end
  end

  assign served = candidate & ~limited;

  // Read only banks whose leader is served
  // A leader is a candidate exactly when its bank is allowed, so the candidate term is left out here.
  always_comb begin
    read_banks = '0;
    for (int element = 0; element < 8; element++) begin
      if (leader[element] & ~limited[element]) begin
        read_banks = read_banks | bank_hit[8*element +: 8];
      end
    end
  end

  assign gather_grant = allowed & read_banks;

  // Count the pass
  // Every read serves its bank's leader, so the merges are the served elements that lead no bank.
  assign last = ~|(waiting & ~served);
  assign merge_count = count_ones(served & ~leader);
  assign conflict_count = count_ones(waiting & ~candidate);

  // Release performed heads
  assign gather_served = served & {8{head_valid[GATHER]}};
  assign pop[DRAIN] = |drain_grant;
  assign pop[EVICT] = evict_go;
  assign pop[FILL] = |fill_grant;
  assign pop[LOAD] = |load_grant;
  assign pop[GATHER] = head_valid[GATHER] & last;

  // Register pass control
  vxu_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (head_valid[GATHER] | pass_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n_q) begin
      pass_valid <= 1'b0;
      slot_valid <= '0;
      started <= 1'b0;
      count_valid <= 1'b0;
      conflict_add <= '0;
      merge_add <= '0;
    end else begin
      pass_valid <= head_valid[GATHER];
      slot_valid <= next_slot_valid & {GATHER_SLOTS{head_valid[GATHER]}};
      started <= head_valid[GATHER] & ~last;
      count_valid <= head_valid[GATHER];
      conflict_add <= head_valid[GATHER] ? conflict_count : '0;
      merge_add <= head_valid[GATHER] ? merge_count : '0;
    end
  end

  // Register pass fields
  vxu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (head_valid[GATHER]),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    pass_first <= ~started;
    pass_last <= last;
    pass_tag <= gather_tag;
    pass_elem_valid <= gather_elem_valid;
    slot_element <= next_slot_element;
    slot_bank <= next_slot_bank;
    slot_word <= next_slot_word;
  end

  // Register return selects
  vxu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (head_valid[LOAD] | head_valid[EVICT] | |load_return | |evict_return | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n_q) begin
      load_return <= '0;
      evict_return <= '0;
    end else begin
      load_return <= load_grant;
      evict_return <= {evict_go & evict_bank[4], evict_go & evict_bank[0]};
    end
  end

endmodule
