// Minke-VXU reference model

package vxu_ref_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h010;
  localparam logic [11:0] ADDR_MERGES    = 12'h014;
  localparam logic [15:0] ID_PART        = 16'h4D56;
  localparam logic [7:0]  ID_VERSION     = 8'h01;

  // Latencies and queue sizes
  localparam int EXEC_LATENCY        = 6;
  localparam int RESULT_QUEUE_DEPTH  = 8;
  localparam int GATHER_OUTSTANDING  = 7;
  localparam int BUFFER_DEPTH        = 2;
  localparam int RETURN_DELAY        = 2;
  localparam int GATHER_RESULT_DELAY = 3;

  // Operation codes
  localparam logic [4:0] OP_ADD      = 5'd0;
  localparam logic [4:0] OP_SUB      = 5'd1;
  localparam logic [4:0] OP_MIN      = 5'd2;
  localparam logic [4:0] OP_MAX      = 5'd3;
  localparam logic [4:0] OP_AND      = 5'd4;
  localparam logic [4:0] OP_OR       = 5'd5;
  localparam logic [4:0] OP_XOR      = 5'd6;
  localparam logic [4:0] OP_SEL      = 5'd7;
  localparam logic [4:0] OP_CMPEQ    = 5'd8;
  localparam logic [4:0] OP_CMPLT    = 5'd9;
  localparam logic [4:0] OP_CMPLE    = 5'd10;
  localparam logic [4:0] OP_SCAN_ADD = 5'd11;
  localparam logic [4:0] OP_SCAN_MIN = 5'd12;
  localparam logic [4:0] OP_SCAN_MAX = 5'd13;
  localparam logic [4:0] OP_SEG_ADD  = 5'd14;
  localparam logic [4:0] OP_SEG_MIN  = 5'd15;
  localparam logic [4:0] OP_SEG_MAX  = 5'd16;

  // Request ports, in the order of requests accepted at one edge
  localparam int PORT_DRAIN  = 0;
  localparam int PORT_EVICT  = 1;
  localparam int PORT_FILL   = 2;
  localparam int PORT_LOAD   = 3;
  localparam int PORT_GATHER = 4;

  typedef struct packed {
    logic [4:0]   op;
    logic [1:0]   esize;
    logic         is_signed;
    logic [7:0]   tag;
    logic [255:0] src_a;
    logic [255:0] src_b;
    logic [31:0]  mask;
    logic [5:0]   vl;
  } op_request_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [255:0] data;
    logic [31:0]  be;
    logic [31:0]  pred;
    logic         pred_we;
  } op_result_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [7:0]  elem_valid;
    logic [7:0]  way;
    logic [63:0] set;
    logic [15:0] sub;
    logic [15:0] word;
  } gather_request_t;

  typedef struct packed {
    logic         way;
    logic [7:0]   set;
    logic [1:0]   sub;
    logic [127:0] data;
  } line_request_t;

  typedef struct packed {
    logic            rst_n;
    logic            iss_valid;
    op_request_t     iss;
    logic            wb_ready;
    logic            gth_valid;
    gather_request_t gth;
    logic            gwb_ready;
    logic            fill_valid;
    line_request_t   fill;
    logic            drn_valid;
    line_request_t   drn;
    logic            ld_valid;
    line_request_t   ld;
    logic            ev_valid;
    line_request_t   ev;
  } core_inputs_t;

  // Expected core outputs for one cycle. A known flag of 0 leaves the field unchecked.
  typedef struct packed {
    logic         iss_ready;
    logic         gth_ready;
    logic         fill_ready;
    logic         drn_ready;
    logic         ld_ready;
    logic         ev_ready;
    logic         wb_valid;
    logic         wb_known;
    op_result_t   wb;
    logic         gwb_valid;
    logic         gwb_known;
    logic [7:0]   gwb_tag;
    logic [255:0] gwb_data;
    logic [7:0]   gwb_data_known;
    logic [31:0]  gwb_be;
    logic         ld_rvalid;
    logic         ld_known;
    logic [127:0] ld_rdata;
    logic         ev_rvalid;
    logic [3:0]   ev_known;
    logic [511:0] ev_rdata;
  } core_outputs_t;

  typedef struct {
    longint        seq;
    line_request_t request;
  } line_entry_t;

  typedef struct {
    longint          seq;
    longint          accept_edge;
    gather_request_t request;
    logic [7:0]      waiting;
    logic [255:0]    data;
    logic [7:0]      known;
  } gather_entry_t;

  typedef struct {
    longint     ready_edge;
    longint     accept_edge;
    logic [4:0] op;
    op_result_t result;
  } op_entry_t;

  typedef struct {
    longint       ready_edge;
    longint       accept_edge;
    logic [7:0]   tag;
    logic [255:0] data;
    logic [7:0]   known;
    logic [31:0]  be;
  } gather_result_t;

  typedef struct {
    longint       due_edge;
    logic [511:0] data;
    logic [3:0]   known;
  } return_entry_t;

  // Element helpers

  function automatic int element_bytes(logic [1:0] esize);
    case (esize)
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [31:0] get_element(logic [255:0] vector, int bytes, int index);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < bytes; k++) begin
      value[8*k +: 8] = vector[8*(bytes*index + k) +: 8];
    end
    return value;
  endfunction

  function automatic longint widen(logic [31:0] value, int bytes, bit is_signed);
    case (bytes)
      1:       return is_signed ? longint'($signed(value[7:0]))  : longint'({56'd0, value[7:0]});
      2:       return is_signed ? longint'($signed(value[15:0])) : longint'({48'd0, value[15:0]});
      default: return is_signed ? longint'($signed(value[31:0])) : longint'({32'd0, value[31:0]});
    endcase
  endfunction

  function automatic logic [31:0] trim(longint value, int bytes);
    logic [63:0] bits;
    bits = 64'(value);
    case (bytes)
      1:       return {24'd0, bits[7:0]};
      2:       return {16'd0, bits[15:0]};
      default: return bits[31:0];
    endcase
  endfunction

  function automatic bit is_compare(logic [4:0] op);
    return op == OP_CMPEQ || op == OP_CMPLT || op == OP_CMPLE;
  endfunction

  function automatic bit is_scan(logic [4:0] op);
    return op >= OP_SCAN_ADD && op <= OP_SEG_MAX;
  endfunction

  // Combine two widened elements for a scan: 0 sum, 1 minimum, 2 maximum
  function automatic longint combine(int kind, longint left, longint right);
    case (kind)
      0:       return left + right;
      1:       return (right < left) ? right : left;
      default: return (right > left) ? right : left;
    endcase
  endfunction

  function automatic longint scan_identity(int kind, int bytes, bit is_signed);
    longint top;
    top = longint'(1) << (8*bytes);
    case (kind)
      0:       return 0;
      1:       return is_signed ? (top/2 - 1) : (top - 1);
      default: return is_signed ? -(top/2) : 0;
    endcase
  endfunction

  // Result of one operation
  function automatic op_result_t execute(op_request_t request);
    op_result_t result;
    int bytes;
    int count;
    int length;
    int kind;
    bit signed_compare;
    bit active;
    bit written;
    bit outcome;
    longint a;
    longint b;
    longint value;
    longint accumulator;
    logic [31:0] element;

    result = '0;
    result.tag = request.tag;
    bytes = element_bytes(request.esize);
    count = 32 / bytes;
    length = (int'(request.vl) < count) ? int'(request.vl) : count;
    signed_compare = request.is_signed;
    result.pred_we = is_compare(request.op);
    kind = 0;
    if (request.op == OP_SCAN_MIN || request.op == OP_SEG_MIN) kind = 1;
    if (request.op == OP_SCAN_MAX || request.op == OP_SEG_MAX) kind = 2;
    accumulator = scan_identity(kind, bytes, signed_compare);

    for (int i = 0; i < count; i++) begin
      active = request.mask[bytes*i] && (i < length);
      a = widen(get_element(request.src_a, bytes, i), bytes, signed_compare);
      b = widen(get_element(request.src_b, bytes, i), bytes, signed_compare);
      written = 1'b0;
      outcome = 1'b0;
      value = 0;

      case (request.op)
        OP_ADD: begin written = active; value = a + b; end
        OP_SUB: begin written = active; value = a - b; end
        OP_MIN: begin written = active; value = (b < a) ? b : a; end
        OP_MAX: begin written = active; value = (b > a) ? b : a; end
        OP_AND: begin written = active; value = a & b; end
        OP_OR:  begin written = active; value = a | b; end
        OP_XOR: begin written = active; value = a ^ b; end
        OP_SEL: begin written = (i < length); value = request.mask[bytes*i] ? a : b; end
        OP_CMPEQ: outcome = active && (a == b);
        OP_CMPLT: outcome = active && (a < b);
        OP_CMPLE: outcome = active && (a <= b);
        OP_SCAN_ADD, OP_SCAN_MIN, OP_SCAN_MAX: begin
          if (active) accumulator = combine(kind, accumulator, a);
          written = active;
          value = accumulator;
        end
        OP_SEG_ADD, OP_SEG_MIN, OP_SEG_MAX: begin
          if (i < length) begin
            if (i == 0 || request.mask[bytes*i]) accumulator = a;
            else accumulator = combine(kind, accumulator, a);
          end
          written = (i < length);
          value = accumulator;
        end
        default: ;
      endcase

      // Keep the scan accumulator inside the element width, so sums wrap
      if (kind == 0) accumulator = widen(trim(accumulator, bytes), bytes, signed_compare);

      element = trim(value, bytes);
      for (int k = 0; k < bytes; k++) begin
        if (written) begin
          result.data[8*(bytes*i + k) +: 8] = element[8*k +: 8];
          result.be[bytes*i + k] = 1'b1;
        end
        if (outcome) result.pred[bytes*i + k] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_DRAIN: return "drain";
      PORT_EVICT: return "eviction";
      PORT_FILL:  return "fill";
      PORT_LOAD:  return "load";
      default:    return "gather";
    endcase
  endfunction

  function automatic int gather_bank(gather_request_t request, int element);
    return 4*int'(request.way[element]) + int'(request.sub[2*element +: 2]);
  endfunction

  function automatic logic [31:0] gather_be(logic [7:0] elem_valid);
    logic [31:0] be;
    for (int e = 0; e < 8; e++) be[4*e +: 4] = {4{elem_valid[e]}};
    return be;
  endfunction

  // Cycle model of the core domain
  class vxu_model;
    int slots;
    bit started;
    bit in_reset;
    longint edge_number;
    longint seq;

    // Data array with a known flag per sub-block
    logic [127:0] mem [8][256];
    bit mem_known [8][256];

    // Request buffers and work in flight
    line_entry_t line_buffer [4][$];
    gather_entry_t gather_buffer [$];
    op_entry_t ops [$];
    gather_result_t gather_results [$];
    return_entry_t load_returns [$];
    return_entry_t evict_returns [$];

    logic [31:0] conflicts;
    logic [31:0] merges;
    core_outputs_t expected;

    // Requests taken at the next edge as seen at the ports (iss, gth, fill, drn, ld, ev).
    // A bench sets these so that one wrong ready is reported once and the model stays in step.
    bit follow_accepts;
    logic [5:0] accepts;

    // Values that outputs hold while their valid is low
    bit wb_hold_known;
    op_result_t wb_hold;
    bit gwb_hold_known;
    logic [7:0] gwb_hold_tag;
    logic [255:0] gwb_hold_data;
    logic [7:0] gwb_hold_data_known;
    logic [31:0] gwb_hold_be;
    bit ld_hold_known;
    logic [127:0] ld_hold;
    logic [3:0] ev_hold_known;
    logic [511:0] ev_hold;

    // Events of the last edge
    bit hs_iss;
    bit hs_wb;
    bit hs_gth;
    bit hs_gwb;
    bit hs_fill;
    bit hs_drn;
    bit hs_ld;
    bit hs_ev;
    op_entry_t delivered_op;
    gather_result_t delivered_gather;
    string fault;

    function new();
      slots = 8;
      started = 0;
      in_reset = 0;
      edge_number = 0;
      seq = 0;
      conflicts = '0;
      merges = '0;
      expected = '0;
      fault = "";
      follow_accepts = 0;
      accepts = '0;
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 256; s++) begin
          mem[b][s] = '0;
          mem_known[b][s] = 0;
        end
      end
      clear_flow();
    endfunction

    // Drop all work in flight and the hold values
    function void clear_flow();
      for (int p = 0; p < 4; p++) line_buffer[p].delete();
      gather_buffer.delete();
      ops.delete();
      gather_results.delete();
      load_returns.delete();
      evict_returns.delete();
      wb_hold_known = 0;
      wb_hold = '0;
      gwb_hold_known = 0;
      gwb_hold_tag = '0;
      gwb_hold_data = '0;
      gwb_hold_data_known = '0;
      gwb_hold_be = '0;
      ld_hold_known = 0;
      ld_hold = '0;
      ev_hold_known = '0;
      ev_hold = '0;
    endfunction

    function bit idle();
      int lines;
      lines = 0;
      for (int p = 0; p < 4; p++) lines += line_buffer[p].size();
      return lines == 0 && gather_buffer.size() == 0 && ops.size() == 0 &&
             gather_results.size() == 0 && load_returns.size() == 0 && evict_returns.size() == 0;
    endfunction

    function int gathers_outstanding();
      return gather_buffer.size() + gather_results.size();
    endfunction

    function void note_fault(string text);
      if (fault == "") fault = text;
    endfunction

    function logic [7:0] line_banks(int port, line_request_t request);
      logic [7:0] banks;
      banks = '0;
      if (port == PORT_EVICT) banks = request.way ? 8'hF0 : 8'h0F;
      else banks[4*int'(request.way) + int'(request.sub)] = 1'b1;
      return banks;
    endfunction

    function logic [7:0] waiting_banks(gather_entry_t entry);
      logic [7:0] banks;
      banks = '0;
      for (int e = 0; e < 8; e++) begin
        if (entry.waiting[e]) banks[gather_bank(entry.request, e)] = 1'b1;
      end
      return banks;
    endfunction

    // Perform a fill, drain, load or eviction at this edge
    function void perform_line(int port, line_request_t request);
      int bank;
      return_entry_t entry;
      bank = 4*int'(request.way) + int'(request.sub);
      case (port)
        PORT_FILL, PORT_DRAIN: begin
          mem[bank][request.set] = request.data;
          mem_known[bank][request.set] = 1;
        end
        PORT_LOAD: begin
          entry.due_edge = edge_number + RETURN_DELAY;
          entry.data = {384'd0, mem[bank][request.set]};
          entry.known = {3'b111, mem_known[bank][request.set]};
          load_returns.push_back(entry);
        end
        default: begin
          entry.due_edge = edge_number + RETURN_DELAY;
          for (int k = 0; k < 4; k++) begin
            entry.data[128*k +: 128] = mem[4*int'(request.way) + k][request.set];
            entry.known[k] = mem_known[4*int'(request.way) + k][request.set];
          end
          evict_returns.push_back(entry);
        end
      endcase
    endfunction

    // One pass of the gather at the head of the gather buffer
    function void gather_pass(logic [7:0] blocked);
      gather_entry_t entry;
      int lowest [8];
      logic [7:0] eligible;
      logic [7:0] served;
      logic [7:0] read_banks;
      int unserved;
      int count;
      int bank;
      int word;
      int set;

      entry = gather_buffer[0];
      for (int b = 0; b < 8; b++) lowest[b] = -1;
      for (int e = 0; e < 8; e++) begin
        bank = gather_bank(entry.request, e);
        if (entry.waiting[e] && lowest[bank] < 0) lowest[bank] = e;
      end

      // Pick the lowest waiting element's set on every free bank
      eligible = '0;
      unserved = 0;
      for (int e = 0; e < 8; e++) begin
        if (entry.waiting[e]) begin
          bank = gather_bank(entry.request, e);
          if (blocked[bank]) unserved++;
          else if (entry.request.set[8*e +: 8] == entry.request.set[8*lowest[bank] +: 8]) eligible[e] = 1'b1;
          else unserved++;
        end
      end

      // Serve at most slots elements, lowest first
      served = '0;
      read_banks = '0;
      count = 0;
      for (int e = 0; e < 8; e++) begin
        if (eligible[e] && count < slots) begin
          served[e] = 1'b1;
          count++;
          read_banks[gather_bank(entry.request, e)] = 1'b1;
        end
      end

      for (int e = 0; e < 8; e++) begin
        if (served[e]) begin
          bank = gather_bank(entry.request, e);
          set = int'(entry.request.set[8*e +: 8]);
          word = int'(entry.request.word[2*e +: 2]);
          entry.data[32*e +: 32] = mem[bank][set][32*word +: 32];
          entry.known[e] = mem_known[bank][set];
        end
      end

      merges += 32'(count - $countones(read_banks));
      conflicts += 32'(unserved);
      entry.waiting &= ~served;
      gather_buffer[0] = entry;
    endfunction

    // Array step: every buffer head whose banks no older request needs
    function void perform_array();
      int index [5];
      bit head_done [5];
      logic [7:0] blocked;
      logic [7:0] banks;
      longint best_seq;
      int best;
      gather_result_t result;

      for (int p = 0; p < 5; p++) begin
        index[p] = 0;
        head_done[p] = 0;
      end
      blocked = '0;

      // Visit the buffered requests in acceptance order
      forever begin
        best = -1;
        best_seq = 0;
        for (int p = 0; p < 4; p++) begin
          if (index[p] < line_buffer[p].size()) begin
            if (best < 0 || line_buffer[p][index[p]].seq < best_seq) begin
              best = p;
              best_seq = line_buffer[p][index[p]].seq;
            end
          end
        end
        if (index[PORT_GATHER] < gather_buffer.size()) begin
          if (best < 0 || gather_buffer[index[PORT_GATHER]].seq < best_seq) begin
            best = PORT_GATHER;
          end
        end
        if (best < 0) break;

        if (best == PORT_GATHER) begin
          banks = waiting_banks(gather_buffer[index[PORT_GATHER]]);
          if (index[PORT_GATHER] == 0) begin
            gather_pass(blocked);
            head_done[PORT_GATHER] = (gather_buffer[0].waiting == '0);
          end
        end else begin
          banks = line_banks(best, line_buffer[best][index[best]].request);
          if (index[best] == 0 && (banks & blocked) == '0) begin
            perform_line(best, line_buffer[best][0].request);
            head_done[best] = 1;
          end
        end
        blocked |= banks;
        index[best]++;
      end

      for (int p = 0; p < 4; p++) begin
        if (head_done[p]) void'(line_buffer[p].pop_front());
      end
      if (head_done[PORT_GATHER]) begin
        result.ready_edge = edge_number + GATHER_RESULT_DELAY;
        result.accept_edge = gather_buffer[0].accept_edge;
        result.tag = gather_buffer[0].request.tag;
        result.data = gather_buffer[0].data;
        result.known = gather_buffer[0].known;
        result.be = gather_be(gather_buffer[0].request.elem_valid);
        gather_results.push_back(result);
        void'(gather_buffer.pop_front());
      end
    endfunction

    // Advance over one clk edge, with the inputs of the cycle before it
    function void step(core_inputs_t in);
      line_entry_t line;
      gather_entry_t gather;
      op_entry_t op;
      bit big_gather;

      edge_number++;

      // Transfers at this edge follow the outputs of the cycle before it
      hs_iss = started && in.iss_valid && expected.iss_ready;
      hs_wb = started && expected.wb_valid && in.wb_ready;
      hs_gth = started && in.gth_valid && expected.gth_ready;
      hs_gwb = started && expected.gwb_valid && in.gwb_ready;
      hs_fill = started && in.fill_valid && expected.fill_ready;
      hs_drn = started && in.drn_valid && expected.drn_ready;
      hs_ld = started && in.ld_valid && expected.ld_ready;
      hs_ev = started && in.ev_valid && expected.ev_ready;
      if (follow_accepts && started) begin
        {hs_iss, hs_gth, hs_fill, hs_drn, hs_ld, hs_ev} = accepts;
      end

      // Core reset drops everything in flight but keeps the array. Requests
      // performed at the first reset edge still complete, and their read data is dropped.
      if (!in.rst_n) begin
        if (started && !in_reset) perform_array();
        started = 1;
        in_reset = 1;
        clear_flow();
        conflicts = '0;
        merges = '0;
        expected = '0;
        return;
      end
      if (!started) return;
      in_reset = 0;

      // Results taken at this edge
      if (hs_wb) begin
        delivered_op = ops.pop_front();
        wb_hold = delivered_op.result;
        wb_hold_known = 1;
      end
      if (hs_gwb) begin
        delivered_gather = gather_results.pop_front();
        gwb_hold_tag = delivered_gather.tag;
        gwb_hold_data = delivered_gather.data;
        gwb_hold_data_known = delivered_gather.known;
        gwb_hold_be = delivered_gather.be;
        gwb_hold_known = 1;
      end

      // Array work performed at this edge
      perform_array();

      // Requests accepted at this edge, in same-edge order
      if (hs_drn) begin
        line.seq = seq++;
        line.request = in.drn;
        line_buffer[PORT_DRAIN].push_back(line);
      end
      if (hs_ev) begin
        line.seq = seq++;
        line.request = in.ev;
        line.request.sub = '0;
        line_buffer[PORT_EVICT].push_back(line);
      end
      if (hs_fill) begin
        line.seq = seq++;
        line.request = in.fill;
        line_buffer[PORT_FILL].push_back(line);
      end
      if (hs_ld) begin
        line.seq = seq++;
        line.request = in.ld;
        line_buffer[PORT_LOAD].push_back(line);
      end
      big_gather = 0;
      if (hs_gth) begin
        gather.seq = seq++;
        gather.accept_edge = edge_number;
        gather.request = in.gth;
        gather.waiting = in.gth.elem_valid;
        gather.data = '0;
        gather.known = '1;
        gather_buffer.push_back(gather);
        big_gather = (slots < 8) && ($countones(in.gth.elem_valid) > slots);
      end
      if (hs_iss) begin
        op.ready_edge = edge_number + EXEC_LATENCY - 1;
        op.accept_edge = edge_number;
        op.op = in.iss.op;
        op.result = execute(in.iss);
        ops.push_back(op);
      end

      // Flag a ready that was high while its buffer or queue was full
      for (int p = 0; p < 4; p++) begin
        if (line_buffer[p].size() > BUFFER_DEPTH) note_fault($sformatf("%s taken with its buffer full", port_name(p)));
      end
      if (gather_buffer.size() > BUFFER_DEPTH) note_fault("gather taken with the gather buffer full");
      if (ops.size() > RESULT_QUEUE_DEPTH) note_fault("operation taken with 8 outstanding");
      if (gathers_outstanding() > GATHER_OUTSTANDING) note_fault("gather taken with 7 outstanding");

      // Outputs of the cycle after this edge
      expected = '0;
      expected.iss_ready = ops.size() < RESULT_QUEUE_DEPTH;
      expected.gth_ready = gather_buffer.size() < BUFFER_DEPTH && gathers_outstanding() < GATHER_OUTSTANDING && !big_gather;
      expected.drn_ready = line_buffer[PORT_DRAIN].size() < BUFFER_DEPTH;
      expected.ev_ready = line_buffer[PORT_EVICT].size() < BUFFER_DEPTH;
      expected.fill_ready = line_buffer[PORT_FILL].size() < BUFFER_DEPTH;
      expected.ld_ready = line_buffer[PORT_LOAD].size() < BUFFER_DEPTH;

      expected.wb_valid = ops.size() > 0 && ops[0].ready_edge <= edge_number;
      if (expected.wb_valid) begin
        expected.wb_known = 1;
        expected.wb = ops[0].result;
      end else begin
        expected.wb_known = wb_hold_known;
        expected.wb = wb_hold;
      end

      expected.gwb_valid = gather_results.size() > 0 && gather_results[0].ready_edge <= edge_number;
      if (expected.gwb_valid) begin
        expected.gwb_known = 1;
        expected.gwb_tag = gather_results[0].tag;
        expected.gwb_data = gather_results[0].data;
        expected.gwb_data_known = gather_results[0].known;
        expected.gwb_be = gather_results[0].be;
      end else begin
        expected.gwb_known = gwb_hold_known;
        expected.gwb_tag = gwb_hold_tag;
        expected.gwb_data = gwb_hold_data;
        expected.gwb_data_known = gwb_hold_known ? gwb_hold_data_known : '0;
        expected.gwb_be = gwb_hold_be;
      end

      if (load_returns.size() > 0 && load_returns[0].due_edge < edge_number) note_fault("load return skipped in the model");
      if (load_returns.size() > 0 && load_returns[0].due_edge == edge_number) begin
        ld_hold = load_returns[0].data[127:0];
        ld_hold_known = load_returns[0].known[0];
        expected.ld_rvalid = 1;
        void'(load_returns.pop_front());
      end
      expected.ld_known = ld_hold_known;
      expected.ld_rdata = ld_hold;

      if (evict_returns.size() > 0 && evict_returns[0].due_edge < edge_number) note_fault("eviction return skipped in the model");
      if (evict_returns.size() > 0 && evict_returns[0].due_edge == edge_number) begin
        ev_hold = evict_returns[0].data;
        ev_hold_known = evict_returns[0].known;
        expected.ev_rvalid = 1;
        void'(evict_returns.pop_front());
      end
      expected.ev_known = ev_hold_known;
      expected.ev_rdata = ev_hold;
    endfunction

  endclass

endpackage
