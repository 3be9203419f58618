// Array scheduler and gather passes

module vxu_gather_arb #(
  parameter int GATHER_SLOTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n_q,
  input  logic                      scan_en,

  // Buffer heads
  input  logic [4:0]                head_valid,
  input  logic [39:0]               head_blocked,
  input  logic [7:0]                drain_bank,
  input  logic [7:0]                evict_bank,
  input  logic [7:0]                fill_bank,
  input  logic [7:0]                load_bank,
  input  logic [7:0]                gather_tag,
  input  logic [7:0]                gather_elem_valid,
  input  logic [7:0]                gather_waiting,
  input  logic [23:0]               gather_bank,
  input  logic [63:0]               gather_set,
  input  logic [15:0]               gather_word,

  // Buffer updates
  output logic [4:0]                pop,
  output logic [7:0]                gather_served,

  // Bank grants
  output logic [7:0]                drain_grant,
  output logic [7:0]                evict_grant,
  output logic [7:0]                fill_grant,
  output logic [7:0]                load_grant,
  output logic [7:0]                gather_grant,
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
  logic [7:0]                gather_blocked;
  logic                      evict_go;

  logic [7:0]                element_bank [8];
  logic [7:0]                gather_needed;
  logic [7:0]                allowed;
  logic [7:0]                same_bank [8];
  logic [7:0]                same_location [8];
  logic [7:0]                leader;
  logic [7:0]                candidate;
  logic [7:0]                served;
  logic [7:0]                conflicted;
  logic                      last;
  logic [3:0]                served_count;
  logic [3:0]                read_count;
  logic [3:0]                conflict_count;

  logic [GATHER_SLOTS-1:0]   next_slot_valid;
  logic [3*GATHER_SLOTS-1:0] next_slot_element;
  logic [3*GATHER_SLOTS-1:0] next_slot_bank;
  logic [2*GATHER_SLOTS-1:0] next_slot_word;

  logic                      started;
  logic                      pass_clk;
  logic                      record_clk;
  logic                      return_clk;

  assign drain_blocked = head_blocked[8*DRAIN +: 8];
  assign evict_blocked = head_blocked[8*EVICT +: 8];
  assign fill_blocked = head_blocked[8*FILL +: 8];
  assign load_blocked = head_blocked[8*LOAD +: 8];
  assign gather_blocked = head_blocked[8*GATHER +: 8];

  // Grant single-bank requests
  assign drain_grant = {8{head_valid[DRAIN]}} & drain_bank & ~drain_blocked;
  assign fill_grant = {8{head_valid[FILL]}} & fill_bank & ~fill_blocked;
  assign load_grant = {8{head_valid[LOAD]}} & load_bank & ~load_blocked;

  // Grant an eviction only with its whole way
  assign evict_go = head_valid[EVICT] & ~|(evict_bank & evict_blocked);
  assign evict_grant = {8{evict_go}} & evict_bank;

  // Decode element banks
  always_comb begin
    gather_needed = '0;
    for (int element = 0; element < 8; element++) begin
      element_bank[element] = 8'b1 << gather_bank[3*element +: 3];
      if (gather_waiting[element]) begin
        gather_needed = gather_needed | element_bank[element];
      end
    end
  end

  assign allowed = {8{head_valid[GATHER]}} & ~gather_blocked;

  // Compare element locations pairwise
  always_comb begin
    for (int element = 0; element < 8; element++) begin
      for (int other = 0; other < 8; other++) begin
        same_bank[element][other] = (gather_bank[3*element +: 3] == gather_bank[3*other +: 3]);
        same_location[element][other] = same_bank[element][other] & (gather_set[8*element +: 8] == gather_set[8*other +: 8]);
      end
    end
  end

  // Find the lowest waiting element on each bank
  always_comb begin
    for (int element = 0; element < 8; element++) begin
      leader[element] = gather_waiting[element];
      for (int other = 0; other < 8; other++) begin
        if ((other < element) & gather_waiting[other] & same_bank[element][other]) begin
          leader[element] = 1'b0;
        end
      end
    end
  end

  // Merge elements that share the set of their bank's leader
  always_comb begin
    for (int element = 0; element < 8; element++) begin
      candidate[element] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if ((other <= element) & leader[other] & same_location[element][other]) begin
          candidate[element] = gather_waiting[element] & |(allowed & element_bank[element]);
        end
      end
    end
  end

  // Address each bank with its leader's set
  always_comb begin
    bank_set = '0;
    for (int element = 0; element < 8; element++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (leader[element] & element_bank[element][bank]) begin
          bank_set[8*bank +: 8] = gather_set[8*element +: 8];
        end
      end
    end
  end

  // Apply the slot limit
  if (GATHER_SLOTS >= 8) begin : g_all_slots
    assign served = candidate;
    assign gather_grant = allowed & gather_needed;
    assign next_slot_valid = served;
    assign next_slot_bank = gather_bank;
    assign next_slot_word = gather_word;

    for (genvar slot = 0; slot < GATHER_SLOTS; slot++) begin : g_slot
      assign next_slot_element[3*slot +: 3] = 3'(slot);
    end
  end else begin : g_few_slots
    logic [3:0] rank [8];
    logic [7:0] read_banks;

    // Rank candidates, lowest-numbered first
    always_comb begin
      for (int element = 0; element < 8; element++) begin
        rank[element] = '0;
        for (int other = 0; other < 8; other++) begin
          if (other < element) begin
            rank[element] = rank[element] + {3'b000, candidate[other]};
          end
        end
        served[element] = candidate[element] & (rank[element] < 4'(GATHER_SLOTS));
      end
    end

    // Read only banks whose leader gets a slot
    always_comb begin
      read_banks = '0;
      for (int element = 0; element < 8; element++) begin
        if (leader[element] & served[element]) begin
          read_banks = read_banks | element_bank[element];
        end
      end
    end

    assign gather_grant = allowed & read_banks;

    // Pack served elements into slots
    always_comb begin
      next_slot_valid = '0;
      next_slot_element = '0;
      next_slot_bank = '0;
      next_slot_word = '0;
      for (int element = 0; element < 8; element++) begin
        for (int slot = 0; slot < GATHER_SLOTS; slot++) begin
          if (served[element] & (rank[element] == 4'(slot))) begin
            next_slot_valid[slot] = 1'b1;
            next_slot_element[3*slot +: 3] = 3'(element);
            next_slot_bank[3*slot +: 3] = gather_bank[3*element +: 3];
            next_slot_word[2*slot +: 2] = gather_word[2*element +: 2];
          end
        end
      end
    end
  end

  // Count the pass
  assign conflicted = gather_waiting & ~candidate;
  assign last = ~|(gather_waiting & ~served);

  always_comb begin
    served_count = '0;
    read_count = '0;
    conflict_count = '0;
    for (int index = 0; index < 8; index++) begin
      served_count = served_count + {3'b000, served[index]};
      read_count = read_count + {3'b000, gather_grant[index]};
      conflict_count = conflict_count + {3'b000, conflicted[index]};
    end
  end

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
      merge_add <= head_valid[GATHER] ? served_count - read_count : '0;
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
