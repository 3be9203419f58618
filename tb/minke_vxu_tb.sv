// Minke-VXU top-level testbench

module minke_vxu_tb;

  import vxu_ref_pkg::*;

  // Clocks, resets and scan
  logic         clk;
  logic         rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  // Issue and result ports
  logic         iss_valid;
  logic         iss_ready;
  logic [4:0]   iss_op;
  logic [1:0]   iss_esize;
  logic         iss_signed;
  logic [7:0]   iss_tag;
  logic [255:0] iss_src_a;
  logic [255:0] iss_src_b;
  logic [31:0]  iss_mask;
  logic [5:0]   iss_vl;
  logic         wb_valid;
  logic         wb_ready;
  logic [7:0]   wb_tag;
  logic [255:0] wb_data;
  logic [31:0]  wb_be;
  logic [31:0]  wb_pred;
  logic         wb_pred_we;

  // Gather ports
  logic         lsu_gth_valid;
  logic         lsu_gth_ready;
  logic [7:0]   lsu_gth_tag;
  logic [7:0]   lsu_gth_elem_valid;
  logic [7:0]   lsu_gth_way;
  logic [63:0]  lsu_gth_set;
  logic [15:0]  lsu_gth_sub;
  logic [15:0]  lsu_gth_word;
  logic         gwb_valid;
  logic         gwb_ready;
  logic [7:0]   gwb_tag;
  logic [255:0] gwb_data;
  logic [31:0]  gwb_be;

  // Line ports
  logic         lsu_fill_valid;
  logic         lsu_fill_ready;
  logic         lsu_fill_way;
  logic [7:0]   lsu_fill_set;
  logic [1:0]   lsu_fill_sub;
  logic [127:0] lsu_fill_data;
  logic         lsu_drn_valid;
  logic         lsu_drn_ready;
  logic         lsu_drn_way;
  logic [7:0]   lsu_drn_set;
  logic [1:0]   lsu_drn_sub;
  logic [127:0] lsu_drn_data;
  logic         lsu_ld_valid;
  logic         lsu_ld_ready;
  logic         lsu_ld_way;
  logic [7:0]   lsu_ld_set;
  logic [1:0]   lsu_ld_sub;
  logic         lsu_ld_rvalid;
  logic [127:0] lsu_ld_rdata;
  logic         lsu_ev_valid;
  logic         lsu_ev_ready;
  logic         lsu_ev_way;
  logic [7:0]   lsu_ev_set;
  logic         lsu_ev_rvalid;
  logic [511:0] lsu_ev_rdata;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Input pins
  // Test code runs partly inside class methods, and Verilator does not always wake the design's
  // logic for writes made there. The pins are therefore copied from module code every 50 ps.
  logic         pin_rst_n;
  logic         pin_apb_presetn;
  logic         pin_scan_en;
  logic [16:0]  pin_scan_in;
  logic         pin_iss_valid;
  logic [4:0]  pin_iss_op;
  logic [1:0]  pin_iss_esize;
  logic         pin_iss_signed;
  logic [7:0]  pin_iss_tag;
  logic [255:0]  pin_iss_src_a;
  logic [255:0]  pin_iss_src_b;
  logic [31:0]  pin_iss_mask;
  logic [5:0]  pin_iss_vl;
  logic         pin_wb_ready;
  logic         pin_lsu_gth_valid;
  logic [7:0]  pin_lsu_gth_tag;
  logic [7:0]  pin_lsu_gth_elem_valid;
  logic [7:0]  pin_lsu_gth_way;
  logic [63:0]  pin_lsu_gth_set;
  logic [15:0]  pin_lsu_gth_sub;
  logic [15:0]  pin_lsu_gth_word;
  logic         pin_gwb_ready;
  logic         pin_lsu_fill_valid;
  logic         pin_lsu_fill_way;
  logic [7:0]  pin_lsu_fill_set;
  logic [1:0]  pin_lsu_fill_sub;
  logic [127:0]  pin_lsu_fill_data;
  logic         pin_lsu_drn_valid;
  logic         pin_lsu_drn_way;
  logic [7:0]  pin_lsu_drn_set;
  logic [1:0]  pin_lsu_drn_sub;
  logic [127:0]  pin_lsu_drn_data;
  logic         pin_lsu_ld_valid;
  logic         pin_lsu_ld_way;
  logic [7:0]  pin_lsu_ld_set;
  logic [1:0]  pin_lsu_ld_sub;
  logic         pin_lsu_ev_valid;
  logic         pin_lsu_ev_way;
  logic [7:0]  pin_lsu_ev_set;
  logic         pin_apb_psel;
  logic         pin_apb_penable;
  logic         pin_apb_pwrite;
  logic [11:0]  pin_apb_paddr;
  logic [31:0]  pin_apb_pwdata;

  initial begin
    forever begin
      pin_rst_n = rst_n;
      pin_apb_presetn = apb_presetn;
      pin_scan_en = scan_en;
      pin_scan_in = scan_in;
      pin_iss_valid = iss_valid;
      pin_iss_op = iss_op;
      pin_iss_esize = iss_esize;
      pin_iss_signed = iss_signed;
      pin_iss_tag = iss_tag;
      pin_iss_src_a = iss_src_a;
      pin_iss_src_b = iss_src_b;
      pin_iss_mask = iss_mask;
      pin_iss_vl = iss_vl;
      pin_wb_ready = wb_ready;
      pin_lsu_gth_valid = lsu_gth_valid;
      pin_lsu_gth_tag = lsu_gth_tag;
      pin_lsu_gth_elem_valid = lsu_gth_elem_valid;
      pin_lsu_gth_way = lsu_gth_way;
      pin_lsu_gth_set = lsu_gth_set;
      pin_lsu_gth_sub = lsu_gth_sub;
      pin_lsu_gth_word = lsu_gth_word;
      pin_gwb_ready = gwb_ready;
      pin_lsu_fill_valid = lsu_fill_valid;
      pin_lsu_fill_way = lsu_fill_way;
      pin_lsu_fill_set = lsu_fill_set;
      pin_lsu_fill_sub = lsu_fill_sub;
      pin_lsu_fill_data = lsu_fill_data;
      pin_lsu_drn_valid = lsu_drn_valid;
      pin_lsu_drn_way = lsu_drn_way;
      pin_lsu_drn_set = lsu_drn_set;
      pin_lsu_drn_sub = lsu_drn_sub;
      pin_lsu_drn_data = lsu_drn_data;
      pin_lsu_ld_valid = lsu_ld_valid;
      pin_lsu_ld_way = lsu_ld_way;
      pin_lsu_ld_set = lsu_ld_set;
      pin_lsu_ld_sub = lsu_ld_sub;
      pin_lsu_ev_valid = lsu_ev_valid;
      pin_lsu_ev_way = lsu_ev_way;
      pin_lsu_ev_set = lsu_ev_set;
      pin_apb_psel = apb_psel;
      pin_apb_penable = apb_penable;
      pin_apb_pwrite = apb_pwrite;
      pin_apb_paddr = apb_paddr;
      pin_apb_pwdata = apb_pwdata;
      #0.05;
    end
  end

  minke_vxu dut (
    .clk                (clk),
    .rst_n              (pin_rst_n),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (pin_apb_presetn),
    .scan_en            (pin_scan_en),
    .scan_in            (pin_scan_in),
    .scan_out           (scan_out),
    .iss_valid          (pin_iss_valid),
    .iss_ready          (iss_ready),
    .iss_op             (pin_iss_op),
    .iss_esize          (pin_iss_esize),
    .iss_signed         (pin_iss_signed),
    .iss_tag            (pin_iss_tag),
    .iss_src_a          (pin_iss_src_a),
    .iss_src_b          (pin_iss_src_b),
    .iss_mask           (pin_iss_mask),
    .iss_vl             (pin_iss_vl),
    .wb_valid           (wb_valid),
    .wb_ready           (pin_wb_ready),
    .wb_tag             (wb_tag),
    .wb_data            (wb_data),
    .wb_be              (wb_be),
    .wb_pred            (wb_pred),
    .wb_pred_we         (wb_pred_we),
    .lsu_gth_valid      (pin_lsu_gth_valid),
    .lsu_gth_ready      (lsu_gth_ready),
    .lsu_gth_tag        (pin_lsu_gth_tag),
    .lsu_gth_elem_valid (pin_lsu_gth_elem_valid),
    .lsu_gth_way        (pin_lsu_gth_way),
    .lsu_gth_set        (pin_lsu_gth_set),
    .lsu_gth_sub        (pin_lsu_gth_sub),
    .lsu_gth_word       (pin_lsu_gth_word),
    .gwb_valid          (gwb_valid),
    .gwb_ready          (pin_gwb_ready),
    .gwb_tag            (gwb_tag),
    .gwb_data           (gwb_data),
    .gwb_be             (gwb_be),
    .lsu_fill_valid     (pin_lsu_fill_valid),
    .lsu_fill_ready     (lsu_fill_ready),
    .lsu_fill_way       (pin_lsu_fill_way),
    .lsu_fill_set       (pin_lsu_fill_set),
    .lsu_fill_sub       (pin_lsu_fill_sub),
    .lsu_fill_data      (pin_lsu_fill_data),
    .lsu_drn_valid      (pin_lsu_drn_valid),
    .lsu_drn_ready      (lsu_drn_ready),
    .lsu_drn_way        (pin_lsu_drn_way),
    .lsu_drn_set        (pin_lsu_drn_set),
    .lsu_drn_sub        (pin_lsu_drn_sub),
    .lsu_drn_data       (pin_lsu_drn_data),
    .lsu_ld_valid       (pin_lsu_ld_valid),
    .lsu_ld_ready       (lsu_ld_ready),
    .lsu_ld_way         (pin_lsu_ld_way),
    .lsu_ld_set         (pin_lsu_ld_set),
    .lsu_ld_sub         (pin_lsu_ld_sub),
    .lsu_ld_rvalid      (lsu_ld_rvalid),
    .lsu_ld_rdata       (lsu_ld_rdata),
    .lsu_ev_valid       (pin_lsu_ev_valid),
    .lsu_ev_ready       (lsu_ev_ready),
    .lsu_ev_way         (pin_lsu_ev_way),
    .lsu_ev_set         (pin_lsu_ev_set),
    .lsu_ev_rvalid      (lsu_ev_rvalid),
    .lsu_ev_rdata       (lsu_ev_rdata),
    .apb_psel           (pin_apb_psel),
    .apb_penable        (pin_apb_penable),
    .apb_pwrite         (pin_apb_pwrite),
    .apb_paddr          (pin_apb_paddr),
    .apb_pwdata         (pin_apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // Run state
  real       period_ns;
  string     test_name;
  int        seed;
  bit        trace;
  int        max_errors;
  int        errors;
  longint    edge_count;
  realtime   edge_time;
  int        slots;
  vxu_model  model;
  logic [7:0] next_op_tag;
  logic [7:0] next_gather_tag;
  real       clk_shift_ns;
  real       pclk_period_ns;
  real       pclk_shift_ns;
  realtime   watchdog_ns;

  event drive_point;

  // Output snapshot taken early in each cycle
  logic [2047:0] snapshot;
  bit            snapshot_valid;

  // Transfers seen at the ports
  typedef struct {
    logic [7:0]   tag;
    logic [4:0]   op;
    op_result_t   result;
    int           latency;
  } seen_result_t;

  typedef struct {
    logic [7:0]   tag;
    logic [255:0] data;
    logic [31:0]  be;
    int           latency;
  } seen_gather_t;

  typedef struct {
    logic [511:0] data;
    longint       edge_before;
  } seen_return_t;

  longint        op_accept_edge [256];
  logic [4:0]    op_code [256];
  longint        gather_accept_edge [256];
  seen_result_t  seen_results [$];
  seen_gather_t  seen_gathers [$];
  seen_return_t  seen_loads [$];
  seen_return_t  seen_evictions [$];
  longint        load_accept_edges [$];
  longint        evict_accept_edges [$];
  logic [5:0] sampled_readies;
  logic [1:0] sampled_valids;
  bit acc_iss;
  bit acc_gth;
  bit acc_fill;
  bit acc_drn;
  bit acc_ld;
  bit acc_ev;
  longint count_iss;
  longint count_gth;
  longint count_ld;
  longint count_ev;
  int max_scan_latency;
  int max_gather_latency;

  // APB requests and results
  typedef struct {
    bit           write;
    logic [11:0]  addr;
    logic [31:0]  wdata;
  } apb_request_t;

  typedef struct {
    bit           write;
    logic [11:0]  addr;
    logic [31:0]  data;
    bit           error;
    bit           abandoned;
    int           cycles;
    realtime      setup_time;
    realtime      end_time;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [$];
  bit           apb_started;
  bit           apb_reset_sampled;

  // Sweep tally
  // These live outside the class because Verilator 5.046 returned stale values of a task's own counters
  // after a loop of timed trials.
  int           sweep_trials;
  int           sweep_failures;
  string        sweep_first_failure;

  // Background traffic
  int  traffic_mode;
  bit  background_stop;
  bit  background_running;
  int  sets_in_use;

  localparam int MODE_FULL       = 0;
  localparam int MODE_NO_GATHERS = 1;

  // Counter accesses that start later than this after a core reset must be served
  // With the clk period at most half the pclk period the clk term drops out.
  localparam int      COUNTER_WINDOW_PCLK = 3;
  localparam int      COUNTER_WINDOW_CLK  = 1;
  localparam realtime PCLK_PERIOD_NS      = 10.0;
  localparam realtime PCLK_START_NS       = 0.37;

  // First access after an APB reset completes within this from its setup edge
  localparam int      APB_RESET_BOUND_PCLK = 13;
  localparam int      APB_RESET_BOUND_CLK  = 16;

  // Both resets low together at power-up for 30 pclk cycles plus 8 clk cycles, with two of each to spare
  localparam int      POWER_UP_PCLK = 32;
  localparam int      POWER_UP_CLK  = 10;

  // Bench procedures, kept in a class so that Verilator compiles each one once
  // instead of inlining it into every caller
  class bench;

    // Report and stop

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    endfunction

    static task finish_run();
      $display("[%s] finished at %0.3f ns after %0d clk cycles", test_name, $realtime, edge_count);
      $display("FIGURE cycles %0d", edge_count);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

    static function void note(string text);
      $display("[%s] %0.3f ns: %s", test_name, $realtime, text);
    endfunction

    static function void expect_equal(string name, logic [511:0] seen, logic [511:0] wanted);
      if (seen !== wanted) fail($sformatf("%s expected 0x%0h, seen 0x%0h", name, wanted, seen));
    endfunction

    static function void expect_true(bit condition, string text);
      if (!condition) fail(text);
    endfunction

    // Wait for the next drive point
    static task cycle();
      @(drive_point);
    endtask

    static task cycles(int count);
      repeat (count) cycle();
    endtask

    static function bit any_valid();
      return iss_valid || lsu_gth_valid || lsu_fill_valid || lsu_drn_valid || lsu_ld_valid || lsu_ev_valid;
    endfunction

    // Wait until every offered request is taken
    static task settle();
      int guard;
      guard = 0;
      while (any_valid()) begin
        cycle();
        guard++;
        if (guard > 2000) begin
          fail("requests not accepted within 2000 cycles");
          finish_run();
        end
      end
    endtask

    // Wait until the block has nothing in flight
    static task quiesce();
      int guard;
      wb_ready = 1'b1;
      gwb_ready = 1'b1;
      settle();
      guard = 0;
      while (!model.idle() || sampled_valids != 2'b00) begin
        cycle();
        guard++;
        if (guard > 2000) begin
          fail("block did not go idle within 2000 cycles");
          finish_run();
        end
      end
      cycles(2);
    endtask

    // Request builders

    static function line_request_t line(int way, int set, int sub, logic [127:0] data);
      line_request_t request;
      request.way = 1'(way);
      request.set = 8'(set);
      request.sub = 2'(sub);
      request.data = data;
      return request;
    endfunction

    static function line_request_t bank_line(int bank, int set, logic [127:0] data);
      return line(bank / 4, set, bank % 4, data);
    endfunction

    static function void offer_op(op_request_t request);
      iss_valid = 1'b1;
      iss_op = request.op;
      iss_esize = request.esize;
      iss_signed = request.is_signed;
      iss_tag = request.tag;
      iss_src_a = request.src_a;
      iss_src_b = request.src_b;
      iss_mask = request.mask;
      iss_vl = request.vl;
    endfunction

    static function void offer_gather(gather_request_t request);
      lsu_gth_valid = 1'b1;
      lsu_gth_tag = request.tag;
      lsu_gth_elem_valid = request.elem_valid;
      lsu_gth_way = request.way;
      lsu_gth_set = request.set;
      lsu_gth_sub = request.sub;
      lsu_gth_word = request.word;
    endfunction

    static function void offer_fill(line_request_t request);
      lsu_fill_valid = 1'b1;
      lsu_fill_way = request.way;
      lsu_fill_set = request.set;
      lsu_fill_sub = request.sub;
      lsu_fill_data = request.data;
    endfunction

    static function void offer_drain(line_request_t request);
      lsu_drn_valid = 1'b1;
      lsu_drn_way = request.way;
      lsu_drn_set = request.set;
      lsu_drn_sub = request.sub;
      lsu_drn_data = request.data;
    endfunction

    static function void offer_load(line_request_t request);
      lsu_ld_valid = 1'b1;
      lsu_ld_way = request.way;
      lsu_ld_set = request.set;
      lsu_ld_sub = request.sub;
    endfunction

    static function void offer_evict(int way, int set);
      lsu_ev_valid = 1'b1;
      lsu_ev_way = 1'(way);
      lsu_ev_set = 8'(set);
    endfunction

    static function gather_request_t empty_gather();
      gather_request_t request;
      request = '0;
      request.tag = next_gather_tag;
      next_gather_tag++;
      return request;
    endfunction

    static function gather_request_t add_element(gather_request_t request, int element, int bank, int set, int word);
      request.elem_valid[element] = 1'b1;
      request.way[element] = 1'(bank / 4);
      request.sub[2*element +: 2] = 2'(bank % 4);
      request.set[8*element +: 8] = 8'(set);
      request.word[2*element +: 2] = 2'(word);
      return request;
    endfunction

    static function logic [127:0] random_line();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    // Random operands, with the extreme values of each element size
    static function logic [31:0] pick_element(int bytes);
      logic [31:0] top;
      top = (bytes == 4) ? 32'hFFFF_FFFF : ((32'd1 << (8*bytes)) - 32'd1);
      case ($urandom_range(0, 9))
        0:       return 32'd0;
        1:       return top;
        2:       return top >> 1;
        3:       return (top >> 1) + 32'd1;
        4:       return 32'd1;
        default: return $urandom() & top;
      endcase
    endfunction

    static function logic [255:0] random_vector(int bytes);
      logic [255:0] vector;
      logic [31:0] element;
      vector = '0;
      for (int i = 0; i < 32 / bytes; i++) begin
        element = pick_element(bytes);
        for (int k = 0; k < bytes; k++) vector[8*(bytes*i + k) +: 8] = element[8*k +: 8];
      end
      return vector;
    endfunction

    static function logic [31:0] random_mask();
      case ($urandom_range(0, 9))
        0, 1:    return '1;
        2:       return '0;
        3:       return 32'h5555_5555 << $urandom_range(0, 1);
        4:       return 32'd1 << $urandom_range(0, 31);
        5:       return 32'h0101_0101 << $urandom_range(0, 7);
        default: return $urandom();
      endcase
    endfunction

    static function logic [5:0] random_vl(int count);
      case ($urandom_range(0, 7))
        0:       return 6'd0;
        1:       return 6'd1;
        2:       return 6'(count);
        3:       return 6'(count - 1);
        4:       return 6'(count + 1);
        5:       return 6'd63;
        default: return 6'($urandom_range(0, 63));
      endcase
    endfunction

    static function op_request_t random_op(logic [4:0] op);
      op_request_t request;
      request.op = op;
      request.esize = 2'($urandom_range(0, 3));
      request.is_signed = 1'($urandom_range(0, 1));
      request.tag = next_op_tag;
      next_op_tag++;
      request.src_a = random_vector(element_bytes(request.esize));
      request.src_b = ($urandom_range(0, 7) == 0) ? request.src_a : random_vector(element_bytes(request.esize));
      request.mask = random_mask();
      request.vl = random_vl(32 / element_bytes(request.esize));
      return request;
    endfunction

    static function logic [4:0] random_code();
      case ($urandom_range(0, 19))
        0:       return 5'($urandom_range(17, 31));
        default: return 5'($urandom_range(0, 16));
      endcase
    endfunction

    // A random gather within the sets in use, often with merges and conflicts
    static function gather_request_t random_gather();
      gather_request_t request;
      int bank;
      request = empty_gather();
      for (int e = 0; e < 8; e++) begin
        if ($urandom_range(0, 3) != 0) begin
          bank = $urandom_range(0, 7);
          if (e > 0 && $urandom_range(0, 2) == 0) begin
            bank = 4*int'(request.way[e-1]) + int'(request.sub[2*(e-1) +: 2]);
            request = add_element(request, e, bank, int'(request.set[8*(e-1) +: 8]), $urandom_range(0, 3));
          end else begin
            request = add_element(request, e, bank, $urandom_range(0, sets_in_use - 1), $urandom_range(0, 3));
          end
        end
      end
      if ($urandom_range(0, 15) == 0) request.elem_valid = '0;

      // Fill the fields of elements that are not requested, which the block must ignore
      for (int e = 0; e < 8; e++) begin
        if (!request.elem_valid[e]) begin
          request.way[e] = 1'($urandom_range(0, 1));
          request.sub[2*e +: 2] = 2'($urandom_range(0, 3));
          request.set[8*e +: 8] = 8'($urandom_range(0, 255));
          request.word[2*e +: 2] = 2'($urandom_range(0, 3));
        end
      end
      return request;
    endfunction

    // A conflict-free gather of eight elements that avoids the given banks
    static function gather_request_t spread_gather(logic [7:0] avoid, int set_range);
      gather_request_t request;
      int banks [$];
      int sets [8];
      int bank;
      request = empty_gather();
      for (int b = 0; b < 8; b++) begin
        if (!avoid[b]) banks.push_back(b);
        sets[b] = $urandom_range(0, set_range - 1);
      end
      banks.shuffle();
      for (int e = 0; e < 8; e++) begin
        bank = banks[e % banks.size()];
        request = add_element(request, e, bank, sets[bank], $urandom_range(0, 3));
      end
      return request;
    endfunction

    // Port-level checks used by directed tests

    static function seen_gather_t find_gather(logic [7:0] tag);
      seen_gather_t none;
      for (int i = seen_gathers.size() - 1; i >= 0; i--) begin
        if (seen_gathers[i].tag == tag) return seen_gathers[i];
      end
      fail($sformatf("no gather result seen for tag %0d", tag));
      none.tag = tag;
      none.latency = -1;
      none.data = '0;
      none.be = '0;
      return none;
    endfunction

    static function seen_result_t find_result(logic [7:0] tag);
      seen_result_t none;
      for (int i = seen_results.size() - 1; i >= 0; i--) begin
        if (seen_results[i].tag == tag) return seen_results[i];
      end
      fail($sformatf("no result seen for tag %0d", tag));
      none.tag = tag;
      none.op = '0;
      none.result = '0;
      none.latency = -1;
      return none;
    endfunction

    static function void expect_gather_latency(logic [7:0] tag, int wanted, string what);
      seen_gather_t gather;
      gather = find_gather(tag);
      if (gather.latency != wanted) fail($sformatf("%s: gather latency %0d, expected %0d", what, gather.latency, wanted));
    endfunction

    static function void expect_gather_word(logic [7:0] tag, int element, logic [31:0] wanted, string what);
      seen_gather_t gather;
      gather = find_gather(tag);
      if (gather.data[32*element +: 32] !== wanted) begin
        fail($sformatf("%s: gather element %0d returned 0x%08h, expected 0x%08h", what, element, gather.data[32*element +: 32], wanted));
      end
    endfunction

    static function void expect_load(int index, logic [127:0] wanted, string what);
      if (index >= seen_loads.size()) fail($sformatf("%s: load return %0d missing", what, index));
      else if (seen_loads[index].data[127:0] !== wanted) begin
        fail($sformatf("%s: load returned 0x%0h, expected 0x%0h", what, seen_loads[index].data[127:0], wanted));
      end
    endfunction

    static function void expect_evict(int index, logic [511:0] wanted, string what);
      if (index >= seen_evictions.size()) fail($sformatf("%s: eviction return %0d missing", what, index));
      else if (seen_evictions[index].data !== wanted) begin
        fail($sformatf("%s: eviction returned 0x%0h, expected 0x%0h", what, seen_evictions[index].data, wanted));
      end
    endfunction

    static function void apb_request(bit write, logic [11:0] addr, logic [31:0] wdata);
      apb_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      apb_requests.push_back(request);
    endfunction

    // Wait for an APB result while the core keeps running
    static task apb_wait(output apb_result_t result);
      int guard;
      guard = 0;
      while (apb_results.size() == 0) begin
        cycle();
        guard++;
        if (guard > 5000) begin
          fail("APB result not returned");
          finish_run();
        end
      end
      result = apb_results.pop_front();
    endtask

    static task apb_read(logic [11:0] addr, output apb_result_t result);
      apb_request(0, addr, '0);
      apb_wait(result);
    endtask

    static task apb_write(logic [11:0] addr, logic [31:0] data, output apb_result_t result);
      apb_request(1, addr, data);
      apb_wait(result);
    endtask

    static function void check_id(apb_result_t result, string what);
      expect_true(!result.abandoned, {what, ": ID read abandoned"});
      expect_true(!result.error, {what, ": ID read returned pslverr"});
      expect_equal({what, ": ID value"}, 512'(result.data), 512'({ID_PART, ID_VERSION, 8'(slots)}));
      expect_true(result.cycles == 2, $sformatf("%s: ID read took %0d access cycles, expected 2", what, result.cycles));
    endfunction

    // Read both counters with no gather in flight and compare with the model
    static task check_counters(string what);
      apb_result_t result;
      quiesce();
      apb_read(ADDR_CONFLICTS, result);
      expect_true(!result.error && !result.abandoned, {what, ": CONFLICTS read failed"});
      expect_equal({what, ": CONFLICTS"}, 512'(result.data), 512'(model.conflicts));
      apb_read(ADDR_MERGES, result);
      expect_true(!result.error && !result.abandoned, {what, ": MERGES read failed"});
      expect_equal({what, ": MERGES"}, 512'(result.data), 512'(model.merges));
      note($sformatf("%s: CONFLICTS %0d MERGES %0d", what, model.conflicts, model.merges));
    endtask

    static task write_counter(logic [11:0] addr, logic [31:0] value);
      apb_result_t result;
      quiesce();
      apb_write(addr, value, result);
      expect_true(!result.error && !result.abandoned, $sformatf("write of 0x%03h failed", addr));
      if (addr == ADDR_CONFLICTS) model.conflicts = value;
      else model.merges = value;
    endtask

    // Start-up and common set-up

    static function void drive_idle();
      scan_en = 1'b0;
      scan_in = '0;
      iss_valid = 1'b0;
      iss_op = '0;
      iss_esize = '0;
      iss_signed = 1'b0;
      iss_tag = '0;
      iss_src_a = '0;
      iss_src_b = '0;
      iss_mask = '0;
      iss_vl = '0;
      wb_ready = 1'b1;
      lsu_gth_valid = 1'b0;
      lsu_gth_tag = '0;
      lsu_gth_elem_valid = '0;
      lsu_gth_way = '0;
      lsu_gth_set = '0;
      lsu_gth_sub = '0;
      lsu_gth_word = '0;
      gwb_ready = 1'b1;
      lsu_fill_valid = 1'b0;
      lsu_fill_way = 1'b0;
      lsu_fill_set = '0;
      lsu_fill_sub = '0;
      lsu_fill_data = '0;
      lsu_drn_valid = 1'b0;
      lsu_drn_way = 1'b0;
      lsu_drn_set = '0;
      lsu_drn_sub = '0;
      lsu_drn_data = '0;
      lsu_ld_valid = 1'b0;
      lsu_ld_way = 1'b0;
      lsu_ld_set = '0;
      lsu_ld_sub = '0;
      lsu_ev_valid = 1'b0;
      lsu_ev_way = 1'b0;
      lsu_ev_set = '0;
    endfunction

    static function void drive_apb_idle();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
    endfunction

    static task start_up();
      apb_result_t result;
      int length;

      // Hold both resets for the power-up time at the present clk period
      length = int'($ceil((POWER_UP_PCLK * pclk_period_ns + POWER_UP_CLK * period_ns) / period_ns));
      note($sformatf("both resets for %0d clk cycles (%0.1f ns)", length, length * period_ns));
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      cycles(length);

      // Release the APB reset just after a pclk edge
      fork
        begin
          @(posedge apb_pclk);
          #2.0;
          apb_presetn = 1'b1;
        end
      join_none
      rst_n = 1'b1;
      cycles(16);

      apb_read(ADDR_ID, result);
      slots = int'(result.data[7:0]);
      model.slots = slots;
      note($sformatf("ID 0x%08h, GATHER_SLOTS %0d", result.data, slots));
      check_id(result, "start-up");
      if (slots < 4 || slots > 8) begin
        fail($sformatf("GATHER_SLOTS %0d outside 4 to 8", slots));
        finish_run();
      end
    endtask

    // Write every sub-block of the first sets, two per cycle
    static task init_array(int sets);
      note($sformatf("filling sets 0 to %0d of every bank", sets - 1));
      sets_in_use = sets;
      for (int set = 0; set < sets; set++) begin
        for (int bank = 0; bank < 8; bank += 2) begin
          offer_fill(bank_line(bank, set, random_line()));
          offer_drain(bank_line(bank + 1, set, random_line()));
          settle();
        end
      end
      quiesce();
    endtask

    // Random traffic for one cycle, on the ports that the mode allows
    static function void random_traffic(int mode, int rate);
      if (!iss_valid && $urandom_range(0, 99) < rate) offer_op(random_op(random_code()));
      if (mode == MODE_FULL && !lsu_gth_valid && $urandom_range(0, 99) < rate) offer_gather(random_gather());
      if (!lsu_fill_valid && $urandom_range(0, 99) < rate / 2) begin
        offer_fill(line($urandom_range(0, 1), $urandom_range(0, sets_in_use - 1), $urandom_range(0, 3), random_line()));
      end
      if (!lsu_drn_valid && $urandom_range(0, 99) < rate / 2) begin
        offer_drain(line($urandom_range(0, 1), $urandom_range(0, sets_in_use - 1), $urandom_range(0, 3), random_line()));
      end
      if (!lsu_ld_valid && $urandom_range(0, 99) < rate) begin
        offer_load(line($urandom_range(0, 1), $urandom_range(0, sets_in_use - 1), $urandom_range(0, 3), '0));
      end
      if (!lsu_ev_valid && $urandom_range(0, 99) < rate / 3) offer_evict($urandom_range(0, 1), $urandom_range(0, sets_in_use - 1));

      // Withdraw a request now and then, which the ports allow
      if (iss_valid && $urandom_range(0, 19) == 0) iss_valid = 1'b0;
      if (lsu_gth_valid && $urandom_range(0, 19) == 0) lsu_gth_valid = 1'b0;
      if (lsu_ld_valid && $urandom_range(0, 19) == 0) lsu_ld_valid = 1'b0;
      if (mode != MODE_FULL && lsu_gth_valid) lsu_gth_valid = 1'b0;
      scramble_idle_ports();
    endfunction

    // Change the payload of ports whose valid is low, which the block must ignore
    static function void scramble_idle_ports();
      op_request_t operation;
      gather_request_t gather;
      if (!iss_valid) begin
        operation = random_op(random_code());
        next_op_tag--;
        iss_op = operation.op;
        iss_esize = operation.esize;
        iss_signed = operation.is_signed;
        iss_tag = operation.tag;
        iss_src_a = operation.src_a;
        iss_src_b = operation.src_b;
        iss_mask = operation.mask;
        iss_vl = operation.vl;
      end
      if (!lsu_gth_valid) begin
        gather = random_gather();
        next_gather_tag--;
        lsu_gth_tag = gather.tag;
        lsu_gth_elem_valid = gather.elem_valid;
        lsu_gth_way = gather.way;
        lsu_gth_set = gather.set;
        lsu_gth_sub = gather.sub;
        lsu_gth_word = gather.word;
      end
      if (!lsu_fill_valid) begin
        lsu_fill_way = 1'($urandom_range(0, 1));
        lsu_fill_set = 8'($urandom_range(0, 255));
        lsu_fill_sub = 2'($urandom_range(0, 3));
        lsu_fill_data = random_line();
      end
      if (!lsu_drn_valid) begin
        lsu_drn_way = 1'($urandom_range(0, 1));
        lsu_drn_set = 8'($urandom_range(0, 255));
        lsu_drn_sub = 2'($urandom_range(0, 3));
        lsu_drn_data = random_line();
      end
      if (!lsu_ld_valid) begin
        lsu_ld_way = 1'($urandom_range(0, 1));
        lsu_ld_set = 8'($urandom_range(0, 255));
        lsu_ld_sub = 2'($urandom_range(0, 3));
      end
      if (!lsu_ev_valid) begin
        lsu_ev_way = 1'($urandom_range(0, 1));
        lsu_ev_set = 8'($urandom_range(0, 255));
      end
    endfunction

    static function void random_readies(int low_percent);
      wb_ready = ($urandom_range(0, 99) >= low_percent);
      gwb_ready = ($urandom_range(0, 99) >= low_percent);
    endfunction

    // Core traffic in its own thread, while the main thread works on APB
    static task background_traffic();
      background_running = 1;
      while (!background_stop) begin
        random_traffic(traffic_mode, 60);
        random_readies(20);
        cycle();
      end
      drive_idle();
      background_running = 0;
    endtask

    static task start_background(int mode);
      traffic_mode = mode;
      background_stop = 0;
      background_running = 1;
      fork
        background_traffic();
      join_none
    endtask

    static task stop_background();
      background_stop = 1;
      wait (!background_running);
    endtask

    // Wait in pclk cycles while the core runs in the background
    static task pclk_cycles(int count);
      repeat (count) @(posedge apb_pclk);
      #2.0;
    endtask

    static task background_wait_apb(output apb_result_t result);
      int guard;
      guard = 0;
      while (apb_results.size() == 0) begin
        @(posedge apb_pclk);
        guard++;
        if (guard > 500) begin
          fail("APB result not returned");
          finish_run();
        end
      end
      #2.0;
      result = apb_results.pop_front();
    endtask

    // Bring the background traffic to a point with no gather in flight
    static task background_without_gathers();
      traffic_mode = MODE_NO_GATHERS;
      while (lsu_gth_valid || model.gathers_outstanding() != 0 || sampled_valids[0]) @(posedge apb_pclk);
      pclk_cycles(1);
    endtask

    //--------------------------------------------------------------------------
    // workload: sustained throughput, latency figures and the power windows
    //--------------------------------------------------------------------------

    static task test_workload();
      int window;
      int ops_in_window;
      int gathers_in_window;
      longint iss_before;
      longint gth_before;
      realtime full_start;
      realtime full_end;
      realtime idle_start;
      realtime idle_end;
      int load_bank;
      int drain_bank;
      logic [7:0] avoid;
      int segment;

      start_up();
      init_array(16);
      wb_ready = 1'b1;
      gwb_ready = 1'b1;
      window = 300;

      note("full load: one operation, one gather, one load and one drain per cycle");
      segment = 0;
      load_bank = 0;
      drain_bank = 1;
      for (int cycle_index = 0; cycle_index < window + 40; cycle_index++) begin
        if (cycle_index == 40) begin
          full_start = edge_time;
          iss_before = count_iss;
          gth_before = count_gth;
        end

        // Move the load and drain banks every 32 cycles, with each new gather
        if (!lsu_gth_valid) begin
          segment = cycle_index / 32;
          load_bank = segment % 8;
          drain_bank = (segment + 3) % 8;
          avoid = '0;
          avoid[load_bank] = 1'b1;
          avoid[drain_bank] = 1'b1;
          offer_gather(spread_gather(avoid, 16));
        end
        if (!iss_valid) offer_op(random_op(random_code()));
        if (!lsu_ld_valid) offer_load(bank_line(load_bank, $urandom_range(0, 15), '0));
        if (!lsu_drn_valid) offer_drain(bank_line(drain_bank, $urandom_range(0, 15), random_line()));
        cycle();
      end
      full_end = edge_time;
      ops_in_window = int'(count_iss - iss_before);
      gathers_in_window = int'(count_gth - gth_before);

      // Idle for operations and gathers, with loads and drains going on
      note("idle window: loads and drains only");
      iss_valid = 1'b0;
      lsu_gth_valid = 1'b0;
      for (int cycle_index = 0; cycle_index < 32 + 48; cycle_index++) begin
        if (cycle_index == 32) idle_start = edge_time;
        if (!lsu_ld_valid) offer_load(bank_line(cycle_index % 8, $urandom_range(0, 15), '0));
        if (!lsu_drn_valid) offer_drain(bank_line((cycle_index + 3) % 8, $urandom_range(0, 15), random_line()));
        cycle();
      end
      idle_end = edge_time;
      quiesce();

      expect_true(ops_in_window == window, $sformatf("%0d operations accepted in %0d cycles", ops_in_window, window));
      if (slots == 8) expect_true(gathers_in_window == window, $sformatf("%0d gathers accepted in %0d cycles at 8 slots", gathers_in_window, window));
      else expect_true(gathers_in_window == window / 2, $sformatf("%0d gathers accepted in %0d cycles below 8 slots", gathers_in_window, window));
      foreach (seen_gathers[i]) begin
        if (seen_gathers[i].latency > max_gather_latency) max_gather_latency = seen_gathers[i].latency;
      end
      expect_true(max_scan_latency == EXEC_LATENCY, $sformatf("scan latency %0d", max_scan_latency));
      expect_true(max_gather_latency == ((slots == 8) ? 5 : 6), $sformatf("conflict-free gather latency %0d", max_gather_latency));

      $display("FIGURE ops_per_cycle %0.3f", real'(ops_in_window) / real'(window));
      $display("FIGURE gathers_per_cycle %0.3f", real'(gathers_in_window) / real'(window));
      $display("FIGURE scan_latency_cycles %0d", max_scan_latency);
      $display("FIGURE gather_latency_cycles %0d", max_gather_latency);
      $display("FIGURE full_start_ns %0.3f", full_start);
      $display("FIGURE full_end_ns %0.3f", full_end);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
    endtask

    //--------------------------------------------------------------------------
    // ops: every operation, element size, signedness, mask and length
    //--------------------------------------------------------------------------

    static task send_op(op_request_t request);
      offer_op(request);
      settle();
    endtask

    static task test_ops();
      op_request_t request;
      int bytes;

      start_up();

      note("every code at every element size, signed and unsigned");
      for (int op = 0; op < 32; op++) begin
        for (int esize = 0; esize < 4; esize++) begin
          for (int sign = 0; sign < 2; sign++) begin
            request = random_op(5'(op));
            request.esize = 2'(esize);
            request.is_signed = 1'(sign);
            bytes = element_bytes(request.esize);
            request.src_a = random_vector(bytes);
            request.src_b = random_vector(bytes);
            request.vl = random_vl(32 / bytes);
            offer_op(request);
            cycle();
          end
        end
      end
      settle();

      note("lengths and masks at their limits");
      for (int op = 0; op <= 16; op++) begin
        for (int esize = 0; esize < 3; esize++) begin
          bytes = element_bytes(2'(esize));
          for (int variant = 0; variant < 6; variant++) begin
            request = random_op(5'(op));
            request.esize = 2'(esize);
            request.src_a = random_vector(bytes);
            request.src_b = random_vector(bytes);
            case (variant)
              0: begin request.vl = 6'd0; request.mask = '1; end
              1: begin request.vl = 6'(32 / bytes); request.mask = '1; end
              2: begin request.vl = 6'd63; request.mask = '1; end
              3: begin request.vl = 6'(32 / bytes - 1); request.mask = '0; end
              4: begin request.vl = 6'd32; request.mask = 32'hAAAA_AAAA; end
              default: begin request.vl = 6'(32 / bytes + 1); request.mask = 32'h8000_0001; end
            endcase
            offer_op(request);
            cycle();
          end
        end
      end
      settle();

      note("directed results");
      request = '0;
      request.op = OP_ADD;
      request.esize = 2'd0;
      request.tag = 8'hA0;
      request.src_a = {32{8'hFF}};
      request.src_b = {32{8'h02}};
      request.mask = 32'h0000_FFFF;
      request.vl = 6'd8;
      send_op(request);
      request.op = OP_SEL;
      request.esize = 2'd1;
      request.tag = 8'hA1;
      request.src_a = {16{16'h1111}};
      request.src_b = {16{16'h2222}};
      request.mask = 32'h0000_000C;
      request.vl = 6'd3;
      send_op(request);
      request.op = OP_CMPLT;
      request.esize = 2'd2;
      request.is_signed = 1'b1;
      request.tag = 8'hA2;
      request.src_a = {8{32'hFFFF_FFFF}};
      request.src_b = {8{32'h0000_0001}};
      request.mask = 32'h0000_0111;
      request.vl = 6'd8;
      send_op(request);
      request.tag = 8'hA3;
      request.is_signed = 1'b0;
      send_op(request);
      request.op = 5'd20;
      request.tag = 8'hA4;
      request.mask = '1;
      send_op(request);
      quiesce();
      begin
        seen_result_t result;
        result = find_result(8'hA0);
        expect_equal("ADD bytes data", 512'(result.result.data), 512'({24'd0, {8{8'h01}}}));
        expect_equal("ADD bytes enables", 512'(result.result.be), 512'(32'h0000_00FF));
        result = find_result(8'hA1);
        expect_equal("SEL halves data", 512'(result.result.data), 512'({16'h2222, 16'h1111, 16'h2222}));
        expect_equal("SEL halves enables", 512'(result.result.be), 512'(32'h0000_003F));
        result = find_result(8'hA2);
        expect_equal("CMPLT signed pred", 512'(result.result.pred), 512'(32'h0000_0FFF));
        expect_true(result.result.pred_we === 1'b1 && result.result.be == '0 && result.result.data == '0, "CMPLT writes only the predicate");
        result = find_result(8'hA3);
        expect_equal("CMPLT unsigned pred", 512'(result.result.pred), 512'(32'h0));
        result = find_result(8'hA4);
        expect_true(result.result.be == '0 && result.result.data == '0 && result.result.pred == '0 && result.result.pred_we == 1'b0,
                    "reserved code writes nothing");
        foreach (seen_results[i]) begin
          if (seen_results[i].latency != EXEC_LATENCY) begin
            fail($sformatf("operation tag %0d latency %0d", seen_results[i].tag, seen_results[i].latency));
          end
        end
      end

      note("first operation after 40 idle cycles");
      cycles(40);
      request = random_op(OP_SUB);
      send_op(request);
      quiesce();
      expect_true(find_result(request.tag).latency == EXEC_LATENCY, "first operation after idle has latency 6");

      note("random operations, valid withdrawn at random");
      for (int count = 0; count < 400; count++) begin
        if (!iss_valid && $urandom_range(0, 3) != 0) offer_op(random_op(random_code()));
        else if (iss_valid && $urandom_range(0, 7) == 0) iss_valid = 1'b0;
        wb_ready = ($urandom_range(0, 7) != 0);
        cycle();
      end
      quiesce();
    endtask

    //--------------------------------------------------------------------------
    // scan: prefix and segmented scans
    //--------------------------------------------------------------------------

    static task test_scan();
      op_request_t request;
      seen_result_t result;
      logic [255:0] wanted;
      int bytes;

      start_up();

      note("scans over element sizes, signedness, masks and lengths");
      for (int op = OP_SCAN_ADD; op <= OP_SEG_MAX; op++) begin
        for (int esize = 0; esize < 3; esize++) begin
          for (int sign = 0; sign < 2; sign++) begin
            for (int variant = 0; variant < 8; variant++) begin
              request = random_op(5'(op));
              request.esize = 2'(esize);
              request.is_signed = 1'(sign);
              bytes = element_bytes(request.esize);
              request.src_a = random_vector(bytes);
              request.src_b = random_vector(bytes);
              case (variant)
                0: request.mask = '1;
                1: request.mask = '0;
                2: request.mask = 32'd1 << (bytes * $urandom_range(0, 32 / bytes - 1));
                3: request.mask = 32'h5555_5555;
                4: request.mask = 32'h0101_0101;
                5: request.mask = 32'h8000_0000;
                default: request.mask = $urandom();
              endcase
              request.vl = (variant == 7) ? random_vl(32 / bytes) : 6'(32 / bytes);
              offer_op(request);
              cycle();
            end
          end
        end
      end
      settle();

      note("directed scans");
      request = '0;
      request.op = OP_SCAN_ADD;
      request.tag = 8'hB0;
      request.src_a = {32{8'h01}};
      request.mask = '1;
      request.vl = 6'd32;
      send_op(request);
      request.op = OP_SEG_ADD;
      request.tag = 8'hB1;
      request.mask = 32'h0101_0100;
      send_op(request);
      request.op = OP_SCAN_MIN;
      request.esize = 2'd1;
      request.is_signed = 1'b1;
      request.tag = 8'hB2;
      request.src_a = {16{16'h0005}};
      request.src_a[16*3 +: 16] = 16'h8000;
      request.src_a[16*6 +: 16] = 16'hFFFE;
      request.mask = 32'hFFFF_FFBF;
      request.vl = 6'd16;
      send_op(request);
      request.op = OP_SCAN_MAX;
      request.esize = 2'd2;
      request.is_signed = 1'b0;
      request.tag = 8'hB3;
      request.src_a = {32'd7, 32'd1, 32'hFFFF_FFFF, 32'd9, 32'd3, 32'd2, 32'd8, 32'd4};
      request.mask = 32'hFFFF_FFF0;
      request.vl = 6'd7;
      send_op(request);
      quiesce();

      wanted = '0;
      for (int i = 0; i < 32; i++) wanted[8*i +: 8] = 8'(i + 1);
      result = find_result(8'hB0);
      expect_equal("SCAN_ADD bytes", 512'(result.result.data), 512'(wanted));
      for (int i = 0; i < 32; i++) wanted[8*i +: 8] = (i < 8) ? 8'(i + 1) : 8'((i % 8) + 1);
      result = find_result(8'hB1);
      expect_equal("SEG_ADD bytes", 512'(result.result.data), 512'(wanted));
      expect_equal("SEG_ADD enables", 512'(result.result.be), 512'(32'hFFFF_FFFF));
      // Element 3 is inactive, since only the mask bit of its lowest byte counts
      result = find_result(8'hB2);
      wanted = '0;
      for (int i = 0; i < 16; i++) wanted[16*i +: 16] = (i == 3) ? 16'h0000 : ((i < 6) ? 16'h0005 : 16'hFFFE);
      expect_equal("SCAN_MIN signed halves", 512'(result.result.data), 512'(wanted));
      expect_equal("SCAN_MIN enables", 512'(result.result.be), 512'(32'hFFFF_FF3F));
      result = find_result(8'hB3);
      wanted = '0;
      wanted[32*1 +: 32] = 32'd8;
      wanted[32*2 +: 32] = 32'd8;
      wanted[32*3 +: 32] = 32'd8;
      wanted[32*4 +: 32] = 32'd9;
      wanted[32*5 +: 32] = 32'hFFFF_FFFF;
      wanted[32*6 +: 32] = 32'hFFFF_FFFF;
      expect_equal("SCAN_MAX words", 512'(result.result.data), 512'(wanted));
      expect_equal("SCAN_MAX enables", 512'(result.result.be), 512'(32'h0FFF_FFF0));
      expect_true(result.latency == EXEC_LATENCY, $sformatf("scan latency %0d", result.latency));

      note("random scans back to back");
      for (int count = 0; count < 300; count++) begin
        if (!iss_valid) offer_op(random_op(5'($urandom_range(OP_SCAN_ADD, OP_SEG_MAX))));
        wb_ready = ($urandom_range(0, 9) != 0);
        cycle();
      end
      quiesce();
      foreach (seen_results[i]) begin
        if (seen_results[i].latency > max_scan_latency) max_scan_latency = seen_results[i].latency;
      end
    endtask

    //--------------------------------------------------------------------------
    // gather: merges, conflicts, slots, ordering against line requests, counters
    //--------------------------------------------------------------------------

    static task send_gather(gather_request_t request);
      offer_gather(request);
      settle();
    endtask

    static task test_gather();
      gather_request_t request;
      logic [127:0] fill_value;
      logic [127:0] drain_value;
      int expected_latency;
      longint accept_edges [$];

      start_up();
      init_array(16);
      write_counter(ADDR_CONFLICTS, 32'd0);
      write_counter(ADDR_MERGES, 32'd0);

      // Conflict-free gather beside a fill, a drain, a load and an eviction
      note("gather in the same cycle as a fill, drain, load and eviction on other banks");
      for (int variant = 0; variant < 4; variant++) begin
        request = empty_gather();
        for (int e = 0; e < ((variant < 2) ? 8 : 4); e++) begin
          request = add_element(request, e, (variant % 2 == 0) ? 3 : 7, 9, e % 4);
        end
        if (variant % 2 == 0) begin
          offer_evict(1, 5);
          offer_fill(bank_line(0, 6, random_line()));
          offer_drain(bank_line(1, 7, random_line()));
          offer_load(bank_line(2, 8, '0));
        end else begin
          offer_evict(0, 5);
          offer_fill(bank_line(4, 6, random_line()));
          offer_drain(bank_line(5, 7, random_line()));
          offer_load(bank_line(6, 8, '0));
        end
        offer_gather(request);
        cycle();
        expect_true(acc_gth && acc_fill && acc_drn && acc_ld && acc_ev, "all five requests accepted at one edge");
        quiesce();
        expected_latency = ($countones(request.elem_valid) > slots) ? 6 : 5;
        expect_gather_latency(request.tag, expected_latency, "gather beside line requests");
      end
      check_counters("after side-by-side gathers");

      // Back-to-back eight-element gathers at the slot count in ID
      note($sformatf("back-to-back eight-element gathers at %0d slots", slots));
      accept_edges.delete();
      for (int count = 0; count < 16; count++) begin
        request = spread_gather('0, 16);
        offer_gather(request);
        settle();
        accept_edges.push_back(gather_accept_edge[request.tag]);
      end
      quiesce();
      for (int i = 1; i < accept_edges.size(); i++) begin
        if (accept_edges[i] - accept_edges[i-1] != ((slots == 8) ? 1 : 2)) begin
          fail($sformatf("eight-element gathers accepted %0d cycles apart", accept_edges[i] - accept_edges[i-1]));
        end
      end
      for (int i = seen_gathers.size() - 16; i < seen_gathers.size(); i++) begin
        if (seen_gathers[i].latency != ((slots == 8) ? 5 : 6)) begin
          fail($sformatf("back-to-back gather tag %0d latency %0d", seen_gathers[i].tag, seen_gathers[i].latency));
        end
      end
      check_counters("after back-to-back gathers");

      // Merges
      note("merges: one bank and set, different words, repeated words");
      write_counter(ADDR_MERGES, 32'd0);
      write_counter(ADDR_CONFLICTS, 32'd0);
      offer_fill(bank_line(2, 40, 128'h4444_4444_3333_3333_2222_2222_1111_1111));
      settle();
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 2, 40, (e * 3) % 4);
      send_gather(request);
      quiesce();
      for (int e = 0; e < 8; e++) begin
        expect_gather_word(request.tag, e, 32'h1111_1111 * 32'(((e * 3) % 4) + 1), "merged words");
      end
      expect_gather_latency(request.tag, (slots == 8) ? 5 : 6, "fully merged gather");
      check_counters("after the merged gather");
      if (slots == 8) expect_true(model.merges == 32'd7 && model.conflicts == 32'd0, "merged gather counts 7 merges");

      request = empty_gather();
      request = add_element(request, 0, 5, 3, 1);
      request = add_element(request, 3, 5, 3, 1);
      request = add_element(request, 7, 0, 3, 2);
      send_gather(request);
      quiesce();
      check_counters("after a gather with a repeated location");

      // Conflicts
      note("conflicts: two sets on one bank");
      write_counter(ADDR_MERGES, 32'd0);
      write_counter(ADDR_CONFLICTS, 32'd0);
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 1, (e % 2 == 0) ? 11 : 4, e % 4);
      send_gather(request);
      quiesce();
      expect_gather_latency(request.tag, 6, "two sets on one bank");
      check_counters("after two sets on one bank");
      expect_true(model.conflicts == 32'd4 && model.merges == 32'd6, "two sets on one bank count 4 conflicts and 6 merges");

      note("conflicts: eight sets on one bank");
      write_counter(ADDR_MERGES, 32'd0);
      write_counter(ADDR_CONFLICTS, 32'd0);
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 6, 15 - e, e % 4);
      send_gather(request);
      quiesce();
      expect_gather_latency(request.tag, 12, "eight sets on one bank");
      check_counters("after eight sets on one bank");
      expect_true(model.conflicts == 32'd28 && model.merges == 32'd0, "eight sets on one bank count 28 conflicts");

      note("conflicts on several banks");
      request = empty_gather();
      request = add_element(request, 0, 1, 2, 0);
      request = add_element(request, 1, 1, 3, 1);
      request = add_element(request, 2, 6, 4, 2);
      request = add_element(request, 3, 6, 5, 3);
      request = add_element(request, 4, 6, 6, 0);
      request = add_element(request, 5, 2, 7, 1);
      request = add_element(request, 6, 2, 7, 2);
      request = add_element(request, 7, 1, 2, 3);
      send_gather(request);
      quiesce();
      expect_gather_latency(request.tag, 7, "conflicts on banks 1 and 6");
      check_counters("after conflicts on several banks");

      // Elements behind older fills and drains on their bank
      note("elements that wait for an older fill or drain");
      fill_value = random_line();
      drain_value = random_line();
      request = empty_gather();
      request = add_element(request, 0, 0, 12, 1);
      request = add_element(request, 1, 2, 12, 3);
      request = add_element(request, 2, 7, 12, 0);
      offer_fill(bank_line(2, 12, fill_value));
      offer_gather(request);
      settle();
      quiesce();
      expect_gather_word(request.tag, 1, fill_value[96 +: 32], "element behind a fill of the same edge");
      expect_gather_latency(request.tag, 6, "element behind a fill");

      request = empty_gather();
      request = add_element(request, 0, 5, 13, 2);
      request = add_element(request, 1, 4, 13, 0);
      offer_drain(bank_line(5, 13, drain_value));
      offer_fill(bank_line(5, 13, fill_value));
      offer_gather(request);
      settle();
      quiesce();
      expect_gather_word(request.tag, 0, fill_value[64 +: 32], "element behind a drain and a fill");
      expect_gather_latency(request.tag, 7, "element behind a drain and a fill");

      request = empty_gather();
      request = add_element(request, 0, 4, 14, 2);
      request = add_element(request, 1, 3, 14, 1);
      request = add_element(request, 2, 7, 14, 3);
      offer_evict(1, 14);
      offer_drain(bank_line(7, 14, drain_value));
      offer_gather(request);
      settle();
      quiesce();
      expect_gather_word(request.tag, 2, drain_value[96 +: 32], "element behind a drain and an eviction");
      check_counters("after elements behind older requests");

      // Gathers with no element
      note("gathers with no element");
      send_gather(empty_gather());
      quiesce();
      expect_gather_latency(8'(next_gather_tag - 1), 5, "gather with no element");
      expect_true(find_gather(8'(next_gather_tag - 1)).be == '0 && find_gather(8'(next_gather_tag - 1)).data == '0, "empty gather returns no data");
      for (int count = 0; count < 6; count++) begin
        offer_gather((count % 2 == 0) ? empty_gather() : spread_gather('0, 16));
        settle();
      end
      quiesce();
      request = empty_gather();
      request = add_element(request, 0, 3, 1, 0);
      request = add_element(request, 1, 3, 2, 0);
      offer_gather(request);
      settle();
      offer_gather(empty_gather());
      settle();
      quiesce();
      check_counters("after gathers with no element");

      // Partial element patterns and a random mix
      note("random gathers with line traffic");
      for (int count = 0; count < 300; count++) begin
        if (!lsu_gth_valid) offer_gather(random_gather());
        if (!lsu_fill_valid && $urandom_range(0, 3) == 0) offer_fill(line($urandom_range(0, 1), $urandom_range(0, 15), $urandom_range(0, 3), random_line()));
        if (!lsu_drn_valid && $urandom_range(0, 3) == 0) offer_drain(line($urandom_range(0, 1), $urandom_range(0, 15), $urandom_range(0, 3), random_line()));
        if (!lsu_ld_valid && $urandom_range(0, 3) == 0) offer_load(line($urandom_range(0, 1), $urandom_range(0, 15), $urandom_range(0, 3), '0));
        if (!lsu_ev_valid && $urandom_range(0, 7) == 0) offer_evict($urandom_range(0, 1), $urandom_range(0, 15));
        gwb_ready = ($urandom_range(0, 5) != 0);
        cycle();
      end
      check_counters("after random gathers");
    endtask

    //--------------------------------------------------------------------------
    // array: writes, overwrites, same-edge outcomes, load and eviction order
    //--------------------------------------------------------------------------

    static task test_array();
      logic [127:0] old_value [4];
      logic [127:0] new_value;
      logic [127:0] drain_value;
      logic [127:0] fill_value;
      gather_request_t request;
      op_request_t operation;
      int base;

      start_up();
      init_array(8);

      // Write, overwrite and read back in every bank
      note("fill 0x1, drain 0x2, read back in every bank");
      for (int bank = 0; bank < 8; bank++) begin
        offer_fill(bank_line(bank, 200, 128'h1));
        settle();
        offer_drain(bank_line(bank, 200, 128'h2));
        settle();
        offer_load(bank_line(bank, 200, '0));
        settle();
        request = empty_gather();
        request = add_element(request, 0, bank, 200, 0);
        offer_gather(request);
        settle();
        quiesce();
        expect_load(seen_loads.size() - 1, 128'h2, $sformatf("bank %0d after fill 0x1 and drain 0x2", bank));
        expect_gather_word(request.tag, 0, 32'h2, $sformatf("bank %0d gather after fill 0x1 and drain 0x2", bank));
        offer_drain(bank_line(bank, 200, '1));
        settle();
        offer_fill(bank_line(bank, 200, 128'h0));
        settle();
        offer_load(bank_line(bank, 200, '0));
        settle();
        quiesce();
        expect_load(seen_loads.size() - 1, 128'h0, $sformatf("bank %0d after all ones then zero", bank));
      end
      for (int way = 0; way < 2; way++) begin
        offer_evict(way, 200);
        settle();
        quiesce();
        expect_evict(seen_evictions.size() - 1, '0, $sformatf("way %0d line after overwrites", way));
      end

      // First request of each kind after 40 idle cycles
      note("first operation, gather, fill, drain, load and eviction after 40 idle cycles");
      cycles(40);
      operation = random_op(OP_ADD);
      send_op(operation);
      quiesce();
      expect_true(find_result(operation.tag).latency == EXEC_LATENCY, "first operation after idle");
      cycles(40);
      request = spread_gather('0, 8);
      send_gather(request);
      quiesce();
      expect_gather_latency(request.tag, (slots == 8) ? 5 : 6, "first gather after idle");
      cycles(40);
      fill_value = random_line();
      offer_fill(bank_line(3, 210, fill_value));
      settle();
      quiesce();
      cycles(40);
      drain_value = random_line();
      offer_drain(bank_line(6, 210, drain_value));
      settle();
      quiesce();
      cycles(40);
      offer_load(bank_line(3, 210, '0));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 1, fill_value, "first fill and first load after idle");
      cycles(40);
      offer_evict(1, 210);
      settle();
      quiesce();
      expect_true(seen_evictions[seen_evictions.size() - 1].data[383:256] === drain_value, "first drain and first eviction after idle");
      cycles(40);
      offer_op(random_op(OP_SCAN_ADD));
      offer_gather(spread_gather(8'b0100_0011, 8));
      offer_fill(bank_line(0, 211, random_line()));
      offer_drain(bank_line(1, 211, random_line()));
      offer_load(bank_line(6, 3, '0));
      offer_evict(0, 211);
      cycle();
      expect_true(acc_iss && acc_gth && acc_fill && acc_drn && acc_ld && acc_ev, "all six requests accepted after idle");
      quiesce();

      // Line replacement with drain, eviction and first fill in one cycle
      note("line replacement: drain, eviction and first fill at one edge");
      for (int k = 0; k < 4; k++) begin
        old_value[k] = random_line();
        offer_fill(line(1, 77, k, old_value[k]));
        settle();
      end
      quiesce();
      drain_value = random_line();
      new_value = random_line();
      offer_drain(line(1, 77, 2, drain_value));
      offer_evict(1, 77);
      offer_fill(line(1, 77, 0, new_value));
      cycle();
      expect_true(acc_drn && acc_ev && acc_fill, "replacement requests accepted together");
      for (int k = 1; k < 4; k++) begin
        offer_fill(line(1, 77, k, {4{32'(k)}}));
        settle();
      end
      quiesce();
      expect_evict(seen_evictions.size() - 1, {old_value[3], drain_value, old_value[1], old_value[0]}, "eviction in a line replacement");
      offer_evict(1, 77);
      settle();
      quiesce();
      expect_evict(seen_evictions.size() - 1, {{4{32'd3}}, {4{32'd2}}, {4{32'd1}}, new_value}, "line after replacement");

      // Same-edge outcomes
      note("drain and fill to one location at one edge");
      drain_value = random_line();
      fill_value = random_line();
      offer_drain(line(0, 90, 1, drain_value));
      offer_fill(line(0, 90, 1, fill_value));
      settle();
      offer_load(line(0, 90, 1, '0));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 1, fill_value, "drain and fill at one edge");

      note("two writes at different edges");
      offer_fill(line(0, 90, 1, drain_value));
      cycle();
      offer_drain(line(0, 90, 1, new_value));
      settle();
      offer_load(line(0, 90, 1, '0));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 1, new_value, "the later write remains");

      note("eviction and fill to one line at one edge");
      for (int k = 0; k < 4; k++) begin
        old_value[k] = random_line();
        offer_drain(line(0, 91, k, old_value[k]));
        settle();
      end
      quiesce();
      offer_evict(0, 91);
      offer_fill(line(0, 91, 3, new_value));
      settle();
      quiesce();
      expect_evict(seen_evictions.size() - 1, {old_value[3], old_value[2], old_value[1], old_value[0]}, "eviction returns the old line");

      note("drain and eviction to one line at one edge");
      offer_evict(0, 91);
      offer_drain(line(0, 91, 0, drain_value));
      settle();
      quiesce();
      expect_evict(seen_evictions.size() - 1, {new_value, old_value[2], old_value[1], drain_value}, "eviction returns the drained data");

      note("fill or drain and load to one place at one edge");
      offer_fill(line(1, 92, 2, fill_value));
      offer_load(line(1, 92, 2, '0));
      settle();
      offer_drain(line(1, 92, 3, drain_value));
      offer_load(line(1, 92, 3, '0));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 2, fill_value, "load returns the data of a fill at the same edge");
      expect_load(seen_loads.size() - 1, drain_value, "load returns the data of a drain at the same edge");

      note("write and gather element to one place at one edge");
      request = empty_gather();
      request = add_element(request, 0, 4, 93, 2);
      request = add_element(request, 1, 5, 93, 1);
      offer_drain(bank_line(4, 93, drain_value));
      offer_fill(bank_line(5, 93, fill_value));
      offer_gather(request);
      settle();
      quiesce();
      expect_gather_word(request.tag, 0, drain_value[64 +: 32], "gather element after a drain at the same edge");
      expect_gather_word(request.tag, 1, fill_value[32 +: 32], "gather element after a fill at the same edge");

      note("load or gather, then a write to the same place at a later edge");
      old_value[0] = random_line();
      offer_fill(bank_line(2, 94, old_value[0]));
      settle();
      quiesce();
      offer_load(bank_line(2, 94, '0));
      request = empty_gather();
      request = add_element(request, 0, 2, 94, 3);
      offer_gather(request);
      cycle();
      offer_drain(bank_line(2, 94, new_value));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 1, old_value[0], "load before a later write");
      expect_gather_word(request.tag, 0, old_value[0][96 +: 32], "gather before a later write");

      // The same with the load held back by an older eviction on its way
      offer_fill(bank_line(2, 95, old_value[0]));
      settle();
      quiesce();
      offer_evict(0, 95);
      offer_load(bank_line(2, 95, '0));
      cycle();
      offer_drain(bank_line(2, 95, new_value));
      settle();
      quiesce();
      expect_load(seen_loads.size() - 1, old_value[0], "delayed load before a later write");

      // Loads after a fill to their bank, with and without a drain
      for (int variant = 0; variant < 2; variant++) begin
        note($sformatf("loads behind a fill on bank 0, %s drain", (variant == 0) ? "without" : "with"));
        old_value[0] = random_line();
        old_value[1] = random_line();
        fill_value = random_line();
        drain_value = random_line();
        offer_fill(bank_line(0, 96, old_value[0]));
        offer_drain(bank_line(1, 96, old_value[1]));
        settle();
        quiesce();
        base = seen_loads.size();
        offer_fill(bank_line(0, 96, fill_value));
        offer_load(bank_line(0, 96, '0));
        if (variant == 1) offer_drain(bank_line(0, 96, drain_value));
        cycle();
        offer_load(bank_line(1, 96, '0));
        cycle();
        quiesce();
        expect_load(base, fill_value, "load L1 after a fill of the same edge");
        expect_load(base + 1, old_value[1], "load L2 to bank 1");
        if (seen_loads.size() == base + 2) begin
          expect_true(seen_loads[base + 1].edge_before == seen_loads[base].edge_before + 1, "loads return one per cycle");
          expect_true(seen_loads[base].edge_before == load_accept_edges[load_accept_edges.size() - 2] + ((variant == 0) ? 4 : 5),
                      "load L1 return time");
        end
      end

      // Evictions beside a fill to way 0, with and without a drain: the eviction goes before the fill
      for (int variant = 0; variant < 2; variant++) begin
        note($sformatf("evictions of way 0 and way 1 beside a fill, %s drain", (variant == 0) ? "without" : "with"));
        old_value[0] = random_line();
        fill_value = random_line();
        drain_value = random_line();
        offer_fill(bank_line(0, 97, old_value[0]));
        settle();
        quiesce();
        base = seen_evictions.size();
        offer_fill(bank_line(0, 97, fill_value));
        offer_evict(0, 97);
        if (variant == 1) offer_drain(bank_line(0, 97, drain_value));
        cycle();
        offer_evict(1, 97);
        cycle();
        quiesce();
        if (seen_evictions.size() == base + 2) begin
          expect_true(seen_evictions[base].data[127:0] === ((variant == 0) ? old_value[0] : drain_value),
                      "eviction E1 returns the line before the fill");
          expect_true(seen_evictions[base].edge_before == evict_accept_edges[evict_accept_edges.size() - 2] + ((variant == 0) ? 3 : 4),
                      "eviction E1 return time");
          expect_true(seen_evictions[base + 1].edge_before == seen_evictions[base].edge_before + 1, "evictions return one per cycle");
        end else begin
          fail("evictions lost");
        end
        offer_load(bank_line(0, 97, '0));
        settle();
        quiesce();
        expect_load(seen_loads.size() - 1, fill_value, "fill after an eviction of the same edge");
      end

      // Loads to different banks go in acceptance order
      note("loads to different banks");
      base = seen_loads.size();
      offer_evict(0, 98);
      offer_load(bank_line(1, 98, '0));
      cycle();
      offer_load(bank_line(5, 98, '0));
      cycle();
      offer_load(bank_line(6, 98, '0));
      settle();
      quiesce();
      expect_true(seen_loads.size() == base + 3, "three loads returned");
      if (seen_loads.size() == base + 3) begin
        expect_true(seen_loads[base + 1].edge_before == seen_loads[base].edge_before + 1 &&
                    seen_loads[base + 2].edge_before == seen_loads[base + 1].edge_before + 1, "loads return one per cycle in order");
      end
    endtask

    //--------------------------------------------------------------------------
    // order: loads and evictions behind worst-case conflicting gathers
    //--------------------------------------------------------------------------

    static task test_order();
      gather_request_t request;
      int bank;
      longint loads_before;
      longint evictions_before;
      int returned_loads;
      int returned_evictions;

      start_up();
      init_array(8);

      for (int round = 0; round < 2; round++) begin
        bank = (round == 0) ? 2 : 5;
        note($sformatf("eight-set gathers on bank %0d with a load and an eviction every cycle", bank));
        loads_before = count_ld;
        evictions_before = count_ev;
        returned_loads = seen_loads.size();
        returned_evictions = seen_evictions.size();
        for (int count = 0; count < 160; count++) begin
          if (!lsu_gth_valid && count < 120) begin
            request = empty_gather();
            for (int e = 0; e < 8; e++) request = add_element(request, e, bank, (e + count) % 8, $urandom_range(0, 3));
            offer_gather(request);
          end
          if (!lsu_ld_valid && count < 140) begin
            offer_load(bank_line(($urandom_range(0, 1) == 0) ? bank : $urandom_range(0, 7), $urandom_range(0, 7), '0));
          end
          if (!lsu_ev_valid && count < 140) offer_evict($urandom_range(0, 1), $urandom_range(0, 7));
          if (!lsu_drn_valid && count % 5 == 0) offer_drain(bank_line(bank, $urandom_range(0, 7), random_line()));
          if (!lsu_fill_valid && count % 7 == 0) offer_fill(bank_line($urandom_range(0, 7), $urandom_range(0, 7), random_line()));
          cycle();
        end
        iss_valid = 1'b0;
        lsu_gth_valid = 1'b0;
        lsu_ld_valid = 1'b0;
        lsu_ev_valid = 1'b0;
        settle();
        quiesce();
        returned_loads = seen_loads.size() - returned_loads;
        returned_evictions = seen_evictions.size() - returned_evictions;
        note($sformatf("%0d loads and %0d evictions accepted, %0d and %0d returned",
                       count_ld - loads_before, count_ev - evictions_before, returned_loads, returned_evictions));
        expect_true(returned_loads == int'(count_ld - loads_before), "every accepted load returned");
        expect_true(returned_evictions == int'(count_ev - evictions_before), "every accepted eviction returned");
      end

      // A waiting load blocks a younger fill to its bank
      note("a load waiting behind another load blocks a younger fill to its bank");
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 0, e, 0);
      offer_gather(request);
      cycle();
      offer_load(bank_line(0, 1, '0));
      cycle();
      offer_load(bank_line(3, 1, '0));
      cycle();
      offer_fill(bank_line(3, 1, random_line()));
      offer_drain(bank_line(4, 1, random_line()));
      settle();
      quiesce();
      check_counters("after ordering rounds");
    endtask

    //--------------------------------------------------------------------------
    // backpressure: result links held low, credits and order
    //--------------------------------------------------------------------------

    static task test_backpressure();
      int accepted;

      start_up();
      init_array(8);

      note("wb_ready low for 60 cycles with an operation offered every cycle");
      wb_ready = 1'b0;
      accepted = 0;
      for (int count = 0; count < 60; count++) begin
        if (!iss_valid) offer_op(random_op(random_code()));
        cycle();
        if (acc_iss) accepted++;
      end
      expect_true(accepted == RESULT_QUEUE_DEPTH, $sformatf("%0d operations accepted with wb_ready low", accepted));
      wb_ready = 1'b1;
      for (int count = 0; count < 40; count++) begin
        if (!iss_valid) offer_op(random_op(random_code()));
        cycle();
      end
      quiesce();

      note("gwb_ready low for 60 cycles with a gather offered every cycle");
      gwb_ready = 1'b0;
      accepted = 0;
      for (int count = 0; count < 60; count++) begin
        if (!lsu_gth_valid) offer_gather(spread_gather('0, 8));
        cycle();
        if (acc_gth) accepted++;
      end
      expect_true(accepted == GATHER_OUTSTANDING, $sformatf("%0d gathers accepted with gwb_ready low", accepted));
      gwb_ready = 1'b1;
      for (int count = 0; count < 40; count++) begin
        if (!lsu_gth_valid) offer_gather(random_gather());
        cycle();
      end
      quiesce();

      note("both links low with line traffic going on");
      wb_ready = 1'b0;
      gwb_ready = 1'b0;
      for (int count = 0; count < 80; count++) begin
        random_traffic(MODE_FULL, 90);
        cycle();
      end
      wb_ready = 1'b1;
      gwb_ready = 1'b1;
      for (int count = 0; count < 30; count++) begin
        random_traffic(MODE_FULL, 90);
        cycle();
      end

      note("random ready patterns");
      for (int count = 0; count < 600; count++) begin
        random_traffic(MODE_FULL, 80);
        case ((count / 100) % 3)
          0: random_readies(50);
          1: begin
            wb_ready = (count % 2 == 0);
            gwb_ready = (count % 3 == 0);
          end
          default: begin
            wb_ready = ((count / 9) % 2 == 0);
            gwb_ready = ((count / 13) % 2 == 1);
          end
        endcase
        cycle();
      end
      iss_valid = 1'b0;
      lsu_gth_valid = 1'b0;
      quiesce();
      check_counters("after backpressure");
    endtask

    //--------------------------------------------------------------------------
    // core_reset: dropped transfers, mid-traffic resets, APB during the reset
    //--------------------------------------------------------------------------

    // Offer one request on every core port
    static function void offer_everything();
      offer_op(random_op(random_code()));
      offer_gather(random_gather());
      offer_fill(line($urandom_range(0, 1), $urandom_range(0, 7), $urandom_range(0, 3), random_line()));
      offer_drain(line($urandom_range(0, 1), $urandom_range(0, 7), $urandom_range(0, 3), random_line()));
      offer_load(line($urandom_range(0, 1), $urandom_range(0, 7), $urandom_range(0, 3), '0));
      offer_evict($urandom_range(0, 1), $urandom_range(0, 7));
    endfunction

    static task core_reset(int length);
      rst_n = 1'b0;
      cycles(length);
      rst_n = 1'b1;
      cycle();
    endtask

    static function realtime counter_window_ns();
      if (period_ns <= PCLK_PERIOD_NS / 2.0) return COUNTER_WINDOW_PCLK * PCLK_PERIOD_NS;
      return COUNTER_WINDOW_PCLK * PCLK_PERIOD_NS + COUNTER_WINDOW_CLK * period_ns;
    endfunction

    // Wait until a counter access queued now starts outside the window after edge R1
    static task wait_counter_window(realtime reset_end);
      while ($realtime < reset_end + counter_window_ns()) cycle();
    endtask

    // Move clk so that it has a rising edge at target, which must be at least two clk periods ahead
    static task align_clk(realtime target);
      real shift;
      @(posedge clk);
      shift = target - $realtime;
      shift = shift - period_ns * $floor(shift / period_ns);
      if (shift > 0.001 && shift < period_ns - 0.001) clk_shift_ns = shift;
    endtask

    // Hold rst_n low for the edges from r0, a future clk edge, for length cycles
    static task core_reset_at(realtime r0, int length);
      if (r0 - 0.5 * period_ns < $realtime) fail($sformatf("core reset at %0.3f ns planned too late", r0));
      fork
        begin
          #(r0 - 0.5 * period_ns - $realtime);
          rst_n = 1'b0;
          #(length * period_ns);
          rst_n = 1'b1;
        end
      join_none
    endtask

    static task test_core_reset();
      logic [127:0] old_value;
      logic [127:0] new_value;
      apb_result_t result;
      int base;
      bit allowed_error;
      realtime release_time;
      gather_request_t request;

      start_up();
      init_array(8);

      // A fill taken at the first edge of a reset is dropped
      note("fill at the first reset edge");
      old_value = random_line();
      new_value = random_line();
      offer_fill(line(0, 6, 2, old_value));
      settle();
      quiesce();
      offer_fill(line(0, 6, 2, new_value));
      offer_drain(line(1, 6, 1, new_value));
      offer_op(random_op(OP_ADD));
      offer_gather(spread_gather('0, 8));
      offer_load(line(0, 6, 2, '0));
      offer_evict(0, 6);
      rst_n = 1'b0;
      cycle();
      expect_true(acc_fill && acc_drn && acc_iss && acc_gth && acc_ld && acc_ev, "every port ready at the first reset edge");
      drive_idle();
      cycles(3);
      rst_n = 1'b1;
      cycle();
      cycles(10);
      base = seen_loads.size();
      offer_load(line(0, 6, 2, '0));
      settle();
      quiesce();
      expect_load(base, old_value, "load after a fill dropped at the first reset edge");

      // A fill performed at the first reset edge completes, a load performed there returns nothing
      note("fill and load performed at the first reset edge");
      new_value = random_line();
      offer_fill(line(0, 7, 1, new_value));
      offer_load(line(1, 7, 3, '0));
      cycle();
      expect_true(acc_fill && acc_ld, "fill and load taken one edge before the reset");
      base = seen_loads.size();
      rst_n = 1'b0;
      cycle();
      cycles(3);
      rst_n = 1'b1;
      cycle();
      cycles(6);
      expect_true(seen_loads.size() == base, "no return for a load performed at the first reset edge");
      offer_load(line(0, 7, 1, '0));
      settle();
      quiesce();
      expect_load(base, new_value, "load after a fill performed at the first reset edge");

      // A one-cycle reset with two results waiting
      note("one-cycle reset with two results waiting and wb_ready low");
      wb_ready = 1'b0;
      offer_op(random_op(OP_XOR));
      cycle();
      offer_op(random_op(OP_SCAN_MAX));
      cycle();
      cycles(8);
      expect_true(sampled_valids[1] === 1'b1, "result waiting before the reset");
      base = seen_results.size();
      rst_n = 1'b0;
      cycle();
      rst_n = 1'b1;
      cycle();
      wb_ready = 1'b1;
      cycle();
      expect_true(sampled_readies == 6'b111111, $sformatf("readies %b in the cycle after a one-cycle reset", sampled_readies));
      cycles(20);
      expect_true(seen_results.size() == base, "no result after the reset");

      // One-cycle resets while a return is in flight
      // These are the counterexamples of the array model: the reset drops the request, so no return may follow.
      note("one-cycle reset two edges after a load is taken");
      base = seen_loads.size();
      offer_load(line(0, 3, 1, '0));
      cycle();
      expect_true(acc_ld, "load taken");
      cycle();
      rst_n = 1'b0;
      cycle();
      rst_n = 1'b1;
      cycles(8);
      expect_true(seen_loads.size() == base, "no load return after a one-cycle reset");

      note("one-cycle reset two edges after an eviction is taken");
      base = seen_evictions.size();
      offer_evict(1, 3);
      cycle();
      expect_true(acc_ev, "eviction taken");
      cycle();
      rst_n = 1'b0;
      cycle();
      rst_n = 1'b1;
      cycles(8);
      expect_true(seen_evictions.size() == base, "no eviction return after a one-cycle reset");

      note("one-cycle reset three edges after a gather is taken");
      base = seen_gathers.size();
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, e, 2, e % 4);
      offer_gather(request);
      cycle();
      expect_true(acc_gth, "gather taken");
      cycles(2);
      rst_n = 1'b0;
      cycle();
      rst_n = 1'b1;
      cycles(8);
      expect_true(seen_gathers.size() == base, "no gather result after a one-cycle reset");

      // Resets in mid-traffic, with every port used in the first cycle after
      for (int round = 0; round < 5; round++) begin
        note($sformatf("core reset of %0d cycles in mid-traffic", (round == 0) ? 1 : round * 3));
        for (int count = 0; count < 80; count++) begin
          random_traffic(MODE_FULL, 80);
          random_readies(25);
          cycle();
        end
        rst_n = 1'b0;
        for (int count = 0; count < ((round == 0) ? 1 : round * 3); count++) begin
          random_traffic(MODE_FULL, 80);
          random_readies(25);
          cycle();
        end
        rst_n = 1'b1;
        cycle();
        release_time = edge_time;
        offer_everything();
        cycle();
        expect_true(acc_iss && acc_gth && acc_fill && acc_drn && acc_ld && acc_ev, "every port accepts in the first cycle after the reset");
        for (int count = 0; count < 40; count++) begin
          random_traffic(MODE_FULL, 80);
          random_readies(25);
          cycle();
        end
        iss_valid = 1'b0;
        lsu_gth_valid = 1'b0;
        quiesce();
      end
      wait_counter_window(release_time);
      check_counters("after mid-traffic resets");

      // Counters clear on reset
      note("counters clear on core reset");
      write_counter(ADDR_CONFLICTS, 32'h0000_1234);
      write_counter(ADDR_MERGES, 32'h0000_5678);
      core_reset(4);
      wait_counter_window(edge_time);
      check_counters("after a core reset");

      // A counter read in flight when the core reset starts
      for (int delay = 0; delay < 48; delay += 6) begin
        note($sformatf("core reset %0d cycles into a CONFLICTS read", delay));
        write_counter(ADDR_CONFLICTS, 32'h0000_1234 + 32'(delay));
        apb_request(0, ADDR_CONFLICTS, '0);
        while (!apb_psel) cycle();
        cycles(delay);
        rst_n = 1'b0;
        for (int count = 0; count < 200 && apb_results.size() == 0; count++) cycle();
        expect_true(apb_results.size() > 0, "counter read completes while the core stays in reset");
        cycles(4);
        rst_n = 1'b1;
        cycle();
        release_time = edge_time;
        apb_wait(result);
        if (result.error) expect_true(result.data == '0, "counter read ended by a core reset returns 0");
        else expect_equal("counter read before the core reset", 512'(result.data), 512'(32'h0000_1234 + 32'(delay)));
        quiesce();
        wait_counter_window(release_time);
      end

      // Accesses that start during the reset fail and change nothing
      note("counter accesses during a core reset");
      rst_n = 1'b0;
      cycles(30);
      apb_request(1, ADDR_MERGES, 32'hDEAD_BEEF);
      apb_request(0, ADDR_CONFLICTS, '0);
      apb_request(0, ADDR_ID, '0);
      for (int count = 0; count < 400 && apb_results.size() < 3; count++) cycle();
      rst_n = 1'b1;
      cycle();
      release_time = edge_time;
      apb_wait(result);
      expect_true(result.error, "counter write during a core reset returns pslverr");
      apb_wait(result);
      expect_true(result.error && result.data == '0, "counter read during a core reset returns pslverr and 0");
      apb_wait(result);
      check_id(result, "ID read during a core reset");
      wait_counter_window(release_time);
      check_counters("after accesses during a core reset");

      // Reads that start in the first pclk cycles after the reset ends
      for (int start = 1; start <= 5; start++) begin
        note($sformatf("MERGES read starting %0d pclk cycles after the core reset ends", start));
        rst_n = 1'b0;
        cycles(25);
        rst_n = 1'b1;
        cycle();
        release_time = edge_time;
        request = empty_gather();
        for (int e = 0; e < 8; e++) request = add_element(request, e, 4, 3, e % 4);
        offer_gather(request);
        fork
          begin
            repeat (start - 1) @(posedge apb_pclk);
            #1.0;
            apb_request(0, ADDR_MERGES, '0);
          end
        join_none
        apb_wait(result);
        allowed_error = (result.setup_time - release_time) <= counter_window_ns();
        if (result.error) begin
          expect_true(allowed_error, $sformatf("MERGES read with setup %0.1f ns after the reset ends returned pslverr",
                                               result.setup_time - release_time));
          expect_true(result.data == '0, "read with pslverr returns 0");
        end else begin
          expect_equal("MERGES just after a core reset", 512'(result.data), 512'(model.merges));
        end
        quiesce();
      end
    endtask

    //--------------------------------------------------------------------------
    // apb_reset: APB reset alone, in mid-traffic
    //--------------------------------------------------------------------------

    // Call 2 ns after a pclk edge, since the reset starts at once
    static task apb_reset_pulse(int length, int mode_in_reset, logic [11:0] follow_addr);
      apb_presetn = 1'b0;
      traffic_mode = mode_in_reset;
      repeat (length) @(posedge apb_pclk);
      #2.0;
      apb_presetn = 1'b1;

      // Queue the next access so that its setup phase is the first cycle after the reset
      #1.0;
      apb_request(0, follow_addr, '0);
    endtask

    static task test_apb_reset();
      apb_result_t result;
      logic [31:0] earlier;
      logic [31:0] written;

      start_up();
      init_array(8);
      start_background(MODE_FULL);
      pclk_cycles(20);

      note("APB reset with core traffic running, ID read in the first cycle after it");
      apb_reset_pulse(3, MODE_FULL, ADDR_ID);
      background_wait_apb(result);
      check_id(result, "ID read in the first cycle after an APB reset");

      note("APB reset in the first access cycle of an ID read");
      apb_request(0, ADDR_ID, '0);
      wait (apb_psel && apb_penable);
      apb_reset_pulse(2, MODE_FULL, ADDR_ID);
      background_wait_apb(result);
      expect_true(result.abandoned, "ID read abandoned by the APB reset");
      background_wait_apb(result);
      check_id(result, "ID read after an abandoned ID read");

      note("APB reset during a counter read, CONFLICTS read in the first cycle after it");
      background_without_gathers();
      earlier = model.merges;
      apb_request(0, ADDR_MERGES, '0);
      wait (apb_psel && apb_penable);
      pclk_cycles(1);
      apb_reset_pulse(4, MODE_NO_GATHERS, ADDR_CONFLICTS);
      background_wait_apb(result);
      if (!result.abandoned) expect_equal("MERGES read completed before the APB reset", 512'(result.data), 512'(earlier));
      background_wait_apb(result);
      expect_true(!result.error && !result.abandoned, "CONFLICTS read in the first cycle after an APB reset");
      expect_equal("CONFLICTS after an APB reset", 512'(result.data), 512'(model.conflicts));
      apb_request(0, ADDR_MERGES, '0);
      background_wait_apb(result);
      expect_equal("MERGES after an APB reset", 512'(result.data), 512'(model.merges));

      note("APB reset during a counter write");
      earlier = model.conflicts;
      written = 32'hCAFE_0000 | 32'($urandom_range(0, 16'hFFFF));
      apb_request(1, ADDR_CONFLICTS, written);
      wait (apb_psel && apb_penable);
      pclk_cycles(1);
      apb_reset_pulse(2, MODE_NO_GATHERS, ADDR_CONFLICTS);
      background_wait_apb(result);
      background_wait_apb(result);
      expect_true(!result.error && !result.abandoned, "CONFLICTS read after an interrupted write");
      expect_true(result.data == earlier || result.data == written,
                  $sformatf("CONFLICTS 0x%08h after an interrupted write, expected 0x%08h or 0x%08h", result.data, earlier, written));
      model.conflicts = result.data;

      note("counter write after the APB reset");
      apb_request(1, ADDR_CONFLICTS, 32'h0000_0100);
      background_wait_apb(result);
      expect_true(!result.error, "counter write after an APB reset");
      model.conflicts = 32'h0000_0100;
      apb_request(0, ADDR_CONFLICTS, '0);
      background_wait_apb(result);
      expect_equal("CONFLICTS after write", 512'(result.data), 512'(32'h0000_0100));

      note("gathers keep counting through a long APB reset");
      earlier = model.merges;
      apb_reset_pulse(12, MODE_FULL, ADDR_ID);
      background_wait_apb(result);
      check_id(result, "ID read after a long APB reset");
      background_without_gathers();
      apb_request(0, ADDR_MERGES, '0);
      background_wait_apb(result);
      expect_equal("MERGES after a long APB reset", 512'(result.data), 512'(model.merges));
      apb_request(0, ADDR_CONFLICTS, '0);
      background_wait_apb(result);
      expect_equal("CONFLICTS after a long APB reset", 512'(result.data), 512'(model.conflicts));
      note($sformatf("MERGES went from %0d to %0d across the APB reset", earlier, model.merges));
      stop_background();
      quiesce();
    endtask

    //--------------------------------------------------------------------------
    // apb: register map, wait states, errors, counters
    //--------------------------------------------------------------------------

    static task test_apb();
      apb_result_t result;
      real core_period;
      gather_request_t request;
      logic [11:0] unmapped [10];

      start_up();
      init_array(8);

      note("ID reads");
      for (int count = 0; count < 3; count++) begin
        apb_read(ADDR_ID, result);
        check_id(result, "ID read");
      end

      note("write to ID");
      apb_write(ADDR_ID, 32'hFFFF_FFFF, result);
      expect_true(result.error, "write to ID returns pslverr");
      expect_true(result.cycles == 2, $sformatf("write to ID took %0d access cycles", result.cycles));
      apb_read(ADDR_ID, result);
      check_id(result, "ID after a write");

      note("unmapped offsets");
      write_counter(ADDR_CONFLICTS, 32'h1111_2222);
      write_counter(ADDR_MERGES, 32'h3333_4444);
      unmapped = '{12'h004, 12'h008, 12'h00C, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h810, 12'hFFC, 12'h012};
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], result);
        expect_true(result.error && result.data == '0, $sformatf("read of 0x%03h returns pslverr and 0", unmapped[i]));
        expect_true(result.cycles == 2, $sformatf("read of 0x%03h took %0d access cycles", unmapped[i], result.cycles));
        apb_write(unmapped[i], 32'h5A5A_5A5A, result);
        expect_true(result.error, $sformatf("write of 0x%03h returns pslverr", unmapped[i]));
        expect_true(result.cycles == 2, $sformatf("write of 0x%03h took %0d access cycles", unmapped[i], result.cycles));
      end
      check_counters("after unmapped accesses");

      note("counter writes and reads");
      write_counter(ADDR_CONFLICTS, 32'hA5A5_0F0F);
      write_counter(ADDR_MERGES, 32'h5A5A_F0F0);
      check_counters("after counter writes");
      apb_read(ADDR_MERGES, result);
      note($sformatf("counter read took %0d access cycles", result.cycles));

      note("back-to-back accesses");
      apb_request(0, ADDR_ID, '0);
      apb_request(1, ADDR_MERGES, 32'h0000_0042);
      apb_request(0, ADDR_MERGES, '0);
      apb_request(0, 12'h00C, '0);
      apb_request(0, ADDR_CONFLICTS, '0);
      apb_wait(result);
      check_id(result, "chained ID read");
      apb_wait(result);
      expect_true(!result.error, "chained counter write");
      model.merges = 32'h0000_0042;
      apb_wait(result);
      expect_equal("chained MERGES read", 512'(result.data), 512'(32'h0000_0042));
      apb_wait(result);
      expect_true(result.error && result.data == '0, "chained unmapped read");
      apb_wait(result);
      expect_equal("chained CONFLICTS read", 512'(result.data), 512'(32'hA5A5_0F0F));

      note("counters wrap");
      write_counter(ADDR_MERGES, 32'hFFFF_FFFE);
      write_counter(ADDR_CONFLICTS, 32'hFFFF_FFF0);
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 7, e, 0);
      send_gather(request);
      request = empty_gather();
      for (int e = 0; e < 4; e++) request = add_element(request, e, 1, 5, e);
      send_gather(request);
      check_counters("after wrapping");

      note("counter reads while gathers run");
      for (int count = 0; count < 4; count++) begin
        apb_request(0, (count % 2 == 0) ? ADDR_CONFLICTS : ADDR_MERGES, '0);
        while (apb_results.size() == 0) begin
          if (!lsu_gth_valid) offer_gather(random_gather());
          cycle();
        end
        result = apb_results.pop_front();
        expect_true(!result.error, "counter read while gathers run");
      end
      quiesce();
      check_counters("after reads while gathers run");

      // Slow the core clock below pclk, so that the core's acknowledge is still high when the next access starts
      note("chained counter accesses with the core clock slower than pclk");
      core_period = period_ns;
      period_ns = 25.0;
      cycles(4);
      apb_request(1, ADDR_MERGES, 32'h0000_1234);
      apb_request(0, ADDR_MERGES, '0);
      apb_request(1, ADDR_CONFLICTS, 32'h0000_5678);
      apb_request(0, ADDR_CONFLICTS, '0);
      apb_wait(result);
      expect_true(!result.error, "slow-clock MERGES write");
      apb_wait(result);
      expect_equal("slow-clock MERGES read", 512'(result.data), 512'(32'h0000_1234));
      apb_wait(result);
      expect_true(!result.error, "slow-clock CONFLICTS write");
      apb_wait(result);
      expect_equal("slow-clock CONFLICTS read", 512'(result.data), 512'(32'h0000_5678));
      model.merges = 32'h0000_1234;
      model.conflicts = 32'h0000_5678;
      period_ns = core_period;
      cycles(4);
      check_counters("after slow-clock accesses");
    endtask

    //--------------------------------------------------------------------------
    // random: random traffic on every port, random readies, resets now and then
    //--------------------------------------------------------------------------

    static task test_random();
      int phase_length;
      int rate;
      int low_percent;

      start_up();
      init_array(8);
      write_counter(ADDR_CONFLICTS, 32'd0);
      write_counter(ADDR_MERGES, 32'd0);

      for (int phase = 0; phase < 16; phase++) begin
        phase_length = 250;
        rate = $urandom_range(30, 100);
        low_percent = (phase % 3 == 0) ? 0 : $urandom_range(10, 80);
        note($sformatf("phase %0d: offer rate %0d%%, readies low %0d%%", phase, rate, low_percent));
        for (int count = 0; count < phase_length; count++) begin
          random_traffic(MODE_FULL, rate);
          random_readies(low_percent);

          // Reset the core twice, for 1 to 4 cycles and for 1 cycle
          if ((phase == 6 || phase == 12) && count == 100) begin
            note("core reset");
            rst_n = 1'b0;
          end
          if (phase == 6 && count == 101 + int'(seed % 4)) rst_n = 1'b1;
          if (phase == 12 && count == 101) rst_n = 1'b1;
          cycle();
        end
        rst_n = 1'b1;
      end
      iss_valid = 1'b0;
      lsu_gth_valid = 1'b0;
      quiesce();
      check_counters("at the end of the random run");
    endtask

    //--------------------------------------------------------------------------
    // Counter accesses against core resets
    //--------------------------------------------------------------------------

    static function string signed_ns(real value);
      if (value < 0.0) return $sformatf("-%0.1f", -value);
      return $sformatf("+%0.1f", value);
    endfunction

    // One CONFLICTS access with a core reset placed against its setup edge S
    // CONFLICTS holds 0x5555 before the access and again after it.
    static task counter_reset_trial(bit write, real offset, int length, output bit past_end);
      apb_result_t result;
      apb_result_t check;
      realtime start;
      realtime setup;
      realtime r0;
      realtime r1;
      string where;
      string kind;
      bit reset_first;
      bit access_first;

      @(posedge apb_pclk);
      start = $realtime;
      setup = start + 2.0 * PCLK_PERIOD_NS;
      r0 = setup + offset;
      r1 = r0 + length * period_ns;
      kind = "read";
      if (write) kind = "write";
      where = $sformatf("%s, %0d-cycle core reset, R0 at S%s ns, R1 at S%s ns", kind, length, signed_ns(offset),
                        signed_ns(offset + length * period_ns));
      align_clk(r0);
      core_reset_at(r0, length);

      // Queue the access so that the server drives its setup phase after the next pclk edge
      #(start + PCLK_PERIOD_NS + 1.0 - $realtime);
      apb_request(write, ADDR_CONFLICTS, 32'h0000_ABC0);
      apb_wait(result);
      expect_true(result.setup_time > setup - 0.01 && result.setup_time < setup + 0.01,
                  $sformatf("%s: setup sampled at %0.3f ns, planned %0.3f ns", where, result.setup_time, setup));
      if (result.error) expect_true(result.data == '0, $sformatf("%s: pslverr with data 0x%08h", where, result.data));
      reset_first = r1 < result.setup_time;
      access_first = r0 > result.end_time;
      past_end = access_first;
      wait_counter_window(r1);

      if (write) begin
        apb_read(ADDR_CONFLICTS, check);
        expect_true(!check.error, $sformatf("%s: CONFLICTS read after the window returned pslverr", where));
        if (reset_first && !result.error) begin
          expect_equal($sformatf("%s: CONFLICTS after a write served after the reset", where), 512'(check.data), 512'(32'h0000_ABC0));
        end else if (reset_first) begin
          expect_equal($sformatf("%s: CONFLICTS after a write that ended with pslverr", where), 512'(check.data), 512'(32'h0));
        end else begin
          expect_equal($sformatf("%s: CONFLICTS after a write that overlaps the reset (pslverr %b)", where, result.error),
                       512'(check.data), 512'(32'h0));
        end
      end else if (reset_first) begin
        expect_equal($sformatf("%s: CONFLICTS read after the reset (pslverr %b)", where, result.error), 512'(result.data), 512'(32'h0));
      end else if (access_first) begin
        expect_true(!result.error && result.data == 32'h0000_5555,
                    $sformatf("%s: read before the reset returned 0x%08h with pslverr %b", where, result.data, result.error));
      end else begin
        expect_true(result.error || result.data == 32'h0000_5555,
                    $sformatf("%s: read that overlaps the reset returned 0x%08h without pslverr, expected 0x5555 or pslverr",
                              where, result.data));
      end
      write_counter(ADDR_CONFLICTS, 32'h0000_5555);
    endtask

    // Sweep R0 from 2 ns before S to past the end of the access
    static task test_core_reset_access();
      bit past_end;
      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 150000.0;
      write_counter(ADDR_CONFLICTS, 32'h0000_5555);
      for (int write = 1; write >= 0; write--) begin
        if (write) note("one-cycle core resets against a CONFLICTS write");
        else note("one-cycle core resets against a CONFLICTS read");
        past_end = 0;
        for (int step = 0; !past_end; step++) counter_reset_trial(write, -1.9 + 0.5 * step, 1, past_end);
      end
      check_counters("after the sweep");
    endtask

    // Resets of 1 to 9 cycles that end from 3.4 ns before S to 8.6 ns after it
    static task test_core_reset_length();
      bit past_end;
      real end_offset;
      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 200000.0;
      write_counter(ADDR_CONFLICTS, 32'h0000_5555);
      for (int length = 1; length <= 9; length++) begin
        note($sformatf("%0d-cycle core resets ending near the setup edge of a CONFLICTS write and read", length));
        for (int step = 0; step <= 24; step++) begin
          end_offset = -3.4 + 0.5 * step;
          counter_reset_trial(1, end_offset - length * period_ns, length, past_end);
          counter_reset_trial(0, end_offset - length * period_ns, length, past_end);
        end
      end
      check_counters("after the sweep");
    endtask

    //--------------------------------------------------------------------------
    // Core reset while a counter write waits for the previous answer
    //--------------------------------------------------------------------------

    // Read CONFLICTS from setup edge A, write it from the next pclk edge S, and reset the core from the clk
    // edge skip edges after the first one that follows S
    // A trial of length 0 has no reset and gives the read's access cycles. The trials after it at the same
    // clk phase use them to place R0, which can then fall before S, while the read is still in progress.
    // Every reset ends after S, and the write must then fail. It cannot reach the core before the read's
    // request and answer have both dropped across two-flop synchronizers, which keeps R0 + 1 ahead of it.
    static task queued_write_trial(real phase, int skip, int length, inout int read_cycles, output string problem);
      apb_result_t previous;
      apb_result_t queued;
      apb_result_t check;
      logic [31:0] earlier;
      logic [31:0] value;
      logic [31:0] wanted;
      realtime read_setup;
      realtime setup;
      realtime r0;
      realtime r1;
      string where;

      earlier = 32'h0000_0F00 + 32'(sweep_trials);
      value = 32'h0000_AC00 + 32'(sweep_trials);
      write_counter(ADDR_CONFLICTS, earlier);

      // Place clk against A and plan the reset
      @(posedge apb_pclk);
      read_setup = $realtime + PCLK_PERIOD_NS * $ceil((4.0 * period_ns + 40.0) / PCLK_PERIOD_NS);
      setup = read_setup + (read_cycles + 1) * PCLK_PERIOD_NS;
      r0 = read_setup + phase + period_ns * ($floor((setup - read_setup - phase) / period_ns) + 1 + skip);
      r1 = r0 + length * period_ns;
      align_clk(read_setup + phase);
      if (length > 0) core_reset_at(r0, length);

      // Read, then write from the first edge the protocol allows
      drive_at(read_setup, 0, ADDR_CONFLICTS, '0, 0, previous);
      apb_drive(1, ADDR_CONFLICTS, value, 0, queued);
      if (length == 0) read_cycles = previous.cycles;
      setup = previous.end_time + PCLK_PERIOD_NS;

      where = $sformatf("clk %0.0f ns, clk edge at A+%0.2f ns, %0d-cycle core reset with R0 at S%s ns and R1 at S%s ns",
                        period_ns, phase, length, signed_ns(r0 - setup), signed_ns(r1 - setup));
      if (length == 0) where = $sformatf("clk %0.0f ns, clk edge at A+%0.2f ns, no core reset", period_ns, phase);
      problem = "";
      if (previous.abandoned || previous.error || previous.data !== earlier) begin
        problem = $sformatf("CONFLICTS read before the write returned 0x%08h with pslverr %b, expected 0x%08h",
                            previous.data, previous.error, earlier);
      end else if (previous.cycles != read_cycles) begin
        problem = $sformatf("CONFLICTS read ended in access cycle %0d, planned %0d", previous.cycles, read_cycles);
      end else if (queued.abandoned || queued.setup_time < setup - 0.01 || queued.setup_time > setup + 0.01) begin
        problem = $sformatf("CONFLICTS write set up at %0.3f ns, planned %0.3f ns", queued.setup_time, setup);
      end else if (queued.error && length == 0) begin
        problem = $sformatf("CONFLICTS write ended in access cycle %0d with pslverr", queued.cycles);
      end else if (!queued.error && length > 0) begin
        problem = $sformatf("CONFLICTS write ended in access cycle %0d without pslverr, expected pslverr", queued.cycles);
      end
      if (length > 0) wait_counter_window(r1);

      // Read back after the window
      wanted = (length == 0) ? value : 32'h0;
      apb_read(ADDR_CONFLICTS, check);
      if (problem == "" && (check.error || check.data !== wanted)) begin
        problem = $sformatf("CONFLICTS read after the write (pslverr %b) returned 0x%08h with pslverr %b, expected 0x%08h",
                            queued.error, check.data, check.error, wanted);
      end
      model.conflicts = wanted;
      if (problem != "") problem = {where, ": ", problem};
    endtask

    // Sweep the clk phase, the reset placement and its length at clk periods where the write waits long
    static task test_core_reset_queued_write();
      real periods [2] = '{25.0, 40.0};
      real phase;
      int read_cycles;
      string problem;
      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 200000.0;
      note("core resets while a CONFLICTS write waits behind the answer of a CONFLICTS read, at clk 25 and 40 ns");
      start_tally();
      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        for (int step = 0; step < 4; step++) begin
          phase = 0.13 + period_ns * step / 4.0;
          read_cycles = 0;
          queued_write_trial(phase, 0, 0, read_cycles, problem);
          tally(problem);
          for (int length = 1; length <= 2; length++) begin
            for (int skip = -length; skip <= 1; skip++) begin
              queued_write_trial(phase, skip, length, read_cycles, problem);
              tally(problem);
            end
          end
        end
        note($sformatf("clk %0.0f ns done, %0d trials so far, %0d failed", period_ns, sweep_trials, sweep_failures));
        check_counters($sformatf("after the queued writes at clk %0.0f ns", period_ns));
      end
      report_tally("core resets while a CONFLICTS write waits");
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // Counter accesses soon after a core reset
    //--------------------------------------------------------------------------

    // Give the count-th pclk edge after mark
    // A mark within 10 fs of an edge counts as that edge, so that rounding cannot move an edge time to the edge before.
    static function realtime pclk_edge_after(realtime mark, int count);
      realtime first_edge;
      first_edge = PCLK_START_NS + PCLK_PERIOD_NS / 2.0;
      return first_edge + PCLK_PERIOD_NS * ($floor((mark - first_edge) / PCLK_PERIOD_NS + 0.000001) + count);
    endfunction

    // Give the first setup edge at which a counter access must be served after R1
    static function realtime served_edge(realtime r1);
      return pclk_edge_after(r1 + counter_window_ns(), 1);
    endfunction

    static function string counter_name(logic [11:0] addr);
      if (addr == ADDR_CONFLICTS) return "CONFLICTS";
      if (addr == ADDR_MERGES) return "MERGES";
      return $sformatf("0x%03h", addr);
    endfunction

    // Drive an access by hand with its setup phase sampled at the pclk edge setup_edge
    static task drive_at(realtime setup_edge, bit write, logic [11:0] addr, logic [31:0] wdata, int cut,
                         output apb_result_t result, input int reset_edges = 1);
      realtime start;
      start = setup_edge - PCLK_PERIOD_NS + 2.0;
      if (start < $realtime - 0.001) fail($sformatf("access to 0x%03h set up at %0.3f ns planned too late", addr, setup_edge));
      else #(start - $realtime);
      apb_drive(write, addr, wdata, cut, result, reset_edges);
    endtask

    // Describe how a counter access missed being served, or give an empty string
    // At clk 1 ns it must complete in its fifth or sixth access cycle, and a read must return wanted.
    static function string unserved(apb_result_t result, logic [31:0] wanted);
      string kind;
      string timing;
      bit timed;
      kind = "read";
      if (result.write) kind = "write";
      timing = (period_ns == 1.0) ? " in cycle 5 or 6" : "";
      timed = (period_ns != 1.0) || (result.cycles == 5 || result.cycles == 6);
      if (result.abandoned) return $sformatf("%s %s abandoned", counter_name(result.addr), kind);
      if (!result.error && timed && (result.write || result.data === wanted)) return "";
      if (result.write) begin
        return $sformatf("%s write ended in access cycle %0d with pslverr %b, expected no pslverr%s",
                         counter_name(result.addr), result.cycles, result.error, timing);
      end
      return $sformatf("%s read ended in access cycle %0d with pslverr %b and 0x%08h, expected 0x%08h without pslverr%s",
                       counter_name(result.addr), result.cycles, result.error, result.data, wanted, timing);
    endfunction

    static function void expect_served(apb_result_t result, logic [31:0] wanted, string what);
      string problem;
      problem = unserved(result, wanted);
      if (problem != "") fail({what, ": ", problem});
    endfunction

    // Describe how the first counter access after an APB reset overran its bound, or give an empty string
    static function string past_apb_reset_bound(apb_result_t result);
      realtime bound;
      bound = APB_RESET_BOUND_PCLK * pclk_period_ns + APB_RESET_BOUND_CLK * period_ns;
      if (result.abandoned || result.end_time - result.setup_time < bound + 0.001) return "";
      return $sformatf("%s access completed %0.1f ns after its setup edge, bound %0.1f ns", counter_name(result.addr),
                       result.end_time - result.setup_time, bound);
    endfunction

    // Describe how the first counter access after an APB reset missed being served in time, or give an empty string
    static function string unserved_after_apb_reset(apb_result_t result, logic [31:0] wanted);
      if (unserved(result, wanted) != "") return unserved(result, wanted);
      return past_apb_reset_bound(result);
    endfunction

    // Give the setup edge as a count of pclk edges after R1
    static function string after_r1(realtime setup_edge, realtime r1);
      return $sformatf("set up at the pclk edge %0d after R1 (R1 + %0.1f ns)",
                       int'($floor((setup_edge - r1) / PCLK_PERIOD_NS + 0.000001)) + 1, setup_edge - r1);
    endfunction

    // Read first_addr with a core reset from S + offset for length cycles, then read the other counter
    // at the first pclk edge that follows the read and is also a served edge after R1
    static task window_trial(logic [11:0] first_addr, real offset, int length, output string problem);
      apb_result_t first;
      apb_result_t follow;
      logic [11:0] follow_addr;
      logic [31:0] earlier;
      realtime setup;
      realtime r0;
      realtime r1;
      realtime follow_setup;
      string where;

      follow_addr = (first_addr == ADDR_MERGES) ? ADDR_CONFLICTS : ADDR_MERGES;
      earlier = (first_addr == ADDR_MERGES) ? model.merges : model.conflicts;
      @(posedge apb_pclk);
      setup = $realtime + PCLK_PERIOD_NS * $ceil((2.0 * period_ns + 12.0) / PCLK_PERIOD_NS);
      r0 = setup + offset;
      r1 = r0 + length * period_ns;
      where = $sformatf("clk %0.0f ns, %0d-cycle core reset from S+%0.1f ns during a %s read", period_ns, length, offset,
                        counter_name(first_addr));
      align_clk(r0);
      core_reset_at(r0, length);

      drive_at(setup, 0, first_addr, '0, 0, first);
      problem = "";
      if (first.abandoned) begin
        problem = $sformatf("%s read abandoned", counter_name(first_addr));
      end else if (first.error && first.data !== '0) begin
        problem = $sformatf("%s read with pslverr returned 0x%08h", counter_name(first_addr), first.data);
      end else if (!first.error && first.data !== earlier) begin
        problem = $sformatf("%s read without pslverr returned 0x%08h, expected 0x%08h from before the reset",
                            counter_name(first_addr), first.data, earlier);
      end

      follow_setup = served_edge(r1);
      if (follow_setup < first.end_time + PCLK_PERIOD_NS) follow_setup = first.end_time + PCLK_PERIOD_NS;
      drive_at(follow_setup, 0, follow_addr, '0, 0, follow);
      if (problem != "") problem = {where, ": ", problem};
      else if (unserved(follow, '0) != "") problem = {where, ", next read ", after_r1(follow.setup_time, r1), ": ", unserved(follow, '0)};
      wait_counter_window(r1);
    endtask

    static function void start_tally();
      sweep_trials = 0;
      sweep_failures = 0;
      sweep_first_failure = "";
    endfunction

    static function void tally(string problem);
      sweep_trials++;
      if (problem == "") return;
      sweep_failures++;
      if (sweep_first_failure == "") sweep_first_failure = problem;
    endfunction

    static function void report_tally(string what);
      if (sweep_failures == 0) note($sformatf("%s: %0d trials passed", what, sweep_trials));
      else fail($sformatf("%s: %0d of %0d trials failed, the first with %s", what, sweep_failures, sweep_trials, sweep_first_failure));
    endfunction

    // Run window trials over clk periods, lengths and offsets, and report the failures once
    static task window_sweep(real periods [], int longest, real offsets [], string what);
      string problem;
      start_tally();
      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        for (int length = 1; length <= longest; length++) begin
          foreach (offsets[o]) begin
            for (int read_merges = 0; read_merges <= 1; read_merges++) begin
              write_counter(ADDR_CONFLICTS, 32'h0000_0C00 + 32'(sweep_trials));
              write_counter(ADDR_MERGES, 32'h0000_0E00 + 32'(sweep_trials));
              window_trial(read_merges ? ADDR_MERGES : ADDR_CONFLICTS, offsets[o], length, problem);
              tally(problem);
            end
          end
        end
        check_counters($sformatf("after the core resets at clk %0.0f ns", period_ns));
      end
      report_tally(what);
    endtask

    static task test_core_reset_window();
      apb_result_t result;
      apb_result_t follow;
      realtime setup;
      realtime pclk_edge;
      realtime r0;
      realtime r1;

      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 150000.0;

      // One-cycle reset late in a MERGES read
      note("one-cycle core reset at S+13.2 ns of a MERGES read, CONFLICTS read straight after it");
      write_counter(ADDR_CONFLICTS, 32'h0000_0A11);
      write_counter(ADDR_MERGES, 32'h0000_0A22);
      @(posedge apb_pclk);
      setup = $realtime + 2.0 * PCLK_PERIOD_NS;
      r0 = setup + 13.2;
      r1 = r0 + period_ns;
      align_clk(r0);
      core_reset_at(r0, 1);
      drive_at(setup, 0, ADDR_MERGES, '0, 0, result);
      expect_true(!result.abandoned, "MERGES read with a core reset at S+13.2 ns abandoned");
      if (result.error) expect_true(result.data == '0, $sformatf("MERGES read with pslverr returned 0x%08h", result.data));
      else expect_equal("MERGES read served across a core reset at S+13.2 ns", 512'(result.data), 512'(32'h0000_0A22));
      drive_at(result.end_time + PCLK_PERIOD_NS, 0, ADDR_CONFLICTS, '0, 0, follow);
      note($sformatf("MERGES read ended in access cycle %0d (pslverr %b), CONFLICTS read %s ended in cycle %0d (pslverr %b)",
                     result.cycles, result.error, after_r1(follow.setup_time, r1), follow.cycles, follow.error));
      expect_served(follow, '0, $sformatf("one-cycle core reset at S+13.2 ns of a MERGES read, CONFLICTS read %s",
                                          after_r1(follow.setup_time, r1)));
      wait_counter_window(r1);
      check_counters("after the reset late in a MERGES read");

      // Sweep lengths and offsets at clk 1 ns
      note("core resets of 1 to 12 cycles during a counter read, each followed by a read of the other counter");
      window_sweep('{1.0}, 12, '{3.2, 13.2, 31.7}, "core resets during a counter read");

      // Both resets together in mid-run, R1 1.2 ns after a pclk edge
      note("both resets for 40 clk cycles, CONFLICTS read set up 40 ns after the pclk edge before R1");
      write_counter(ADDR_CONFLICTS, 32'h0000_0B11);
      write_counter(ADDR_MERGES, 32'h0000_0B22);
      @(posedge apb_pclk);
      pclk_edge = $realtime + 6.0 * PCLK_PERIOD_NS;
      r1 = pclk_edge + 1.2;
      r0 = r1 - 40.0 * period_ns;
      align_clk(r0);
      core_reset_at(r0, 40);
      #(r0 - 0.5 * period_ns - $realtime);
      apb_presetn = 1'b0;
      #(r1 - 0.5 * period_ns - $realtime);
      apb_presetn = 1'b1;
      drive_at(pclk_edge + 40.0, 0, ADDR_CONFLICTS, '0, 0, result);
      expect_served(result, '0, $sformatf("both resets released together, CONFLICTS read %s", after_r1(result.setup_time, r1)));
      apb_drive(0, ADDR_MERGES, '0, 0, result);
      expect_served(result, '0, $sformatf("both resets released together, MERGES read %s", after_r1(result.setup_time, r1)));
      wait_counter_window(r1);
      check_counters("after both resets together");

      // Core reset inside an APB reset that ends at the seventh pclk edge after R1
      note("20-cycle core reset inside an APB reset, CONFLICTS reads in the first cycles after the APB reset");
      write_counter(ADDR_CONFLICTS, 32'h0000_0C11);
      write_counter(ADDR_MERGES, 32'h0000_0C22);
      @(posedge apb_pclk);
      #2.0;
      apb_presetn = 1'b0;
      cycles(3);
      core_reset(20);
      r1 = edge_time;
      #(pclk_edge_after(r1, 6) + 2.0 - $realtime);
      apb_presetn = 1'b1;
      drive_at(pclk_edge_after(r1, 8), 0, ADDR_CONFLICTS, '0, 0, result);
      expect_served(result, '0, $sformatf("first CONFLICTS read after an APB reset around a core reset, %s",
                                          after_r1(result.setup_time, r1)));
      apb_drive(0, ADDR_CONFLICTS, '0, 0, result);
      expect_served(result, '0, $sformatf("second CONFLICTS read after an APB reset around a core reset, %s",
                                          after_r1(result.setup_time, r1)));
      wait_counter_window(r1);
      check_counters("after the APB reset around a core reset");

      // APB reset that ends while the core reset goes on
      note("APB reset ending inside a 120-cycle core reset, counter accesses from then on");
      write_counter(ADDR_CONFLICTS, 32'h0000_0D11);
      write_counter(ADDR_MERGES, 32'h0000_0D22);
      @(posedge apb_pclk);
      pclk_edge = $realtime;
      r0 = pclk_edge + 5.2;
      r1 = r0 + 120.0 * period_ns;
      align_clk(r0);
      core_reset_at(r0, 120);
      #(pclk_edge + 2.0 - $realtime);
      apb_presetn = 1'b0;
      #(3.0 * PCLK_PERIOD_NS);
      apb_presetn = 1'b1;
      drive_at(pclk_edge + 5.0 * PCLK_PERIOD_NS, 1, ADDR_CONFLICTS, 32'h0000_0BAD, 0, result);
      expect_true(!result.abandoned && result.error, $sformatf("CONFLICTS write set up during a core reset, %0.1f ns before R1, ended without pslverr",
                                                               r1 - result.setup_time));
      apb_drive(0, ADDR_MERGES, '0, 0, result);
      expect_true(!result.abandoned && result.error && result.data == '0,
                  $sformatf("MERGES read set up during a core reset ended with pslverr %b and 0x%08h", result.error, result.data));
      apb_drive(0, ADDR_CONFLICTS, '0, 0, result);
      while (result.setup_time < served_edge(r1)) begin
        note($sformatf("CONFLICTS read %0.1f ns after R1 ended in access cycle %0d with pslverr %b",
                       result.setup_time - r1, result.cycles, result.error));
        if (result.setup_time < r1) begin
          expect_true(!result.abandoned && result.error && result.data == '0,
                      $sformatf("CONFLICTS read set up during a core reset ended with pslverr %b and 0x%08h", result.error, result.data));
        end else if (!result.error) begin
          expect_equal("CONFLICTS read served early after R1", 512'(result.data), 512'(32'h0));
        end
        apb_drive(0, ADDR_CONFLICTS, '0, 0, result);
      end
      expect_served(result, '0, $sformatf("first CONFLICTS read after an APB reset that ended inside a core reset, %s",
                                          after_r1(result.setup_time, r1)));
      wait_counter_window(r1);
      check_counters("after the APB reset that ended inside a core reset");

      // Other clk periods against the provisional window
      note("core resets of 1 and 2 cycles during a counter read at clk 8, 10, 25 and 40 ns");
      window_sweep('{8.0, 10.0, 25.0, 40.0}, 2, '{13.2}, "core resets during a counter read at other clk periods");
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // APB resets just after and around a core reset, at clk 1 and 40 ns
    //--------------------------------------------------------------------------

    // Access CONFLICTS with its setup phase sampled at setup_edge, after a core reset that ended at r1, and
    // read a write back once the window after R1 has passed
    // From the first served edge the access must be served. Before it, pslverr is allowed, but an access
    // that ends with it must leave the counter alone and one that ends without it must be performed.
    // Either way it is the first access after an APB reset, so it must complete within that bound.
    static task counter_after_reset(bit write, logic [31:0] value, realtime setup_edge, realtime r1,
                                    output apb_result_t result, output string problem);
      apb_result_t check;
      logic [31:0] wanted;
      string kind;

      kind = "read";
      if (write) kind = "write";
      drive_at(setup_edge, write, ADDR_CONFLICTS, value, 0, result);
      problem = "";
      if (result.abandoned) begin
        problem = $sformatf("CONFLICTS %s %s abandoned", kind, after_r1(result.setup_time, r1));
      end else if (result.setup_time > served_edge(r1) - 0.001) begin
        if (unserved(result, model.conflicts) != "") problem = {after_r1(result.setup_time, r1), ", ", unserved(result, model.conflicts)};
      end else if (!write && !result.error && result.data !== model.conflicts) begin
        problem = $sformatf("CONFLICTS read %s returned 0x%08h without pslverr, expected 0x%08h", after_r1(result.setup_time, r1),
                            result.data, model.conflicts);
      end
      if (problem == "" && past_apb_reset_bound(result) != "") problem = {after_r1(result.setup_time, r1), ", ", past_apb_reset_bound(result)};
      wait_counter_window(r1);
      if (!write) return;

      // Read the write back
      wanted = (result.error || result.abandoned) ? model.conflicts : value;
      drive_at(pclk_edge_after($realtime, 2), 0, ADDR_CONFLICTS, '0, 0, check);
      if (check.error || check.data !== wanted) begin
        if (problem != "") problem = {problem, ", then "};
        problem = {problem, $sformatf("CONFLICTS read after the write (%s, pslverr %b) returned 0x%08h with pslverr %b, expected 0x%08h",
                                      after_r1(result.setup_time, r1), result.error, check.data, check.error, wanted)};
      end
      if (!check.error) model.conflicts = check.data;
    endtask

    // Eleven-cycle core reset with R1 1.2 ns after a pclk edge, APB reset sampled low at the second and third
    // pclk edges after R1, then a CONFLICTS write set up at the fifth
    static task test_core_reset_apb_after();
      apb_result_t result;
      realtime pclk_edge;
      realtime r1;
      string problem;
      real periods [2] = '{1.0, 40.0};

      start_up();
      wait_counter_window($realtime);
      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        watchdog_ns = $realtime + 5000.0 + 100.0 * period_ns;
        write_counter(ADDR_CONFLICTS, 32'h0000_2C11);
        note($sformatf("clk %0.0f ns: 11-cycle core reset, APB reset at the second and third pclk edges after R1, CONFLICTS write in the first cycle after it",
                       period_ns));
        @(posedge apb_pclk);
        pclk_edge = $realtime + PCLK_PERIOD_NS * ($ceil(14.0 * period_ns / PCLK_PERIOD_NS) + 2);
        r1 = pclk_edge + 1.2;
        align_clk(r1 - 11.0 * period_ns);
        core_reset_at(r1 - 11.0 * period_ns, 11);

        // Hold presetn low for two edges from the second pclk edge after R1
        #(pclk_edge_after(r1, 1) + 2.0 - $realtime);
        apb_presetn = 1'b0;
        #(pclk_edge_after(r1, 3) + 2.0 - $realtime);
        apb_presetn = 1'b1;

        counter_after_reset(1, 32'h000C_0025, pclk_edge_after(r1, 5), r1, result, problem);
        note($sformatf("CONFLICTS write %s ended in access cycle %0d with pslverr %b", after_r1(result.setup_time, r1), result.cycles,
                       result.error));
        if (problem != "") begin
          fail($sformatf("clk %0.0f ns, CONFLICTS write in the first cycle after an APB reset at the second and third pclk edges after an 11-cycle core reset: %s",
                         period_ns, problem));
        end
        check_counters($sformatf("after the APB reset just after a core reset at clk %0.0f ns", period_ns));
      end
      period_ns = 1.0;
      cycles(4);
    endtask

    // Hold presetn low from the pclk edge 3.3 ns before R0 to the after-th pclk edge after R1, with a core reset
    // of length cycles, then access CONFLICTS in the first cycle after the APB reset
    // An after of 0 ends the APB reset at the last pclk edge before R1.
    static task apb_around_trial(int length, int after, bit write, output string problem);
      apb_result_t result;
      realtime first_low;
      realtime last_low;
      realtime r0;
      realtime r1;
      logic [31:0] value;

      @(posedge apb_pclk);
      first_low = $realtime + PCLK_PERIOD_NS * ($ceil((3.0 * period_ns + 12.0) / PCLK_PERIOD_NS) + 1);
      r0 = first_low + 3.3;
      r1 = r0 + length * period_ns;
      last_low = pclk_edge_after(r1, after);
      align_clk(r0);
      core_reset_at(r0, length);
      #(first_low - PCLK_PERIOD_NS + 2.0 - $realtime);
      apb_presetn = 1'b0;
      #(last_low + 2.0 - $realtime);
      apb_presetn = 1'b1;

      value = 32'h00C3_0000 | 32'(length << 8) | 32'(after);
      counter_after_reset(write, value, last_low + 2.0 * PCLK_PERIOD_NS, r1, result, problem);
      if (problem != "") begin
        problem = $sformatf("clk %0.0f ns, %0d-cycle core reset, APB reset low from R0-3.3 ns to R1%s ns: %s", period_ns, length,
                            signed_ns(last_low - r1), problem);
      end
    endtask

    static task test_core_reset_apb_around();
      int slow_lengths [3] = '{2, 5, 9};
      string problem;

      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 200000.0;
      note("APB resets from before core resets of 2 to 31 cycles to 0 to 8 pclk cycles after R1, CONFLICTS read and write in the first cycle after each");
      start_tally();
      for (int length = 2; length <= 31; length++) begin
        for (int after = 0; after <= 8; after++) begin
          for (int write = 0; write <= 1; write++) begin
            apb_around_trial(length, after, write, problem);
            tally(problem);
          end
        end
        if (length % 10 == 1) note($sformatf("core resets up to %0d cycles done, %0d trials, %0d failed", length, sweep_trials, sweep_failures));
      end
      report_tally("first CONFLICTS access after an APB reset around a core reset");
      check_counters("after the APB resets around core resets");

      // The same at clk 40 ns, for three reset lengths
      note("the same at clk 40 ns, core resets of 2, 5 and 9 cycles");
      period_ns = 40.0;
      cycles(4);
      watchdog_ns = $realtime + 200000.0;
      start_tally();
      foreach (slow_lengths[n]) begin
        for (int after = 0; after <= 8; after++) begin
          for (int write = 0; write <= 1; write++) begin
            apb_around_trial(slow_lengths[n], after, write, problem);
            tally(problem);
          end
        end
      end
      report_tally("first CONFLICTS access after an APB reset around a core reset at clk 40 ns");
      check_counters("after the APB resets around core resets at clk 40 ns");
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // Counter write cut by an APB reset across a core reset, at clk 10 ns
    //--------------------------------------------------------------------------

    // Run apb_pclk at period with its rising edges on the grid through anchor
    // The new period takes effect within one pclk cycle, and the shift then moves every later edge.
    static task set_pclk(real period, realtime anchor);
      real shift;
      real offset;
      pclk_period_ns = period;
      repeat (2) @(posedge apb_pclk);
      shift = anchor - $realtime;
      shift = shift - period * $floor(shift / period);
      if (shift > 0.001 && shift < period - 0.001) pclk_shift_ns = shift;
      repeat (3) @(posedge apb_pclk);

      // Confirm the edge grid
      offset = $realtime - anchor;
      offset = offset - period * $floor(offset / period + 0.5);
      if (offset > 0.001 || offset < -0.001) fail($sformatf("apb_pclk edge at %0.3f ns is %0.3f ns off its planned grid", $realtime, offset));
    endtask

    // Write A from setup edge S, cut by a one-edge APB reset at S + 4, with a one-cycle core reset from
    // S + 16.3 ns, then write B in the first cycle after the APB reset and read CONFLICTS 15 pclk cycles later
    // B starts inside the window after R1 at this clk period, so it may end with pslverr, but then it must
    // leave the counter alone.
    static task test_core_reset_cut_write();
      apb_result_t first;
      apb_result_t second;
      apb_result_t check;
      realtime setup;
      realtime r1;
      real pclk_period;
      string what;
      string outcome;

      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 20000.0;
      write_counter(ADDR_CONFLICTS, 32'h0000_1C11);
      note("CONFLICTS write cut by an APB reset across a core reset, then a write in the first cycle after it, clk 10 ns and pclk 9.968 ns");
      period_ns = 10.0;
      cycles(4);
      pclk_period = 9.968;
      set_pclk(pclk_period, PCLK_START_NS + PCLK_PERIOD_NS / 2.0);

      // Place S six pclk edges ahead, with a clk edge 6.3 ns after it
      @(posedge apb_pclk);
      setup = $realtime + 6.0 * pclk_period;
      r1 = setup + 26.3;
      align_clk(setup + 6.3);
      core_reset_at(setup + 16.3, 1);

      // One-edge APB reset at S - 2 with the bus idle
      #(setup - 3.0 * pclk_period + 2.0 - $realtime);
      apb_presetn = 1'b0;
      @(posedge apb_pclk);
      #2.0;
      apb_presetn = 1'b1;

      // Write A from S, cut at S + 4, then write B from S + 6
      @(posedge apb_pclk);
      #2.0;
      apb_drive(1, ADDR_CONFLICTS, 32'h000A_0025, 4, first);
      @(posedge apb_pclk);
      #2.0;
      apb_drive(1, ADDR_CONFLICTS, 32'h000B_0025, 0, second);
      outcome = "completed";
      if (first.abandoned) outcome = "cut by the APB reset";
      note($sformatf("write A %s, write B set up at R1+%0.1f ns ended in access cycle %0d with pslverr %b", outcome,
                     second.setup_time - r1, second.cycles, second.error));

      // Read CONFLICTS 15 pclk cycles after B completes
      repeat (14) @(posedge apb_pclk);
      #2.0;
      apb_drive(0, ADDR_CONFLICTS, '0, 0, check);
      note($sformatf("CONFLICTS read after write B returned 0x%08h with pslverr %b", check.data, check.error));

      what = "CONFLICTS write B after write A cut by an APB reset across a core reset, clk 10 ns";
      if (first.setup_time < setup - 0.01 || first.setup_time > setup + 0.01) begin
        fail($sformatf("%s: write A set up at %0.3f ns, planned %0.3f ns", what, first.setup_time, setup));
      end else if (!first.abandoned) begin
        fail($sformatf("%s: write A ended in access cycle %0d, before the APB reset at S+4", what, first.cycles));
      end else if (second.abandoned || check.abandoned || check.error) begin
        fail($sformatf("%s: CONFLICTS read 15 pclk cycles after write B ended with pslverr %b", what, check.error));
      end else if (second.error && check.data === 32'h000B_0025) begin
        fail($sformatf("%s: write B ended in access cycle %0d with pslverr, yet the CONFLICTS read 15 pclk cycles later returned its value 0x%08h",
                       what, second.cycles, check.data));
      end else if (!second.error && check.data !== 32'h000B_0025) begin
        fail($sformatf("%s: write B was served in access cycle %0d, yet the CONFLICTS read returned 0x%08h, expected 0x000b0025",
                       what, second.cycles, check.data));
      end

      // Return to clk 1 ns and the usual pclk grid
      period_ns = 1.0;
      cycles(4);
      set_pclk(PCLK_PERIOD_NS, PCLK_START_NS + PCLK_PERIOD_NS / 2.0);
      write_counter(ADDR_CONFLICTS, 32'h0000_1C22);
      check_counters("after the cut write at clk 10 ns");
    endtask

    //--------------------------------------------------------------------------
    // APB reset during a counter read, then an access at once
    //--------------------------------------------------------------------------

    // Drive one transfer by hand, starting 2 ns after a pclk edge
    // With cut above 0, presetn is sampled low from the cut-th edge after the setup edge for reset_edges
    // edges, and psel drops with it, since psel must be low during an APB reset. The task then returns as
    // presetn rises, with end_time at the last edge that samples it low.
    static task apb_drive(bit write, logic [11:0] addr, logic [31:0] wdata, int cut, output apb_result_t result,
                          input int reset_edges = 1);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? wdata : '0;
      result.write = write;
      result.addr = addr;
      result.data = '0;
      result.error = 0;
      result.abandoned = 0;
      result.cycles = 0;
      @(posedge apb_pclk);
      result.setup_time = $realtime;
      #2.0;
      apb_penable = 1'b1;

      forever begin
        result.cycles++;
        if (result.cycles == cut) begin
          apb_presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          result.abandoned = 1;
          repeat (reset_edges) @(posedge apb_pclk);
          result.end_time = $realtime;
          #2.0;
          apb_presetn = 1'b1;
          return;
        end
        #6.0;
        if (apb_pready) begin
          result.data = apb_prdata;
          result.error = apb_pslverr;
          @(posedge apb_pclk);
          result.end_time = $realtime;
          #2.0;
          drive_apb_idle();
          return;
        end
        if (result.cycles > 60) begin
          fail($sformatf("APB access to 0x%03h did not complete in 60 pclk cycles", addr));
          result.abandoned = 1;
          drive_apb_idle();
          return;
        end
        @(posedge apb_pclk);
        #2.0;
      end
    endtask

    // Cut a MERGES read at its cut-th edge and follow it with a CONFLICTS access
    // The follow-up is set up one cycle after presetn rises, so that its setup phase is sampled in the
    // first cycle after the reset, that is, two edges after the one that samples presetn low.
    static task cut_trial(real phase, int cut, bit write, output bit completed);
      apb_result_t result;
      apb_result_t follow;
      realtime setup;
      string where;
      string kind;

      @(posedge apb_pclk);
      setup = $realtime + PCLK_PERIOD_NS * $ceil((2.0 * period_ns + 12.0) / PCLK_PERIOD_NS);
      align_clk(setup + phase);
      #(setup - PCLK_PERIOD_NS + 2.0 - $realtime);
      kind = "read";
      if (write) kind = "write";
      where = $sformatf("clk %0.0f ns, clk edge at S+%0.2f ns, APB reset at S+%0d ns, CONFLICTS %s", period_ns, phase,
                        cut * 10, kind);

      apb_drive(0, ADDR_MERGES, '0, cut, result);
      completed = !result.abandoned;
      if (completed) begin
        expect_true(!result.error && result.data == 32'h0000_2222,
                    $sformatf("%s: MERGES read returned 0x%08h with pslverr %b", where, result.data, result.error));
        drive_apb_idle();
        return;
      end

      @(posedge apb_pclk);
      #2.0;
      apb_drive(write, ADDR_CONFLICTS, 32'h0000_3333, 0, follow);
      expect_true(!follow.abandoned && !follow.error, $sformatf("%s: pslverr in the first access after the APB reset", where));
      if (past_apb_reset_bound(follow) != "") fail($sformatf("%s: first access after the APB reset: %s", where, past_apb_reset_bound(follow)));
      if (write) begin
        model.conflicts = 32'h0000_3333;
        repeat (2) @(posedge apb_pclk);
        #2.0;
        apb_drive(0, ADDR_CONFLICTS, '0, 0, follow);
        expect_true(!follow.error, $sformatf("%s: read after the write returned pslverr", where));
        expect_equal($sformatf("%s: CONFLICTS after the write", where), 512'(follow.data), 512'(32'h0000_3333));
        apb_drive(1, ADDR_CONFLICTS, 32'h0000_1111, 0, follow);
        expect_true(!follow.error, $sformatf("%s: CONFLICTS write of 0x1111 returned pslverr", where));
        model.conflicts = 32'h0000_1111;
      end else begin
        expect_equal($sformatf("%s: CONFLICTS read (%0d access cycles)", where, follow.cycles), 512'(follow.data),
                     512'(32'h0000_1111));
      end
    endtask

    // Sweep the cut over the read, clk against pclk, and the clk period
    static task test_apb_reset_cut();
      real periods [4] = '{25.0, 8.0, 10.0, 40.0};
      int phase_counts [4] = '{12, 4, 6, 3};
      int phases;
      bit completed;
      int positions;

      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 600000.0;
      write_counter(ADDR_CONFLICTS, 32'h0000_1111);
      write_counter(ADDR_MERGES, 32'h0000_2222);

      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        phases = phase_counts[p];
        positions = 0;
        for (int phase = 0; phase < phases; phase++) begin
          completed = 0;
          for (int cut = 1; !completed; cut++) begin
            cut_trial(0.13 + period_ns * phase / phases, cut, 0, completed);
            if (!completed) cut_trial(0.13 + period_ns * phase / phases, cut, 1, completed);
            if (!completed) positions++;
          end
        end
        note($sformatf("clk %0.0f ns: %0d cut positions over %0d clk phases, each with a read and a write after it",
                       period_ns, positions, phases));
        check_counters($sformatf("after the cuts at clk %0.0f ns", period_ns));
      end
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // First counter access after an APB reset, at clk 1 and 40 ns
    //--------------------------------------------------------------------------

    // Cut a counter access at its cut-th access cycle with presetn low at that edge E alone, then read
    // CONFLICTS with its setup phase sampled at E + 20 ns
    static task first_access_trial(bit write, logic [11:0] addr, real phase, int cut, output bit completed,
                                   output string problem);
      apb_result_t result;
      apb_result_t follow;
      apb_result_t check;
      realtime setup;
      realtime reset_edge;
      logic [31:0] earlier;
      logic [31:0] written;
      string where;
      string kind;

      @(posedge apb_pclk);
      setup = $realtime + 2.0 * PCLK_PERIOD_NS;
      align_clk(setup + phase);
      earlier = (addr == ADDR_MERGES) ? model.merges : model.conflicts;
      written = 32'h0000_4E00 | 32'($urandom_range(0, 255));
      kind = "read";
      if (write) kind = "write";
      where = $sformatf("clk edge at S+%0.2f ns, APB reset at S+%0d ns of a %s %s", phase, cut * 10, counter_name(addr), kind);
      drive_at(setup, write, addr, written, cut, result);
      completed = !result.abandoned;
      problem = "";

      if (completed) begin
        if (unserved(result, earlier) != "") problem = {where, ", uncut: ", unserved(result, earlier)};
        else if (write && addr == ADDR_MERGES) model.merges = written;
        else if (write) model.conflicts = written;
        return;
      end

      reset_edge = result.end_time;
      drive_at(reset_edge + 2.0 * PCLK_PERIOD_NS, 0, ADDR_CONFLICTS, '0, 0, follow);
      if (unserved_after_apb_reset(follow, model.conflicts) != "") begin
        problem = $sformatf("%s, CONFLICTS read set up at E+20 ns with pready at E+%0.0f ns: %s", where,
                            follow.end_time - reset_edge, unserved_after_apb_reset(follow, model.conflicts));
      end

      // Read an interrupted write back, which may or may not have taken effect
      if (write) begin
        apb_drive(0, addr, '0, 0, check);
        if (check.error || (check.data !== earlier && check.data !== written)) begin
          if (problem == "") begin
            problem = $sformatf("%s: read back 0x%08h with pslverr %b, expected 0x%08h or 0x%08h", where, check.data,
                                check.error, earlier, written);
          end
        end else if (addr == ADDR_MERGES) begin
          model.merges = check.data;
        end else begin
          model.conflicts = check.data;
        end
      end
    endtask

    // Hold presetn low for edges pclk edges, either with the bus idle or from the second access cycle of a
    // CONFLICTS read, then read CONFLICTS with its setup phase in the first cycle after the reset
    static task reset_length_trial(int edges, bit cut, real phase, output string problem);
      apb_result_t result;
      apb_result_t follow;
      realtime first_low;
      realtime last_low;
      realtime lead;
      string where;

      // Start at the first pclk edge that leaves room to place clk, right after the previous trial's read
      // An idle reset starts 5 ns ahead of its edge, so that it can follow that read at once.
      lead = cut ? 3.0 * PCLK_PERIOD_NS + 2.0 * period_ns : 7.0;
      if (lead < 2.5 * period_ns) lead = 2.5 * period_ns;
      first_low = pclk_edge_after($realtime + lead, 1);
      align_clk(first_low + phase);
      where = $sformatf("clk %0.0f ns, clk edge at E+%0.2f ns, %0d-edge APB reset from E", period_ns, phase, edges);
      if (cut) where = {where, " in the second access cycle of a CONFLICTS read"};
      else where = {where, " with the bus idle"};
      problem = "";

      // Reset across a read or on its own
      if (cut) begin
        drive_at(first_low - 2.0 * PCLK_PERIOD_NS, 0, ADDR_CONFLICTS, '0, 2, result, edges);
        if (!result.abandoned) begin
          problem = $sformatf("%s: CONFLICTS read ended in access cycle %0d before the reset", where, result.cycles);
          return;
        end
        last_low = result.end_time;
      end else begin
        #(first_low - 5.0 - $realtime);
        apb_presetn = 1'b0;
        repeat (edges) @(posedge apb_pclk);
        last_low = $realtime;
        #2.0;
        apb_presetn = 1'b1;
      end

      // Read in the first cycle after the reset
      drive_at(last_low + 2.0 * PCLK_PERIOD_NS, 0, ADDR_CONFLICTS, '0, 0, follow);
      if (unserved_after_apb_reset(follow, model.conflicts) != "") begin
        problem = $sformatf("%s, CONFLICTS read set up %0.0f ns after the last low edge with pready at E+%0.0f ns: %s", where,
                            follow.setup_time - last_low, follow.end_time - first_low, unserved_after_apb_reset(follow, model.conflicts));
      end
    endtask

    static task test_apb_reset_first_access();
      apb_result_t result;
      realtime reset_edge;
      bit completed;
      string problem;
      logic [11:0] addresses [3] = '{ADDR_CONFLICTS, ADDR_MERGES, ADDR_MERGES};
      bit writes [3] = '{0, 0, 1};
      int lengths [9] = '{2, 3, 4, 5, 6, 8, 10, 13, 17};
      real periods [2] = '{1.0, 40.0};

      start_up();
      wait_counter_window($realtime);
      watchdog_ns = $realtime + 100000.0;
      write_counter(ADDR_CONFLICTS, 32'h0000_3C11);
      write_counter(ADDR_MERGES, 32'h0000_3E22);

      // One-edge APB reset with no access in progress
      note("APB reset at one pclk edge E, CONFLICTS read set up at E+20 ns");
      @(posedge apb_pclk);
      #2.0;
      apb_presetn = 1'b0;
      @(posedge apb_pclk);
      reset_edge = $realtime;
      #2.0;
      apb_presetn = 1'b1;
      drive_at(reset_edge + 2.0 * PCLK_PERIOD_NS, 0, ADDR_CONFLICTS, '0, 0, result);
      note($sformatf("CONFLICTS read after the APB reset: pready at E+%0.0f ns, pslverr %b", result.end_time - reset_edge,
                     result.error));
      if (unserved_after_apb_reset(result, 32'h0000_3C11) != "") begin
        fail($sformatf("CONFLICTS read set up at E+20 ns after a one-edge APB reset, pready at E+%0.0f ns: %s", result.end_time - reset_edge,
                       unserved_after_apb_reset(result, 32'h0000_3C11)));
      end

      // One-edge APB reset at every access cycle of a counter access
      note("one-edge APB reset at each access cycle of a CONFLICTS read, a MERGES read and a MERGES write");
      start_tally();
      foreach (addresses[k]) begin
        for (int phase = 0; phase < 4; phase++) begin
          completed = 0;
          for (int cut = 1; !completed; cut++) begin
            first_access_trial(writes[k], addresses[k], 0.13 + 0.25 * phase, cut, completed, problem);
            if (!completed || problem != "") tally(problem);
          end
        end
      end
      report_tally("first CONFLICTS read after a one-edge APB reset that cuts a counter access");

      // Longer APB resets, alone and across a CONFLICTS read, each right after the previous trial
      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        watchdog_ns = $realtime + 100000.0;
        foreach (lengths[n]) begin
          note($sformatf("clk %0.0f ns: %0d-edge APB resets, alone and from the second access cycle of a CONFLICTS read", period_ns,
                         lengths[n]));
          start_tally();
          for (int phase = 0; phase < 4; phase++) begin
            for (int cut = 0; cut < 2; cut++) begin
              reset_length_trial(lengths[n], cut, 0.13 + period_ns * phase / 4.0, problem);
              tally(problem);
            end
          end
          report_tally($sformatf("first CONFLICTS read after a %0d-edge APB reset at clk %0.0f ns", lengths[n], period_ns));
        end
        check_counters($sformatf("after the APB resets at clk %0.0f ns", period_ns));
      end
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // Two APB resets close together, at clk 1 and 40 ns
    //--------------------------------------------------------------------------

    // Hold presetn low for first_edges edges from E, with the bus idle (cut 0) or from access cycle cut of a
    // MERGES read or of a CONFLICTS write, and again for second_edges edges after gap edges that sample it
    // high, then access CONFLICTS with its setup phase in the first cycle after the second reset
    // A cut write may take effect once, before the next counter access is performed, so a read that follows
    // it may return either value but every later read must return the same one.
    static task reset_pair_trial(int first_edges, int second_edges, int gap, int cut, bit cut_write, bit write, real phase,
                                 output string problem);
      apb_result_t result;
      apb_result_t follow;
      apb_result_t check;
      realtime first_low;
      realtime second_low;
      realtime last_low;
      logic [31:0] earlier;
      logic [31:0] cut_value;
      logic [31:0] value;
      string first_place;
      string kind;
      string where;

      @(posedge apb_pclk);
      first_low = $realtime + PCLK_PERIOD_NS * ($ceil((2.0 * period_ns + 12.0) / PCLK_PERIOD_NS) + cut);
      align_clk(first_low + phase);
      earlier = model.conflicts;
      cut_value = 32'h00E5_0000 | 32'(sweep_trials % 65536);
      first_place = "with the bus idle";
      if (cut > 0 && cut_write) first_place = $sformatf("in access cycle %0d of a CONFLICTS write", cut);
      else if (cut > 0) first_place = $sformatf("in access cycle %0d of a MERGES read", cut);
      kind = "read";
      if (write) kind = "write";
      where = $sformatf("clk %0.0f ns, clk edge at E+%0.2f ns, %0d-edge APB reset from E %s, %0d-edge APB reset after %0d pclk cycles, CONFLICTS %s",
                        period_ns, phase, first_edges, first_place, second_edges, gap, kind);
      problem = "";

      // First reset, across a counter access or on its own
      if (cut > 0) begin
        drive_at(first_low - cut * PCLK_PERIOD_NS, cut_write, cut_write ? ADDR_CONFLICTS : ADDR_MERGES, cut_value, cut, result,
                 first_edges);
        if (!result.abandoned) begin
          problem = $sformatf("%s: access ended in access cycle %0d before the first reset", where, result.cycles);
          if (cut_write && !result.error) model.conflicts = cut_value;
          return;
        end
      end else begin
        #(first_low - PCLK_PERIOD_NS + 2.0 - $realtime);
        apb_presetn = 1'b0;
        repeat (first_edges) @(posedge apb_pclk);
        #2.0;
        apb_presetn = 1'b1;
      end

      // Second reset
      second_low = first_low + (first_edges + gap) * PCLK_PERIOD_NS;
      #(second_low - PCLK_PERIOD_NS + 2.0 - $realtime);
      apb_presetn = 1'b0;
      repeat (second_edges) @(posedge apb_pclk);
      last_low = $realtime;
      #2.0;
      apb_presetn = 1'b1;

      // Access in the first cycle after it
      value = 32'h00D4_0000 | 32'(gap << 8) | 32'(sweep_trials % 256);
      drive_at(last_low + 2.0 * PCLK_PERIOD_NS, write, ADDR_CONFLICTS, value, 0, follow);
      if (!write && cut_write && (follow.data === earlier || follow.data === cut_value)) begin
        if (unserved_after_apb_reset(follow, follow.data) != "") begin
          problem = $sformatf("%s set up 20 ns after the last low edge: %s", where, unserved_after_apb_reset(follow, follow.data));
        end
      end else if (unserved_after_apb_reset(follow, model.conflicts) != "") begin
        problem = $sformatf("%s set up 20 ns after the last low edge: %s", where, unserved_after_apb_reset(follow, model.conflicts));
      end
      if (!write && !cut_write) return;
      if (!follow.error && !follow.abandoned) model.conflicts = write ? value : follow.data;

      // Read back twice, so that a cut write that lands late is seen
      repeat (2) begin
        apb_drive(0, ADDR_CONFLICTS, '0, 0, check);
        if (problem == "" && (check.error || check.data !== model.conflicts)) begin
          problem = $sformatf("%s: CONFLICTS read after the access (pslverr %b) returned 0x%08h with pslverr %b, expected 0x%08h", where,
                              follow.error, check.data, check.error, model.conflicts);
        end
        if (!check.error) model.conflicts = check.data;
        if (!cut_write) break;
        repeat (4) @(posedge apb_pclk);
        #2.0;
      end
    endtask

    static task test_apb_reset_pair();
      int cuts [5] = '{0, 2, 4, 2, 4};
      bit cut_writes [5] = '{0, 0, 0, 1, 1};
      real periods [2] = '{1.0, 40.0};
      string problem;

      start_up();
      wait_counter_window($realtime);
      write_counter(ADDR_CONFLICTS, 32'h0000_4C11);
      write_counter(ADDR_MERGES, 32'h0000_4E22);
      foreach (periods[p]) begin
        period_ns = periods[p];
        cycles(4);
        start_tally();
        foreach (cuts[c]) begin
          watchdog_ns = $realtime + 60000.0 + 4000.0 * period_ns;
          if (cuts[c] == 0) begin
            note($sformatf("clk %0.0f ns: two APB resets of one or two edges, 1 to 13 pclk cycles apart, the first with the bus idle",
                           period_ns));
          end else begin
            note($sformatf("clk %0.0f ns: two APB resets of one or two edges, 1 to 13 pclk cycles apart, the first in access cycle %0d of a %s",
                           period_ns, cuts[c], cut_writes[c] ? "CONFLICTS write" : "MERGES read"));
          end
          for (int phase = 0; phase < 2; phase++) begin
            for (int first_edges = 1; first_edges <= 2; first_edges++) begin
              for (int second_edges = 1; second_edges <= 2; second_edges++) begin

                // Run cut writes, and every case at clk 40 ns, in one phase and with a one-edge first reset
                // At clk 40 ns the second reset is one edge too, because run time follows simulated time and a trial
                // there lasts about twice as long as one at 1 ns.
                if ((cut_writes[c] || period_ns > 1.0) && (phase > 0 || first_edges > 1)) continue;
                if (period_ns > 1.0 && second_edges > 1) continue;
                for (int gap = 1; gap <= 13; gap++) begin
                  for (int write = 0; write <= 1; write++) begin
                    reset_pair_trial(first_edges, second_edges, gap, cuts[c], cut_writes[c], write, 0.13 + period_ns * phase / 2.0,
                                     problem);
                    tally(problem);
                  end
                end
              end
            end
          end
        end
        report_tally($sformatf("first CONFLICTS access after two APB resets 1 to 13 pclk cycles apart at clk %0.0f ns", period_ns));
        check_counters($sformatf("after the APB reset pairs at clk %0.0f ns", period_ns));
      end
      period_ns = 1.0;
      cycles(4);
    endtask

    //--------------------------------------------------------------------------
    // First counter access after an APB reset that follows power-up, at clk 1 ns
    //--------------------------------------------------------------------------

    // Power up, hold presetn low for edges pclk edges from E with the bus idle, and with gap above 0 again
    // after gap edges that sample it high, then access a counter with its setup phase in the first cycle
    // after the last reset
    // No counter access has been answered since power-up, so the handshake has nothing to wait for.
    static task power_up_trial(int edges, int gap, bit write, real phase, output string problem);
      gather_request_t request;
      apb_result_t follow;
      apb_result_t check;
      realtime first_low;
      realtime last_low;
      logic [11:0] addr;
      logic [31:0] value;
      string kind;
      string where;

      // Power up from a drive point, where the model samples rst_n
      cycle();
      start_up();

      // Count 28 conflicts with a gather of eight sets on bank 0
      request = empty_gather();
      for (int e = 0; e < 8; e++) request = add_element(request, e, 0, e, 0);
      send_gather(request);
      quiesce();

      // Place E two pclk edges ahead, with a clk edge at E + phase
      // The core reset of start_up ended well over 3 pclk cycles before E, so its window is closed.
      @(posedge apb_pclk);
      first_low = $realtime + 2.0 * PCLK_PERIOD_NS;
      align_clk(first_low + phase);
      addr = write ? ADDR_MERGES : ADDR_CONFLICTS;
      value = 32'h00F7_0000 | 32'(sweep_trials % 65536);
      kind = "read";
      if (write) kind = "write";
      where = $sformatf("clk edge at E+%0.2f ns, %0d-edge APB reset from E after power-up", phase, edges);
      if (gap > 0) where = {where, $sformatf(" and again after %0d pclk cycles", gap)};
      where = {where, $sformatf(", %s %s", counter_name(addr), kind)};
      problem = "";

      // Reset once, or twice with gap between
      for (int round = 0; round < ((gap > 0) ? 2 : 1); round++) begin
        #(first_low + round * (edges + gap) * PCLK_PERIOD_NS - PCLK_PERIOD_NS + 2.0 - $realtime);
        apb_presetn = 1'b0;
        repeat (edges) @(posedge apb_pclk);
        last_low = $realtime;
        #2.0;
        apb_presetn = 1'b1;
      end

      // Access in the first cycle after the reset
      drive_at(last_low + 2.0 * PCLK_PERIOD_NS, write, addr, value, 0, follow);
      if (unserved_after_apb_reset(follow, model.conflicts) != "") begin
        problem = $sformatf("%s set up 20 ns after the last low edge: %s", where, unserved_after_apb_reset(follow, model.conflicts));
        return;
      end
      if (!write) return;

      // Read the written value back
      model.merges = value;
      apb_drive(0, addr, '0, 0, check);
      if (unserved(check, value) != "") problem = {where, ", read back: ", unserved(check, value)};
    endtask

    static task test_apb_reset_power_up();
      int lengths [7] = '{1, 2, 3, 4, 6, 9, 14};
      int gaps [4] = '{1, 2, 4, 7};
      string problem;

      watchdog_ns = $realtime + 100000.0;
      note("APB reset of 1 to 14 edges after power-up, then a CONFLICTS read or a MERGES write in the first cycle after it");
      start_tally();
      foreach (lengths[n]) begin
        for (int phase = 0; phase < 4; phase++) begin
          for (int write = 0; write <= 1; write++) begin
            power_up_trial(lengths[n], 0, write, 0.13 + 0.25 * phase, problem);
            tally(problem);
          end
        end
      end
      report_tally("first counter access after an APB reset that follows power-up");

      note("two APB resets of one or two edges after power-up, 1 to 7 pclk cycles apart, then a counter access");
      start_tally();
      foreach (gaps[g]) begin
        for (int edges = 1; edges <= 2; edges++) begin
          for (int write = 0; write <= 1; write++) begin
            power_up_trial(edges, gaps[g], write, 0.13 + 0.25 * ((g + edges) % 4), problem);
            tally(problem);
          end
        end
      end
      report_tally("first counter access after two APB resets that follow power-up");
    endtask

  endclass

  // Port sampling, checks and the APB requester stay outside the class: Verilator does not
  // keep a port net current for a reader that is only inside a class method

  function automatic logic [2047:0] core_outputs();
    return {iss_ready, wb_valid, wb_tag, wb_data, wb_be, wb_pred, wb_pred_we,
            lsu_gth_ready, gwb_valid, gwb_tag, gwb_data, gwb_be,
            lsu_fill_ready, lsu_drn_ready, lsu_ld_ready, lsu_ev_ready,
            lsu_ld_rvalid, lsu_ld_rdata, lsu_ev_rvalid, lsu_ev_rdata};
  endfunction

  function automatic void check_core();
    core_outputs_t wanted;
    logic [255:0] gather_mask;
    logic [511:0] evict_mask;

    if (!model.started) return;
    if (model.fault != "") begin
      bench::fail(model.fault);
      model.fault = "";
    end
    wanted = model.expected;

    bench::expect_equal("iss_ready", 512'(iss_ready), 512'(wanted.iss_ready));
    bench::expect_equal("lsu_gth_ready", 512'(lsu_gth_ready), 512'(wanted.gth_ready));
    bench::expect_equal("lsu_fill_ready", 512'(lsu_fill_ready), 512'(wanted.fill_ready));
    bench::expect_equal("lsu_drn_ready", 512'(lsu_drn_ready), 512'(wanted.drn_ready));
    bench::expect_equal("lsu_ld_ready", 512'(lsu_ld_ready), 512'(wanted.ld_ready));
    bench::expect_equal("lsu_ev_ready", 512'(lsu_ev_ready), 512'(wanted.ev_ready));
    bench::expect_equal("wb_valid", 512'(wb_valid), 512'(wanted.wb_valid));
    bench::expect_equal("gwb_valid", 512'(gwb_valid), 512'(wanted.gwb_valid));
    bench::expect_equal("lsu_ld_rvalid", 512'(lsu_ld_rvalid), 512'(wanted.ld_rvalid));
    bench::expect_equal("lsu_ev_rvalid", 512'(lsu_ev_rvalid), 512'(wanted.ev_rvalid));

    if (wanted.wb_known) begin
      bench::expect_equal("wb_tag", 512'(wb_tag), 512'(wanted.wb.tag));
      bench::expect_equal("wb_data", 512'(wb_data), 512'(wanted.wb.data));
      bench::expect_equal("wb_be", 512'(wb_be), 512'(wanted.wb.be));
      bench::expect_equal("wb_pred", 512'(wb_pred), 512'(wanted.wb.pred));
      bench::expect_equal("wb_pred_we", 512'(wb_pred_we), 512'(wanted.wb.pred_we));
    end

    if (wanted.gwb_known) begin
      gather_mask = '0;
      for (int e = 0; e < 8; e++) gather_mask[32*e +: 32] = {32{wanted.gwb_data_known[e]}};
      bench::expect_equal("gwb_tag", 512'(gwb_tag), 512'(wanted.gwb_tag));
      bench::expect_equal("gwb_be", 512'(gwb_be), 512'(wanted.gwb_be));
      bench::expect_equal("gwb_data", 512'(gwb_data & gather_mask), 512'(wanted.gwb_data & gather_mask));
    end

    if (wanted.ld_known) bench::expect_equal("lsu_ld_rdata", 512'(lsu_ld_rdata), 512'(wanted.ld_rdata));

    evict_mask = '0;
    for (int k = 0; k < 4; k++) evict_mask[128*k +: 128] = {128{wanted.ev_known[k]}};
    if (evict_mask != '0) bench::expect_equal("lsu_ev_rdata", lsu_ev_rdata & evict_mask, wanted.ev_rdata & evict_mask);
  endfunction

  function automatic core_inputs_t sample_inputs();
    core_inputs_t inputs;
    inputs.rst_n = rst_n;
    inputs.iss_valid = iss_valid;
    inputs.iss.op = iss_op;
    inputs.iss.esize = iss_esize;
    inputs.iss.is_signed = iss_signed;
    inputs.iss.tag = iss_tag;
    inputs.iss.src_a = iss_src_a;
    inputs.iss.src_b = iss_src_b;
    inputs.iss.mask = iss_mask;
    inputs.iss.vl = iss_vl;
    inputs.wb_ready = wb_ready;
    inputs.gth_valid = lsu_gth_valid;
    inputs.gth.tag = lsu_gth_tag;
    inputs.gth.elem_valid = lsu_gth_elem_valid;
    inputs.gth.way = lsu_gth_way;
    inputs.gth.set = lsu_gth_set;
    inputs.gth.sub = lsu_gth_sub;
    inputs.gth.word = lsu_gth_word;
    inputs.gwb_ready = gwb_ready;
    inputs.fill_valid = lsu_fill_valid;
    inputs.fill = '{way: lsu_fill_way, set: lsu_fill_set, sub: lsu_fill_sub, data: lsu_fill_data};
    inputs.drn_valid = lsu_drn_valid;
    inputs.drn = '{way: lsu_drn_way, set: lsu_drn_set, sub: lsu_drn_sub, data: lsu_drn_data};
    inputs.ld_valid = lsu_ld_valid;
    inputs.ld = '{way: lsu_ld_way, set: lsu_ld_set, sub: lsu_ld_sub, data: '0};
    inputs.ev_valid = lsu_ev_valid;
    inputs.ev = '{way: lsu_ev_way, set: lsu_ev_set, sub: 2'd0, data: '0};
    return inputs;
  endfunction

  // Record the transfers of the coming edge from the port values
  function automatic void observe();
    longint coming;
    seen_result_t result;
    seen_gather_t gather;
    seen_return_t data_return;

    coming = edge_count + 1;
    acc_iss = 0;
    acc_gth = 0;
    acc_fill = 0;
    acc_drn = 0;
    acc_ld = 0;
    acc_ev = 0;
    if (!model.started) return;

    acc_iss = iss_valid && iss_ready;
    acc_gth = lsu_gth_valid && lsu_gth_ready;
    acc_fill = lsu_fill_valid && lsu_fill_ready;
    acc_drn = lsu_drn_valid && lsu_drn_ready;
    acc_ld = lsu_ld_valid && lsu_ld_ready;
    acc_ev = lsu_ev_valid && lsu_ev_ready;

    if (acc_iss) begin
      op_accept_edge[iss_tag] = coming;
      op_code[iss_tag] = iss_op;
      count_iss++;
    end
    if (acc_gth) begin
      gather_accept_edge[lsu_gth_tag] = coming;
      count_gth++;
    end
    if (acc_ld) begin
      count_ld++;
      load_accept_edges.push_back(coming);
    end
    if (acc_ev) begin
      count_ev++;
      evict_accept_edges.push_back(coming);
    end

    if (wb_valid && wb_ready) begin
      result.tag = wb_tag;
      result.op = op_code[wb_tag];
      result.result = '{tag: wb_tag, data: wb_data, be: wb_be, pred: wb_pred, pred_we: wb_pred_we};
      result.latency = int'(coming - op_accept_edge[wb_tag]);
      if (is_scan(result.op) && result.latency > max_scan_latency) max_scan_latency = result.latency;
      seen_results.push_back(result);
    end
    if (gwb_valid && gwb_ready) begin
      gather.tag = gwb_tag;
      gather.data = gwb_data;
      gather.be = gwb_be;
      gather.latency = int'(coming - gather_accept_edge[gwb_tag]);
      seen_gathers.push_back(gather);
    end
    if (lsu_ld_rvalid) begin
      data_return.data = {384'd0, lsu_ld_rdata};
      data_return.edge_before = edge_count;
      seen_loads.push_back(data_return);
    end
    if (lsu_ev_rvalid) begin
      data_return.data = lsu_ev_rdata;
      data_return.edge_before = edge_count;
      seen_evictions.push_back(data_return);
    end
  endfunction

  // Drop the valid of every request that was taken at the last edge
  function automatic void clear_accepted();
    if (acc_iss) iss_valid = 1'b0;
    if (acc_gth) lsu_gth_valid = 1'b0;
    if (acc_fill) lsu_fill_valid = 1'b0;
    if (acc_drn) lsu_drn_valid = 1'b0;
    if (acc_ld) lsu_ld_valid = 1'b0;
    if (acc_ev) lsu_ev_valid = 1'b0;
  endfunction

  // Per-cycle work in one thread: check and model step late in the cycle, new inputs 0.2 period after the edge
  task automatic cycle_engine();
    @(posedge clk);
    #(period_ns * 0.2);
    forever begin
      #(period_ns * 0.6);
      check_core();
      if (model.started && snapshot_valid && core_outputs() !== snapshot) begin
        bench::fail("a core output changed between edges, so an input reaches it without a register");
      end
      if (trace) begin
        $display("  clk %0.1f edge %0d: iss %b%b wb %b%b tag %02h | gth %b%b gwb %b%b tag %02h | fill %b%b drn %b%b ld %b%b ev %b%b | rvalid %b%b | rst_n %b",
                 $realtime, edge_count + 1, iss_valid, iss_ready, wb_valid, wb_ready, wb_tag, lsu_gth_valid, lsu_gth_ready,
                 gwb_valid, gwb_ready, gwb_tag, lsu_fill_valid, lsu_fill_ready, lsu_drn_valid, lsu_drn_ready,
                 lsu_ld_valid, lsu_ld_ready, lsu_ev_valid, lsu_ev_ready, lsu_ld_rvalid, lsu_ev_rvalid, rst_n);
      end
      observe();
      sampled_readies = {iss_ready, lsu_gth_ready, lsu_fill_ready, lsu_drn_ready, lsu_ld_ready, lsu_ev_ready};
      sampled_valids = {wb_valid, gwb_valid};
      model.accepts = {acc_iss, acc_gth, acc_fill, acc_drn, acc_ld, acc_ev};
      model.step(sample_inputs());
      @(posedge clk);
      edge_count++;
      edge_time = $realtime;
      #(period_ns * 0.1);
      snapshot = core_outputs();
      snapshot_valid = 1;
      #(period_ns * 0.1);
      clear_accepted();
      if (errors >= max_errors) bench::finish_run();
      -> drive_point;
    end
  endtask

  // APB requester, aligned to apb_pclk
  task automatic apb_server();
    apb_request_t request;
    apb_result_t result;
    bit chained;
    chained = 0;
    forever begin
      if (!chained) begin
        @(posedge apb_pclk);
        #2.0;
      end
      chained = 0;
      if (apb_requests.size() > 0 && apb_presetn) begin
        request = apb_requests.pop_front();

        // Setup phase
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.write ? request.wdata : 32'($urandom());
        @(posedge apb_pclk);
        result.setup_time = $realtime;
        #2.0;

        // Access phase until pready
        apb_penable = 1'b1;
        result.write = request.write;
        result.addr = request.addr;
        result.data = '0;
        result.error = 0;
        result.abandoned = 0;
        result.cycles = 0;
        forever begin
          #6.0;
          result.cycles++;
          if (apb_pready) begin
            result.data = apb_prdata;
            result.error = apb_pslverr;
            break;
          end
          if (!apb_presetn) begin
            result.abandoned = 1;
            break;
          end
          if (result.cycles > 60) begin
            bench::fail($sformatf("APB access to 0x%03h did not complete in 60 pclk cycles", request.addr));
            result.abandoned = 1;
            break;
          end
          @(posedge apb_pclk);
          #2.0;
        end
        @(posedge apb_pclk);
        result.end_time = $realtime;
        #2.0;
        apb_results.push_back(result);

        // Start the next access at once when one is waiting
        if (apb_requests.size() > 0 && apb_presetn && !result.abandoned) begin
          chained = 1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
          apb_paddr = '0;
          apb_pwdata = '0;
        end
      end
    end
  endtask

  // APB output rules, checked in every pclk cycle
  task automatic apb_monitor();
    bit completing_read;
    forever begin
      @(posedge apb_pclk);
      apb_reset_sampled = !apb_presetn;
      if (!apb_presetn) apb_started = 1;
      #8.0;
      if (trace) begin
        $display("  pclk %0.2f: psel %b penable %b pwrite %b paddr %03h | pready %b pslverr %b prdata %08h | presetn %b",
                 $realtime, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr, apb_prdata, apb_presetn);
      end
      if (apb_started) begin
        if (apb_reset_sampled) begin
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
            bench::fail($sformatf("APB outputs not 0 during APB reset (pready %b pslverr %b prdata 0x%08h)", apb_pready, apb_pslverr, apb_prdata));
          end
        end else begin
          // A read that the master drops for an APB reset may still show its data in that cycle
          completing_read = (apb_psel && apb_penable || !apb_presetn) && apb_pready && !apb_pwrite && !apb_pslverr;
          if (!completing_read && apb_prdata !== 32'd0) begin
            bench::fail($sformatf("apb_prdata is 0x%08h outside a completing read", apb_prdata));
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    trace = $test$plusargs("trace");
    max_errors = 10;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    errors = 0;
    edge_count = 0;
    edge_time = 0.0;
    slots = 8;
    snapshot = '0;
    snapshot_valid = 0;
    next_op_tag = '0;
    next_gather_tag = '0;
    clk_shift_ns = 0.0;
    pclk_period_ns = PCLK_PERIOD_NS;
    pclk_shift_ns = 0.0;
    watchdog_ns = 20000.0 * period_ns + 10000.0;
    count_iss = 0;
    count_gth = 0;
    count_ld = 0;
    count_ev = 0;
    max_scan_latency = 0;
    max_gather_latency = 0;
    apb_started = 0;
    apb_reset_sampled = 0;
    traffic_mode = MODE_FULL;
    background_stop = 0;
    background_running = 0;
    sets_in_use = 8;
    sampled_readies = '0;
    sampled_valids = '0;
    acc_iss = 0;
    acc_gth = 0;
    acc_fill = 0;
    acc_drn = 0;
    acc_ld = 0;
    acc_ev = 0;
    for (int i = 0; i < 256; i++) begin
      op_accept_edge[i] = 0;
      op_code[i] = '0;
      gather_accept_edge[i] = 0;
    end
    model = new();
    model.follow_accepts = 1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    bench::drive_idle();
    bench::drive_apb_idle();
    clk = 1'b0;
    apb_pclk = 1'b0;
    $display("[%s] start, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    // Clocks: apb_pclk starts late so that its edges never meet those of clk
    // A test can delay the clk edges by clk_shift_ns once, to move clk against apb_pclk, and can change the
    // apb_pclk period and phase the same way
    fork
      begin
        real shift;
        forever begin
          shift = clk_shift_ns;
          clk_shift_ns = 0.0;
          #(period_ns / 2.0 + shift);
          clk = ~clk;
        end
      end
      begin
        real shift;
        #PCLK_START_NS;
        forever begin
          shift = pclk_shift_ns;
          pclk_shift_ns = 0.0;
          #(pclk_period_ns / 2.0 + shift);
          apb_pclk = ~apb_pclk;
        end
      end
      cycle_engine();
      apb_server();
      apb_monitor();
      begin
        while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
        bench::fail("watchdog: run did not finish in time");
        bench::finish_run();
      end
    join_none

    case (test_name)
      "workload":     bench::test_workload();
      "ops":          bench::test_ops();
      "scan":         bench::test_scan();
      "gather":       bench::test_gather();
      "array":        bench::test_array();
      "order":        bench::test_order();
      "backpressure": bench::test_backpressure();
      "core_reset": begin
        bench::test_core_reset();
        bench::test_core_reset_window();
        bench::test_core_reset_access();
        bench::test_core_reset_length();
        bench::test_core_reset_queued_write();
        bench::test_core_reset_apb_after();
        bench::test_core_reset_apb_around();
        bench::test_core_reset_cut_write();
      end
      "apb_reset": begin
        bench::test_apb_reset();
        bench::test_apb_reset_first_access();
        bench::test_apb_reset_pair();
        bench::test_apb_reset_cut();
        bench::test_apb_reset_power_up();
      end
      "apb":          bench::test_apb();
      "random":       bench::test_random();
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
