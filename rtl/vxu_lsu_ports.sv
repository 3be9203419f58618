// LSU request buffers and returns

module vxu_lsu_ports #(
  parameter int GATHER_SLOTS = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_q,
  input  logic           scan_en,

  // Gather port
  input  logic           lsu_gth_valid,
  output logic           lsu_gth_ready,
  input  logic [7:0]     lsu_gth_tag,
  input  logic [7:0]     lsu_gth_elem_valid,
  input  logic [7:0]     lsu_gth_way,
  input  logic [63:0]    lsu_gth_set,
  input  logic [15:0]    lsu_gth_sub,
  input  logic [15:0]    lsu_gth_word,

  // Fill port
  input  logic           lsu_fill_valid,
  output logic           lsu_fill_ready,
  input  logic           lsu_fill_way,
  input  logic [7:0]     lsu_fill_set,
  input  logic [1:0]     lsu_fill_sub,
  input  logic [127:0]   lsu_fill_data,

  // Drain port
  input  logic           lsu_drn_valid,
  output logic           lsu_drn_ready,
  input  logic           lsu_drn_way,
  input  logic [7:0]     lsu_drn_set,
  input  logic [1:0]     lsu_drn_sub,
  input  logic [127:0]   lsu_drn_data,

  // Load port
  input  logic           lsu_ld_valid,
  output logic           lsu_ld_ready,
  input  logic           lsu_ld_way,
  input  logic [7:0]     lsu_ld_set,
  input  logic [1:0]     lsu_ld_sub,
  output logic           lsu_ld_rvalid,
  output logic [127:0]   lsu_ld_rdata,

  // Eviction port
  input  logic           lsu_ev_valid,
  output logic           lsu_ev_ready,
  input  logic           lsu_ev_way,
  input  logic [7:0]     lsu_ev_set,
  output logic           lsu_ev_rvalid,
  output logic [511:0]   lsu_ev_rdata,

  // Gather results leaving the block
  input  logic           gwb_valid,
  input  logic           gwb_ready,

  // Scheduler
  input  logic [4:0]     pop,
  input  logic [7:0]     gather_served,
  output logic [4:0]     head_valid,
  output logic [31:0]    head_blocked,
  output logic [7:0]     drain_set,
  output logic [7:0]     drain_bank,
  output logic [127:0]   drain_data,
  output logic [7:0]     evict_set,
  output logic [7:0]     evict_bank,
  output logic [7:0]     fill_set,
  output logic [7:0]     fill_bank,
  output logic [127:0]   fill_data,
  output logic [7:0]     load_set,
  output logic [7:0]     load_bank,
  output logic [7:0]     gather_tag,
  output logic [7:0]     gather_elem_valid,
  output logic [23:0]    gather_bank,
  output logic [63:0]    gather_set,
  output logic [15:0]    gather_word,
  output logic           drain_first,
  output logic           gather_head_slot,
  output logic [15:0]    gather_entry_requested,
  output logic [15:0]    gather_entry_served,
  output logic [15:0]    gather_entry_blocked,
  output logic [47:0]    gather_entry_bank,
  output logic [127:0]   gather_entry_set,

  // Returns
  input  logic [7:0]     load_return,
  input  logic [1:0]     evict_return,
  input  logic [1023:0]  bank_rdata
);

  localparam int DRAIN = 0;
  localparam int EVICT = 1;
  localparam int FILL = 2;
  localparam int LOAD = 3;
  localparam int GATHER = 4;

  localparam int LINE_WIDTH = 139;
  localparam int LOAD_WIDTH = 11;
  localparam int EVICT_WIDTH = 9;
  localparam int GATHER_WIDTH = 120;
  localparam int GATHER_KEY_WIDTH = 96;

  logic [1:0]                drain_entry_valid;
  logic [1:0]                evict_entry_valid;
  logic [1:0]                fill_entry_valid;
  logic [1:0]                load_entry_valid;
  logic [1:0]                gather_entry_valid;
  logic [1:0]                drain_alloc;
  logic [1:0]                evict_alloc;
  logic [1:0]                fill_alloc;
  logic [1:0]                load_alloc;
  logic [1:0]                gather_alloc;
  logic [5:0]                drain_keys;
  logic [1:0]                evict_keys;
  logic [5:0]                fill_keys;
  logic [5:0]                load_keys;
  logic [2*GATHER_KEY_WIDTH-1:0] gather_keys;
  logic [LINE_WIDTH-1:0]     drain_head;
  logic [EVICT_WIDTH-1:0]    evict_head;
  logic [LINE_WIDTH-1:0]     fill_head;
  logic [LOAD_WIDTH-1:0]     load_head;
  logic [GATHER_WIDTH-1:0]   gather_head;
  logic [4:0]                head_slot;

  logic                      gather_accept;
  logic                      gather_done;
  logic [6:0]                outstanding;
  logic [6:0]                outstanding_next;
  logic                      gather_allow_idle;
  logic                      gather_allow_accept;
  logic                      wide_gather;

  logic                      served_clk;

  logic [9:0]                entry_valid;
  logic [9:0]                alloc;
  logic [7:0]                entry_mask [10];
  logic [99:0]               older;
  logic [7:0]                entry_blocked [10];
  logic                      any_alloc;
  logic                      age_clk;

  logic [7:0]                load_select;
  logic [1:0]                evict_select;
  logic [127:0]              load_word;
  logic                      select_clk;
  logic                      load_data_clk;
  logic                      evict_data_clk;

  // Request buffers
  vxu_req_buffer #(.WIDTH(LINE_WIDTH), .KEY_WIDTH(3)) u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lsu_drn_valid),
    .in_ready     (lsu_drn_ready),
    .in_data      ({lsu_drn_way, lsu_drn_sub, lsu_drn_set, lsu_drn_data}),
    .allow_idle   (1'b1),
    .allow_accept (1'b1),
    .pop          (pop[DRAIN]),
    .alloc        (drain_alloc),
    .entry_valid  (drain_entry_valid),
    .entry_key    (drain_keys),
    .head_slot    (head_slot[DRAIN]),
    .head_data    (drain_head)
  );

  vxu_req_buffer #(.WIDTH(EVICT_WIDTH), .KEY_WIDTH(1)) u_evict (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lsu_ev_valid),
    .in_ready     (lsu_ev_ready),
    .in_data      ({lsu_ev_way, lsu_ev_set}),
    .allow_idle   (1'b1),
    .allow_accept (1'b1),
    .pop          (pop[EVICT]),
    .alloc        (evict_alloc),
    .entry_valid  (evict_entry_valid),
    .entry_key    (evict_keys),
    .head_slot    (head_slot[EVICT]),
    .head_data    (evict_head)
  );

  vxu_req_buffer #(.WIDTH(LINE_WIDTH), .KEY_WIDTH(3)) u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lsu_fill_valid),
    .in_ready     (lsu_fill_ready),
    .in_data      ({lsu_fill_way, lsu_fill_sub, lsu_fill_set, lsu_fill_data}),
    .allow_idle   (1'b1),
    .allow_accept (1'b1),
    .pop          (pop[FILL]),
    .alloc        (fill_alloc),
    .entry_valid  (fill_entry_valid),
    .entry_key    (fill_keys),
    .head_slot    (head_slot[FILL]),
    .head_data    (fill_head)
  );

  vxu_req_buffer #(.WIDTH(LOAD_WIDTH), .KEY_WIDTH(3)) u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lsu_ld_valid),
    .in_ready     (lsu_ld_ready),
    .in_data      ({lsu_ld_way, lsu_ld_sub, lsu_ld_set}),
    .allow_idle   (1'b1),
    .allow_accept (1'b1),
    .pop          (pop[LOAD]),
    .alloc        (load_alloc),
    .entry_valid  (load_entry_valid),
    .entry_key    (load_keys),
    .head_slot    (head_slot[LOAD]),
    .head_data    (load_head)
  );

  vxu_req_buffer #(.WIDTH(GATHER_WIDTH), .KEY_WIDTH(GATHER_KEY_WIDTH)) u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .in_valid     (lsu_gth_valid),
    .in_ready     (lsu_gth_ready),
    .in_data      ({lsu_gth_elem_valid, lsu_gth_way, lsu_gth_sub, lsu_gth_set, lsu_gth_tag, lsu_gth_word}),
    .allow_idle   (gather_allow_idle),
    .allow_accept (gather_allow_accept),
    .pop          (pop[GATHER]),
    .alloc        (gather_alloc),
    .entry_valid  (gather_entry_valid),
    .entry_key    (gather_keys),
    .head_slot    (head_slot[GATHER]),
    .head_data    (gather_head)
  );

  // Count gathers outstanding
  // Both handshakes arrive late, from opposite edges of the block. The count is a thermometer (bit k set
  // while more than k gathers are outstanding), so each bit only picks a neighbour and the handshakes
  // reach the flops through one mux.
  assign gather_accept = lsu_gth_valid & lsu_gth_ready;
  assign gather_done = gwb_valid & gwb_ready;

  always_comb begin
    case ({gather_accept, gather_done})
      2'b10: outstanding_next = {outstanding[5:0], 1'b1};
      2'b01: outstanding_next = {1'b0, outstanding[6:1]};
      default: outstanding_next = outstanding;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Hold off a gather behind one that needs two passes
  // The request arrives late in the cycle, so each half of the element mask is counted as a thermometer
  // (bit k set for at least k elements) and the halves are combined in one AND-OR.
  if (GATHER_SLOTS < 8) begin : g_wide
    logic [4:0] low_count;
    logic [4:0] high_count;

    always_comb begin
      low_count = 5'b00001;
      high_count = 5'b00001;
      for (int element = 0; element < 4; element++) begin
        low_count = low_count | ({low_count[3:0], 1'b1} & {5{lsu_gth_elem_valid[element]}});
        high_count = high_count | ({high_count[3:0], 1'b1} & {5{lsu_gth_elem_valid[4+element]}});
      end
    end

    always_comb begin
      wide_gather = 1'b0;
      for (int low = 1; low < 5; low++) begin
        if (GATHER_SLOTS + 1 - low < 5) begin
          wide_gather = wide_gather | (low_count[low] & high_count[GATHER_SLOTS+1-low]);
        end
      end
    end
  end else begin : g_narrow
    assign wide_gather = 1'b0;
  end

  // Allow a gather while fewer than 7 are outstanding
  // A result leaving frees a place whatever the count, because it was counted when accepted.
  assign gather_allow_idle = gather_done | ~outstanding[6];
  assign gather_allow_accept = (gather_done | ~outstanding[5] | outstanding[6]) & ~wide_gather;

  // Collect entries in acceptance order of one edge
  assign entry_valid = {gather_entry_valid, load_entry_valid, fill_entry_valid, evict_entry_valid, drain_entry_valid};
  assign alloc = {gather_alloc, load_alloc, fill_alloc, evict_alloc, drain_alloc};

  // Decode line request banks
  for (genvar slot = 0; slot < 2; slot++) begin : g_mask
    logic [2:0] drain_location;
    logic       evict_way;
    logic [2:0] fill_location;
    logic [2:0] load_location;

    assign drain_location = drain_keys[3*slot +: 3];
    assign evict_way = evict_keys[slot];
    assign fill_location = fill_keys[3*slot +: 3];
    assign load_location = load_keys[3*slot +: 3];

    assign entry_mask[2*DRAIN+slot] = 8'b1 << drain_location;
    assign entry_mask[2*EVICT+slot] = evict_way ? 8'hf0 : 8'h0f;
    assign entry_mask[2*FILL+slot] = 8'b1 << fill_location;
    assign entry_mask[2*LOAD+slot] = 8'b1 << load_location;
  end

  // Decode gather entries
  vxu_clock_gate u_served_gate (
    .clk         (clk),
    .enable      (head_valid[GATHER] | |gather_entry_served | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (served_clk)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_gather_entry
    logic [GATHER_KEY_WIDTH-1:0] key;
    logic [7:0]                  requested;
    logic [7:0]                  way;
    logic [15:0]                 sub;
    logic [23:0]                 bank;
    logic [7:0]                  served;
    logic [7:0]                  waiting;
    logic [7:0]                  mask;

    assign key = gather_keys[GATHER_KEY_WIDTH*slot +: GATHER_KEY_WIDTH];
    assign requested = key[95:88];
    assign way = key[87:80];
    assign sub = key[79:64];

    for (genvar element = 0; element < 8; element++) begin : g_element
      assign bank[3*element +: 3] = {way[element], sub[2*element +: 2]};
    end

    // Track elements served by earlier passes
    // Each entry keeps its own bits, so that no head select stands in front of the pass logic. The bits
    // clear at the edge after the entry leaves, which keeps the pop out of their update. The entry
    // cannot be refilled at the edge that pops it, because the other slot is then the one written.
    always_ff @(posedge served_clk) begin
      if (!rst_n_q) begin
        served <= '0;
      end else if (!gather_entry_valid[slot]) begin
        served <= '0;
      end else if (head_slot[GATHER] == 1'(slot)) begin
        served <= served | gather_served;
      end
    end

    assign waiting = requested & ~served;

    always_comb begin
      mask = '0;
      for (int element = 0; element < 8; element++) begin
        if (waiting[element]) begin
          mask[bank[3*element +: 3]] = 1'b1;
        end
      end
    end

    assign entry_mask[2*GATHER+slot] = mask;
    assign gather_entry_requested[8*slot +: 8] = requested;
    assign gather_entry_served[8*slot +: 8] = served;
    assign gather_entry_bank[24*slot +: 24] = bank;
    assign gather_entry_set[64*slot +: 64] = key[63:0];
  end

  // Age relation between entries of different ports
  // A pair holds one bit, set when the higher-numbered entry is the older one. Both entries rewrite it
  // when they are allocated, and at one edge the lower-numbered port is the older.
  assign any_alloc = |alloc;

  vxu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (any_alloc | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  for (genvar low = 0; low < 10; low++) begin : g_age_row
    for (genvar high = 0; high < 10; high++) begin : g_age_column
      if (low / 2 == high / 2) begin : g_same_port
        assign older[10*low+high] = 1'b0;
      end else if (low < high) begin : g_pair
        logic high_older;

        always_ff @(posedge age_clk) begin
          if (!rst_n_q) begin
            high_older <= 1'b0;
          end else if (alloc[low] | alloc[high]) begin
            high_older <= alloc[low] & ~alloc[high] & entry_valid[high];
          end
        end

        assign older[10*low+high] = high_older;
      end else begin : g_mirror
        assign older[10*low+high] = ~g_age_row[high].g_age_column[low].g_pair.high_older;
      end
    end
  end

  // Find banks held by older entries
  always_comb begin
    for (int entry = 0; entry < 10; entry++) begin
      entry_blocked[entry] = '0;
      for (int other = 0; other < 10; other++) begin
        if (older[10*entry+other] & entry_valid[other]) begin
          entry_blocked[entry] = entry_blocked[entry] | entry_mask[other];
        end
      end
    end
  end

  // Present each buffer's oldest entry
  // The oldest entry is valid whenever any entry is, so the head select stays out of the valid.
  for (genvar port = 0; port < 5; port++) begin : g_head
    assign head_valid[port] = |entry_valid[2*port +: 2];
  end

  for (genvar port = 0; port < GATHER; port++) begin : g_line_head
    assign head_blocked[8*port +: 8] = head_slot[port] ? entry_blocked[2*port+1] : entry_blocked[2*port];
  end

  // The scheduler selects the head gather itself, after its per-entry work
  assign gather_head_slot = head_slot[GATHER];
  assign gather_entry_blocked = {entry_blocked[2*GATHER+1], entry_blocked[2*GATHER]};

  // Head fields
  assign drain_set = drain_head[135:128];
  assign drain_bank = 8'b1 << drain_head[138:136];
  assign drain_data = drain_head[127:0];
  assign evict_set = evict_head[7:0];
  assign evict_bank = evict_head[8] ? 8'hf0 : 8'h0f;
  assign fill_set = fill_head[135:128];
  assign fill_bank = 8'b1 << fill_head[138:136];
  assign fill_data = fill_head[127:0];
  assign load_set = load_head[7:0];
  assign load_bank = 8'b1 << load_head[10:8];
  assign gather_elem_valid = gather_head[119:112];
  assign gather_set = gather_head[87:24];
  assign gather_tag = gather_head[23:16];
  assign gather_word = gather_head[15:0];

  for (genvar element = 0; element < 8; element++) begin : g_gather_bank
    assign gather_bank[3*element +: 3] = {gather_head[104+element], gather_head[88+2*element +: 2]};
  end

  // Order the drain and fill heads for the write data select
  assign drain_first = older[10*(2*FILL+head_slot[FILL])+2*DRAIN+head_slot[DRAIN]];


  // Delay return selects
  vxu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|load_return | |evict_return | |load_select | |evict_select | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n_q) begin
      load_select <= '0;
      evict_select <= '0;
    end else begin
      load_select <= load_return;
      evict_select <= evict_return;
    end
  end

  // Register load data at the pins
  vxu_clock_gate u_load_data_gate (
    .clk         (clk),
    .enable      (|load_select),
    .test_enable (scan_en),
    .gated_clk   (load_data_clk)
  );

  always_comb begin
    load_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      load_word = load_word | ({128{load_select[bank]}} & bank_rdata[128*bank +: 128]);
    end
  end

  always_ff @(posedge load_data_clk) begin
    lsu_ld_rdata <= load_word;
  end

  // Register eviction data at the pins
  vxu_clock_gate u_evict_data_gate (
    .clk         (clk),
    .enable      (|evict_select),
    .test_enable (scan_en),
    .gated_clk   (evict_data_clk)
  );

  always_ff @(posedge evict_data_clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      lsu_ev_rdata[128*sub +: 128] <= ({128{evict_select[0]}} & bank_rdata[128*sub +: 128]) | ({128{evict_select[1]}} & bank_rdata[128*(4+sub) +: 128]);
    end
  end

  // Return valids
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_q) begin
      lsu_ld_rvalid <= 1'b0;
      lsu_ev_rvalid <= 1'b0;
    end else begin
      lsu_ld_rvalid <= |load_select;
      lsu_ev_rvalid <= |evict_select;
    end
  end

endmodule
