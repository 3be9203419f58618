// Lane ALU

module vxu_alu (
  input  logic         clk,
  input  logic         scan_en,

  // Issue register and predication
  input  logic         issue_valid,
  input  logic [4:0]   issue_op,
  input  logic [1:0]   issue_esize,
  input  logic         issue_signed,
  input  logic [255:0] issue_src_a,
  input  logic [255:0] issue_src_b,
  input  logic [31:0]  issue_active,
  input  logic [31:0]  issue_lead,

  // Stage 1 data
  output logic [255:0] s1_data,
  output logic [31:0]  s1_pred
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
  localparam logic [4:0] OP_CMPLT    = 5'd9;
  localparam logic [4:0] OP_CMPLE    = 5'd10;
  localparam logic [4:0] OP_SCAN_ADD = 5'd11;
  localparam logic [4:0] OP_SCAN_MIN = 5'd12;
  localparam logic [4:0] OP_SCAN_MAX = 5'd13;
  localparam logic [4:0] OP_SEG_ADD  = 5'd14;

  logic         sign_flip;
  logic         prefix;
  logic         identity_ones;
  logic [31:0]  element_top;
  logic [255:0] flip_bits;
  logic [255:0] a_flipped;
  logic [255:0] b_flipped;
  logic [255:0] sum;
  logic [31:0]  a_ge_b;
  logic [31:0]  byte_equal;
  logic [31:0]  equal;
  logic [31:0]  holds;
  logic [255:0] ge_bits;
  logic [255:0] lead_bits;
  logic [255:0] active_bits;
  logic [255:0] identity;
  logic [255:0] scan_operand;
  logic [255:0] result;
  logic [31:0]  pred;
  logic         s1_clk;

  // Flip the sign bits for signed compares
  // Flipping both operands leaves every sum and difference unchanged, so only the scan sums are excluded.
  assign sign_flip = issue_signed && (issue_op != OP_SCAN_ADD) && (issue_op != OP_SEG_ADD);

  for (genvar lane = 0; lane < 32; lane++) begin : g_top
    assign element_top[lane] = issue_esize[1] ? lane % 4 == 3 : (issue_esize[0] ? lane % 2 == 1 : 1'b1);
    assign flip_bits[8*lane +: 8] = {sign_flip && element_top[lane], 7'd0};
  end

  assign a_flipped = issue_src_a ^ flip_bits;
  assign b_flipped = issue_src_b ^ flip_bits;

  // Add or subtract per element
  // Every operation other than ADD subtracts, and the element carry then gives a >= b.
  for (genvar word = 0; word < 8; word++) begin : g_word
    vxu_word_adder u_adder (
      .x        (a_flipped[32*word +: 32]),
      .y        (b_flipped[32*word +: 32]),
      .esize    (issue_esize),
      .subtract (issue_op != OP_ADD),
      .sum      (sum[32*word +: 32]),
      .carry    (a_ge_b[4*word +: 4])
    );
  end

  // Compare for equality per element
  for (genvar lane = 0; lane < 32; lane++) begin : g_equal
    assign byte_equal[lane] = issue_src_a[8*lane +: 8] == issue_src_b[8*lane +: 8];
    assign equal[lane] = issue_esize[1] ? &byte_equal[(lane / 4) * 4 +: 4] : (issue_esize[0] ? &byte_equal[(lane / 2) * 2 +: 2] : byte_equal[lane]);
  end

  // Spread byte flags over their bits
  for (genvar lane = 0; lane < 32; lane++) begin : g_bits
    assign ge_bits[8*lane +: 8] = {8{a_ge_b[lane]}};
    assign lead_bits[8*lane +: 8] = {8{issue_lead[lane]}};
    assign active_bits[8*lane +: 8] = {8{issue_active[lane]}};
  end

  // Prepare the scan operand
  // Signed minimum and maximum scans run on flipped sign bits, so both identities are all ones or all zeros.
  assign prefix = (issue_op >= OP_SCAN_ADD) && (issue_op <= OP_SCAN_MAX);
  assign identity_ones = issue_op == OP_SCAN_MIN;
  assign identity = {256{identity_ones}};
  assign scan_operand = prefix ? (a_flipped & active_bits) | (identity & ~active_bits) : a_flipped;

  // Select the result
  always_comb begin
    case (issue_op)
      OP_ADD, OP_SUB: result = sum;
      OP_MIN: result = (issue_src_b & ge_bits) | (issue_src_a & ~ge_bits);
      OP_MAX: result = (issue_src_a & ge_bits) | (issue_src_b & ~ge_bits);
      OP_AND: result = issue_src_a & issue_src_b;
      OP_OR: result = issue_src_a | issue_src_b;
      OP_XOR: result = issue_src_a ^ issue_src_b;
      OP_SEL: result = (issue_src_a & lead_bits) | (issue_src_b & ~lead_bits);
      default: result = scan_operand;
    endcase
  end

  // Evaluate the compares
  always_comb begin
    case (issue_op)
      OP_CMPEQ: holds = equal;
      OP_CMPLT: holds = ~a_ge_b;
      OP_CMPLE: holds = ~a_ge_b | equal;
      default: holds = '0;
    endcase
  end

  assign pred = holds & issue_active;

  // Register the stage 1 data
  vxu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= result;
    s1_pred <= pred;
  end

endmodule
