// Issue register and predication

module vxu_issue (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Issue port
  input  logic         iss_valid,
  input  logic         iss_ready,
  input  logic [4:0]   iss_op,
  input  logic [1:0]   iss_esize,
  input  logic         iss_signed,
  input  logic [7:0]   iss_tag,
  input  logic [255:0] iss_src_a,
  input  logic [255:0] iss_src_b,
  input  logic [31:0]  iss_mask,
  input  logic [5:0]   iss_vl,

  // Issue register to the ALU
  output logic         issue_valid,
  output logic [4:0]   issue_op,
  output logic [255:0] issue_src_a,
  output logic [255:0] issue_src_b,
  output logic [31:0]  issue_active,
  output logic [31:0]  issue_lead,

  // Decoded operation, one copy per 32-bit word
  output logic [15:0]  issue_word_esize,
  output logic [7:0]   issue_subtract,
  output logic [7:0]   issue_flip,
  output logic [7:0]   issue_sum,
  output logic [7:0]   issue_minimum,
  output logic [7:0]   issue_maximum,
  output logic [7:0]   issue_and,
  output logic [7:0]   issue_or,
  output logic [7:0]   issue_xor,
  output logic [7:0]   issue_select,
  output logic [7:0]   issue_prefix,
  output logic [7:0]   issue_identity,

  // Stage 1 control to the scan network
  output logic         s1_valid,
  output logic [7:0]   s1_tag,
  output logic [1:0]   s1_esize,
  output logic [31:0]  s1_be,
  output logic         s1_pred_we,
  output logic [31:0]  s1_flags,
  output logic [31:0]  s1_add,
  output logic [31:0]  s1_compare,
  output logic         s1_minmax,
  output logic         s1_max,
  output logic         s1_flip
);

  localparam logic [4:0] OP_ADD      = 5'd0;
  localparam logic [4:0] OP_SUB      = 5'd1;
  localparam logic [4:0] OP_MIN      = 5'd2;
  localparam logic [4:0] OP_MAX      = 5'd3;
  localparam logic [4:0] OP_AND      = 5'd4;
  localparam logic [4:0] OP_OR       = 5'd5;
  localparam logic [4:0] OP_XOR      = 5'd6;
  localparam logic [4:0] OP_SEL      = 5'd7;
  localparam logic [4:0] OP_CMPEQ    = 5'd8;
  localparam logic [4:0] OP_CMPLE    = 5'd10;
  localparam logic [4:0] OP_SCAN_ADD = 5'd11;
  localparam logic [4:0] OP_SCAN_MIN = 5'd12;
  localparam logic [4:0] OP_SCAN_MAX = 5'd13;
  localparam logic [4:0] OP_SEG_ADD  = 5'd14;
  localparam logic [4:0] OP_SEG_MIN  = 5'd15;
  localparam logic [4:0] OP_SEG_MAX  = 5'd16;

  logic        accept;
  logic        issue_clk;
  logic [1:0]  issue_esize;
  logic        issue_signed;
  logic [7:0]  issue_tag;
  logic [31:0] issue_mask;
  logic [5:0]  issue_vl;
  logic [31:0] below_length;
  logic [31:0] in_range;
  logic        elementwise;
  logic        select;
  logic        compare;
  logic        prefix;
  logic        segmented;
  logic        minmax;
  logic        max;
  logic [31:0] flags;
  logic [31:0] level_1_add;
  logic [31:0] level_1_compare;
  logic        s1_clk;

  // Capture the request at the handshake
  assign accept = iss_valid && iss_ready;

  vxu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_op <= iss_op;
    issue_esize <= iss_esize;
    issue_signed <= iss_signed;
    issue_tag <= iss_tag;
    issue_src_a <= iss_src_a;
    issue_src_b <= iss_src_b;
    issue_mask <= iss_mask;
    issue_vl <= iss_vl;
  end

  // Decode the operation for each word
  // Every word keeps its own copy of these flops, and no control net spans the whole ALU.
  // The keep attribute stops synthesis from merging the copies back into one.
  for (genvar word = 0; word < 8; word++) begin : g_word
    (* keep *)
    always_ff @(posedge issue_clk) begin
      issue_word_esize[2*word +: 2] <= iss_esize;
      issue_subtract[word] <= iss_op == OP_SUB;
      issue_flip[word] <= iss_signed && (iss_op != OP_SCAN_ADD) && (iss_op != OP_SEG_ADD);
      issue_sum[word] <= (iss_op == OP_ADD) || (iss_op == OP_SUB);
      issue_minimum[word] <= iss_op == OP_MIN;
      issue_maximum[word] <= iss_op == OP_MAX;
      issue_and[word] <= iss_op == OP_AND;
      issue_or[word] <= iss_op == OP_OR;
      issue_xor[word] <= iss_op == OP_XOR;
      issue_select[word] <= iss_op == OP_SEL;
      issue_prefix[word] <= (iss_op >= OP_SCAN_ADD) && (iss_op <= OP_SCAN_MAX);
      issue_identity[word] <= iss_op == OP_SCAN_MIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  // Decode the vector length
  for (genvar index = 0; index < 32; index++) begin : g_length
    assign below_length[index] = issue_vl > 6'(index);
  end

  // Find each byte's element
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [1:0] size;

    assign size = issue_word_esize[2*(lane / 4) +: 2];
    assign in_range[lane] = size[1] ? below_length[lane / 4] : (size[0] ? below_length[lane / 2] : below_length[lane]);
    assign issue_lead[lane] = size[1] ? issue_mask[(lane / 4) * 4] : (size[0] ? issue_mask[(lane / 2) * 2] : issue_mask[lane]);
  end

  // Apply the mask and the length
  assign issue_active = issue_lead & in_range;

  // Decode the operation class
  assign elementwise = issue_op < OP_SEL;
  assign select = issue_op == OP_SEL;
  assign compare = (issue_op >= OP_CMPEQ) && (issue_op <= OP_CMPLE);
  assign prefix = (issue_op >= OP_SCAN_ADD) && (issue_op <= OP_SCAN_MAX);
  assign segmented = (issue_op >= OP_SEG_ADD) && (issue_op <= OP_SEG_MAX);
  assign minmax = (issue_op == OP_SCAN_MIN) || (issue_op == OP_SCAN_MAX) || (issue_op == OP_SEG_MIN) || (issue_op == OP_SEG_MAX);
  assign max = (issue_op == OP_SCAN_MAX) || (issue_op == OP_SEG_MAX);

  // Set the segment flags
  // Every flag of an operation that is not a scan is set, so its ALU result passes the scan levels unchanged.
  // Element 0 needs no start flag, because no level has an element below it to combine.
  always_comb begin
    if (prefix) begin
      flags = '0;
    end else if (segmented) begin
      flags = issue_lead;
    end else begin
      flags = '1;
    end
  end

  // Decode the selects of distance 1
  vxu_scan_select #(.DISTANCE(1)) u_select_1 (
    .flags   (flags),
    .esize   (issue_esize),
    .minmax  (minmax),
    .add     (level_1_add),
    .compare (level_1_compare)
  );

  // Register the stage 1 control
  vxu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tag <= issue_tag;
    s1_esize <= issue_esize;
    s1_pred_we <= compare;
    s1_flags <= flags;
    s1_add <= level_1_add;
    s1_compare <= level_1_compare;
    s1_minmax <= minmax;
    s1_max <= max;
    s1_flip <= issue_signed && minmax;
    if (elementwise || prefix) begin
      s1_be <= issue_active;
    end else if (select || segmented) begin
      s1_be <= in_range;
    end else begin
      s1_be <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

endmodule
